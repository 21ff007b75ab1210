Lazurite-CTC interface
======================

The Lazurite-CTC receives hits from four TDC chips, pairs the two ends of each
strip, holds the pairs until the trigger latency has passed, joins adjacent
strips into clusters and sends one 32-bit record per cluster to the trigger
FPGA. This page gives everything that is seen at the pads: the pad list, the
hit and record formats, the SPI frames and register map, the TAP instructions,
and the outcome wherever two requests can meet on one address or resource.
Times are given in clock cycles of the named clock. A crossing is one cycle of
``clk_bunch``.

Pads
----

Every input uses ``sg13g2_IOPadIn``. Every output uses
``sg13g2_IOPadOut16mA``, except ``tdo``, which uses the tri-state
``sg13g2_IOPadTriOut16mA`` so that it can be released outside the shift
states, as IEEE 1149.1 requires.

.. list-table::
   :header-rows: 1

   * - Pad
     - Side
     - Direction
     - Clock
     - Function
   * - ``tdc0_d[5:0]``, ``tdc0_frame``
     - west
     - in
     - ``clk_bunch``
     - TDC 0, end A of strips 0 to 31
   * - ``tdc1_d[5:0]``, ``tdc1_frame``
     - west
     - in
     - ``clk_bunch``
     - TDC 1, end A of strips 32 to 63
   * - ``tdc2_d[5:0]``, ``tdc2_frame``
     - east
     - in
     - ``clk_bunch``
     - TDC 2, end B of strips 0 to 31
   * - ``tdc3_d[5:0]``, ``tdc3_frame``
     - east
     - in
     - ``clk_bunch``
     - TDC 3, end B of strips 32 to 63
   * - ``rec_d[15:0]``, ``rec_frame``
     - north
     - out
     - ``clk_bunch``
     - cluster records
   * - ``clk_core``
     - south
     - in
     - 
     - core clock, 120.24 MHz
   * - ``clk_bunch``
     - south
     - in
     - 
     - bunch clock, 40.08 MHz
   * - ``rst_n``
     - south
     - in
     - asynchronous
     - chip reset, active low
   * - ``spi_sck``, ``spi_cs_n``, ``spi_mosi``
     - south
     - in
     - ``clk_bunch``
     - SPI slave, mode 0
   * - ``spi_miso``
     - south
     - out
     - ``clk_bunch``
     - SPI slave data out
   * - ``tck``, ``tms``, ``tdi``
     - south
     - in
     - ``tck``
     - IEEE 1149.1 TAP, 10 MHz
   * - ``tdo``
     - south
     - out, tri-state
     - ``tck``
     - TAP data out, driven only in Shift-IR and Shift-DR
   * - ``test_mode``
     - south
     - in
     - static
     - 1 for scan shift and capture, 0 in operation
   * - ``scan_en``
     - south
     - in
     - static in operation
     - 1 while scan chains shift

Each side also holds one ``sg13g2_IOPadVdd``, one ``sg13g2_IOPadVss``, one
``sg13g2_IOPadIOVdd`` and one ``sg13g2_IOPadIOVss``: 58 signal pads and 16
supply pads.

In test mode (``test_mode`` = 1) the scan chains take their inputs from
``tdc0_d[1:0]``, ``tdc1_d[1:0]``, ``tdc2_d[1:0]`` and ``tdc3_d[1:0]`` (chains 0
to 7 in that order) and drive their outputs on ``rec_d[7:0]`` (chain ``i`` on
``rec_d[i]``). Chains 0 to 5 are clocked by ``clk_core`` and chains 6 and 7 by
``clk_bunch``. In test mode the reset synchronizers are bypassed, so ``rst_n``
drives every reset pin directly, and every clock gate is opened by ``scan_en``.
In operation ``test_mode`` and ``scan_en`` must be held at 0.

TDC hits
--------

A TDC sends an 18-bit hit in three six-bit beats on consecutive rising edges of
``clk_bunch``, most significant beat first. ``tdcN_frame`` is 1 on the first
beat and 0 on the other two and while the port is idle.

.. list-table::
   :header-rows: 1

   * - Hit bits
     - Field
     - Beat
   * - 17:13
     - channel, the strip within the TDC's 32 strips
     - first beat carries bits 17:12
   * - 12:5
     - crossing, low eight bits of the TDC's crossing number
     - second beat carries bits 11:6
   * - 4:0
     - fine time, in units of 25 ns / 32 = 0.78125 ns
     - third beat carries bits 5:0

A port takes at most one hit every three crossings. A frame bit of 1 always
starts a new hit. If it comes on the second or third beat of a hit, the partial
hit is abandoned and counted in ``TDC_FRAMING``. Data beats with the frame bit
at 0 outside a hit are ignored.

Strip numbers are 0 to 63. TDC 0 and TDC 2 give strip = channel, TDC 1 and
TDC 3 give strip = 32 + channel.

Crossing extension
~~~~~~~~~~~~~~~~~~

The chip keeps a 12-bit crossing counter ``n`` that steps on every rising edge
of ``clk_bunch``. When the third beat of a hit has been sampled, the eight-bit
crossing ``c8`` of the hit is extended to twelve bits as the most recent
crossing at or before ``n`` whose low byte is ``c8``, where ``n`` is the
counter's value in the ``clk_bunch`` cycle that follows the edge sampling the
third beat::

    c12 = {n[11:8], c8}         if c8 <= n[7:0]
    c12 = {n[11:8] - 1, c8}     otherwise (modulo 4096)

The signed eight-bit difference ``c8 - n[7:0]`` of the last complete hit of each
port, of a channel that was not masked when it completed (release 1.2), is
readable in ``TDC_SKEW``, so that the counter can be aligned with the
TDCs by ``XING_LOAD`` and the load command. ``TDC_SKEW`` and ``TDC_FRAMING``
follow the port while the run bit is 0 too, so that the counter can be aligned
before a run, but not during a datapath clear. A hit's time is
``t = {c12, fine}``, 17 bits, and all time arithmetic is modulo 2^17.

Hits are taken only while the run bit is 1 and no datapath clear is in
progress. Hits that complete at other times are ignored and not counted. Each
port has an eight-entry FIFO into the core clock; a hit that finds it full is
dropped and counted in ``TDC_OVERFLOW``.

Channel mask
~~~~~~~~~~~~

From release 1.2 each channel of each port can be masked through the ``MASK``
registers. A hit of a masked channel is dropped when its third beat has been
sampled, before it is written into the port's FIFO, so it reaches neither the
pairing unit nor ``HITS``, pairs, records or any other counter. It is not
counted in ``TDC_OVERFLOW`` when the FIFO is full, and it leaves ``TDC_SKEW``
as it was. ``TDC_FRAMING`` still counts a partial hit of a masked channel that a
new frame bit abandons, because framing belongs to the port's link. A masked
channel takes no FIFO entry, so the hits of the other channels of its port
are taken as they would be without it.

The mask bit is that of the hit's channel in the ``clk_bunch`` cycle after the
edge that samples the third beat. The ``MASK`` registers can be written only
while the run bit is 0, when no hit is taken, so every hit taken in a run is
masked by the values written before the run bit was set. A write acts on edge
3 of the frame's end (see SPI), which matters only for ``TDC_SKEW``, since it
follows hits while the run bit is 0. A hit whose beats are
in the receiver when the run bit is set is abandoned by the datapath clear
that the set starts, masked or not.

With every mask bit at 0 the chip behaves as release 1.1 did, cycle for cycle,
with one exception: a write to 0xC8 to 0xCF while the run bit is 1 is refused
and sets ``STATUS.refused``, where release 1.1 ignored it as unmapped.

Pairing
-------

Pairing unit 0 serves strips 0 to 31 (TDC 0 for end A, TDC 2 for end B), unit 1
serves strips 32 to 63 (TDC 1 and TDC 3). A unit takes hits from its two FIFOs
in turn, one at a time, and each accepted hit is counted in ``HITS``.

1. The channel's offset is subtracted: ``t' = t - offset`` (offset signed,
   eight bits, fine units, from the ``OFFSET`` registers).
2. The pending entries of the other end of the same strip are examined. For an
   entry, ``d = (tA - tB) mod 2^17`` read as a signed 17-bit number, where
   ``tA`` is the end-A time and ``tB`` the end-B time of the two hits.
3. An entry with ``|d| <= WINDOW`` is a candidate. An entry that is older than
   the window (an end-B entry with ``d > WINDOW``, or an end-A entry with
   ``d < -WINDOW``) is freed without a count.
4. If there is a candidate, the earliest one (smallest corrected time, ties to
   the lowest slot) pairs with the hit and is freed, the hit is not stored, and
   ``PAIRS`` counts it. The pair has strip number ``s``, position ``d`` and hit
   time ``h = (tB + (d >>> 1)) mod 2^17``, where ``>>>`` is an arithmetic
   shift. Its crossing is ``h[16:5]`` and its fine time ``h[4:0]``.
5. Otherwise the hit is stored in the lowest free slot of its own end (four
   slots per end and strip). With no free slot, the entry of its own end that
   was stored first is replaced, and ``PENDING_REPLACED`` counts it.

Every 1,024 crossings (when the crossing counter seen by the core passes a
multiple of 1,024) the pending tables age: entries already marked old are freed
without a count, and every other valid entry is marked old. A marked entry can
still pair until it is freed. An entry therefore
lives between 1,024 and 2,048 crossings unless it pairs first, and can never
pair with a hit 4,096 crossings later.

Hits of different strips are independent. For hits of one strip, the result
depends on the order in which the unit takes them (see Meeting requests).

Ring
----

A pair for crossing ``c`` goes to ring bank ``s[5:4]``, which holds strips
``16b`` to ``16b + 15`` in a 512-word memory, one word per crossing
(``c mod 512``). Each bank has a four-entry merge queue. A pair that finds it
full is dropped and counted in ``MERGE_DROPPED``.

The readout slot of a frame is ``T = n' - LATENCY`` (modulo 4096), where
``n'`` is the crossing counter as the core sees it. When a pair leaves the
merge queue, ``delta = (c - T) mod 4096`` decides its fate:

.. list-table::
   :header-rows: 1

   * - delta
     - Outcome
   * - 0, or 2048 to 4095
     - late: dropped and counted in ``LATE``
   * - 1 to 511
     - merged into the word of crossing ``c``
   * - 512 to 2047
     - too far ahead: dropped and counted in ``FUTURE``

A pair is judged 3 to 8 crossings after ``n3``, the value of ``n`` with which
the receiver extended the crossing of the hit that completed the pair (see
Crossing extension). Its readout slot is therefore ``T = n3 + k - LATENCY`` for
some ``k`` from 3 to 8, which depends on the clock phases and on the hits and
pairs ahead of it. With ``delta3 = (c - n3 + LATENCY) mod 4096`` the outcome is:

.. list-table::
   :header-rows: 1

   * - delta3
     - Outcome
   * - 0 to 3, or 2056 to 4095
     - late
   * - 9 to 514
     - merged
   * - 520 to 2050
     - too far ahead
   * - 4 to 8, 515 to 519, 2051 to 2055
     - either of the two neighbouring outcomes

Whatever the outcome, a pair is either merged or counted once, in ``LATE`` or
``FUTURE``. At ``LATENCY`` 16, for example, a pair for crossing ``c`` is in time
when ``n3`` of its completing hit is at most ``c + 7``, and late when it is
``c + 13`` or more.

The band holds while ``clk_core`` runs at three times the frequency of
``clk_bunch`` or up to 1 % below it, and no port sends more than one hit per
three crossings.

A word holds the occupancy of the bank's 16 strips, a tag (``c[11:4]``) and two
hit records. A merge sets the strip's occupancy bit. It then finds the run of
adjacent occupied strips in the bank that holds the new strip:

- If a record of that run exists, the earliest of it and the new hit is kept
  (earliest by fine time, ties to the lower strip, and the stored record on a
  tie of both).
- If the new strip joined two runs that each had a record, the earliest of the
  two records and the new hit is kept and the other record is freed.
- If the run has no record, the new hit takes a free record. With none free,
  only the occupancy bit is set and ``RECORD_OVERFLOW`` counts it.

A merge into a crossing whose word holds another crossing's tag starts a fresh
word, and the old word is counted in ``TAG_MISMATCH``.

Readout
-------

The readout pointer ``R`` follows ``T``. In each frame in which ``R`` is at or
before ``T``, the flags of crossings ``R`` and ``R + 1`` are checked in all four
banks, and at most one crossing is read:

.. list-table::
   :header-rows: 1

   * - Flags
     - Crossing read
     - ``R`` advances by
   * - a flag of ``R`` set
     - ``R``
     - 1
   * - none of ``R``, ``R + 1`` due, ``R[3:0]`` below 15
     - ``R + 1``, if a flag of it is set
     - 2
   * - none of ``R``, ``R + 1`` due, ``R[3:0]`` at 15
     - none
     - 1 if a flag of ``R + 1`` is set, else 2
   * - none of ``R``, ``R + 1`` not due
     - none
     - 1

A crossing is read from every bank that flags it, and those flags are cleared.
A word whose tag is not bits 11:4 of the crossing read is dropped and counted
in ``TAG_MISMATCH``.

In a run of occupied crossings the readout passes one crossing per frame, and
it gains on ``T`` at empty ones, where a frame passes two crossings (one only
when ``R`` is the last slot of a flag row and ``R + 1`` is flagged). With
``clk_core`` 1 % below three times ``clk_bunch`` a frame spans 1.0101 crossings,
so in such a run ``R`` falls one crossing further behind ``T`` about every 99
frames. Each crossing of a run needs a pair of its own, the two end-A ports
complete at most two hits in three crossings, and a pair's crossing lies at
most 263 crossings before and 8 after the crossing in which its end-A hit
completes (the 255 crossings that the eight-bit crossing reaches back, and at
most 8 from offsets and window). A run of occupied crossings is therefore at
most about 550 crossings long, and ``R`` stays within six crossings of ``T``
and catches up after the run.

The four words give the 64-strip occupancy of the crossing read. Runs of adjacent
occupied strips across the whole panel are clusters, taken in order of their
first strip. At most ``CLUSTER_LIMIT`` clusters are sent per crossing, and the
rest are counted in ``CLUSTERS_DROPPED``. Each cluster's fine time and position
come from its earliest stored hit record (smallest fine time, ties to the lower
strip). A cluster with no stored record gets fine time 0 and the reserved
position code ``10000``.

Records
-------

.. list-table::
   :header-rows: 1

   * - Record bits
     - Field
   * - 31:20
     - crossing read
   * - 19:14
     - first strip of the cluster
   * - 13:10
     - width in strips, 15 for 15 or more
   * - 9:5
     - fine time of the earliest stored hit
   * - 4:0
     - coarse position ``d >>> 3``, limited to -15 to +15, two's complement;
       ``10000`` when the cluster has no stored hit

The records of one crossing are written in order of first strip into an
eight-entry record queue, which writes one record per core cycle into the
512-entry derandomizer. A record that finds the record queue full is counted in
``RECORD_QUEUE_DROPPED``, and one that finds the derandomizer full is counted
in ``DERAND_DROPPED``. Every record written into the derandomizer is counted in
``RECORDS``.

Records leave in the order written, one per two crossings. On the first
``clk_bunch`` cycle ``rec_d`` carries bits 31:16 with ``rec_frame`` at 1, on
the second bits 15:0 with ``rec_frame`` at 0. When no record is waiting ahead
of it, the first half of a crossing's first record leaves 9 or 10
``clk_bunch`` edges after the edge on which ``n`` reaches ``C + LATENCY`` (``C``
the record's crossing), with ``clk_core`` from 0.99 to 1.005 times three times
``clk_bunch``. While no record is sent,
``rec_d`` and ``rec_frame`` are 0. All 17 outputs change only just after a
rising edge of ``clk_bunch``.

SPI
---

The SPI slave samples ``spi_sck``, ``spi_cs_n`` and ``spi_mosi`` with
``clk_bunch``. It uses mode 0: the master changes MOSI while SCK is low and
samples MISO on the rising edge of SCK. SCK runs at a quarter of ``clk_bunch``
at most, with its high and low times each at least two ``clk_bunch`` periods.
``spi_cs_n`` falls at least two ``clk_bunch`` periods before the first rising
edge of SCK, rises at least two after the last, and stays high for at least two
between frames.

A frame is 32 bits, most significant first:

.. list-table::
   :header-rows: 1

   * - Frame bits
     - Field
   * - 31:30
     - operation: ``00`` read, ``01`` write, ``10`` command, ``11`` ignored
   * - 29:24
     - 0
   * - 23:16
     - register address, or command code
   * - 15:0
     - write data; for a read, the register's value on MISO

The slave changes MISO two to three ``clk_bunch`` cycles after each rising
edge of SCK reaches its pad, so the master has a whole SCK period to sample each
bit. With the board's 13 ns input delay and the 12 ns output time, the new bit
can reach the master up to 99.9 ns after its SCK edge, which leaves no setup
time at SCK = ``clk_bunch`` / 4. A master that needs setup time on MISO must
run SCK at ``clk_bunch`` / 5 or slower for reads. During
a read, MISO carries data bit 15 from the 16th rising edge of SCK on, and bit
``k`` after the edge that completes bit ``k + 1``. At all other times MISO is
0. A register is read when the 16th rising edge of SCK has been sampled.
Counting as edge 0 the first ``clk_bunch`` edge that sees the frame's 32nd
rising SCK edge at the pad, a write or command is taken on edge 2 and acts on
edge 3: a written register holds its new value from edge 3, so a hit whose
third beat is sampled on edge 3 or later sees it, ``n`` takes ``XING_LOAD`` on
edge 3, and a datapath clear starts on edge 3. A frame whose ``spi_cs_n``
rises before the 32nd rising edge has no effect. Rising edges after the 32nd
are ignored until ``spi_cs_n`` rises.

Registers
~~~~~~~~~

Registers are 16 bits. Unused bits read 0. Unmapped addresses read 0 and
ignore writes. A write to a read-only register is ignored and never refused.
``CTRL`` can always be written. Every other writable register can be written
only while the run bit is 0. A write while it is 1 is refused: the register
keeps its value and ``STATUS.refused`` is set until the next write of
``CTRL``.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x00
     - ``CTRL``
     - read, write
     - 0
     - bit 0: run. A write that sets run while it is 0 starts a datapath
       clear, and hits are taken once the clear has ended: after such a
       write, a hit whose first beat is sampled on edge 12 or later is taken
       (edges counted as in SPI). Clearing the run bit also stops the
       readout: records already in the derandomizer are sent, and crossings
       not yet read out are discarded by the clear that the next set of the
       run bit starts.
   * - 0x01
     - ``LATENCY``
     - read, write
     - 100
     - bits 8:0: crossings from a hit's crossing to its readout. Written
       values are limited to 16 to 500. The whole 16-bit written value is
       limited (0x0208 gives 500).
   * - 0x02
     - ``WINDOW``
     - read, write
     - 16
     - bits 7:0: pairing window in fine-time units
   * - 0x03
     - ``CLUSTER_LIMIT``
     - read, write
     - ``CLUSTERS_PER_CROSSING``
     - bits 2:0: clusters sent per crossing. Written values are limited to 1
       to ``CLUSTERS_PER_CROSSING``. The whole 16-bit written value is
       limited (0x0208 gives ``CLUSTERS_PER_CROSSING``).
   * - 0x04
     - ``XING_LOAD``
     - read, write
     - 0
     - bits 11:0: value for the crossing-counter load command
   * - 0x05
     - ``STATUS``
     - read
     - 0
     - bit 0: run; bit 1: datapath clear in progress; bit 2: memory BIST
       active; bit 3: refused write; bit 4: counter snapshot in progress
   * - 0x06
     - ``XING``
     - read
     - 0
     - bits 11:0: crossing counter ``n``
   * - 0x07
     - ``ID``
     - read
     - 
     - bits 15:12: ``CLUSTERS_PER_CROSSING``; bits 11:0: 0x001
   * - 0x08 + k
     - ``TDC_SKEW[k]``
     - read
     - 0
     - bits 7:0: ``c8 - n[7:0]`` of the last complete hit of port k, signed.
       From release 1.2 a masked hit leaves it unchanged.
   * - 0x10 + k
     - ``HITS[k]``
     - snapshot
     - 0
     - hits of port k taken by its pairing unit
   * - 0x14 + k
     - ``TDC_OVERFLOW[k]``
     - read
     - 0
     - hits of port k dropped at a full FIFO; a masked hit is not counted
       (release 1.2)
   * - 0x18 + k
     - ``TDC_FRAMING[k]``
     - read
     - 0
     - partial hits of port k abandoned
   * - 0x1C + u
     - ``PAIRS[u]``
     - snapshot
     - 0
     - pairs formed by unit u
   * - 0x1E + u
     - ``PENDING_REPLACED[u]``
     - snapshot
     - 0
     - pending entries of unit u replaced while still valid
   * - 0x20 + b
     - ``LATE[b]``
     - snapshot
     - 0
     - pairs for bank b dropped as late
   * - 0x24 + b
     - ``FUTURE[b]``
     - snapshot
     - 0
     - pairs for bank b dropped as too far ahead
   * - 0x28 + b
     - ``MERGE_DROPPED[b]``
     - snapshot
     - 0
     - pairs for bank b dropped at a full merge queue
   * - 0x2C + b
     - ``RECORD_OVERFLOW[b]``
     - snapshot
     - 0
     - merges in bank b that found no record
   * - 0x30 + b
     - ``TAG_MISMATCH[b]``
     - snapshot
     - 0
     - words of bank b dropped for a wrong tag
   * - 0x34
     - ``CLUSTERS_DROPPED``
     - snapshot
     - 0
     - clusters beyond ``CLUSTER_LIMIT``
   * - 0x35
     - ``RECORD_QUEUE_DROPPED``
     - snapshot
     - 0
     - records dropped at a full record queue
   * - 0x36
     - ``DERAND_DROPPED``
     - snapshot
     - 0
     - records dropped at a full derandomizer
   * - 0x37
     - ``RECORDS``
     - snapshot
     - 0
     - records written into the derandomizer
   * - 0x38
     - ``READOUT_MAX``
     - snapshot
     - 0
     - longest time, in ``clk_core`` cycles, from a flag check that found a
       flag to the derandomizer write of that crossing's first record, over
       crossings whose record queue was empty at the flag check
   * - 0x40 + 32e + s
     - ``OFFSET0[e][s]``
     - read, write
     - 0
     - bits 7:0: signed offset of unit 0, end e (0 = A, 1 = B), strip s
   * - 0x80 + 32e + s
     - ``OFFSET1[e][s]``
     - read, write
     - 0
     - the same for unit 1 (strip 32 + s)
   * - 0xC8 + 2k + h
     - ``MASK[k][h]``
     - read, write
     - 0
     - bit i: 1 masks channel 16h + i of TDC port k (release 1.2)

Counters are 16 bits and stop at 0xFFFF. Counters marked "snapshot" run in the
core clock and are read from holding registers, which the snapshot command
loads. The
others run in the bunch clock and read their present value. Counters are
cleared by the chip reset and by the counter-reset command, and kept through a
datapath clear.

Commands
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Code
     - Command
   * - 0x01
     - datapath clear
   * - 0x02
     - counter snapshot: every snapshot counter is copied as it stood in one
       ``clk_core`` cycle. Ignored while a snapshot is in progress.
   * - 0x03
     - counter reset: every counter and every holding register is set to 0,
       so snapshot counters read 0 until the next snapshot; ``TDC_SKEW`` is
       kept.
   * - 0x04
     - crossing-counter load: ``n`` takes the value of ``XING_LOAD`` on edge
       3 (see SPI) and counts on from there. Refused while the run bit is 1, which sets ``STATUS.refused``.

Other codes are ignored.

Test access port
----------------

The TAP follows the IEEE 1149.1 state machine. TMS and TDI are sampled on the
rising edge of TCK, and TDO changes on the falling edge. TDO is driven in
Shift-IR and Shift-DR only and released at every other time. The instruction
register is four bits and captures ``0001``. There is no boundary-scan
register, so EXTEST and SAMPLE/PRELOAD are not offered.

.. list-table::
   :header-rows: 1

   * - Code
     - Instruction
     - Data register
   * - ``0010``
     - ``IDCODE``, selected in Test-Logic-Reset
     - 32 bits, ``0x1C7C0001``
   * - ``1000``
     - ``MBIST_CTRL``
     - 8 bits: bit 0 start, bits 7:1 macro select
   * - ``1001``
     - ``MBIST_STATUS``
     - 12 bits, captured: bit 0 done, bit 1 busy, bits 11:2 fail flags
   * - ``1111`` and all others
     - ``BYPASS``
     - 1 bit

The macro select bits are, from bit 1 up: ring banks 0 to 3, pairing memories 0
and 1, derandomizer. The fail flags are, from bit 2 up: ring banks 0 to 3,
pairing memory 0 port A, port B, pairing memory 1 port A, port B, derandomizer
port A, port B. ``MBIST_CTRL`` captures its present value and takes the new one
on the falling edge of TCK in Update-DR, as the instruction does in Update-IR.
Test-Logic-Reset clears both on the falling edge of TCK, and the chip reset
clears them at once.

Setting start runs a March C- test on both ports of every selected macro. While
it runs, the datapath is held in clear. ``done`` rises when every selected port
has finished, and the fail flags are valid and stable from then until start is
cleared. Clearing start, a TAP reset or a chip reset ends the test at once.
Leaving the test by any route releases the macros and runs a datapath clear.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Started by
     - Clears
     - Keeps
   * - chip reset
     - ``rst_n`` low
     - everything, the TAP included
     - nothing
   * - datapath clear
     - clear command, a set of the run bit, the end of a memory test
     - FIFOs, pairing units, ring flags and merge queues, readout and cluster
       finder, record queue, derandomizer pointers, record output
     - settings and channel masks, counters, crossing counter, SPI slave, TAP
   * - TAP reset
     - TMS high for five TCK rising edges
     - TAP state, instruction (to ``IDCODE``), ``MBIST_CTRL``
     - everything else; a running memory test ends and a datapath clear follows

The minimum lengths, the time after each reset before the ports accept
transfers, and the behaviour of a reset in one clock domain are given in the
specification.

Meeting requests
----------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - a merge and a readout on one ring slot
     - cannot meet: a merge for the readout slot or earlier is late. Within a
       frame the merge read comes first, the readout read second and the merge
       write third.
   * - a store and a lookup on one pending entry
     - the lookup of a hit sees every store made for an earlier hit of the unit
   * - two hits at one port
     - taken in order of arrival
   * - hits at the two ports of one unit whose third beats are sampled on
       different ``clk_bunch`` edges
     - taken in the order of those edges
   * - hits at the two ports of one unit whose third beats are sampled on the
       same ``clk_bunch`` edge
     - taken in either order
   * - a hit whose third beat is sampled within 6 crossings of the edge on
       which ``n`` passes a multiple of 1,024, and the aging of the pending
       tables
     - the hit is taken before or after the aging
   * - a late or too-early pair
     - dropped and counted (``LATE``, ``FUTURE``)
   * - a full FIFO, merge queue, record queue or derandomizer
     - the new hit or record is dropped and counted; queued ones are kept
   * - a settings or ``MASK`` write while running
     - refused, ``STATUS.refused`` set
   * - a hit of a masked channel and hits of other channels of its port
     - the masked hit is dropped before the FIFO and takes no entry; the
       others are taken as without it
   * - a counter snapshot while counting
     - the snapshot holds every counter's value of one ``clk_core`` cycle;
       counting goes on
   * - a datapath clear during an SPI access
     - the SPI access completes normally
   * - a datapath clear command during a datapath clear
     - no effect beyond the clear in progress
   * - a hit that completes during a datapath clear
     - ignored, not counted
