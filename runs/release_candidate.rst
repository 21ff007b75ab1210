Release 1.1 candidate (run 31)
==============================

Run 31 is the first build of release 1.1 from a clean clone. Commit ``6ddd2de`` was cloned
beside the main checkout, and from an empty build folder::

   make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record

built the chip to the GDS, ran the whole sign-off run with ``--record`` and, beside it, the
own checks and ``make port-timing``. A second clean clone of the same commit built the chip
to the clock-tree stage (run 31b) and gave the same netlist and the same DEF at every stage
(`repeatable_build.rst`_). Run 31 misses the ``clk_core`` skew limit and the flow's own
setup figure, so it is not release 1.1, and release 1.0 (commit ``3afad3c``) stayed the chip
until release 1.1, run 38 (`release_1_1.rst`_).

Build
-----

On eight threads the stages took 92 minutes: synthesis 50 s, floorplan 11 s, scan 5 s,
power grid 11 s, placement 456 s and its report 24 s, clock tree 837 s and its report 32 s,
global route 187 s, detailed route 1,656 s, the two ECO rounds 1,488 s and 1,354 s, the final
database 14 s and its report 87 s, and the GDS 241 s before fill. Synthesis gave 46,532
cells, as in run 28.

.. list-table:: Flow figures, slow corner for setup, fast for hold
   :header-rows: 1

   * - Stage
     - Setup WNS, TNS (ns)
     - Hold WNS (ns)
     - ``clk_core`` insertion, skew (ns)
   * - clock tree
     - -0.051, -0.1
     - 0.048
     - 3.229, 0.458
   * - global route
     - -1.730, -77.6
     - -0.111
     -
   * - detailed route, before the ECO
     -
     -
     - 3.345, 0.808
   * - first ECO round
     - -0.910, -9.3
     - -0.153
     - 3.383, 0.655
   * - second ECO round, final
     - -0.131, -0.6
     - 0.049
     - 3.382, 0.655

Clock trees
-----------

The routes moved the ``clk_core`` registers from 2.771 to 3.229 ns at the tree stage to
2.537 to 3.345 ns. The first ECO round split four tree nets whose pins the extracted wires
put over 0.30 ns, among them the eight buffers below ring bank 2's data gate (0.665 ns),
and balanced the tree again to 2.726 to 3.176 ns on estimated wires for the changed nets.
The new net from that gate's buffer to its split buffer was routed round the bank's macro
as before, and the bank's data registers came back at 3.382 ns. The second round balances
nothing, so the skew stayed at 0.655 ns::

    check_insertion: clk_core corner slow insertion 3.382 ns (limit 3.5) at u_core.u_ring2.data_q\[0\]$_DFF_PN0_/CLK
    check_insertion: clk_core corner slow skew 0.655 ns (limit 0.6)
    check_insertion: clk_core corner slow worst clock slew 0.344 ns (limit 0.35) at clock_split_229605/A, 0 of 15191 tree pins over

Every tree pin met the 0.35 ns transition limit at every corner, and ``clk_bunch`` met its
limits (2.542 ns and 0.389 ns at slow). Typical and fast met both limits (``clk_core`` skew
0.457 ns and 0.358 ns). ``make check-insertion`` fails at slow on the skew alone.

The cause is that the split is estimated as a straight wire where the route goes round the
macro. Keeping that branch's root buffer at its centre with a strong buffer at the gate
(run 32) did not help, since the route round the macro alone gives 0.41 ns at one load
(`cts_tree.rst`_).

Setup
-----

The flow's final setup WNS is -0.131 ns at slow over five endpoints (TNS -0.6 ns). The worst
path starts at ``u_core.u_cluster.readout_held``, a register behind the cluster finder's
always-open gate and its delay chain (clock at 2.865 ns), and ends at ``u_core.u_ring2.late``
(clock at 2.528 ns). Its logic runs through a ``sg13g2_nand2_2`` that drives 0.216 pF at
1.058 ns of transition, under the 1.2 ns limit that the ECO repairs to, so neither the slew
repair nor the timing repair buffered it. The readout hold (``readout_held``) is one of the
release 1.1 RTL changes.

Port timing
-----------

``make port-timing`` on run 31, delays from the clock edge at the clock pad:

.. list-table::
   :header-rows: 1

   * - Ports
     - Slow corner
     - Fast corner
   * - ``rec_d[15:0]``, ``rec_frame``, delay
     - 6.361 ns to 8.413 ns
     - 2.486 ns to 3.539 ns
   * - ``spi_miso``, delay
     - 7.138 ns to 8.293 ns
     - 2.731 ns to 3.443 ns
   * - ``tdo``, delay from the falling edge
     - 5.178 ns to 8.602 ns
     - 2.033 ns to 3.538 ns
   * - output transition at the pad
     - 3.749 ns (``tdo`` 3.831 ns)
     - 1.731 ns (``tdo`` 1.766 ns)
   * - TDC inputs, setup and hold slack
     - 9.833 ns, 0.323 ns
     - 11.341 ns, 1.236 ns
   * - SPI inputs, setup and hold slack
     - 8.823 ns, 0.380 ns
     - 10.274 ns, 0.077 ns
   * - ``tms``, ``tdi``, setup slack
     - 0.644 ns, 0.529 ns
     - 1.457 ns, 1.454 ns

Against run 26 (same script): the TDC inputs' setup slack at slow fell from 11.266 to
9.833 ns and their hold slack from 0.489 to 0.323 ns, since the frame inputs now also drive
the enable of the pad registers' clock gate and the pad registers are clocked through it. The SPI inputs' hold slack at fast fell from 0.108 to 0.077 ns.

Power
-----

``make check-power`` passed on run 31's final database (`power_reports.rst`_ has the
reports)::

    check_power: idle         cells    2.386 mW  macros    0.010 mW (estimate)  pads    0.015 mW
    check_power: quarter_load cells    7.398 mW  macros    0.046 mW (estimate)  pads    4.816 mW
    check_power: full_load    cells   17.387 mW  macros    0.566 mW (estimate)  pads   16.760 mW
    check_power: idle cells / full-load cells             13.7 %  at most 15 %  pass
    check_power: quarter / full load, cells and macros*   41.5 %  at most 45 %  pass
    check_power: flops behind a clock gate                98.3 %  at least 90 %  pass

Idle cell power is 2.386 mW against 2.71 mW, and full load fell from release 1.0's
18.130 mW, so the ratio did not gain from a higher full load.

Sign-off and own checks
-----------------------

The whole sign-off run on run 31 ended as release 1.0's did::

    SIGNOFF OPEN ctc (not signed off): 28 passed; open: electrical; not applicable: frozen, rebuilt, levels, faults, record

Electrical is open on ``u_pad_tdo`` alone (10.25 pF at slow against the pad's 10 pF tables),
as in run 26. Sign-off's setup slack is
0.057 ns at slow and its hold slack 0.068 ns at fast, both met, where the flow's own final
figure reads -0.131 ns: the flow times with the kit's cell Liberty of ``libs.ref`` and
sign-off with the platform's copy. Full-load power 34.49 mW, static IR drop 0.14 %
(1.71 mV), DRC without a marker (5,682 s), LVS clean, coverage 99.8 % of lines and 99.5 %
of branches, mutants 26 of 30 and 18 of 20, gate-level simulation 24 of 24, 63,493 placed
cells (45,452 logic cells).

Own checks, run beside the sign-off run, four at a time:

.. list-table::
   :header-rows: 1

   * - Check
     - Result on run 31
   * - ``check-insertion``
     - FAIL at slow on ``clk_core`` skew (0.655 ns); insertion, ``clk_bunch`` and every
       transition pass, typical and fast pass
   * - ``check-power``
     - PASS, idle 13.7 %, quarter load 41.5 %
   * - ``check-scan``
     - PASS, eight chains of 1,349 to 1,405 flops, four capture patterns
   * - ``check-bist``
     - PASS
   * - ``check-xprop``
     - PASS, 213 samples, none unknown
   * - ``check-tm2``
     - PASS, 165 TopMetal2 parts wider than 5 um
   * - ``check-utilization``
     - PASS, 58.3 %

``make views`` then passed: 14 views written and read back. ``make signoff`` ended with its
failure line, since ``check-insertion`` failed. Not run on run 31: a second sign-off run with
``--release``, under whose bars the open electrical item fails as it did for release 1.0,
and ``make test-records``; ``make pads`` was not rerun, since the pad ring
and its script are those of release 1.0.

After run 31
------------

The skew of run 31 came from ring bank 2's data gate, which stood above the bank's macro
with its registers below it. Runs 33 to 35 (`cts_tree.rst`_, Gates away from their loads)
move such gates to their loads in the tree stage and change how the ECO times the nets that
it changes. None of them is a release: run 35, main's chip at the time, meets the skew and the power
ratios, and misses setup (-0.612 ns in sign-off's slack check) and the transition limit at
one split clock buffer (0.424 ns). Run 38, built from ``acf43c9``, whose second ECO round only sizes
cells and times them on the extracted wires, is release 1.1 (`release_1_1.rst`_).

.. _release_1_1.rst: release_1_1.rst
.. _repeatable_build.rst: repeatable_build.rst
.. _cts_tree.rst: cts_tree.rst
.. _power_reports.rst: power_reports.rst
