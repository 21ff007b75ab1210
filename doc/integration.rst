Integration notes
=================

The Lazurite-CTC sits on the front-end board between four TDC chips and the
trigger FPGA. This page tells you how to connect it, bring it up and run it.
Pad functions, formats and registers are in :doc:`interface`.

Board connections
-----------------

Connect the TDCs of end A to the west pads and those of end B to the east
pads: TDC 0 and TDC 2 read strips 0 to 31, TDC 1 and TDC 3 read strips 32 to
63. The record lines go north to the trigger FPGA. Clocks, reset, SPI and TAP
enter on the south side. ``clk_core`` must run at three times ``clk_bunch``
nominally, but the two need no fixed phase, because every transfer between
them is synchronized. Hold ``test_mode`` and ``scan_en`` at 0 on the board.

Every output pad drives 16 mA and is timed into 10 pF. The record outputs and
``spi_miso`` change just after the rising edge of ``clk_bunch``, at most 12 ns
after the clock edge at the ``clk_bunch`` pad. ``tdo`` is released outside the
shift states, so it may share a TDO line with other TAPs that have their own
TMS.

Bring-up
--------

1. Start both main clocks and hold ``rst_n`` low for at least 200 ns.
2. Release ``rst_n``. Wait three ``clk_bunch`` cycles before the first SPI
   frame.
3. Read ``ID`` to check the SPI link. Bits 15:12 give the number of clusters
   resolved per crossing.
4. Write ``LATENCY``, ``WINDOW``, ``CLUSTER_LIMIT`` and the 128 ``OFFSET``
   registers while the run bit is 0.
5. Align the crossing counter with the TDCs. Read ``TDC_SKEW`` of a port that
   receives hits (it shows the last hit's crossing minus the chip's count),
   write the corrected count into ``XING_LOAD`` and send the load command.
6. Set the run bit in ``CTRL``. The chip runs a datapath clear and takes hits
   once ``STATUS`` bit 1 has fallen.

To change a setting, clear the run bit, write the setting and set the run bit
again. A write of any setting while the run bit is 1 is refused and flagged in
``STATUS`` bit 3.

Monitoring
----------

Send the snapshot command and then read the counters. The snapshot holds every
core counter as it stood in one ``clk_core`` cycle, so ratios between counters
are exact. ``TDC_OVERFLOW`` and ``TDC_FRAMING`` count in the bunch domain and
read their present value. ``READOUT_MAX`` gives the longest readout time seen
since the last counter reset.

Memory test
-----------

Load ``MBIST_CTRL`` through the TAP with the start bit and the macros to test,
then poll ``MBIST_STATUS`` until done is 1 and read the fail flags. Clear the
start bit, or reset the TAP, to leave the test. The datapath is held in clear
while the test runs and cleared again when it ends, so traffic may continue at
once. Hits sent during the test are lost.

Scan
----

Set ``test_mode`` to 1. The eight chains take their inputs on ``tdc0_d[1:0]``
to ``tdc3_d[1:0]`` and give their outputs on ``rec_d[7:0]``. Shift with
``scan_en`` at 1 and both main clocks at 20 MHz, capture with ``scan_en`` at 0.
``rst_n`` drives every reset pin directly in test mode.
