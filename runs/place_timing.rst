Placement timing
================

The placement stage places the scan-replaced netlist on the power grid, stitches the scan
chains, repairs slew, capacitance and fanout, legalizes, and reports timing in a fresh
session at the slow corner (setup) and at the slow and fast corners (hold), with the
functional constraints, their uncertainty and 5 % derates. Clocks are ideal, since there is
no tree yet. The first placements of the full RTL decided three things.

Stale case analysis after stitching
-----------------------------------

The first run reported a setup WNS of -14.69 ns on a path into a scan input::

    Startpoint: tdc2_d[0] (input port clocked by clk_bunch)
    Endpoint: u_core.u_ring3.g_queue_entry[3].entry_value[3]$_DFF_PN0_
    ...  u_core.u_ring3.g_queue_entry[3].entry_value[3]$_DFF_PN0_/SCD (sg13g2_sdfrbpq_1)
                                   -14.693   slack (VIOLATED)

The functional constraints hold ``scan_en`` at 0, which disables every scan-data check, but
the scan-enable pins were connected after the constraints had been read, so the timer still
timed them. The same database read in a new session gave -10.37 ns. Since then the
placement stage reads the constraints again after stitching, and the timing report runs as
a step of its own in a fresh session (``flow/scripts/report.tcl``).

Timing-driven placement and setup repair
----------------------------------------

With plain global placement and ``repair_design`` alone, setup missed by 10.37 ns at 5,034
endpoints. The worst paths ran through chains of ``sg13g2_buf_1`` that ``repair_design``
builds for the kit's fanout limit of 8, driven by size-1 gates. Three variants were run on
the same netlist (49,975 cells) and the same power grid database:

.. list-table::
   :header-rows: 1

   * - Variant
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Placement time (s)
   * - plain placement, ``repair_design``
     - -10.37
     - -23,937
     - 138
   * - plain placement, ``repair_design``, ``repair_timing -setup``
     - -4.95
     - -2,768
     - 374
   * - timing-driven placement, ``repair_design``
     - -2.34
     - -508
     - 271
   * - timing-driven placement, ``repair_design``, ``repair_timing -setup``
     - -1.47
     - -35
     - 304

Timing-driven global placement ran without trouble with the scan flops in place, and it
is the largest gain, because its virtual repair sizes and buffers the long nets while cells
can still move. The flow now uses the last variant (``place(timing_driven)`` and
``place(repair_setup)`` in the settings), with at most 10 repair passes.

Remaining misses
----------------

On run 7 (44,932 cells) setup at the slow corner missed on two groups:

.. list-table::
   :header-rows: 1

   * - Group
     - Slack (ns)
     - Cause
   * - ``tck``
     - -1.34
     - TMS arrives 45 ns after the falling edge, so with 3 ns of uncertainty 2 ns remain for the pad (0.8 ns) and the TAP's decode into ``mbist_start`` and ``mbist_select``
   * - ``clk_core``
     - -0.27
     - macro read data (6.95 ns from the derandomizer's clock at the slow corner) through five gates of the BIST collar's compare into ``group_mismatch``, with the ring banks' collars within 0.15 ns of it

The ``tck`` miss is set by the TAP input budget and the TAP's logic after TMS, not by
placement. The ``clk_core`` misses come from logic between a macro's read data and the
first flop, for which the plan's read-path budget (about 1.1 ns after a read) leaves no room.
Registering the read data in the collar before the compare removes them. On the
earlier netlist the worst ``clk_core`` path was instead about 30 gates from a ring bank's
queue index into the cluster finder's ``advance`` register (-1.13 ns).

Run 9, on the latest RTL (45,416 cells), no longer shows the collar paths. Its worst
``clk_core`` path (-0.01 ns) runs from a pairing unit's ``take_strip`` register through a
fanout tree of six ``sg13g2_buf_1`` into ``read_enable``, and ``tck`` misses by 0.54 ns from
TDI into the TAP's shift register, under the same 45 ns input budget. Hold is not
repaired at this stage (worst -0.57 ns at slow, -0.23 ns at fast).

Scan
----

Scan replacement leaves 72 flops out: every flop on ``tck``, which includes the TAP's
registers that synthesis named after nets in ``u_core`` (for example
``u_core.mbist_select[0]``) and the ``tck`` reset synchronizer. The other 10,825 flops are
stitched by location into eight chains, six on ``clk_core`` and two on ``clk_bunch``, from
``tdc0_d[0]`` to ``tdc3_d[1]`` into multiplexers in front of ``rec_d[0]`` to ``rec_d[7]``,
selected by ``test_mode``. The floorplan stage removes the tie cells that stand in for
the chain ends in the netlist. No chain ends on a synchronizer's first stage (``*.meta*``).
