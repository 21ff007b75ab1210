Integration notes
=================

The Lazurite-CTC sits on the front-end board between four TDC chips and the
trigger FPGA. It takes the hits of the TDCs on ``clk_bunch``, works on them on
``clk_core`` and sends cluster records to the FPGA on ``clk_bunch``. It is
configured through an SPI slave and tested through scan and a memory BIST that
is started from the TAP. This page tells you how to connect the chip, what its
ports need and give, how to bring it up and test it, and how to read the views
that are handed over with the layout. Pad functions, formats and registers are
in :doc:`interface`, and the position and number of every pad in :doc:`pads`.

The figures below are measurements of run 52, the chip of release 1.2 (the
channel-mask ECO on run 38, the chip of release 1.1), and of its views. Each table names its
run; release 1.1's figures are beside release 1.2's in the release notes. Run 52 is not
signed off, and its open items are listed at the end of this page.

Board connections
-----------------

Connect the TDCs of end A to the west pads and those of end B to the east
pads. TDC 0 and TDC 2 read strips 0 to 31, TDC 1 and TDC 3 read strips 32 to
63. The record lines go north to the trigger FPGA. Clocks, reset, SPI and TAP
enter on the south side.

Tie ``test_mode`` and ``scan_en`` to IOVSS on the board, or drive them to 0
from the tester, because the chip must never see them at 1 in operation.
``tdo`` is released outside the Shift-IR and Shift-DR states, so it can share a
TDO line with other TAPs that have their own TMS. Give that line a pull
resistor if your tester needs a defined level while it floats.

Supplies
--------

The core runs from VDD at 1.2 V and the pad drivers from IOVDD at 3.3 V. Each
side of the die holds one pad of each supply and ground, and every pad cell
connects to all four rails of the pad ring.

.. list-table::
   :header-rows: 1

   * - Supply
     - Pad cell
     - Nominal
     - Pads (south, east, north, west)
   * - ``VDD``
     - ``sg13g2_IOPadVdd``
     - 1.2 V
     - 8, 26, 46, 66
   * - ``VSS``
     - ``sg13g2_IOPadVss``
     - 0 V
     - 9, 27, 45, 65
   * - ``IOVDD``
     - ``sg13g2_IOPadIOVdd``
     - 3.3 V
     - 5, 22, 51, 70
   * - ``IOVSS``
     - ``sg13g2_IOPadIOVss``
     - 0 V
     - 13, 31, 40, 61

Connect all 16 supply pads. The core ring on TopMetal1 and TopMetal2 is fed by
the four VDD and VSS pairs, one on each side (see :doc:`specification`, Power),
and the static drop given below was computed with all four in place. Timing is checked from 1.08 V, 3.0 V
and 125 C (slow corner) to 1.32 V, 3.6 V and -40 C (fast corner), so hold VDD
and IOVDD within those limits at the chip.

Power of run 52
~~~~~~~~~~~~~~~

The figures below are the run 52 figures of the design check ``check-power``
(see :doc:`checks`, Power), at the typical corner with the activity of the
testbench's ``idle``, ``quarter_load`` and ``full_load`` runs. The macro power
comes from the power model of the kit's SRAM views, which give one energy per
access, and is an estimate.

.. list-table::
   :header-rows: 1

   * - Workload
     - Standard cells (mW)
     - SRAM macros, estimate (mW)
     - Pads (mW)
     - Total (mW)
   * - idle
     - 2.532
     - 0.010
     - 0.015
     - 2.557
   * - quarter of the peak hit rate
     - 7.606
     - 0.046
     - 4.816
     - 12.468
   * - full load
     - 17.707
     - 0.566
     - 16.760
     - 35.033

At full load the cells and macros draw about 15 mA from VDD. Most of the pad
figure is the output pads charging the 10 pF board load of the record lines,
so it follows the record rate and the load that you put on those lines.
The sign-off run of run 52 gave 34.8 mW at full load, and at that power a
static drop of 0.15 % (1.74 mV) on VDD and 0.11 % (1.33 mV) on VSS, against a
limit of 1.6 % (2 % at 1.25 times full-load power, where the drop scales to
0.18 % and 0.14 %).

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency in operation
     - Frequency in scan shift
     - Contents
   * - ``clk_core``
     - 120.24 MHz (8.3167 ns)
     - 20 MHz
     - pairing, ring, readout, record queue, counters, memory BIST
   * - ``clk_bunch``
     - 40.08 MHz (24.950 ns)
     - 20 MHz
     - TDC ports, crossing counter, SPI slave, settings, record output
   * - ``tck``
     - up to 10 MHz
     - held at 0
     - TAP

``clk_core`` must run at three times ``clk_bunch`` nominally, but the two need
no fixed phase, because every transfer between them is synchronized. The
lateness band of :doc:`interface` (Ring) holds while ``clk_core`` runs at
three times ``clk_bunch`` or up to 1 % below it. Every port in operation is
timed on ``clk_bunch`` or ``tck``, so the TDCs and the trigger FPGA see only the
``clk_bunch`` tree.

The specification allows both main clocks at most 3.5 ns from the pad to every
flop and macro clock pin, with at most 0.6 ns of skew over these pins, at every
corner. The table gives what the design check ``check-insertion`` measured on
run 52 (see :doc:`checks`, Clock insertion). Its arrivals carry the 5 % late
derate, with the extracted wires and their capacitance scaled by 1.12 at the
slow corner and 0.88 at the fast one. ``clk_core`` reaches 8,099 flops and 18
macro clock pins, ``clk_bunch`` 2,938 flops (the 128 mask flops among them) and 2 macro
clock pins. Every clock
tree pin stays within the 0.35 ns transition limit at every corner (0.255 ns
at worst, at slow).

.. list-table:: Clock insertion delay and skew of run 52
   :header-rows: 1

   * - Corner
     - Clock
     - Latest (ns)
     - Earliest (ns)
     - Skew (ns)
     - Limits met
   * - slow
     - ``clk_core``
     - 3.427
     - 2.890
     - 0.537
     - both
   * - slow
     - ``clk_bunch``
     - 2.592
     - 2.139
     - 0.453
     - both
   * - typical
     - ``clk_core``
     - 2.196
     - 1.821
     - 0.376
     - both
   * - typical
     - ``clk_bunch``
     - 1.639
     - 1.365
     - 0.274
     - both
   * - fast
     - ``clk_core``
     - 1.489
     - 1.208
     - 0.280
     - both
   * - fast
     - ``clk_bunch``
     - 1.096
     - 0.906
     - 0.190
     - both

Every register that samples a TDC input sees the ``clk_bunch`` edge between
2.14 ns and 2.59 ns after the pad at the slow corner, the spread of all
``clk_bunch`` sinks of run 52. ``tck`` is not measured by the check.

Port timing
-----------

The budgets below are those of the functional constraints
(``constraints/ctc_clocks.sdc``, ``ctc_pads.sdc`` and
``ctc_interfaces.sdc``). Every time is taken from the clock edge at the
chip's clock pad to the signal at its own pad. The constraints drive every
input, clocks included, with a ``sg13g2_buf_8``, so they assume sharp edges at
the pads.

Outputs
~~~~~~~

Every output pad drives 16 mA and is timed into 10 pF. ``rec_d[15:0]``,
``rec_frame`` and ``spi_miso`` change just after the rising edge of
``clk_bunch``, and the FPGA samples them on the next rising edge.

.. list-table::
   :header-rows: 1

   * - Port
     - Pad cell
     - Launched by
     - Load
     - New value at the pad
     - Transition at the pad
   * - ``rec_d[15:0]``, ``rec_frame``
     - ``sg13g2_IOPadOut16mA``
     - rising ``clk_bunch``
     - 10 pF
     - not before the edge, at most 12.0 ns after it
     - at most 5 ns
   * - ``spi_miso``
     - ``sg13g2_IOPadOut16mA``
     - rising ``clk_bunch``
     - 10 pF
     - not before the edge, at most 12.0 ns after it
     - at most 5 ns
   * - ``tdo``
     - ``sg13g2_IOPadTriOut16mA``
     - falling ``tck``
     - 10 pF
     - not before the falling edge, at most 45 ns after it (5 ns before
       the rising edge at 10 MHz)
     - at most 5 ns

The 12.0 ns follow from the output delay of 12.95 ns in the bunch period of
24.950 ns. The pads' own slew limit of 1.2 ns cannot be met at 10 pF, so the
limit of 5 ns is set by the board and allows an edge of a fifth of the bunch
period.

Inputs
~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Timed against
     - Arrives after that edge
     - Notes
   * - ``tdcN_d[5:0]``, ``tdcN_frame``
     - rising ``clk_bunch``
     - 2 ns to 12 ns
     - sampled on the next rising edge, in registers next to the pads
   * - ``spi_sck``, ``spi_cs_n``, ``spi_mosi``
     - rising ``clk_bunch``
     - 0 ns to 13 ns
     - sampled through two-flop synchronizers, protocol limits under SPI
   * - ``tms``, ``tdi``
     - falling ``tck``
     - 0 ns to 45 ns
     - sampled on the next rising edge
   * - ``rst_n``
     - none
     - asynchronous
     - minimum length under Resets
   * - ``test_mode``, ``scan_en``
     - none
     - static
     - 0 in operation

A TDC must therefore hold each beat at the pad from 12 ns after one rising edge
of ``clk_bunch`` until 2 ns after the next. The SPI inputs pass synchronizers,
so the master needs no phase relation to ``clk_bunch`` as long as it keeps the
limits of the SPI section.

Port timing of run 52
~~~~~~~~~~~~~~~~~~~~~

The table gives the port timing of run 52, written by ``make port-timing``
(see :doc:`checks`, Port timing) from the routed database with the functional
constraints and the extracted wires of each corner, with the 5 % derates and
the clock uncertainty of the constraints. Delays run from the clock edge at the
clock's pad to the output at its pad with 10 pF, and slacks are those against
the budgets above.

.. list-table:: Port timing of run 52
   :header-rows: 1

   * - Ports
     - Slow corner
     - Fast corner
   * - ``rec_d[15:0]``, ``rec_frame``, delay
     - 6.37 ns to 8.38 ns
     - 2.49 ns to 3.53 ns
   * - ``spi_miso``, delay
     - 7.22 ns to 8.40 ns
     - 2.76 ns to 3.48 ns
   * - ``tdo``, delay from the falling edge
     - 5.24 ns to 8.61 ns
     - 2.06 ns to 3.57 ns
   * - output transition at the pad
     - 3.75 ns (``tdo`` 3.83 ns)
     - 1.73 ns (``tdo`` 1.77 ns)
   * - TDC inputs, setup and hold slack
     - 9.81 ns, 0.35 ns
     - 11.34 ns, 1.24 ns
   * - SPI inputs, setup and hold slack
     - 8.99 ns, 0.28 ns
     - 10.33 ns, 0.04 ns
   * - ``tms``, ``tdi``, setup slack
     - 0.64 ns, 0.49 ns
     - 1.46 ns, 1.44 ns

Over all corners the records and ``spi_miso`` change between 2.5 ns and 8.4 ns
after the ``clk_bunch`` edge at the pad. An earlier edition of this table
counted the delays from the ideal clock edge, before the driving cell that the
constraints put on the clock ports, which made them 0.05 to 0.15 ns longer. Two input margins are small. The hold
of the SPI inputs leaves 0.04 ns at the fast corner (0.08 ns in release 1.1) with an input delay of
0 ns. Because these inputs pass synchronizers, an input that changes at the
edge itself is taken in that cycle or the next, and the margin sets no limit
for the master. The setup of ``tdi`` leaves 0.49 ns at the slow corner, so
``tms`` and ``tdi`` must reach their pads within 45 ns of the falling edge of
``tck``.

Resets
------

The chip has three resets. Which state each one clears is given in
:doc:`interface` (Resets), and how they work in :doc:`specification` (Resets).

.. list-table::
   :header-rows: 1

   * - Reset
     - Started by
     - Minimum length
     - Ports accept transfers
   * - chip reset
     - ``rst_n`` low
     - 200 ns, with ``clk_core`` and ``clk_bunch`` running
     - SPI frames whose ``spi_cs_n`` falls at least three ``clk_bunch``
       cycles after ``rst_n`` rises, the TAP from the third rising edge of
       ``tck``, hits once the run bit is set and its clear has ended. The
       outcome of a frame whose ``spi_cs_n`` fell before ``rst_n`` rose is
       free, MISO included.
   * - datapath clear
     - clear command, a set of the run bit, the end of a memory test
     - self-timed, 6 to 8 ``clk_bunch`` cycles, with 8 to 13 ``clk_core``
       cycles inside them on the core side
     - a hit whose first beat is sampled on the first ``clk_bunch`` edge
       after ``STATUS`` bit 1 falls
   * - TAP reset
     - ``tms`` high for five rising edges of ``tck``
     - five ``tck`` cycles
     - at once, from Run-Test/Idle

``rst_n`` is asserted asynchronously, so it needs no clock to take effect. Each
clock domain leaves reset on the second rising edge of its own clock after
``rst_n`` rises, so both main clocks must run for the release. ``rst_n`` needs
no timing relation to any clock.

Power-up and start
------------------

1. Ramp VDD and IOVDD with ``rst_n`` held low, ``test_mode`` and ``scan_en``
   at 0 and ``spi_cs_n`` high.
2. Start ``clk_core`` at 120.24 MHz and ``clk_bunch`` at 40.08 MHz. Once both
   run, keep ``rst_n`` low for at least 200 ns more.
3. Release ``rst_n``. Wait three ``clk_bunch`` cycles before the first SPI
   frame.
4. Read ``ID`` (address 0x07) to check the SPI link. Bits 11:0 read 0x001 and
   bits 15:12 give the number of clusters resolved per crossing. The chip of
   run 17 is built for two, so its ``ID`` reads 0x2001. You can also shift
   ``IDCODE`` out of the TAP and compare it with 0x1C7C0001.
5. Write ``LATENCY``, ``WINDOW``, ``CLUSTER_LIMIT`` and the 128 ``OFFSET``
   registers while the run bit is 0. From release 1.2, write the eight
   ``MASK`` registers too if a channel must be masked (see Channel masks).
6. Align the crossing counter with the TDCs. Read ``TDC_SKEW`` of a port that
   receives hits. It shows the crossing of the last hit minus the chip's count,
   and it follows the port while the run bit is 0. Write the corrected count
   into ``XING_LOAD``, send the load command and read ``TDC_SKEW`` again to
   check the result.
7. Write 1 to the run bit in ``CTRL``. The chip runs a datapath clear and takes
   hits once ``STATUS`` bit 1 has fallen.
8. Read ``STATUS`` and check that bit 3 (refused write) is 0.

To change a setting, clear the run bit, write the setting and set the run bit
again. A write of any setting while the run bit is 1 is refused and flagged in
``STATUS`` bit 3.

SPI
---

The SPI slave uses mode 0. The master changes ``spi_mosi`` while ``spi_sck`` is
low and samples ``spi_miso`` on the rising edge of ``spi_sck``. The slave
samples all three inputs with ``clk_bunch``, which sets the limits below.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Limit
   * - ``spi_sck`` frequency
     - at most ``clk_bunch`` / 4 (10.02 MHz), ``clk_bunch`` / 5 for reads
       when the master needs setup time on ``spi_miso``
   * - ``spi_sck`` high and low times
     - at least two ``clk_bunch`` periods each (49.9 ns)
   * - ``spi_cs_n`` low before the first rising edge of ``spi_sck``
     - at least two ``clk_bunch`` periods
   * - ``spi_cs_n`` low after the last rising edge of ``spi_sck``
     - at least two ``clk_bunch`` periods
   * - ``spi_cs_n`` high between frames
     - at least two ``clk_bunch`` periods
   * - ``spi_miso`` change after a rising edge of ``spi_sck`` at its pad
     - two to three ``clk_bunch`` cycles, up to 99.9 ns at the master

At ``clk_bunch`` / 4 the new bit on ``spi_miso`` can reach the master just as
the next rising edge of ``spi_sck`` samples it, because the board's 13 ns of
input delay and the 12 ns output time use the whole period. Run ``spi_sck`` at
``clk_bunch`` / 5 or slower for reads if your master needs setup time.

A frame is 32 bits, most significant first: two bits of operation, six zero
bits, eight bits of address or command code and 16 bits of data. During a
read, ``spi_miso`` carries the register's bit 15 from the 16th rising edge of
``spi_sck`` on. A write or command acts on the third ``clk_bunch`` edge after
the first one that sees the 32nd rising edge of ``spi_sck`` (see
:doc:`interface`, SPI), and a frame cut short by ``spi_cs_n`` has no effect.

.. list-table::
   :header-rows: 1

   * - Frame
     - Action
   * - 0x00070000
     - read ``ID``
   * - 0x00050000
     - read ``STATUS``
   * - 0x40010078
     - write 120 into ``LATENCY``
   * - 0x40000001
     - set the run bit
   * - 0x40000000
     - clear the run bit
   * - 0x80010000
     - datapath clear
   * - 0x80020000
     - counter snapshot
   * - 0x80030000
     - counter reset
   * - 0x80040000
     - crossing-counter load from ``XING_LOAD``

Channel masks
-------------

Release 1.2 adds eight ``MASK`` registers, 0xC8 + 2k + h, in which bit i
masks channel 16h + i of TDC port k. They reset to 0 and, like every setting,
can be written only while the run bit is 0. A masked channel's hits are
dropped before its port's FIFO, so they take no FIFO entry and show in no
record and no counter, and they leave ``TDC_SKEW`` unchanged. Use a mask for a
noisy front-end channel whose unpaired hits take pending entries from good
hits (``PENDING_REPLACED``) and pair by chance with real hits of the other
strip end.

.. list-table::
   :header-rows: 1

   * - Frame
     - Action
   * - 0x40C80020
     - mask channel 5 of port 0 (``MASK[0][0]`` = 0x0020)
   * - 0x40CF8000
     - mask channel 31 of port 3 (``MASK[3][1]`` = 0x8000)
   * - 0x00C80000
     - read ``MASK[0][0]``

A chip reset clears the masks. A datapath clear keeps them. With every mask
bit at 0 the chip behaves as release 1.1 did, except that a write to 0xC8 to
0xCF while the run bit is 1 is refused and sets ``STATUS`` bit 3.

Monitoring
----------

Send the snapshot command and then read the counters. The snapshot holds every
core counter as it stood in one ``clk_core`` cycle, so ratios between counters
are exact. ``TDC_OVERFLOW`` and ``TDC_FRAMING`` count in the bunch domain and
read their present value. ``READOUT_MAX`` gives the longest readout time seen
since the last counter reset. Counters are 16 bits and stop at 0xFFFF, so
send the counter-reset command at the start of each measurement.

Test access port
----------------

The TAP gives the ``IDCODE`` and runs the memory BIST. It follows IEEE 1149.1
at up to 10 MHz, with a four-bit instruction register, and its instructions,
registers and timing are given under Production test (Memory BIST). There is no
boundary-scan register, so EXTEST and SAMPLE/PRELOAD are not offered. The
instruction and ``MBIST_CTRL`` take their new value on the falling edge of
``tck`` in Update-IR and Update-DR. Test-Logic-Reset clears both, and so does
the chip reset.

In operation you can leave the TAP in Test-Logic-Reset with ``tck`` stopped.
The memory BIST can also run on the board. It holds the datapath in clear while
it runs and clears it again when it ends, so traffic may continue at once, but
hits sent during the test are lost.

Production test
---------------

The chip is tested in two parts. The scan chains cover the flops and the logic between
them, and the memory BIST, run through the TAP, covers the seven SRAM macros. Every level
below is a pad level: 1 is IOVDD (3.3 V) and 0 is IOVSS. The core supply stays at its
operating value throughout.

Scan
~~~~

Scan uses eight chains. Each chain takes its input on a TDC data pad and gives its output on
a record pad, and none of them inverts the data between its pads. The chain lengths below are
those of the stitched netlist of run 17.

.. list-table::
   :header-rows: 1

   * - Chain
     - Scan input
     - Scan output
     - Clock
     - Flops
   * - 0
     - ``tdc0_d[0]``
     - ``rec_d[0]``
     - ``clk_core``
     - 1,346
   * - 1
     - ``tdc0_d[1]``
     - ``rec_d[1]``
     - ``clk_core``
     - 1,346
   * - 2
     - ``tdc1_d[0]``
     - ``rec_d[2]``
     - ``clk_core``
     - 1,346
   * - 3
     - ``tdc1_d[1]``
     - ``rec_d[3]``
     - ``clk_core``
     - 1,346
   * - 4
     - ``tdc2_d[0]``
     - ``rec_d[4]``
     - ``clk_core``
     - 1,346
   * - 5
     - ``tdc2_d[1]``
     - ``rec_d[5]``
     - ``clk_core``
     - 1,346
   * - 6
     - ``tdc3_d[0]``
     - ``rec_d[6]``
     - ``clk_bunch``
     - 1,402
   * - 7
     - ``tdc3_d[1]``
     - ``rec_d[7]``
     - ``clk_bunch``
     - 1,403

The 72 flops of the TAP, on ``tck``, are not scanned. The longest chain sets a load or an
unload at 1,403 shift cycles, so each pattern takes about 70 us at 20 MHz when its unload
overlaps the next load.

Hold the control pads as follows.

.. list-table::
   :header-rows: 1

   * - Pad
     - Reset
     - Shift
     - Capture
   * - ``test_mode``
     - 1
     - 1
     - 1
   * - ``scan_en``
     - 1
     - 1
     - 0
   * - ``rst_n``
     - 0, at least 200 ns
     - 1
     - 1
   * - ``clk_core``, ``clk_bunch``
     - 0
     - 20 MHz, in phase
     - one pulse of one clock
   * - ``tck``
     - 0
     - 0
     - 0
   * - ``tms``, ``tdi``
     - 1, 0
     - 1, 0
     - pattern levels
   * - ``spi_cs_n``, ``spi_sck``, ``spi_mosi``
     - 1, 0, 0
     - 1, 0, 0
     - pattern levels
   * - ``tdcN_d[5:2]``, ``tdcN_frame``
     - 0
     - 0
     - pattern levels

In test mode ``rst_n`` drives every reset pin directly, because the reset synchronizers are
bypassed, and ``scan_en`` opens every clock gate. Reset the chip once with the clocks stopped
before the first load, so that the TAP flops, which are outside the chains, start from their
reset values. ``tck`` must then stay at 0 until the scan test ends, or the TAP leaves that
state.

Shift with both main clocks at 20 MHz (50 ns period, 50 % duty), rising together. Change the
scan inputs and strobe the scan outputs 25 ns after each rising edge, while the clocks are
low. The shift constraints time the scan inputs with 5 to 25 ns of input delay and the scan
outputs with 25 ns of output delay, so a strobe at the falling edge has the whole budget.

For a capture, set ``scan_en`` to 0 and the other inputs to the pattern's levels while the
clocks are low after the last shift edge. Strobe the outputs once these have settled (the
simulation waits 25 ns), then give exactly one rising edge on either ``clk_core`` or
``clk_bunch``. Pulse only one of the two main clocks per pattern, because paths between the
two clock domains are not timed in capture mode. Set ``scan_en`` back to 1 while the clocks
are low again, and unload the chains while the next pattern is loaded.

Start with a chain test: shift a pseudo-random sequence through all chains for at least the
longest chain plus 64 cycles and compare each output with the input of its chain delayed by the
chain length. Then apply the capture patterns. Flops whose captured value depends on SRAM read
data cannot be predicted, because the macros are not initialized in scan mode, and their unload
bits must be masked.

A single capture pulse at the shift rate tests static faults only. The capture mode is timed at
the functional periods (8.3167 ns and 24.950 ns), but a transition test needs two capture
pulses at those periods and is not covered by the patterns that have been simulated.

Memory BIST
~~~~~~~~~~~

The memory test runs in functional mode, with ``test_mode`` and ``scan_en`` at 0 and both main
clocks at their operating frequencies. The ring banks, the pairing memories and port A of the
derandomizer are tested on ``clk_core`` and port B of the derandomizer on ``clk_bunch``, so
both clocks must run.

The TAP follows IEEE 1149.1 at up to 10 MHz. TMS and TDI are sampled on the rising edge of
TCK, and TDO changes on the falling edge and is driven only in Shift-IR and Shift-DR. Every
register shifts least significant bit first. The instruction register has four bits and
captures ``0001``.

.. list-table::
   :header-rows: 1

   * - Code
     - Instruction
     - Data register
   * - ``0010``
     - ``IDCODE``, selected in Test-Logic-Reset
     - 32 bits, reads ``0x1C7C0001``
   * - ``1000``
     - ``MBIST_CTRL``
     - 8 bits, captures its present value, written in Update-DR
   * - ``1001``
     - ``MBIST_STATUS``
     - 12 bits, captured, read only
   * - ``1111`` and all others
     - ``BYPASS``
     - 1 bit

.. list-table:: ``MBIST_CTRL``
   :header-rows: 1

   * - Bit
     - Meaning
   * - 0
     - start
   * - 1 to 4
     - select ring banks 0 to 3
   * - 5, 6
     - select pairing memories 0 and 1 (both ports)
   * - 7
     - select the derandomizer (both ports)

.. list-table:: ``MBIST_STATUS``
   :header-rows: 1

   * - Bit
     - Meaning
   * - 0
     - done: every selected port has finished
   * - 1
     - busy
   * - 2 to 5
     - fail, ring banks 0 to 3
   * - 6, 7
     - fail, pairing memory 0 port A, port B
   * - 8, 9
     - fail, pairing memory 1 port A, port B
   * - 10, 11
     - fail, derandomizer port A, port B

The fail flags read 0 until done is 1, and they stay valid until start is cleared. There is
one done bit for the whole test, not one per port. Test-Logic-Reset and the chip reset clear
``MBIST_CTRL``.

To test every macro:

1. Hold ``rst_n`` low for at least 200 ns with both main clocks running, then release it.
2. Reset the TAP with TMS at 1 for five TCK edges and go to Run-Test/Idle.
3. Optionally shift ``IDCODE`` out and compare it with ``0x1C7C0001``.
4. Load the instruction ``1000`` and shift ``0xFF`` into ``MBIST_CTRL`` (start and all seven
   macros).
5. Load the instruction ``1001`` and read the 12 bits of ``MBIST_STATUS`` until done is 1.
   With the main clocks at 120.24 MHz and 40.08 MHz, done rose between 164.8 us and 176.5 us
   after the update of ``MBIST_CTRL`` in simulation, which read the status every 11.7 us.
   Port A of every macro is tested first and then port B of the two-port macros, and the
   derandomizer's port B on the slower clock takes most of that time.
6. A good part reads ``0x001``: done 1, busy 0 and every fail flag 0. Any fail flag set
   rejects the part and names the failing port.
7. Load ``1000`` again and shift ``0x00`` to end the test. ``MBIST_STATUS`` then reads 0, and
   the chip runs a datapath clear before it takes traffic.

The datapath is held in clear during the test, so no hits are taken.

Hand-off views
--------------

``make views`` writes the views of the final chip in ``BUILD_DIR`` into
``BUILD_DIR/views`` (``build/ctc/views`` by default), or into ``VIEWS_DIR``
when you set it. It never rebuilds the flow. For run 17 the command is::

    make views BUILD_DIR=build/r17 VIEWS_DIR=build/views/r17

The views of release 1.2 are those of the ECO's chip, which ``make signoff`` writes with
``make views BUILD_DIR=build/eco1`` into ``build/eco1/views`` (14 views in run 52).

The folder holds a ``MANIFEST`` with the build folder, the commit and the
SHA-256 of ``final.odb`` and ``final.gds`` that the views were written from,
and a ``logs`` folder with the log of every step. The abstract, the netlists,
the timing models and the SPEF are read back by the tools that use them, each
mode's SDC is read by OpenSTA onto the logical netlist (a warning fails it, and
every clock that the file creates must be defined), and the GDS is compared
byte for byte with ``final.gds``. ``make views-check`` repeats the read-back
on an existing folder.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Read by
   * - ``ctc_chip.gds``
     - layout with seal ring and metal fill, a byte copy of ``final.gds``
     - KLayout, for viewing, DRC, LVS and tape-out
   * - ``ctc_chip.lef``
     - abstract with the 2,701 um square outline, 62 bond-pad pins (58
       signals and the four supplies) and obstructions
     - OpenROAD (``read_lef``) after the kit's technology and cell LEF, for a
       parent level
   * - ``ctc_chip.v``
     - netlist without supply pins and without fill cells (62,078
       instances in run 17)
     - OpenSTA with the SPEF and SDC, and gate-level simulation with the
       kit's cell models
   * - ``ctc_chip_pg.v``
     - netlist with supply pins and every instance, fill included
     - OpenROAD with the abstract, and other tools that need the supply
       connections
   * - ``ctc_chip_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - timing model of the chip at one corner
     - OpenSTA (``read_liberty``) in the timing of a board or a parent level
   * - ``ctc_chip_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - extracted wires of one corner, capacitance scaled by 1.12 at slow and
       0.88 at fast
     - OpenSTA (``read_spef``) with ``ctc_chip.v``
   * - ``ctc_chip_func.sdc``, ``_bist.sdc``, ``_shift.sdc``,
       ``_capture.sdc``
     - constraints of one mode on the built tree, with propagated clocks
     - OpenSTA or OpenROAD with ``ctc_chip.v``

Read one corner per session. Each timing model was written with only its
corner's Liberty loaded (cells, pads and the SRAMs' own view of that corner),
and the fast SRAM view is characterized at -55 C against -40 C for the cells and
pads. The models are written in functional mode from
``constraints/ctc_views.sdc``, which equals the functional constraints except
that the clock ports have no driving cell. A model therefore carries the clock
tree from an ideal edge at the pad, and your level adds its own clock driver.
The supply pins of a model are plain inputs without timing.

To time the chip flat, read the kit's Liberty of one corner, ``ctc_chip.v``,
the mode's SDC and the corner's SPEF. OpenSTA makes black boxes of the bond
pads, pad fillers and corner cells, which have no Liberty view. That is
expected, and the nets from the pad cells to the bond pads are the only ones
without extracted wires.

Open items
----------

The current list of open items is ``signoff/pending``, and the table repeats
it for run 52, the chip of release 1.2, whose ECO sign-off run (``ctc_eco1``) has the same
single open item as release 1.1's chip (``ctc``).

.. list-table::
   :header-rows: 1

   * - Item
     - Run 52
     - What it means for you
   * - electrical (``ctc:electrical``, ``ctc_eco1:electrical``)
     - ``u_pad_tdo`` at 10.25 pF, where every tri-state pad's tables end at
       10 pF
     - Keep the load of the TDO line at 10 pF or less. The pad's own metal
       already takes the net past the end of the pad tables, so the ``tdo``
       timing is extrapolated.

Setup and hold are met on run 52 at every corner and in every mode, the
memory test's compare paths included. Idle and quarter-load power, open in
release 1.0 (24.1 % and 45.9 % of full load), are met in release 1.1 (14.3 %
and 41.9 %, estimates).
