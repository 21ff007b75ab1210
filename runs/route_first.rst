Routing
=======

The routing stages take the clocked chip through global routing (``flow/scripts/grt.tcl``),
detailed routing (``flow/scripts/drt.tcl``) and fill (``flow/scripts/finish.tcl``). Signals
use Metal2 to Metal5 with Metal1 for pin access, and clock nets are routed on Metal4 and
Metal5. The tracks are those of the floorplan, 0.48 um across and 0.42 um up on Metal1 to
Metal5. Global routing keeps 65 % of Metal2, 50 % of Metal3 and 15 % of Metal4 and Metal5
free, because the lower layers carry most of the pin access.

First global route
------------------

The first global route (run 12), on the tree of run 11, had no overflow after 15 extra iterations
and took 1 minute 47 seconds::

    [INFO GRT-0096] Final congestion report:
    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          376223        138381           36.78%             0 /  0 /  0
    Metal3          675566        225712           33.41%             0 /  0 /  0
    Metal4          915626        110559           12.07%             0 /  0 /  0
    Metal5         1155598        123996           10.73%             0 /  0 /  0
    Total          3123013        598648           19.17%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 5681368 um

Antenna repair then took three rounds: 177 violations, 111 jumpers on 95 nets and 213
diodes (``sg13g2_antennanp``), and none left.

Timing on the global routes was far worse than after the tree::

    grt: setup WNS -5.673 ns, TNS -675.1 ns at slow; hold WNS -0.031 ns at slow, -0.131 ns at fast

The worst path runs from a ring bank's ``fresh_word`` register into the bank's own macro
(``u_core.u_ring2.u_ram.u_macro/A_DIN[16]``). Its delay sits in size-1 cells that drive long
routes, for example::

     8    0.286    1.809    1.412    5.348 ^ fanout22640/X (sg13g2_buf_1)
     2    0.136    1.267    1.020   11.082 v _44325_/Y (sg13g2_nand2_1)
     1    0.207    1.072    0.822   15.831 v place15730/X (sg13g2_buf_1)

The routes detour around the seven macros, so loads of 0.1 to 0.3 pF appear where placement
had estimated a fraction of that, and the slews of 1 to 1.8 ns slow every later stage. The
global route stage therefore repairs slew and capacitance, then setup and hold, on the
global-route parasitics, and legalizes and reroutes the changed nets incrementally before
the antenna repair.

Repair on the global routes
---------------------------

Run 14 repeats the global route on the tree of run 13 and repairs on its parasitics. The
route again had no overflow (19.2 % of the derated capacity used, 5.69 m of wire). Slew
repair found 96 violations and inserted 88 buffers, and setup repair took the worst slack
from -4.17 ns to -0.32 ns::

    [INFO RSZ-0094] Found 923 endpoints with setup violations.
        0* |  0 |   0 |  0 | 0 |  0 | +0.0% | -4.170 | -87.6 | -568.7 | 923 | u_core.u_ring2.u_ram.u_macro/A_DIN[15]
     final |  3 | 127 | 25 | 0 | 10 | +0.0% | -0.320 |  -3.6 |   -1.3 |   6 | u_core.u_ring2.u_ram.u_macro/A_DIN[15]

Hold repair on the routes found 250 endpoints (worst -0.24 ns, on scan data inputs) and
inserted 115 buffers. Both corners are loaded, so the repair holds them together. Antenna
repair needed 83 jumpers and 176 diodes over three rounds. The stage took 913 s, of which
the hold repair on global-route parasitics took about 8 minutes on one thread.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 12, no repair
     - Run 14, with repair
   * - overflow
     - 0
     - 0
   * - setup WNS at slow (ns)
     - -5.67
     - -0.33
   * - setup TNS at slow (ns)
     - -675
     - -1.5
   * - hold WNS at slow / fast (ns)
     - -0.031 / -0.131
     - 0.119 / 0.047
   * - area of cells and macros (mm2)
     - 2.129 (57 %)
     - 2.140 (57 %)
   * - antenna diodes and jumpers
     - 213, 111
     - 176, 83

Detailed route
--------------

Detailed routing on eight threads converged in seven iterations and 9 minutes 37 seconds,
with no marker left::

    0th optimization iteration.  Number of violations = 18539.  elapsed time = 00:03:10
    1st optimization iteration.  Number of violations = 3057.   elapsed time = 00:02:38
    2nd optimization iteration.  Number of violations = 2368.   elapsed time = 00:02:24
    3rd optimization iteration.  Number of violations = 34.     elapsed time = 00:01:04
    4th guides tiles iteration.  Number of violations = 13.
    5th guides tiles iteration.  Number of violations = 13.
    6th stubborn tiles iteration. Number of violations = 0.

The routes hold 4.43 m of wire (Metal2 1.08 m, Metal3 1.66 m, Metal4 0.80 m, Metal5 0.89 m)
and 475,722 vias. ``check_antennas`` then found 10 nets, whose repair (one jumper and
diodes) and a second detailed route left one, ``_10961_``, at a cumulative ratio of 291.7
against 200 on Metal3::

    Required ratio:  200.00 (Cumulative area) (VIOLATED)

The stage allowed a single repair round, so it ended with that net. It now repairs and
routes again up to three times (``detail_route(antenna_rounds)``). For run 14 the second
round was run by hand on ``route.odb`` with the same commands; it added one diode, routed
clean and left no antenna violation. The stage took 983 s before that round and the round
about 5 minutes, so ``route.odb`` and everything after it come from the stage scripts run
directly and not from ``make``.

Final database
--------------

Fill (``sg13g2_fill_1`` to ``sg13g2_fill_8``, no decap cells) added 126,979 cells, and the
final timing report extracted the routes with the kit's typical rules for both corners.
The stage's report shows the following; sign-off extracts each corner with its own rules
and is the authority.

.. list-table::
   :header-rows: 1

   * - Figure
     - After the tree (run 13)
     - Global route (run 14)
     - Final, extracted (run 14)
   * - setup WNS / TNS at slow (ns)
     - -0.25 / -0.5
     - -0.33 / -1.5
     - -1.88 / -231
   * - hold WNS at slow / fast (ns)
     - 0.058 / 0.033
     - 0.119 / 0.047
     - -0.085 / -0.076
   * - ``clk_core`` insertion, register skew (ns)
     - 3.34, 0.49
     -
     - 3.67, 0.89
   * - ``clk_bunch`` insertion, register skew (ns)
     - 2.33, 0.50
     -
     - 2.34, 0.55
   * - slew / capacitance / fanout violations
     - 19 / 19 / 0
     -
     - 107 / 27 / 8

The worst setup path after extraction runs from ``u_core.u_ring2.data_q[38]`` into the same
bank's macro (``A_DIN[36]``). Two size-1 gates on it drive about 0.2 pF each, with slews of
2.9 and 3.1 ns::

     1    0.209    3.085    2.523    7.494 ^ _44387_/Y (sg13g2_o21ai_1)
     1    0.197    2.916    2.281   12.608 ^ _44467_/Y (sg13g2_o21ai_1)

and the bank's macro clock arrives at 3.27 ns, later than its registers, where it was
0.31 ns ahead after the tree: the chain of seven buffers from the unit gate to the macro
runs along a route that is longer than placement estimated. The same loads were not
flagged at global route, so the routed wires of these nets are longer than their guides
promised, or the extraction counts more capacitance per micron. Which of the two holds is
not yet known, and no repair after detailed routing was run.

Stream
------

``flow/scripts/gds.py`` streams ``final.def`` with KLayout and the platform's layer map,
reading the technology, cell, pad, bond pad and SRAM LEFs by their full paths, since the
technology file would look for them beside the DEF. It replaces the LEF views with the
kit's GDS, refuses a cell without layout and a layout without the DEF's vias (81 via
cells here), adds the kit's seal ring PCell over the whole die (2,698 um square) flattened
into ``ctc_chip``, and fills Activ in 3.4 um squares on a 5 um pitch inside the seal ring,
1.1 um away from every instance (1.28 mm2 of fillable area). The kit's own ``filler.py``
then fills Metal1 to Metal5 and TopMetal1 and TopMetal2, with its Activ and GatPoly step
left out because it takes far too long on this die. Both steps took 232 s in all and wrote
``final.gds`` (134 MB).

The density rules and the rest of the decks were not run, so whether the Activ tiles and
the kit's metal fill meet the density limits, and whether the GatPoly density is met
without fill, is not known.

Sign-off of the routed chip
---------------------------

``signoff run signoff/ctc.toml --only placement,macros,grid,routing,antenna,slack,clocks,electrical``
read ``final.odb`` of run 14 (copied into the default build folder) and took about 6 minutes
on 8 jobs. Its verdict was ``SIGNOFF FAIL``:

.. list-table::
   :header-rows: 1

   * - Group
     - Result
     - What fails
   * - placement, macros, grid, antenna
     - every layout item passes
     - only the pending rows for these groups, which no longer fail and must be removed
   * - routing
     - 5 of 6
     - ``top_layer``: 58 port nets reach TopMetal2 at their bond pads (``clk_core`` at
       1460, 105 um); no router marker, 4.41 m of wire and 472,841 vias
   * - slack
     - 63 of 78
     - setup -2.69 ns at slow (643 endpoints, TNS -511 ns) in func, bist and capture;
       hold -0.058 ns at fast (35 endpoints), -0.033 ns at typical, -0.012 ns at slow
   * - clocks
     - 31 of 35
     - clock-pin slew at typical 324 ps against 150 ps at 110 of 10,953 pins
   * - electrical
     - 17 of 37
     - slew at 114 pins at slow (worst 5.0 ns at ``_52554_/A``), capacitance at 25 pins
       (the pads and ``_52553_/Y`` at 393 fF)

The worst setup and hold paths all end at ``u_core.u_ring2.u_ram.u_macro`` (``A_DIN``), and
the worst clock slew is at a register of the same bank's collar, so the routed wiring around
the upper east ring bank is where the next run must start. Sign-off gives the mean
``clk_core`` arrival as 2.99 ns at slow and a clock skew of 1.03 ns. The decks (drc and lvs)
were not run.

The project's insertion check (``scripts/check_insertion.tcl``, slow corner, routes
extracted) on the same database gave:

.. list-table::
   :header-rows: 1

   * - Clock
     - Insertion (ns)
     - Earliest sink (ns)
     - Skew (ns)
     - Result
   * - ``clk_core``
     - 2.49
     - 1.78 (``u_core.u_pair1.u_ram.u_macro/B_BIST_CLK``)
     - 0.715
     - fails the 0.6 ns limit
   * - ``clk_bunch``
     - 1.61
     - 1.29
     - 0.323
     - passes

Its insertion figures are lower than the flow's own report, which extracts with the
platform's ``rcx_patterns.rules`` and applies the 5 % late derate. In both, the pairing
macros lead the registers by more than planned after routing, and those macro pins set the
``clk_core`` skew.
