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
       read only where the synchronized write pointer shows them written.
   * - derandomizer pointers
     - core to bunch, bunch to core
     - the same, with the words held in the two-port SRAM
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
     - start level through two-flop synchronizers, select static while start
       is 1
   * - memory test done, busy and fail flags
     - core to tck, bunch to core
     - done and busy through two-flop synchronizers. The fail flags are
       stable once done is 1 and are sampled only then.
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

Readout and cluster finder
~~~~~~~~~~~~~~~~~~~~~~~~~~

The readout follows the crossing counter as the core sees it, one readout slot
per frame, and passes up to two empty slots per frame when it is behind. The
four words of a crossing give its 64-strip occupancy. The cluster finder finds
runs of adjacent strips across the bank boundaries, resolves up to
``CLUSTERS_PER_CROSSING`` clusters in order of first strip, selects each
cluster's earliest stored hit, and writes the records into the record queue.
The first record of a crossing reaches the derandomizer at most ten core cycles
after the flag check when nothing is queued ahead of it.

``CLUSTERS_PER_CROSSING`` sets the size of the cluster finder. It was planned
at 4, may be 2 to 6, and is chosen so that the chip comes nearest 31,000 cells.
``CLUSTER_LIMIT`` can lower it at run time.

Derandomizer and record output
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derandomizer is a 512-entry asynchronous FIFO on the two-port SRAM: port A
writes on ``clk_core``, port B reads on ``clk_bunch``, and the Gray pointers
keep the two ports on different addresses. ``rec_tx`` sends one record per two
bunch cycles from registers placed next to the north pads.

SPI slave and register file
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The SPI slave and the settings are in the bunch domain, so a read never waits
for the core. The counters count in the core. A snapshot copies them in one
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
enable. The memory wrappers of the pairing units and ring banks take the unit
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
       in progress or its event pulse is pending, the flag check finds the
       readout slot's flag set, during a datapath clear, and while the BIST
       enable is 1
     - the merge queue, the queue head and merge stage, the readout flops and
       event pulses, the 512 flags, the read and merged words and the SRAM
   * - ``u_unit_gate`` in ``cluster_finder``
     - ``clk_core``
     - a readout read is issued or its words are in the pipeline, records wait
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
     - the BIST sequencer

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
readout slot and readout pointer of the cluster finder, and each ring bank's
flag lookup address.

The flops that stay on the free-running clocks are the synchronizers, the
crossing counter, the datapath clear controller, the snapshot handshake, the
TDC pad registers, the SPI slave's edge detection, edge count, MISO and
strobes, the flop that passes the run bit to its synchronizer, the frame
phase, age tick and flag check of the cluster finder, the take state of each
pairing unit, and a few one-cycle flags of the derandomizer and the record
output.

In an idle frame the clock therefore still reaches these flops, and once per
frame the readout slot, the readout pointer and the four flag lookup
addresses, because readout checks the flags of every crossing. Every unit gate
stays closed, apart from the pairing units' age step every 1,024 crossings.
The ring banks switch the macro address, the flag row written and the flag
bus to the readout slot only for a readout read (``readout_access``), and keep
them on the merge stage's slot otherwise, so these nets stay still in frames
with nothing to read.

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
       hits once the run bit has been set and its clear has ended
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
must run for the release. There is no reset of the ``clk_core`` or
``clk_bunch`` domain alone: the datapath clear is the only way to reset the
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
floorplan script derives the core from the synthesized netlist instead. With
``CLUSTERS_PER_CROSSING`` at 2 the cells take 1.007 mm2 with scan flops, so the
core is (0.944 + 1.007) / 0.52 = 3.75 mm2, 1,937 um square, and the die is
2,698 um square. That leaves 2,338 um of pad row between the 180 um corner
cells of each side, room for 29 pads of 80 um, against 21 on the north side.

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
enabled in an idle crossing. The SRAM views are typical-only, so macro power
figures are estimates.

The static drop may be 2 % of 1.2 V per rail at 1.25 times full-load power,
which is 2 % / 1.25 = 1.6 % (19.2 mV) at the full-load workload that sign-off
simulates.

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
logic in between.

Read-merge-write
~~~~~~~~~~~~~~~~

The merge has one full cycle from the registered read data to the macro
inputs. The macro inputs have a negative setup time but up to 0.96 ns of hold
at the slow corner, so about a thousand data and address pins need hold delay.
The macros are clocked up to 0.4 ns ahead of their flops, which cuts that
need, and about 1,500 delay cells are budgeted with room kept at each pin
edge.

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

TDO changes on the falling edge of ``tck`` and must be at its pad within 45 ns,
which leaves 5 ns before the tester samples it on the rising edge. Its output
budget is 5 ns against the rising edge.

Clock insertion
~~~~~~~~~~~~~~~

Both main clocks must reach every flop and macro clock pin at most 3.5 ns
after their pad, with at most 0.6 ns of skew, because the TDCs and the trigger
FPGA were timed to the previous concentrator's clock delay. With two gating
levels and a fanout of 8 per stage the tree takes about 2.5 ns at the slow
corner. The macros are clocked up to 0.4 ns ahead of their flops, within the
skew.
