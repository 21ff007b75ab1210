Lazurite-CTC specification
==========================

The Lazurite-CTC is the RPC cluster and timing concentrator of one muon-chamber
front-end board. Four TDC chips read a 64-strip RPC panel at both strip ends.
The chip pairs the two ends of each strip into a hit time and an along-strip
position, holds the pairs in a ring of crossings until the trigger latency has
passed, joins adjacent strips into clusters, and sends crossing-tagged cluster
records to the trigger FPGA. It is one flat level in IHP SG13G2: a ring of 74
pads around a core of standard cells and seven SRAM macros.

What is seen at the pads and registers is given in :doc:`interface`. This page
describes how the chip is built: clocks, units, resets, modes, test, floorplan,
power and the timing budgets. The review of the plan is kept in
:doc:`design_review`.

Clocks and crossings
--------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Contents
   * - ``clk_core``
     - 8.3167 ns (120.24 MHz), 50 ns in scan shift
     - FIFO read sides, pairing units, ring banks, readout and cluster finder,
       record queue, derandomizer write side, counters, BIST engine and the
       collars of all macro ports but one
   * - ``clk_bunch``
     - 24.950 ns (40.08 MHz), 50 ns in scan shift
     - TDC capture and FIFO write sides, crossing counter, SPI slave and
       settings, counter holding registers, derandomizer read side and its
       port-B collar, record output
   * - ``tck``
     - 100 ns
     - TAP controller and its data registers

The three clocks come from their own pads and are asynchronous, although
``clk_core`` nominally runs at three times ``clk_bunch``. No clock is divided
or multiplexed. One crossing is one ``clk_bunch`` cycle, and the core works in
frames of three ``clk_core`` cycles.

Every signal that passes between clocks uses one of the schemes below.

.. list-table::
   :header-rows: 1

   * - Crossing
     - From, to
     - Scheme
   * - TDC FIFO pointers
     - bunch to core, core to bunch
     - Gray-coded pointers through two-flop synchronizers. The FIFO words are
       read only where the synchronized write pointer shows them written. The
       write pointer synchronizers are clocked while the TDC activity level,
       itself passed through a two-flop synchronizer, is 1 and for two core
       cycles after it, and each read pointer synchronizer while its write
       pointer differs from the synchronized read pointer.
   * - derandomizer pointers
     - core to bunch, bunch to core
     - the same, with the words held in the two-port SRAM. The write pointer
       synchronizer is clocked from the record activity level in the same
       way, with two bunch cycles after it, and the read pointer synchronizer
       while the write pointer differs from the synchronized read pointer.
   * - TDC and record activity levels
     - bunch to core, core to bunch
     - two-flop synchronizers on the free-running clock
   * - crossing counter
     - bunch to core
     - 12-bit Gray code through a two-flop synchronizer, converted back to
       binary in the core
   * - run bit
     - bunch to core
     - two-flop synchronizer
   * - settings (latency, window, cluster limit, offsets)
     - bunch to core
     - static: written only while the run bit is 0 and read by the core only
       while the synchronized run bit is 1
   * - datapath clear
     - both ways
     - request and acknowledge, each through a two-flop synchronizer
   * - counter snapshot and counter reset
     - both ways
     - request and acknowledge. The core copies its counters into a shadow in
       one cycle before it acknowledges, and the bunch side loads its holding
       registers from the shadow once it sees the acknowledge.
   * - memory test start and select
     - tck to core, core to bunch
     - start level through a two-flop synchronizer on the free-running
       clock. Select is static while start is 1 and passes a two-flop
       synchronizer on the BIST sequencer's gated clock, which opens on the
       synchronized start; the sequencer takes it two gated edges later.
   * - memory test done, busy and fail flags
     - core to tck, bunch to core
     - done and busy through two-flop synchronizers. The fail flags are
       stable once done is 1 and are sampled only then. The derandomizer's
       port-B flags pass their synchronizer on the sequencer's gated clock.
   * - SPI inputs, chip reset release
     - pads to bunch, pads to each clock
     - two-flop synchronizers; the chip reset is asserted asynchronously and
       released through a synchronizer in each domain

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Clocks
     - Memory
   * - TDC receiver, four
     - ``tdc_rx``
     - bunch, core
     - eight-entry flop FIFO
   * - pairing unit, two
     - ``pair_unit``
     - core
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist`` each
   * - ring bank, four
     - ``ring_bank``
     - core
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist`` each, 512 flags in flops
   * - readout and cluster finder
     - ``cluster_finder``
     - core
     - eight-entry record queue in flops
   * - derandomizer and record output
     - ``derandomizer``, ``rec_tx``
     - core, bunch
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
   * - SPI slave and register file
     - ``spi_slave``, ``ctc_regs``
     - bunch, core
     - 
   * - TAP, memory BIST engine, collars
     - ``jtag_tap``, ``mbist_ctrl``, ``mbist_collar``
     - tck, core, bunch
     - 
   * - clock gates, synchronizers, reset synchronizers, memory wrappers
     - ``ctc_clock_gate``, ``ctc_sync``, ``ctc_reset_sync``,
       ``ctc_sram_sp512x64``, ``ctc_sram_dp256x32``, ``ctc_sram_dp512x32``
     - all
     - 

Every SRAM, clock gate and synchronizer stands behind its wrapper. The memory
wrappers hold the macro and the BIST collars of its ports, and tie the
macros' ``*_DLY`` inputs to 1.

TDC receiver
~~~~~~~~~~~~

Each receiver samples its seven pads on ``clk_bunch`` in registers placed next
to the pads, assembles the three beats of a hit, extends the crossing from the
crossing counter and writes ``{channel, crossing, fine}`` (22 bits) into an
eight-entry FIFO. The FIFO's read side is in ``clk_core``. One hit per three
crossings is the port's peak, which is one hit per nine core cycles.

Channel mask
~~~~~~~~~~~~

From release 1.2 each receiver holds a 32-bit channel mask, written through
the ``MASK`` registers (see :doc:`interface`, Registers). A hit whose channel
bit is 1 is dropped at the FIFO's write, in the bunch domain: the entry gates,
the write pointer, ``TDC_OVERFLOW`` and ``TDC_SKEW`` see it as if it had never
arrived. The channel is the first beat's top five bits, held in the first-beat
register, and the mask bit is read in the cycle in which the third beat is held
and the FIFO's write is decided, so a dropped hit costs no cycle and the
FIFO's write timing is that of release 1.1. With every mask bit at 0 the chip
is release 1.1, cycle for cycle.

The mask is used only by the receiver's bunch-side logic and written only from
the SPI slave, which is also in the bunch domain, so it adds no crossing. It is
a setting: written only while the run bit is 0, cleared by the chip reset and
kept through a datapath clear. Because no hit enters a FIFO while the run bit
is 0, every hit taken in a run sees the mask as it was written before the run
started. A hit whose beats are in the receiver when the run bit is set is
abandoned by the datapath clear that the set starts, as in release 1.1.

Each port's 32 mask bits are held beside their receiver, in two 16-bit
registers behind two gates of their own. The gates open only for a write of
their register, so the mask flops see no clock edge between writes. They hang
below the receiver's always-open gate, and the clock-tree stage balances them
with the other registers of ``clk_bunch``. (Release 1.2 added them by ECO to a
routed chip and hung the gates beside the always-open gate, since below it the
new flops' clock came 0.5 to 0.8 ns late against 0.42 ns left to the skew
limit.) The register file decodes the write. Each port reads back its two registers through a 16-bit
multiplexer beside them, so 16 read-back wires per port, rather than 32, run
to the SPI slave. ``TDC_FRAMING`` counts a partial hit of a masked channel,
because a framing error is a fault of the port's link rather than of the
channel.

Pairing unit
~~~~~~~~~~~~

A pairing unit takes hits from its two FIFOs in turn. For each hit it
subtracts the channel's offset, reads the valid pending entries of the other
end of the strip from port B of its SRAM (address ``{end, strip, slot}``, at
most four reads), and then either pairs the hit with the earliest candidate or
stores it through port A. The valid, age and store-order bits of the 256
entries are kept in flops. A store made for one hit is visible to the lookup of
the next hit through a bypass register, because the two SRAM ports have no
conflict handling. A unit needs at most four core cycles per hit, against two
hits per nine cycles offered.

Ring bank
~~~~~~~~~

Each ring bank holds 512 words, one per crossing (slot ``crossing mod 512``)
for its 16 strips, and a flag per slot in flops. A free-running three-cycle
frame orders each bank's accesses:

.. list-table::
   :header-rows: 1

   * - Frame cycle
     - Access
   * - 0
     - merge read of the slot of the pair at the head of the merge queue, if
       its flag is set; lateness and range are judged here
   * - 1
     - readout read of slot ``R``, if its flag is set
   * - 2
     - merge write of the merged word, or of a fresh word when the slot's flag
       was clear

The merge read data are registered at the end of cycle 1, while the readout
read is in progress, and the merged word is formed in cycle 2 and reaches the
macro inputs for the write edge at its end. Read-merge-write is therefore fixed
at one cycle from the registered read data to the macro inputs. The bank takes
one merge per frame from its four-entry queue. No macro is enabled in a frame
with nothing to merge or read.

The hit that completes a pair is written into its FIFO on the ``clk_bunch``
edge that ends the cycle of ``n3``, so ``n`` is ``n3 + 1`` from then on. The
FIFO pointer crosses into ``clk_core`` in two or three cycles, the pairing unit
reads up to four pending entries, and the merge queue hands its head to the merge
stage at the end of a frame, so with nothing ahead of it the pair reaches the
merge read 12 to 20 ``clk_core`` cycles after that edge. ``T`` is loaded at the
end of the frame before, from the synchronized counter, which shows the value
that ``n`` had three cycles before the merge read. Nine ``clk_core`` cycles span
at least three crossings when ``clk_core`` is not faster than three times
``clk_bunch``, so along this path ``T + LATENCY`` is at least ``n3 + 4``.

The shortest path is a pair completed through the store bypass. When the
partner's store commits while the completing hit's lookup waits for its reads,
the stored entry is copied into the lookup, which then needs no read of the
entry macro and reaches the merge read sooner. Along that path ``T + LATENCY``
is at least ``n3 + 3``, so a pair is judged 3 to 8 crossings after ``n3``. The
upper edge leaves one crossing for a hit of the other end taken first and one
for a pair ahead in the merge queue. Inside the band the outcome follows the
clock phases, so a test keeps its pairs out of it, and the ``late`` case puts
pairs on both of its edges.

Readout and cluster finder
~~~~~~~~~~~~~~~~~~~~~~~~~~

The readout follows the crossing counter as the core sees it and reads at most
one crossing per frame. The flag check looks up the flags of the pointer ``R``
and of ``R + 1`` in every bank. A flagged ``R`` is read and the pointer moves by
one. When no bank flags ``R`` and ``R + 1`` is due, the pointer moves by two, and
``R + 1`` is read in the same frame if a bank flags it. A bank clears the flag
of a read slot from the row that its flag check captured, so ``R + 1`` in the
next row of 16 is left to the next frame and the pointer then moves by one.
The cluster finder keeps the pointer and the slot after it in registers, so
the read of ``R + 1`` selects its address and adds no carry chain to the macro
address path. In a run of occupied crossings the readout passes one crossing
per frame, and it gains on ``T`` at empty ones. With ``clk_core`` 1 % below
three times ``clk_bunch`` a frame spans 1.01 crossings, so ``R`` falls up to six
crossings behind ``T`` in the longest run of occupied crossings that the ports
allow, about 550 crossings, and catches up after it. The ``readout_lag`` run
(pairs in every second crossing at that ratio, ``LATENCY`` 500) checks every
record, ``TAG_MISMATCH`` and ``LATE``. The four words of a crossing give its
64-strip occupancy. The cluster finder finds
runs of adjacent strips across the bank boundaries, resolves up to
``CLUSTERS_PER_CROSSING`` clusters in order of first strip, selects each
cluster's earliest stored hit, and writes the records into the record queue.
The first record of a crossing reaches the derandomizer at most ten core cycles
after the flag check when nothing is queued ahead of it.

``CLUSTERS_PER_CROSSING`` sets the size of the cluster finder. It was planned
at 4, may be 2 to 6, and is chosen so that the chip comes nearest 31,000 cells.
``CLUSTER_LIMIT`` can lower it at run time.

The planned 31,000 cells were an underestimate. At the lowest setting of 2 the
synthesis of the RTL freeze holds 45,290 standard cells (pads and macros
aside, tie cells included), so the corrected planned size is about 45,300
cells, well under the ceiling of 62,000. The pairing units and the ring banks
hold two thirds of it. Combinational cells that synthesis leaves without a
hierarchy name are counted with the unit whose registers they feed.

.. list-table:: Standard cells by unit in the synthesis of the RTL freeze
   :header-rows: 1

   * - Unit
     - Flops
     - Clock gates
     - Other cells
     - Total
   * - pairing units (2)
     - 2,778
     - 164
     - 12,383
     - 15,325
   * - ring banks (4)
     - 3,300
     - 168
     - 6,227
     - 9,695
   * - cluster finder
     - 682
     - 14
     - 4,130
     - 4,826
   * - counters
     - 561
     - 68
     - 2,336
     - 2,965
   * - register file
     - 2,142
     - 168
     - 285
     - 2,595
   * - SPI slave
     - 59
     - 2
     - 2,319
     - 2,380
   * - TDC receivers (4)
     - 1,068
     - 64
     - 969
     - 2,101
   * - derandomizer
     - 216
     - 6
     - 1,145
     - 1,367
   * - TAP, BIST engine, resets, record output, core level
     - 147
     - 2
     - 390
     - 539
   * - logic shared by several units, ties
     - 0
     - 0
     - 3,497
     - 3,497
   * - total
     - 10,953
     - 656
     - 33,681
     - 45,290

Derandomizer and record output
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derandomizer is a 512-entry asynchronous FIFO on the two-port SRAM: port A
writes on ``clk_core``, port B reads on ``clk_bunch``, and the Gray pointers
keep the two ports on different addresses. ``rec_tx`` sends one record per two
bunch cycles from registers placed next to the north pads.

SPI slave and register file
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The SPI slave and the settings are in the bunch domain, so a read never waits
for the core. The channel masks are settings too, but are held beside the
receivers that use them. The counters count in the core. A snapshot copies them in one
core cycle into a shadow and then into bunch-domain holding registers, which
the SPI reads.

Test access port and memory BIST
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The TAP holds ``MBIST_CTRL``. Its start level reaches the BIST engine in
``clk_core`` through a synchronizer. The engine enables the selected macros'
BIST inputs, starts the port-A collars, and when they are done the port-B
collars, because the two ports of one macro must not test the array at the
same time. Each collar runs a March C- on its port's own clock, expands the
data background and keeps a sticky fail flag. The derandomizer's port-B collar
runs on ``clk_bunch``, with its BIST clock on the same net as ``B_CLK``, and its
flags are synchronized back to the engine. There is one collar per macro port,
ten in all, held in the memory wrappers beside their macros.

Clock gating
~~~~~~~~~~~~

Every clock gate is an ``sg13g2_slgcp_1`` behind ``ctc_clock_gate``, with its
test enable on ``scan_en``. Gating has two levels at most. A unit gate near
the clock root opens only in cycles in which its unit has something to do, and
register-group gates below it open for groups of flops with a common write
enable. Registers that run in every cycle sit behind an always-open gate of
their unit (enable tied to 1), so that every register's clock passes at least
one gate and each unit's free-running registers hang on a small tree of their
own. The memory wrappers of the pairing units and ring banks take the unit
gate's clock, so each macro and its BIST collars stop with their unit. The
derandomizer's two ports have gates of their own, open for a write or a read
and while their BIST enable or done is 1. At least 90 % of the flops sit
behind a gate. Each macro port's BIST clock is on the same gated net as its
functional clock, which gives ten functional and ten BIST macro clock pins.

.. list-table::
   :header-rows: 1

   * - Unit gate
     - Clock
     - Open while
     - Behind it
   * - ``u_receive_gate`` in each ``tdc_rx``
     - ``clk_bunch``
     - a frame bit has been sampled or beats of a hit are held, and during a
       datapath clear or a counter reset
     - the beat state, the first and second beats, ``TDC_SKEW``, the FIFO
       write pointer and eight entries, ``TDC_OVERFLOW`` and ``TDC_FRAMING``
   * - ``u_unit_gate`` in each ``pair_unit``
     - ``clk_core``
     - a hit waits in either FIFO while the run bit is 1, a hit is anywhere
       between take and pair output, an age step is due, during a datapath
       clear, and while the BIST enable is 1
     - the taken hit, the control and data flops from the read issue on, the
       pending-entry state of the 64 strips, the bypass register and the SRAM
   * - ``u_unit_gate`` in each ``ring_bank``
     - ``clk_core``
     - a pair arrives or waits in the merge queue, a merge or a readout read is
       in progress or its event pulse is pending, during a datapath clear,
       and while the BIST enable is 1
     - the merge queue, the queue head and merge stage, the readout flops and
       event pulses, the 512 flags, the read and merged words and the SRAM
   * - ``u_unit_gate`` in ``cluster_finder``
     - ``clk_core``
     - a flag check is due while any bank holds a flag, a readout read is in
       flight or its words are in the pipeline, records wait
       in the record queue or refused records are still to be counted, a
       readout latency is being measured, and during a datapath clear
     - the crossing of the read in flight, the cluster pipeline, the record
       queue, the count of refused records and the latency measurement
   * - ``u_count_gate`` in ``ctc_counters``
     - ``clk_core``
     - an event has been registered, and for a counter reset or a snapshot copy
     - the counters, their shadow copies and ``READOUT_MAX``
   * - ``u_settings_gate`` in ``ctc_regs``
     - ``clk_bunch``
     - a settings write
     - ``LATENCY``, ``WINDOW``, ``CLUSTER_LIMIT``, ``XING_LOAD`` and the 128
       offsets, each behind its own write gate
   * - ``u_held_gate`` in ``ctc_regs``
     - ``clk_bunch``
     - the holding registers load after a snapshot or a counter reset
     - the 33 holding registers, each behind its own gate
   * - ``u_gate`` in ``mbist_ctrl``
     - ``clk_core``
     - the synchronized start is 1 or a test is running
     - the BIST sequencer and the synchronizers of the macro select and of
       the port-B flags

Many control flops that decide a unit gate's enable sit behind that gate. This
is safe because every term that can change them is part of the enable, so they
change only while the gate is open, and a term from outside the gate (a
waiting hit, an arriving pair, a readout issue, an event, a write) opens it
first. A flop whose next value depends on a term missing from the enable must
stay on the free-running clock.

Some groups are gated by one level only, straight from the free-running clock,
because their enable is simple and they have no unit gate above them: the
read pointers of the TDC FIFOs, the derandomizer's staging, pointers and
macro ports, the record output registers, the SPI slave's frame and data
registers, the run bit, the event registers in front of the counters, the
readout slot (its three low bits and its upper bits on gates of their own) and
readout pointer of the cluster finder, each ring bank's flag lookup address
and readout row, the TDC pad data registers, the pointer synchronizers of the
TDC FIFOs and the derandomizer, and the TAP's shift registers. The readout row takes the looked-up flag
row in every flag check while the bank holds a flag, and is used only after a
read of that bank, so its enable, like every gate enable, stays clear of the
512-to-1 flag lookup.

The flops that stay on the free-running clocks, behind their unit's
always-open gate, are the synchronizers (apart from those of the BIST select and port-B flags and the FIFO pointers), the TDC and record activity levels with their holds, the crossing counter, the datapath
clear controller, the snapshot handshake, the TDC frame bit registers, the SPI slave's edge detection, edge count, MISO and
strobes, the flop that passes the run bit to its synchronizer, the frame
phase, age tick, flag check, ``ring_busy`` and the readout hold and reload flags of the cluster finder, each ring bank's own copy
of the frame phase, the take state of each pairing unit, and a few one-cycle
flags of the derandomizer and the record output.

Each ring bank counts the frame phase itself, one-hot in three flops, rather
than decoding the cluster finder's count: a phase broadcast from the cluster
finder and decoded in each bank was merged by flat synthesis into one decode
that drove all four banks through buffer trees across the die, and switched in
every cycle (run 21 idle power, 0.87 mW in the banks' data buffers). Both counts
leave reset on the same edge of ``clk_core`` and step on every edge after it,
so they agree in every cycle. The bank's merge-read bit is set whenever neither
of the other two is, so that a state that scan shift leaves returns to a single
phase within two cycles; a reset after test aligns the copies again.

In an idle frame the clock therefore still reaches these flops, and once per
frame the readout slot and the readout pointer, because readout checks the
flags of every crossing. A ring bank loads the readout slot into its flag
lookup address only while one of its flags is set or being set. With every
flag clear the check reads 0 at any address, so the lookup address and the
512-to-1 flag multiplexer behind it stay still through idle frames. The
cluster finder's unit gate opens for each due flag check while any bank holds
a flag, so its enable does not wait for the banks' flag lookup, which is
clocked after the gate's own early edge, and it stays closed in idle frames.
Every other unit gate stays closed, apart from the
pairing units' age step every 1,024 crossings. The ring banks switch the macro address, the flag row written and the flag
bus to the readout slot only for a readout read (``readout_access``), and keep
them on the merge stage's slot otherwise, so these nets stay still in frames
with nothing to read.

Release 1.1 cuts what still switches in an idle frame (see Idle power budget):

- The readout slot and the readout pointer stop while no ring bank is busy.
  ``ring_busy`` is a free-running flop that is 1 in the cycle after any bank
  had its unit gate open or held a flag. The registers close at a flag check
  that finds ``ring_busy`` at 0 and the pointer one ahead of the slot, or the
  run bit at 0. Without flags the pointer of release 1.0 stays one ahead of
  the slot as long as the slot moves by at most two per frame, so nothing is
  lost while they are closed. The three low bits of the slot still load in
  every frame. The first merge-write phase in which ``ring_busy`` is 1, or in
  which those bits show a step of three or more, reloads the whole slot from
  the crossing counter, and the next readout phase reloads the pointer from
  it: one ahead of the slot, less the step beyond two, which is how far
  release 1.0's pointer falls behind in such a frame. Out of reset both
  registers count as out of date until the first reload. The reload is exact
  while a frame spans at most seven crossings, which covers every specified
  clock ratio and a ``clk_core`` as slow as ``clk_bunch``.
- The cluster finder sends the slot to the ring banks only while
  ``ring_busy`` is 1 and the slot is up to date (``slot_live``), and the
  pointer only while the pointer is up to date as well (``xing_live``), and 0
  otherwise, so that the nets that repeat them into the four banks stay still
  in idle frames. A bank uses the slot only to judge the pair in its merge
  stage, and the pointer only to load its flag lookup address while a flag is
  set or being set, and for a readout read, which needs a set flag. A new pair
  raises ``ring_busy`` in the cycle after it arrives. In the earliest case the
  slot is reloaded at the end of the third cycle after the pair arrives and
  judged in the fourth, and the pointer is reloaded at the end of the fifth
  and first loaded into a flag lookup address in the sixth. The cluster
  finder's own flag check needs a set flag, which comes later still. The
  datapath clear and a memory test open the unit gates of all banks, so the
  registers run through both. Assertions check in every testbench run that
  the two registers equal those of release 1.0 whenever they count as up to
  date (``slot_differs_from_release``, ``pointer_differs_from_release``), that
  the flag check runs only then (``flag_check_while_held``), and that every
  bank use falls in a cycle in which the copy is passed
  (``slot_used_while_idle``, ``address_used_while_idle``,
  ``readout_used_while_idle``).
- Each ring bank passes its frame phases to the flops behind its unit gate,
  to the macro pins and to the flag lookup address multiplexer only while its
  unit gate is open or it holds a flag. The level is the OR of the unit
  gate's enable and the bank's flags, not a register, so a pair pushed in one
  cycle opens the gate and sees the merge-read phase of the next cycle, and
  every flop sees the same phase as before whenever it is clocked. The gate
  enables keep the plain phases, so that none of them waits for the level.
  The assertion ``head_missed`` checks that every merge-read phase that finds
  a pair in the queue takes it as the queue head.
- Only the start bit of ``MBIST_CTRL`` is synchronized on the free-running
  clock. The macro select and the derandomizer's port-B flags are synchronized
  on the BIST sequencer's own gated clock, which opens on the synchronized
  start. The TAP writes select together with start, so select is still for at
  least three core cycles when the gate opens, and the sequencer reads it in
  a state of its own (``SELECT``) two gated edges later, even when a
  datapath clear is already in progress; the assertion
  ``select_taken_early`` checks it. The port-B flags are sampled for at least
  seven gated edges before ``PORT_B`` reads them.
- The pointer synchronizers of the TDC FIFOs and of the derandomizer (104
  flops) are clocked only while their pointer can move, so that no crossing
  is slower than before. A read pointer can only move towards a write pointer
  that the writing side has already seen, so the read pointer's synchronizer
  is open while the write pointer differs from the synchronized read pointer.
  When the two are equal, the source and both stages hold the same value, and
  the next write opens the gate on the same edge. A write pointer needs a
  level from its own side. A frame bit at any TDC port, on the pad or
  registered, or a held beat sets the TDC activity level, three bunch edges
  before the write pointer moves, and the level falls on the bunch edge after
  the last write. For the derandomizer, ``slot_live``, a record offered or a
  record being staged sets the record activity level: a record needs a flag
  check that finds a flag, which comes at least ten core cycles after
  ``slot_live`` rises. Each level passes a two-flop synchronizer on the
  free-running clock of the reading side and opens the gate, which stays open
  for two reading cycles after the synchronized level falls. The gate is then
  open before the first pointer step (at least five core cycles before it for
  the TDC write pointers, at least one for the derandomizer's, and 13 or more
  in the testbench) at the nominal ratio and 1 % either side, and stays open
  until the last step has passed both stages. A datapath clear opens the
  pointer synchronizers on the reading side: the clear itself is an enable
  term, except for the derandomizer's read pointer, whose gate opens because
  the clear zeroes the write pointer. The return of a pointer to 0 at the
  start of a clear can come before the reading side's gate opens, which only
  delays a value that nothing uses then. Assertions
  (``write_sync_closed_behind``, ``read_sync_closed_behind`` in ``tdc_rx`` and
  ``derandomizer``) stop the testbench when a synchronizer whose gate is
  closed does not hold its source pointer, outside a clear. With the write
  pointer synchronizers gated, a receiver has no free-running register on
  ``clk_core`` and no always-open gate there.
- The TDC pad data registers load only while the frame pad, the registered
  frame bit or a held beat is 1. Beat 1 is on the pads while only the frame
  pad is high, and beat 2 is sampled when only the registered frame bit is,
  so all three terms are needed. The frame bit register stays on the
  free-running clock. The frame pad term is a gate enable straight from an
  input (see Inputs and outputs).
- The TAP's instruction and data shift registers are clocked only in
  Capture-IR and Shift-IR, and in Capture-DR and Shift-DR, through two gates
  on ``tck``. They keep their hold branch, so the TAP behaves the same while
  ``scan_en`` opens the gates.

The crossing counter and the TDC write pointers stay on every core cycle. A
synchronizer sampled on every second edge passes a change in three to six
core cycles instead of two or three, which would move the lateness band below
the three crossings that the interface fixes. The SPI slave's edge count, MISO
and strobes stay free-running: the edge count is cleared only while chip
select is high, so a gate closed then would keep it at 32 and the next frame
would be ignored.

Resets
------

The chip reset, the datapath clear and the TAP reset are described in
:doc:`interface` (Resets). Their timing is given here.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Ports accept transfers
   * - chip reset
     - ``rst_n`` low for 200 ns (two ``tck`` periods), with ``clk_core`` and
       ``clk_bunch`` running
     - SPI frames whose ``spi_cs_n`` falls at least three ``clk_bunch`` cycles
       after ``rst_n`` rises; TAP from the third rising edge of ``tck``;
       hits once the run bit has been set and its clear has ended. The
       outcome of a frame whose ``spi_cs_n`` fell before ``rst_n`` rose is
       free, MISO included.
   * - datapath clear
     - self-timed: 6 to 8 ``clk_bunch`` cycles on the bunch side, and 8 to 13
       ``clk_core`` cycles on the core side, inside the bunch side
     - a hit whose first beat is sampled on the first ``clk_bunch`` edge after
       ``STATUS`` bit 1 falls
   * - TAP reset
     - five rising edges of ``tck`` with ``tms`` high
     - at once, from Run-Test/Idle

The datapath clear starts on the ``clk_bunch`` edge after the one that takes
the clear command or the write that sets the run bit. The bunch side raises its
clear and a request. The request reaches the core through a two-flop
synchronizer, the core raises its own clear and an acknowledge, and the bunch
side drops the request once it sees the acknowledge. The core releases its side
when it sees the request fall, and the bunch side releases its side when it
sees the acknowledge fall. Each synchronizer passes a change in one to two
periods of its own clock, which gives the lengths in the table for any
``clk_core`` at least twice ``clk_bunch``. The core side therefore starts after
and ends before the bunch side, so no pointer of either side is seen moving
while the other side is cleared. ``STATUS`` bit 1 shows the bunch side's clear,
and the run bit reaches the core 4 to 5 core cycles after it falls.

A clear that starts while a record's first half is on the pads cuts that
record: ``rec_d`` and ``rec_frame`` are 0 from the next edge. Records that the
cluster finder offers in the two to four core cycles before the clear reaches
the core can be counted in ``DERAND_DROPPED``. All of them are discarded by the
clear. While a memory test runs, the clear is held, and it ends 5 to 7
``clk_bunch`` cycles after the test ends. The BIST engine enables the macros
only once the clear has reached the core.

The chip reset acts on all three domains at once. It is asserted
asynchronously, so it needs no clock, and each domain leaves reset on the
second rising edge of its own clock after ``rst_n`` rises. Both main clocks
must run for the release. The chip reset clears the channel masks with the
other settings. There is no reset of the ``clk_core`` or ``clk_bunch`` domain
alone: the datapath clear is the only way to reset the
datapath, and it always clears both sides of every crossing together. The TAP
reset acts on the ``tck`` domain alone. It clears ``MBIST_CTRL``, so a running
memory test ends, and the datapath clear that follows the end of every memory
test brings the datapath back to its start state.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
     - Purpose
   * - ``func``
     - 0
     - 0
     - 8.3167 ns, 24.950 ns, 100 ns
     - operation
   * - ``bist``
     - 0
     - 0
     - as in ``func``
     - operation with the BIST enable of every macro held at 1
   * - ``shift``
     - 1
     - 1
     - 50 ns, 50 ns, 100 ns
     - scan shift at 20 MHz
   * - ``capture``
     - 1
     - 0
     - as in ``func``
     - scan capture

In ``shift`` and ``capture`` the reset synchronizers are bypassed, so that
``rst_n`` controls every reset pin, and every clock gate is opened by
``scan_en``.

Test
----

Scan uses eight chains stitched by location: six on ``clk_core`` and two on
``clk_bunch``, shifted at 20 MHz, with inputs on ``tdc0_d[1:0]`` to
``tdc3_d[1:0]`` and outputs on ``rec_d[7:0]``. The TAP flops are not scanned.
No chain ends on a synchronizer's first stage. The level is flat, so the
sign-off timing of the chip is its flat timing.

Verification
------------

The chip-level testbench compares every record and every counter with the
reference model, which follows :doc:`interface`. The mutation check of sign-off
also makes changes to the RTL that no input at the pads can show within the
specified operation. They are listed below with the reason, so that you do not
take such a survivor for a missing test.

.. list-table::
   :header-rows: 1

   * - Change
     - Why the pads cannot show it
   * - A register of a pairing unit's read pipeline (``read_context``) or the
       old flags of a strip's pending entries (``pair_strip_state``) lose
       their reset
     - The datapath clear clears both, and a pairing unit takes hits only
       after one: setting the run bit starts a clear, and so does the end of
       every memory test. The values that they hold from power-up never reach
       an output.
   * - A ring bank's merge-dropped event register loses its reset
     - Its next value is 0 while the pairing unit is in reset, and the
       register opens its own unit gate, so it is 0 after the first
       ``clk_core`` edge of a chip reset. The chip reset lasts at least 200 ns
       with both clocks running, so the counter never sees the old value.
   * - The test enable of a clock gate is stuck at 0
     - It matters only while ``scan_en`` is 1. In the RTL the scan chains are
       not stitched yet and ``rec_d[7:0]`` carry 0 in test mode, so nothing
       that the flops behind the gate take while shifting reaches a pad. The
       scan shift simulation of the final netlist shifts through every chain,
       and a gate that stops its flops while shifting breaks its chain there.
   * - A TDC receiver's pad data register loses its reset
     - The register loads on the edge that samples a frame bit, before the
       receiver uses it, and keeps its value through the idle crossings in
       between.
   * - An enable term of a pointer synchronizer's clock gate is stuck at 1
     - The gate then opens more often, which the pads cannot show. The
       assertions on the synchronizers catch a gate that opens late in the
       testbench, but the mutation check runs without assertions.

The lost reset of a receiver's beat state can be shown: a receiver whose beat
counter comes out of power-up in its unused code counts the first hit after the
chip reset in ``TDC_FRAMING``. The testbench therefore pulls ``rst_n`` low before the first
clock edge, and its ``spi`` and ``resets`` runs send the first hit of every port
with the run bit at 0 and check ``TDC_FRAMING`` and ``TDC_SKEW``. The
``resets`` run starts from random register values. The cycle of the frame in
which ``T`` is loaded shows at the lower edge of the lateness band: loaded two
cycles early, ``T`` is one crossing behind, and the ``late`` case's pair that
completes 12 crossings after its own crossing is merged instead of counted in
``LATE`` at some clock phases, which the ``clock_ratio`` run sweeps.

Floorplan
---------

The core area follows from 52 % utilization of cells and macros. The seven
macros take 943,600 um2:

.. list-table::
   :header-rows: 1

   * - Macro
     - Size (um)
     - Count
     - Area (um2)
   * - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 784.48 x 191.34
     - 4
     - 600,411
   * - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 702.83 x 136.97
     - 2
     - 192,535
   * - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - 685.49 x 219.77
     - 1
     - 150,650

The plan assumed about 0.7 mm2 of standard cells including scan flops, which
gives a core of (0.944 + 0.70) / 0.52 = 3.16 mm2, about 1.78 mm square, and a
die of about 2.56 mm once each side adds the core ring and its spacing (about
60 um), the pad row (180 um) and the bond pad and seal ring (140 um). The
outline was derived once, from the netlist of the RTL freeze. With
``CLUSTERS_PER_CROSSING`` at 2 its cells take 1.008 mm2 with scan flops, so the
core is (0.944 + 1.008) / 0.52 = 3.76 mm2, which the floorplan rounds to whole
sites and rows as 1,937.76 x 1,939.14 um. Each side adds 380 um, so the die is
2,701 um square (7,295,401 um2). The floorplan takes these figures as fixed and
prints the starting utilization that each synthesis gives. The die leaves
2,341 um of pad row between the 180 um corner cells of each side, room for 29
pads of 80 um, against 21 on the north side.

Two ring banks side by side need 2 x 784.48 = 1,569 um plus a channel of at
least 40 um, so the core must be at least 1,610 um wide. The floorplan script
stops if it is narrower.

.. list-table::
   :header-rows: 1

   * - Macro
     - Place
     - Orientation
     - Pins face
   * - derandomizer
     - top centre, below the north pads
     - R0
     - down, to the record queue and ``rec_tx``
   * - ring banks 1 and 2 (strips 16 to 47)
     - upper row, flush with the west and east core edges
     - R0
     - down, to the central channel
   * - ring banks 0 and 3 (strips 0 to 15, 48 to 63)
     - lower row, flush with the west and east core edges
     - MX
     - up, to the central channel
   * - pairing memories 0 and 1
     - bottom row, left and right
     - MX
     - up, to the pairing logic

The central channel between the two rows of ring banks holds the four bank
controllers with their flags and the cluster finder, so each bank's 64 read
data bits run straight into the finder. The pairing logic sits between the
lower ring banks and the pairing memories, with the TDC receivers at the west
and east ends of that band, next to their pads. The SPI slave, register file,
TAP, BIST engine and reset synchronizers take the south band, and ``rec_tx``
sits beside the derandomizer near the north pads.

Power
-----

A core ring on TopMetal1 and TopMetal2 is fed by the four ``sg13g2_IOPadVdd``
and four ``sg13g2_IOPadVss`` pads, one pair per side. A grid of TopMetal1 and
TopMetal2 straps covers the core, Metal5 straps cross every macro's Metal4
supply pins, and Metal1 rails feed the rows. TopMetal2 lines wider than 5 um
keep 5 um apart where they run side by side for over 50 um (rule TM2.bR of the
kit). Signals use Metal1 to Metal5.

Power is judged at the typical corner with the testbench's activity. In idle
the standard cells may draw at most 15 % of their full-load power, and at a
quarter of the peak hit rate the cells and macros together at most 45 % of
theirs. At least 90 % of the flops sit behind a clock gate, and no macro is
enabled in an idle crossing. The kit ships slow, typical and fast Liberty
views of each SRAM, each with power tables, but every view gives a single energy
per clock edge and access kind, whatever the data, the addresses or the input
slew, so macro power figures are estimates.

The static drop may be 2 % of 1.2 V per rail at 1.25 times full-load power,
which is 2 % / 1.25 = 1.6 % (19.2 mV) at the full-load workload that sign-off
simulates.

Idle power budget
~~~~~~~~~~~~~~~~~

Idle is the run bit set with no hits. The crossing counter, the readout and the
frame phases keep running, so what an idle cycle must clock is the root of each
main clock up to every gate, the free-running registers with their trees and
delay chains, and the logic that follows the crossing. Release 1.0 drew 4.37 mW
of cell power in idle against 18.13 mW at full load (24.1 %), and 3.37 mW of
that idle power was the same in every workload, so a change that lowers both
workloads alike moves the ratio less than one that lowers idle alone (0.55 mW
off both takes 24.1 % to 21.7 %). The goal is an idle figure of at most
2.5 mW, which is 13.8 % of release 1.0's full load, so that the limit holds
even where a change saves nothing at full load.

The release 1.0 figures are measured per instance with the bench's activity of
each workload at the typical corner (``make check-power`` of run 26). The
budget figures are estimates from those cells, and each change is judged by a
power run on the clock-tree database with the bench's idle and full-load
activity before routing. A change that does not pay is dropped.

.. list-table:: Idle cell power by group (mW, typical)
   :header-rows: 1

   * - Group
     - Release 1.0 idle
     - Release 1.0 full load
     - Budget idle
     - Change
   * - pad buffers and root trees of both clocks
     - 0.751
     - 0.751
     - 0.72
     - root buffers sized for the clock transition limit behind a trunk
       buffer; fewer root loads not yet built
   * - clock pins of closable gates on the root
     - 0.102
     - 0.204
     - 0.08
     - no band copy of a gate whose loads lie on one side of a macro row
       (not yet built)
   * - always-open gates and their delay chains
     - 0.513
     - 0.513
     - 0.30
     - one chain for each root-tree net, far gates behind an
       ``sg13g2_buf_8`` beside it; chains of ``sg13g2_dlygate4sd3_1`` (about
       twice the delay of ``sg13g2_dlygate4sd1_1`` for 1.4 times its power)
       not yet built
   * - trees below the always-open gates
     - 1.007
     - 1.007
     - 0.45
     - one ``sg13g2_buf_4`` for each group of up to eight flops instead of
       ``sg13g2_buf_8`` trees
   * - free-running flops (281)
     - 1.028
     - 1.018
     - 0.54
     - BIST select and port-B flags behind the BIST gate (0.09), TDC pad data
       behind the frame enable (0.04), pointer synchronizers behind their
       FIFOs' activity (0.36)
   * - registers and trees below closable gates
     - 0.239
     - 10.717
     - 0.09
     - the readout slot and pointer registers closed while no bank is busy,
       and reloaded on the first open frame
   * - logic that toggles in idle
     - 0.640
     - 0.701
     - 0.17
     - readout slot and pointer held at zero towards idle banks (0.32), the
       banks' phase decodes kept from logic that cannot act (0.15)
   * - ``tck`` tree and TAP registers
     - 0.068
     - 0.068
     - 0.05
     - the TAP's shift registers behind their state enables
   * - static logic and leakage
     - 0.023
     - 3.153
     - 0.02
     -
   * - total
     - 4.370
     - 18.130
     - 2.42
     -

The sum is 2.42 mW, 13.3 % of release 1.0's full load. The changes to the
trees, chains and the BIST synchronizers lower full load as well, by about
0.9 mW, to about 17.2 mW, against which the sum is 14.1 %. The margin to the
2.5 mW goal is 0.08 mW, about the error of these estimates, so the power runs
decide. Quarter load comes to about 43 % with the macros: at a quarter of the
peak rate some bank holds a flag in almost every frame and the pointer
synchronizers are open, so the readout and synchronizer changes save little
there.

With every RTL change and the tree changes built except those marked, the
clock-tree database of run 28 measured 2.322 mW in idle against 17.009 mW at
full load (13.7 %), and 40.8 % at quarter load, on placement wires with the
bench's activity; release 1.0's clock-tree database measured the same way gave
4.069 mW and 17.423 mW (23.4 %). Routing added 7 % in idle and 4 % at full load
on release 1.0. Release 1.1 (run 38) measured on its final routed layout
2.513 mW in idle against 17.635 mW at full load (14.3 %), and 41.9 % at
quarter load (``make check-power``).

Two groups carry most of the saving. The readout slot and pointer step once
per frame and reach all four ring banks through about 190 buffers into
multiplexers and comparators that act only for a flag, a staged pair or a
readout read (0.44 mW in idle, nothing at full load). And the free-running
registers cost more in their trees and chains than in the flops themselves:
on ``clk_core`` a tree ``sg13g2_buf_8`` draws 11 to 18 uW in idle, a
free-running flop 5.2 uW.

The floor, with the two gating levels kept, is about 1.9 mW: the root of both
clocks to every gate, about 180 free-running flops with their trees and
chains, the TAP on a running ``tck``, the crossing counter's logic and
leakage.

Timing budgets
--------------

Setup is checked at ``slow_1p08V_125C`` with maximum RC and 5 % on-chip
variation, hold at the slow and the fast corner, with 0.25 ns of setup and
0.05 ns of hold uncertainty on ``clk_core``.

Macro reads
~~~~~~~~~~~

Clock to read data at the slow corner is 6.42 ns for a ring bank, 5.25 ns for
a pairing memory and 6.56 ns for the derandomizer. Derated by 5 %, the ring
bank's read takes 6.74 ns of the 8.32 ns period, and with 0.25 ns of
uncertainty about 1.3 ns remains for the wire and the capturing flop's setup.
Read data therefore go straight into flops placed at the macro pins, with no
logic in between. The BIST collars' compare is the one exception; its timing is
set by the clock tree (see Clock tree).

Read-merge-write
~~~~~~~~~~~~~~~~

The merge has one full cycle from the registered read data to the macro
inputs. The macro inputs have a negative setup time but up to 0.96 ns of hold
at the slow corner, so about a thousand data and address pins need hold delay.
The macro pins are clocked inside the skew window of their flops, and about
1,500 delay cells are budgeted with room kept at each pin edge. Where a write
misses setup, the ECO shortens these cells and moves the macro's clock later
(see Clock tree).

Inputs and outputs
~~~~~~~~~~~~~~~~~~

The records leave 12 ns after the ``clk_bunch`` edge into 10 pF. That is met as
the clock pad and tree (at most 3.5 ns), clock to output and route (about
1 ns) and the output pad (about 4.3 ns, 4.5 ns derated), which leaves about
2.3 ns after the 0.75 ns of uncertainty. The output registers sit next to the
pads.

TDC inputs arrive 2 to 12 ns after the ``clk_bunch`` edge. At the slow corner
the capture clock arrives up to 3.5 ns after the pad edge, so the 28 TDC inputs
need about 1.5 ns of hold delay, and the SPI and TAP inputs, whose minimum
input delay is 0, need more. Setup has over 9 ns to spare.

The frame inputs also open the gates of the TDC pad data registers and feed
the TDC activity level, which is placed in the core rather than at the pads.
Their hold is checked at each gate's clock pin and at that register.

TDO changes on the falling edge of ``tck`` and must be at its pad within 45 ns,
which leaves 5 ns before the tester samples it on the rising edge. Its output
budget is 5 ns against the rising edge.

Clock tree
~~~~~~~~~~

Both main clocks must reach every flop and macro clock pin at most 3.5 ns
after their pad, with at most 0.6 ns of skew between all of these pins, macro
pins included, at every corner, because the TDCs and the trigger FPGA were
timed to the previous concentrator's clock delay. Every arrival is read with the
5 % late derate of the constraints, the stricter reading of the limit, and at
the slow corner with the wire capacitance scaled by 1.12 as sign-off scales it.

Each main clock is built the same way. A ``sg13g2_buf_16`` at the core edge
beside the clock pad drives a trunk (see Clock transition) and a root tree to
the first gates: the unit gates, the single-level group gates and the always-open
gates. The root tree has the fewest levels that the fanout limit of 8 allows,
each buffer at the centre of the gates that it drives. Every gate drives a
``sg13g2_buf_8`` beside it, and that buffer drives the branch's tree of
``sg13g2_buf_8`` buffers, whose leaves drive at most 8 sinks within 100 um. A
second-level gate hangs on its unit's branch in the same way. A gate whose
loads lie on both sides of a row of macros is copied into each band between
the rows, next to its loads in that band, and a gate whose loads all lie in
another band than its own moves to their centre. Metal4 is blocked over the macros,
so a gated branch that crosses a row is routed round the row's end: on the
routed chip of the RTL freeze such nets were 2 to 3.3 times their direct
length and made up most of the 0.64 ns by which the latest register arrived
later than in the clock-tree stage.

Registers behind one gate arrive earlier than those behind two. Their branches
are delayed by ``sg13g2_dlygate4sd1_1`` cells below their gate, so that the
delay cells switch only while the gate is open, until every register of the
clock arrives within 0.25 ns of the latest. The balancing is done at the slow
corner. The delay cells follow the buffers over the corners in the median (on
the routed chip of the RTL freeze a delay cell was 2.47 times slower at the
slow corner than at the fast one, against 2.52 for a ``sg13g2_buf_8`` stage),
while wires scale only 1.3 to 1.4 times and a gate cell 2.3 times, so the
skew is checked at every corner on the routed chip.

The always-open gates of the free-running registers are the exception. Delay
cells below them switch in every idle cycle (0.55 mW with their buffers on
run 19, 126 cells), so the always-open gates on each net of the root tree hang
together behind one ``sg13g2_buf_4`` with delay cells in front of it, shared by
every copy of those gates on that net within 150 um of each other, until their
earliest register comes within 0.1 ns of the window. The buffer and its delay
cells sit at the centre of their gates, so that the root-tree buffer drives the
wire to them: one chain that served the gates of two ring banks 484 um apart,
with its delay cell beside the root buffer, put their registers 1.4 ns after the
rest of ``clk_core`` on the routed chip of run 23. Each extra chain is one more
load of its root-tree net, and Liberty's fanout limit of eight counts the
antenna diodes that the antenna repair puts on those nets; the ECO therefore
hangs the two nearest loads of a clock net over the limit behind one buffer,
where their registers stay 0.2 ns short of the latest register. The shared cells switch in every cycle too: the
clock-tree stage of run 20 has 42 of them and none below the always-open gates,
so about a third of that power remains (an estimate by cell count). The routed
re-balancing of the ECO adds to the shared chains first, and only the finer
balancing is left below the gates. Both stop within one delay cell of their
window, so the clock-tree stage balances ``clk_core`` to about 0.4 ns rather
than to the 0.25 ns window.

Release 1.1 makes the part of each tree that runs in every cycle smaller
(see Idle power budget). The buffers below the always-open gates are sized
from ``sg13g2_buf_2``, ``sg13g2_buf_4`` and ``sg13g2_buf_8`` for the build
target below, rather than all ``sg13g2_buf_8``; in the clock-tree stage 103 of
107 became ``sg13g2_buf_2``. The always-open gates on one root-tree net share
one delay chain beside the net's driver, and gates further than 150 um from
it hang on an ``sg13g2_buf_8`` beside the chain, so that no delay cell drives
a long wire. A buffer behind a delay cell is not moved to its sinks.

Clock transition
~~~~~~~~~~~~~~~~

Every pin of the three clock trees, from the pad buffer's output to the
clock pins of flops and macros, sees a transition of at most 0.35 ns at every
corner, set with ``set_max_transition -clock_path`` in the clock constraints
that every mode reads. A slow edge into an ``sg13g2_buf_16`` draws
short-circuit current in every cycle and makes the tree's delay depend on the
edge. Release 1.0 had no limit and reached 0.963 ns at slow at the inputs of
the ``clk_core`` root buffers, which one pad buffer drove over the whole core.

The clock-tree stage builds the trunk, the root tree and the trees below the
always-open gates to 0.25 ns on estimated wires at slow, which leaves 0.1 ns
for routing: on run 26 the routed branch trees came out up to 1.3 times their
estimate. The loads that a cell drives within 0.35 ns at slow are about
0.054 pF for ``sg13g2_slgcp_1`` and ``sg13g2_dlygate4sd1_1``, 0.21 pF for
``sg13g2_buf_4``, 0.42 pF for ``sg13g2_buf_8`` and 0.84 pF for
``sg13g2_buf_16``. The pad buffer therefore drives one wire to an
``sg13g2_buf_16`` trunk buffer at the centre of the root tree, which drives
``sg13g2_buf_16`` trunk buffers over groups of at most four root-tree
buffers. Each root-tree buffer sits at the centre of up to eight first gates
and is the smaller of ``sg13g2_buf_8`` and ``sg13g2_buf_16`` that keeps
0.25 ns there. ``tck`` has a pad buffer too. The tree is legalized before the
delay chains are placed beside their drivers, since a root buffer at the
centre of its loads may stand off the legal sites.

A route round a macro can exceed its estimate by far more than 1.3 times. The
data gate of ring bank 2 stands above the bank's macro and its eight buffers
below it, and in run 28 the routed net reached 0.651 ns at slow where the
estimate gave 0.218 ns. The first ECO round therefore reads every tree pin on
the extracted wires and hangs the pins over 0.30 ns behind an
``sg13g2_buf_8`` at their centre before it balances the trees again. That
balance still times the new net by estimate, straight over the macro, and in
run 31 the bank's data registers came back 0.2 ns later than it planned, for
a ``clk_core`` skew of 0.655 ns at slow against the 0.6 ns limit. Since then a
clock gate whose loads all lie in another band moves to their centre in the
tree stage, and no tree net goes round a macro after routing. A split net that
still comes out over 0.30 ns on the first round's extracted wires has its
driver sized up one step in the second round (run 36: a root buffer from
``sg13g2_buf_8`` to ``sg13g2_buf_16``, which took its split buffer's input from
0.424 ns to under 0.26 ns).

The timer applies a clock-path transition limit only while the clocks are
ideal. With propagated clocks the flow's repair and sign-off's electrical
check do not see it, so ``make check-insertion`` holds it: it reads each
clock's limit from the constraints, measures every tree pin at each corner
and fails on a pin over the limit or without a transition. No clock passes a
multiplexer, so the transitions are the same in every mode.

The macro clock pins hang on their unit's gate behind ``sg13g2_buf_4`` cells,
placed at the macro's pin edge, until they lead the mean register arrival by
0.15 ns. On the routed chip the ECO pulls every pin that the routes left early
to within 0.45 ns of the latest register (0.3 ns up to run 21, which left the
read captures no room for their read lead below the latest register), moving the pins of a macro that share
a net together, so that a port's functional and BIST clocks stay on one net.

The budget of the latest path at the slow corner is given below. The figures
in the third column are those of the clock-tree stage of run 19, the first run
to this plan, from placement with estimated wires before legalization.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Clock-tree stage (ns)
     - Budget (ns)
   * - board edge to the pad's output
     - ``sg13g2_IOPadIn``
     - 0.30
     - 0.30
   * - pad buffer at the core edge
     - ``sg13g2_buf_16``
     - 0.19
     - 0.20
   * - trunk and root tree to the first gates, up to 1.3 mm
     - two or three ``sg13g2_buf_16``, or ``sg13g2_buf_8`` at the gates
     - 0.93
     - 0.95
   * - first gate and its buffer
     - ``sg13g2_slgcp_1``, ``sg13g2_buf_8``
     - 0.44
     - 0.45
   * - unit tree to the second gates
     - up to three ``sg13g2_buf_8``
     - 0.55
     - 0.55
   * - second gate and its buffer
     - ``sg13g2_slgcp_1``, ``sg13g2_buf_8``
     - 0.40
     - 0.40
   * - leaf tree
     - up to two ``sg13g2_buf_8`` and a fanout split
     - 0.39
     - 0.40
   * - legalization and routed wires over the estimate
     -
     -
     - 0.15
   * - margin
     -
     -
     - 0.10
   * - total
     -
     - 3.20
     - 3.50

The margin is thinner than it should be. The root tree is the stage to shorten:
its single level of buffers is driven by the pad buffer over the whole core.

The skew budget is the 0.25 ns window of the balanced registers, the macros'
lead of 0.15 ns and 0.2 ns for the spread that the routed wires add.

The functional macro reads need no lead. At the slow corner a ring bank's read
data arrive 6.74 ns after its clock, derated, so with the capturing flop at the
pin edge the read keeps 8.32 - 0.25 - 6.74 - 0.10 - 0.10 = 1.13 ns of slack plus
the lead (uncertainty, setup and wire taken as 0.25, 0.10 and 0.10 ns). The
derandomizer's port A is written on ``clk_core`` and read on ``clk_bunch``,
whose 24.95 ns period leaves its 6.89 ns read far from the limit.

The BIST collars are the exception, and the derivation above missed them until
the whole sign-off run of run 19 showed it. A collar compares each read word
with its expected word in the read's own cycle, on the port's ``clk_core``,
also for the derandomizer's port A. At slow, derated, 6.97 ns of read, about
0.65 ns of compare logic, 0.36 ns of setup of the scan flop and 0.25 ns of
uncertainty take 8.23 ns of the 8.32 ns, so the collar's capture flops must
not be clocked ahead of the macro pin. The clock-tree stage, after
legalization, delays every read capture with under 0.3 ns of setup slack until
it arrives 0.3 ns after its macro pin and no later than the latest register
(51 flops in the clock-tree stage of the release 1.1 tree), so that the margin
no longer rests on where balancing left the compare flops; on release 1.0 it
was 0.107 ns in one build and 0.021 ns in another. The ECO then delays the capture
registers of a read whose setup slack is under 0.1 ns until they arrive 0.3 ns
after the pin, as the flow reads both arrivals (late derate on each). About
0.14 ns of that goes to the early derate of the capture branch after the common
gate (1.3 ns long on the derandomizer), which leaves about 0.16 ns of lead in
the setup check. A group is delayed no later than the latest register of its
clock and by no more than the setup slack after it. The group buffer
(0.17 ns) and each delay cell (0.24 ns) are counted before they are inserted,
so a group that has no room is left alone. Since no capture may pass the latest
register, the pins themselves are pulled only to 0.45 ns below it, which leaves
their captures 0.15 ns more room than the registers' 0.3 ns window did.

The writes of the read-merge-write take the rest of the period after the
registered read data, through the merge logic, into macro inputs whose setup
time is negative (-0.76 ns at slow). Hold cells that earlier stages put on
these nets can stay longer than the balanced trees need: on run 19 a ring bank's
worst write carried 1.52 ns of them and missed setup by 0.26 ns. The ECO's first
round therefore shortens a hold cell on a path that misses setup while every
path through it keeps 0.12 ns of hold, the loss that run 19's routed ECO showed
against its estimate. A macro whose writes still miss setup then moves its
clock later, one ``sg13g2_buf_4`` on each of its clock nets of that clock at a
time (0.13 ns at slow, and 0.055 to 0.061 ns at fast, for which 0.07 ns is
allowed), while its reads keep 0.1 ns of slack after the step, its inputs keep
the 0.05 ns hold margin after the step at fast,
and its pins stay no later than the latest register. The read captures are
aligned after that, against the pins where they end.

A second ECO round, in a session of its own, repairs slew, capacitance, setup
and hold on the routes and extraction of the first, since every net that a
round changes is timed by estimate until it is routed. It does not shorten hold
cells. Its setup repair only sizes cells, so that no net changes its pins, and
after each pass the sized cells' nets are timed again on their extracted
wires, since the repair times every net of a changed cell by its estimate: a
pin swap in run 35's second round timed a route of 0.23 pF round ring bank 2's
macro as a 333 um wire across it, and the path that the repair closed by
estimate missed setup by 0.768 ns after the reroute. Macro inputs whose driver sits on the far side of the macro, where the
route goes round the macro's end while every estimate runs straight across it,
get an ``sg13g2_buf_8`` beside the driver, unless the driver is an
``sg13g2_buf_8`` or ``sg13g2_buf_16`` already (such as the buffer that global
route puts beside the driver of a net across a macro), and an ``sg13g2_buf_4``
beside the pin.

A gate's enable must settle before the gate's clock edge, which comes one gate
level and one branch tree earlier than the edge at the registers that launch
the enable, about 1.5 ns at the slow corner. An enable path therefore has
about 6.5 ns. The flag lookup of the ring banks, a 512-to-1 multiplexer whose
address comes from a one-level group, does not fit in that, so no unit gate's
enable depends on it (see Clock gating).

Estimates and repair before routing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2's chip closed only in the post-route ECO. On run 52, setup was
-0.039 ns after the clock-tree stage, -1.54 ns on the global routes and
-3.7 ns on the routed wires, and ``clk_core`` skew grew from 0.468 ns in the
clock-tree stage to 0.763 ns after routing. Nearly all of the setup loss was in
data nets, not in the clock: nets between ring bank 2's flag rows, which the
placer puts in the band above the bank's macro, and its merge logic in the
channel below are routed round the macro's end, up to four times their pin
box, and their size-1 drivers saw 0.24 pF. The placement estimate draws them
straight across the macro. The flow now closes these before routing:

- Every stage times with the Liberty views that sign-off reads: the
  platform's standard-cell views, the kit's pads and SRAMs.
- Wires are estimated with layer values fitted to the kit's extraction of run
  52's routed chip (about 0.44 ohm/um on Metal2 to Metal5, 0.13 to 0.18 fF/um),
  scaled like sign-off's corners. The platform's values gave Metal5 half its
  capacitance and every layer 1.4 to 5.8 times its resistance: the global
  routes then hid the detours, and the clock trees were estimated slower than
  they were routed. On the same global routes, the fitted values predict the
  routed slack of the failing endpoints within 0.2 ns on average.
- Before global routing, every signal net with pins on both sides of a macro,
  within the macro's width and 20 um, gets an ``sg13g2_buf_8`` beside its
  driver unless the driver is strong already: 535 nets on run 59. On the same
  tree, setup on the global routes was -5.70 ns before any repair without them
  (run 58) and -0.31 ns with them (run 59).
- The global-route stage then repairs on its own routes, in up to six rounds.
  Each round writes the routes' parasitics, repairs slew, capacitance, setup
  (with a 0.05 ns margin, keeping the hold cells) and hold (0.05 ns) with every
  net that it changes timed by its placement estimate, legalizes, and routes
  the changed nets again, so that the next round starts from their routes. The
  repairs stop at 59.85 % utilization, with the diodes at the macro pins
  (Antennas) counted, which leaves room for the post-route ECO's cells.
- Clock wires are estimated with 0.436 ohm/um and 0.148 fF/um, fitted to the
  extracted clock trees of runs 52 and 58. The signal nets' Metal4 value had
  the trees about 0.1 ns slower than routed.
- The clock-tree stage groups the root tree's first level by band between
  macro rows, so that no buffer next to the gates drives a wire round a row of
  macros. On run 52 one such net, 1,234 um by its pins, was routed 1,924 um
  and made ring bank 2's registers 0.08 ns later than the tree stage had them.

The targets at slow are: setup of at least -0.25 ns on the global routes
after their repair and on the detailed routes before any post-route repair;
insertion and skew of each main clock after detailed routing within 50 ps of
the clock-tree stage's figures; and then one post-route ECO round that closes
with margin. Until the routed clocks meet their target, the flow keeps its two
post-route ECO rounds: the first balances the routed trees again, and the
second times the first round's changes on their extracted wires.

Antennas
--------

The kit's antenna rules limit, for each gate, the metal area joined to it over
its gate area, summed from Metal1 up to each layer, to 200 without a diode. On
the wafer a diode or a driver's diffusion protects a gate only from the layer
on which the metal reaches it. Two kinds of net are at risk beyond what
OpenROAD's ``check_antennas`` sees, since it judges a macro pin by its LEF
figures alone:

- A macro input: the SRAM's own wire to its gates takes up to 41 % of the limit
  before any route, and a route that reaches the pin over a higher metal than
  its driver's joins no driver to the pin's lower metal.
- A gate that a macro output drives: the output joins its driver inside the
  SRAM only through the macro's pin on Metal2, so the Metal1 of each gate's
  route has no diffusion.

The global-route stage therefore protects every macro pin before routing
(``flow/scripts/diodes.tcl``). Each macro input gets an ``sg13g2_antennanp``
placed 10 um in front of the macro edge at its pin, where the halo ends. An
input that a tie cell drives alone, 1,038 of the 2,064 macro inputs, gets its
tie moved there instead, since the tie's output diffusion (0.39 um2, above the
0.16 um2 that the kit's deck takes as a diode) protects the pin as a diode
does. Each gate input that a macro output drives gets a diode beside its cell.
The rows in front of a macro's pin edge are full, so the legalizer puts most of
these cells 40 to 60 um from their pins, in line with them, where a Metal2
route joins them.

The diodes load the nets that they protect, and the Liberty fanout limit of 8
counts each diode as a load. A macro input net whose loads together with the
diodes that it lacks would pass the limit is split before its diodes go in:
its protected pins go in groups of four along the macro edge, each behind an
``sg13g2_buf_2`` at the group's centre, and each group's net gets its four
diodes. The repair's own fanout split, which groups loads by place, would
otherwise part the pins from their diodes 40 to 60 um away.

After its repairs, the global-route stage, and each post-route ECO round after
its own, count each net's diodes against its protected pins: a net that a
buffer parted from its diode gets one, and a net with more diodes of the flow
than protected pins loses those over the count. Slew, capacitance and fanout
are then repaired again with the diodes in place and legalized, and the nets
that this repair splits are protected in turn, until a round adds and removes
no diode. ``repair_antennas`` then works on the remaining nets as before.
The repairs on the global routes stop at 59.85 % utilization, and the final
chip stays within the utilization check's bound of 60 %. ``make
check-antenna`` measures the result on the GDS with the macros' metal and
gates, counting a diffusion only from the metal that joins it
(:doc:`checks`, Antenna ratios).

A route can still reach a macro pin over a higher metal than its diode's. The
antenna ECO stage (``flow/scripts/pin_eco.tcl``), between the second
post-route ECO round and the final stage, puts an ``sg13g2_buf_4`` beside
each macro input listed in the flow settings (``pin_eco(pins)``) and moves
the pin's diode to the buffer's net, so that the pin's net is short and its
old route ends at a gate that ``check_antennas`` sees. The list holds the
pins that ``make check-antenna`` finds on the routed chip, each with its
figure: ``A_ADDR[2]`` of ring bank 0, whose route ran 194 um on Metal4 from
the pin and joined its diode only on Metal5 (204 on Metal4 against 200).

Spare cells
-----------

The chip carries spare cells, so that a fix after tapeout can be made in the
metal and via layers alone. The floorplan stage places them in groups before
any logic is placed, fixes them there, and every later stage leaves them
untouched.

Each group can build a small change on its own. It holds the gate kinds that
the channel-mask patch of release 1.2 used, a buffer, two flops with reset and
a clock gate, and the tie cells for all their inputs:

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Use
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_inv_1``
     - 1 each
     - basic gates
   * - ``sg13g2_a22oi_1``, ``sg13g2_o21ai_1``
     - 1 each
     - AND-OR and OR-AND terms, such as an enable with a mask bit
   * - ``sg13g2_mux2_1``, ``sg13g2_xor2_1``
     - 1 each
     - selects and compares
   * - ``sg13g2_buf_4``
     - 1
     - a long net or a fanout split
   * - ``sg13g2_dfrbpq_1``
     - 2
     - registers with the chip's asynchronous reset
   * - ``sg13g2_slgcp_1``
     - 1
     - a clock gate like the design's own, with its scan enable
   * - ``sg13g2_tielo``
     - 4
     - ties, at most eight inputs each under Liberty's fanout limit

A group is 15 cells in three rows of at most 26 um, about 30 x 11 um.
The groups stand at the centres of the tiles of a 9 x 9 grid over the core, 215
um square. The five tiles that held at least 1,270 placed cells in run 52's
placement, against about 800 in a tile with logic, hold two groups a quarter
tile either side of the centre: the gap between the upper ring banks, three
tiles of the pairing band with the pairing units and receivers, and the gap
between the pairing memories. A group whose
place falls on a macro, its halo or the band in front of a macro's pins moves
to the nearest free place within its tile, and a tile with no room for a group
has none. Every placed logic cell lies within 160 um of a group's centre, which
the floorplan check measures on the placed chip. The map is in
:doc:`spares`, and the layout picture marks each group.

The floorplan of release 1.3 has 83 groups, 1,245 cells, with
664 gates, 166 flops and 83 clock gates. A change of 50
gates and 16 flops takes the flops of eight groups and the gates of seven. The
spares are about 1.9 % of the placed cells (the utilization check holds them
to 1 to 2 % on the final chip), and they add about 0.5 points of utilization.

Every input is tied low, outputs are left open. The flops are held in reset
with their clocks still and the clock gate's output stays low, so no spare
switches, each starts from a known state in simulation, and they add only
their leakage to the idle power. Their clock pins hang on tie nets, so no
clock tree reaches them, and the scan stage leaves them out of the chains. The
cells have status ``FIRM`` and are marked dont-touch, which keeps the repairs,
the tie-fanout repair and the legalizer away from them; the power-grid stage
lifts the mark only while it connects their supply pins. They are named
``spare_GROUP_CELL_N`` (``spare_4_6w_dfrbpq_1_0``), their tie nets
``spare_GROUP_low_N``, so a later ECO can list ``spare_*`` where it must.

Because their clocks are tied, the timer sees the spare flops as unclocked
registers. Their 166 clock pins are the only unclocked pins that the CI's
placement check accepts.

A metal-only change takes the cells it needs off their tie nets, connects them
to its nets, and routes only the nets that it touches, with every other net
held. A spare flop takes its clock from a leaf net of the tree near it, which
keeps it within the window of its clock. A spare clock gate drives its flops
directly, with no buffer or delay cell below it, so it takes its clock from a
leaf net whose registers arrive at least the gate's own delay (about 0.2 ns at
slow) before the latest register of the clock, and its ``SCE`` from a branch of
the scan enable with room under the fanout limit. A spare flop that a change
uses is not scanned. The held-net routing and the final stage of release 1.2's ECO are kept in
``eco/scripts`` for this; the first stage, which picks the spares and rewires
them, is written for each change.
