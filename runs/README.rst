Runs
====

Every run of the flow that decided something is listed here, with the record that explains
it. Figures are from the flow's own reports: setup at the slow corner, hold at the fast
corner, both with 5 % derates and the functional constraints. Up to run 9 the clocks are
ideal. From run 10 on they are propagated through the built tree, with parasitics
estimated from placement after the tree, from the global routes at global route, and
extracted with the kit's typical rules after detailed routing. Overflow is that of global
routing and DRC the count of the detailed router's own markers. Area is that of cells and
macros, as ``report_design_area`` gives it. Macro timing rests on the kit's Liberty views of
the SRAMs.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist cells
     - Stage reached
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Area (mm2)
     - Record
   * - 1
     - 50,518
     - synthesis
     -
     -
     -
     -
     -
     -
     - `synth_first.rst`_
   * - 2
     - 49,975
     - placement
     - -10.37
     - -23,937
     - -0.24
     -
     -
     - 2.065 (53 %)
     - `place_timing.rst`_
   * - 3
     - 49,975
     - placement, with setup repair
     - -4.95
     - -2,768
     - -0.24
     -
     -
     - 2.073 (54 %)
     - `place_timing.rst`_
   * - 4
     - 49,975
     - placement, timing-driven
     - -2.34
     - -508
     - -0.23
     -
     -
     - 2.073 (54 %)
     - `place_timing.rst`_
   * - 5
     - 49,975
     - placement, timing-driven, with setup repair
     - -1.47
     - -35
     - -0.23
     -
     -
     - 2.075 (54 %)
     - `place_timing.rst`_
   * - 6
     - 48,145
     - placement (``make ci-place``)
     - -1.13
     - -21
     - -0.23
     -
     -
     - 2.034 (54 %)
     - `floorplan_first.rst`_, `ci_checks.rst`_
   * - 7
     - 44,932
     - placement
     - -1.34
     - -32
     - -0.23
     -
     -
     - 2.004 (54 %)
     - `place_timing.rst`_
   * - 8
     - 44,932
     - placement (``make ci-place``)
     - -1.49
     - -32
     - -0.22
     -
     -
     - 2.004 (54 %)
     - `ci_checks.rst`_
   * - 9
     - 45,416
     - placement (``make ci-place``, empty build folder)
     - -0.54
     - -13
     - -0.23
     -
     -
     - 2.008 (53 %)
     - `ci_checks.rst`_
   * - 10
     - 45,325
     - clock tree (stopped in the tree builder, ``CTS-0118``)
     -
     -
     -
     -
     -
     -
     - `cts_tree.rst`_
   * - 11
     - 45,325
     - clock tree, balancing window 0.45 ns
     - -0.26
     - -0.3
     - 0.040
     -
     -
     -
     - `cts_tree.rst`_
   * - 12
     - 45,325
     - global route of run 11, without repair
     - -5.67
     - -675
     - -0.131
     - 0
     -
     - 2.129 (57 %)
     - `route_first.rst`_
   * - 13
     - 45,325
     - clock tree (``make cts``), balancing window 0.30 ns
     - -0.25
     - -0.5
     - 0.033
     -
     -
     - 2.133 (57 %)
     - `cts_tree.rst`_
   * - 14
     - 45,325
     - global route with repair
     - -0.33
     - -1.5
     - 0.047
     - 0
     -
     - 2.140 (57 %)
     - `route_first.rst`_
   * - 14
     - 45,325
     - detailed route, fill (final database)
     - -1.88
     - -231
     - -0.076
     - 0
     - 0
     - 2.140 (57 %)
     - `route_first.rst`_
   * - 15
     - 45,325
     - placement (``make place``), TAP updated on the falling edge of TCK
     - -0.54
     - -4.9
     - -0.24
     -
     -
     - 2.006 (54 %)
     - `place_timing.rst`_
   * - 16
     - 45,325
     - clock tree, global route, detailed route, ECO (trial of the new stages)
     - -2.02
     - -6.7
     - 0.040
     - 0
     - 0
     -
     - `route_second.rst`_
   * - 17
     - 45,290
     - GDS (``make gds``, empty build folder, RTL freeze)
     - -0.61
     - -1.8
     - 0.044
     - 0
     - 0
     - 2.169 (58 %)
     - `route_second.rst`_
   * - 18
     - 46,168
     - global route (``make grt``), clock structure of `clock_structure.rst`_ in its first form
     - -0.92
     - -2.8
     - 0.048
     - 0
     -
     -
     - `setup_enables.rst`_
   * - 19
     - 46,087
     - GDS (``make gds``), clock plan, enables and idle-power changes of this record set
     - -0.565
     - -6.6
     - 0.024
     - 0
     - 0
     - 2.186 (58 %)
     - `clock_structure.rst`_
   * - 20
     - 46,087
     - GDS (``make gds`` from the clock tree on), shared delay ahead of the always-open gates,
       read-capture alignment, far-side macro inputs, two ECO rounds
     - -0.205
     - -0.5
     - 0.043
     - 0
     - 0
     -
     - `macro_timing.rst`_
   * - 21
     - 46,087
     - GDS (``make gds`` from the ECO on, run 20's routed chip), routed balancing kept short
       of the latest register, late branches trimmed in the second round
     - -0.158
     - -0.4
     - 0.041
     - 0
     - 0
     - 2.195 (58 %)
     - `macro_timing.rst`_
   * - 22
     - 46,087
     - GDS (the ECO of ``3d757ad`` on run 21's routed chip, RTL of ``f80e25a``): read
       captures kept in their groups, macro pins 0.45 ns below the latest register
     - -0.054
     - -0.1
     - 0.048
     - 0
     - 0
     - 2.192 (58 %)
     - `macro_timing.rst`_
   * - 23
     - 45,999
     - ECO, first round (``make signoff`` from a clean clone of ``3d757ad``): frame phase
       counted in each ring bank; stopped
     - -1.702
     - -60.4
     - -0.011
     - 0
     - 0
     -
     - `clock_structure.rst`_
   * - 24
     - 45,999
     - GDS (run 23's placement, rebuilt from the clock tree on with ``4653026``): delay
       chains of the always-open gates by place
     - -0.011
     - -0.0
     - 0.046
     - 0
     - 0
     - 2.188 (58 %)
     - `clock_structure.rst`_
   * - 25
     - 45,999
     - GDS (run 24's routed chip, both ECO rounds again with ``2d58984``): clock fanout
       split, macro outputs buffered as drivers
     - -0.011
     - -0.0
     - 0.048
     - 0
     - 0
     - 2.188 (58 %)
     - `macro_timing.rst`_
   * - 26
     - 45,999
     - GDS, release 1.0: ``make signoff`` in a clean clone of ``3afad3c`` from an empty build
       folder
     - 0.043
     - 0.0
     - 0.049
     - 0
     - 0
     - 2.188 (58 %)
     - `release notes`_
   * - 27
     - 45,428
     - clock tree, ``1038bae`` in a clean clone: release 1.1 trees, readout broadcast held,
       BIST select gated
     - 0.017
     - 0.0
     - 0.045
     -
     -
     - 2.162 (58 %)
     - `idle_power.rst`_, `cts_tree.rst`_
   * - 28
     - 46,532
     - clock tree, ``ccfc651`` in a clean clone: all release 1.1 RTL changes
     - -0.105
     - -0.1
     - 0.049
     -
     -
     - 2.177 (58 %)
     - `idle_power.rst`_, `repeatable_build.rst`_
   * - 28b
     - 46,532
     - clock tree, ``ccfc651`` in a second clean clone: the same DEF at every stage as run 28
     - -0.105
     - -0.1
     - 0.049
     -
     -
     - 2.177 (58 %)
     - `repeatable_build.rst`_
   * - 29
     - 46,532
     - clock tree on run 28's placement: clock inverters sized, chains held in place
     - -0.105
     - -0.1
     - 0.048
     -
     -
     - 2.177 (58 %)
     - `cts_tree.rst`_
   * - 28c
     - 46,532
     - GDS: run 28 continued with ``make gds`` in its clone (ECO as in release 1.0)
     - -0.214
     - -0.3
     - 0.047
     - 0
     - 0
     - 2.195 (58 %)
     - `cts_tree.rst`_, `idle_power.rst`_
   * - 30
     - 46,532
     - clock tree on run 28's placement, four threads: tree legalized before the chains
     - -0.051
     - -0.1
     - 0.048
     -
     -
     - 2.177 (58 %)
     - `cts_tree.rst`_
   * - 30b
     - 46,532
     - first ECO round on run 28's routed chip, six threads: tree pins over 0.30 ns split
     - -1.200
     - -27.0
     - -0.125
     -
     - 0
     -
     - `cts_tree.rst`_
   * - 31
     - 46,532
     - GDS, release 1.1 candidate: ``make signoff`` in a clean clone of ``6ddd2de`` from an
       empty build folder
     - -0.131
     - -0.6
     - 0.049
     - 0
     - 0
     - 2.192 (58 %)
     - `release_candidate.rst`_
   * - 31b
     - 46,532
     - clock tree, ``6ddd2de`` in a second clean clone: the same DEF at every stage as run 31
     - -0.051
     - -0.1
     - 0.048
     -
     -
     -
     - `repeatable_build.rst`_
   * - 32
     - 46,532
     - first ECO round on run 28's placement: branches across a macro keep their root buffer
       (not kept)
     - -0.879
     - -5.8
     - -0.098
     -
     -
     -
     - `cts_tree.rst`_
   * - 33
     - 46,532
     - first ECO round: ``make signoff`` in a clean clone of ``9db192e`` (clock gates moved to
       their loads, ECO with the placement estimate); the second round stopped on EST-0104
     - -1.009
     - -14.1
     - -0.005
     - 0
     - 0
     - 2.177 (58 %) at the tree
     - `cts_tree.rst`_, `repeatable_build.rst`_
   * - 33b
     - 46,532
     - clock tree, ``9db192e`` in a second clean clone: the same DEF at every stage as run 33
     - -0.039
     - -0.0
     - 0.041
     -
     -
     - 2.177 (58 %)
     - `repeatable_build.rst`_
   * - 33c
     - 46,532
     - second ECO round of ``46558d0`` on run 33's first, eight threads: passes ``make
       check-insertion`` and ``make check-power``, misses setup
     - -0.506
     - -3.1
     - 0.041
     -
     - 0
     -
     - `cts_tree.rst`_
   * - 33d
     - 46,532
     - both ECO rounds of ``8f4a714`` (changed nets timed with no wire) on run 33's detailed
       route, six threads (not kept)
     - -0.694
     - -1.8
     - 0.036
     -
     - 0
     -
     - `cts_tree.rst`_
   * - 33e
     - 46,532
     - first ECO round of ``46558d0`` with a 0.8 ns transition limit on data nets, on run 33's
       detailed route, eight threads (not kept, stopped in the second round)
     - -1.869
     - -33.4
     - -0.063
     -
     - 0
     -
     - `cts_tree.rst`_
   * - 34
     - 46,532
     - detailed route: ``make signoff`` in a clean clone of ``8f4a714``, stopped in the first
       ECO round; clock-tree and routed databases byte for byte those of run 33
     -
     -
     -
     - 0
     - 0
     - 2.177 (58 %) at the tree
     - `repeatable_build.rst`_
   * - 35
     - 46,532
     - GDS: ECO, final database and GDS of ``3481058`` (main) on run 33's detailed route,
       eight threads
     - -0.768
     - -2.6
     - 0.040
     -
     - 0
     - 2.193 (58 %)
     - `cts_tree.rst`_
   * - 36
     - 46,532
     - second ECO round of ``acf43c9`` (sizing only) on run 35's first round, six threads;
       passes ``make check-insertion``
     - 0.047
     - 0.0
     - 0.031
     -
     - 0
     -
     - `cts_tree.rst`_
   * - 36b
     - 46,532
     - run 36 at eight threads: the same eco database byte for byte
     - 0.047
     - 0.0
     - 0.031
     -
     - 0
     -
     - `cts_tree.rst`_
   * - 37
     - 46,532
     - first ECO round with each split buffer beside its net's driver, on run 33's detailed
       route, eight threads (not kept)
     - -0.731
     - -5.7
     - -0.049
     -
     - 0
     -
     - `cts_tree.rst`_
   * - 38
     - 46,532
     - release 1.1: ``make signoff`` in a clean clone of ``acf43c9``, fast-forwarded to
       ``5449ee5`` before its sign-off run; SIGNOFF OPEN with only ``tdo``
     - 0.047
     - 0.0
     - 0.031
     - 0
     - 0
     - 2.192 (58 %)
     - `release_1_1.rst`_, `repeatable_build.rst`_
   * - 38b
     - 46,532
     - clock tree, ``acf43c9`` in a second clean clone: the same DEF at every stage as run 38
     - -0.039
     - -0.0
     - 0.041
     -
     -
     - 2.177 (58 %)
     - `repeatable_build.rst`_
   * - 39
     - 46,410 and a 608-cell patch
     - ECO on run 38's database, first build (release 1.2 trial)
     - 0.143
     - 0.0
     - -0.174
     - 0
     - 0
     -
     - `eco1.rst`_
   * - 40
     - 46,410 and a 608-cell patch
     - ECO: frozen loads handed to new buffers, hold repair on changed nets
     - 0.143
     - 0.0
     - 0.026
     - 0
     - 0
     -
     - `eco1.rst`_
   * - 41
     - 46,410 and a 607-cell patch
     - ECO: chip select as the netlist holds it; ``equiv`` passes
     - 0.143
     - 0.0
     - 0.049
     - 0
     - 0
     -
     - `eco1.rst`_
   * - 42
     - 46,410 and a 607-cell patch
     - ECO placement only: mask gates below and beside the always-open gates
     - 
     - 
     - 
     - 
     - 
     -
     - `eco1.rst`_
   * - 43
     - 46,410 and a 607-cell patch
     - ECO placement only: gates beside the always-open gate, flops in the nearest free sites
     - 0.14
     - 
     - 0.05
     - 
     - 
     -
     - `eco1.rst`_
   * - 44
     - 46,410 and a 607-cell patch
     - ECO routed with run 43's placement; ``frozen`` passes
     - 0.143
     - 0.0
     - 0.043
     - 0
     - 0
     -
     - `eco1.rst`_
   * - 45
     - 46,410 and a 607-cell patch
     - release 1.2 candidate: ``make signoff`` in a clean clone, the ECO on release 1.1 rebuilt from scratch; the ECO's sign-off run killed for memory
     - 0.143
     - 0.0
     - 0.043
     - 0
     - 0
     -
     - `eco1.rst`_
   * - 46
     - 46,410 and a 607-cell patch
     - ECO on run 38's database with the databases written before extraction; router patches kept
     - 0.143
     - 0.0
     - 0.043
     - 0
     - 0
     -
     - `eco1.rst`_
   * - 47
     - 46,410 and a 607-cell patch
     - first release 1.2 run: ``make signoff`` in a clean clone of ``da70184``, release 1.1's DEF byte for byte run 38's, the ECO's DEF byte for byte run 46's; sign-off of both, the ECO's made again whole in the same build after the first was killed during DRC: ``ctc`` OPEN on ``tdo``, ``ctc_eco1`` OPEN on ``tdo`` and the rerouted-net goal (1,363 of at most 1,180); own checks and views pass
     - 0.143
     - 0.0
     - 0.043
     - 0
     - 0
     -
     - `eco1.rst`_
   * - 48
     - run 46's
     - held-net routing trial on run 46's routed chip with its 904 changed nets stripped: 46 markers after the first round, three rounds, 3 markers left (routing stage only)
     -
     -
     -
     -
     - 3
     -
     - `eco1.rst`_
   * - 49
     - run 46's
     - ECO first stage on run 38's database, held-net routing: 1,261 markers after 20 iterations, 1,248 over new cells, 375 held nets named; stopped
     -
     -
     -
     -
     - 1,261
     -
     - `eco1.rst`_
   * - 50
     - run 46's
     - access check trials on run 49's stripped DEF: 256 and 232 markers after 10 and 15 iterations; stopped after the first round
     -
     -
     -
     -
     - 232
     -
     - `eco1.rst`_
   * - 51
     - run 46's
     - whole ECO on run 38's database with the access pass and held-net routing (``05b7d46``): 904 changed and 133 released nets routed in four rounds; whole ECO sign-off run: 1,031 rerouted nets (at most 1,180), DRC and LVS pass, only ``tdo`` open but for the removed pending row
     - 0.143
     - 0.0
     - 0.050
     - 0
     - 0
     -
     - `eco1.rst`_
   * - 52
     - 46,410 and a 607-cell patch
     - release 1.2: ``make signoff`` in a clean clone of ``99d1a3f``, release 1.1's DEF byte for byte run 38's, the ECO's DEF byte for byte run 51's; ``ctc`` OPEN on ``tdo`` (its sign-off run beside the ECO stage), ``ctc_eco1`` OPEN on ``tdo`` alone (29 passed; 1,031 rerouted nets of at most 1,180; DRC, LVS pass); own checks on both chips and views pass
     - 0.143
     - 0.0
     - 0.050
     - 0
     - 0
     -
     - `eco1.rst`_
   * - 53
     - 46,409
     - global route: the folded RTL with the platform's Liberty
     - -2.159
     - -356.8
     - -0.035
     - 0
     - 
     - 2.186
     - `release_1_3.rst`_
   * - 54
     - 46,409
     - global route: spare groups added (86 groups, 1,290 cells); global route timed with the fitted layer values
     - -4.129
     - -712.5
     - -0.076
     - 0
     - 
     - 2.204
     - `release_1_3.rst`_
   * - 55
     - 46,409
     - global route: fitted values from placement, root tree by band, two repair rounds; the stage stopped at its report, since its script was edited while it ran
     - -4.102 (round 2)
     - -99.1
     - 0.002
     - 0
     - 
     - 
     - `release_1_3.rst`_
   * - 56
     - 46,409
     - global route: two repair rounds on run 54's clock-tree database
     - -1.500
     - -24.0
     - 0.051
     - 0
     - 
     - 
     - `release_1_3.rst`_
   * - 57
     - 46,409
     - global route: three more rounds on run 56's database
     - -0.572
     - -4.6
     - 0.051
     - 0
     - 
     - 
     - `release_1_3.rst`_
   * - 58
     - 46,409
     - whole flow of ``4cf159d``: 83 spare groups, six repair rounds at global route; setup -1.12 ns after detailed route (sign-off in ``release_1_3.rst``)
     - -0.974 (global route)
     - -20.6
     - 0.049
     - 0
     - 0
     - 2.209
     - `release_1_3.rst`_
   * - 59
     - 46,409
     - global route: 535 buffers at macro crossings and six rounds on run 58's clock-tree database
     - -0.303
     - -4.8
     - 0.048
     - 0
     - 
     - 2.220
     - `release_1_3.rst`_
   * - 60
     - 46,409
     - global route: as run 59 with hold left to a last round
     - -1.979
     - -60.1
     - 0.047
     - 0
     - 
     - 
     - `release_1_3.rst`_
   * - 61
     - 46,409
     - clock tree with the fitted clock wire values, crossing buffers and six rounds, from run 58's placement; detailed route not read (machine replaced)
     - -0.263
     - -4.5
     - 
     - 0
     - 
     - 
     - `release_1_3.rst`_
   * - 62
     - 46,409
     - whole flow of ``bfeea16`` (``make signoff``); -0.267 ns at global route, +0.013 ns after detailed route, -0.329 ns after the first ECO round; sign-off cut off with its machine
     - 0.047
     - 
     - 0.070
     - 0
     - 0
     - 
     - `release_1_3.rst`_
   * - 63
     - 47,143
     - ``make signoff`` of ``d97b900`` (readout reads ``R + 1``), stopped after the clock tree
     - -0.432 (clock tree)
     - -0.4
     - 0.040
     - 
     - 
     - 2.083
     - `readout_pace.rst`_
   * - 64
     - 47,203
     - ``make signoff`` of ``02e5b7a``; sign-off: every check judged passed, electrical open on ``tdo`` alone, DRC not ended when recorded; check-scan and port-timing failed on the spares, pass with ``ea981cd``
     - 0.096
     - 0.0
     - 0.032
     - 0
     - 0
     - 2.241
     - `readout_pace.rst`_
   * - 65
     - 47,203
     - ``make signoff`` of ``db119fa`` on run 64's flow stages (content stamps unchanged); SIGNOFF OPEN on ``tdo`` alone, DRC and LVS clean, every own check passed; the views' SPEF read-back failed on the spares' open outputs, fixed in ``0f6f1cb``
     - 0.096
     - 0.0
     - 0.032
     - 0
     - 0
     - 2.241
     - `readout_pace.rst`_
   * - 66
     - 47,203
     - ``make gds`` of ``db119fa`` from an empty build folder: every stage's database, the final DEF and netlist byte for byte run 64's
     - 0.096
     - 0.0
     - 0.032
     - 0
     - 0
     - 2.241
     - `readout_pace.rst`_
   * - 67
     - 47,203
     - ``make signoff`` of ``d739798`` on run 65's flow stages: ``make: signoff passed``; SIGNOFF OPEN on ``tdo`` alone (29 passed, record 23 of 23), own checks and views pass
     - 0.096
     - 0.0
     - 0.032
     - 0
     - 0
     - 2.241
     - `readout_pace.rst`_

   * - 68
     - 47,203
     - ``make signoff`` of ``bca6e7a`` from an empty build folder: clock-tree stage -0.170 ns, 58.9 %; global route stopped in its first hold repair on the 59.5 % cap after 2,859 diodes at the macro pins
     - -0.170
     - -0.2
     - 0.048
     -
     -
     -
     - `antenna.rst`_
   * - 69
     - 47,203
     - global route of ``0df4a79`` on run 68's tree: ties moved beside macro inputs; the second pass added 1,060 diodes again, since the legalizer had put the first 15 to 93 um from their pins; stopped at detailed routing
     - -0.326
     - -4.3
     - 0.027
     -
     -
     -
     - `antenna.rst`_
   * - 70
     - 47,203
     - ``make signoff`` of ``b6312f8`` on run 68's tree: 2,695 diodes; strict antenna check 0 markers; SIGNOFF FAIL on electrical (``tdo`` pending, and slew on 15 BIST data pins of ring bank 1, 0.664 ns against 0.595 ns); utilization 60.03 % against 60 %
     - 0.061
     - 0.0
     - 0.051
     - 0
     - 0
     - 2.256
     - `antenna.rst`_
   * - 71
     - 47,203
     - ``make signoff`` of ``3639234`` on run 70's tree: split buffers before the diodes, surplus diodes removed, repair after each protection; 2,311 diodes; SIGNOFF OPEN on ``tdo`` alone; utilization 59.9 %; strict antenna check 8 markers on 2 gates of ring bank 0's ``A_ADDR[2]`` (204 on Metal4)
     - 0.034
     - 0.0
     - 0.020
     - 0
     - 0
     - 2.251
     - `diode_loads.rst`_
   * - 72
     - 47,203
     - ``make signoff`` of ``b512529`` on run 71's stages: antenna ECO, a buffer beside ring bank 0's ``A_ADDR[2]``
     - 0.034
     - 0.0
     - 0.020
     - 0
     - 0
     - 2.251
     - `diode_loads.rst`_

Runs 3 to 5 reused the power grid database of run 2. Between runs the RTL was still being
completed, and runs 7 to 9 are at ``CLUSTERS_PER_CROSSING`` = 2 where the others are at 4,
so the netlist shrank from 50,518 to about 45,000 cells. Run 8 repeated run 7's netlist after
the derates were limited to cell and net delays and unloaded tie cells were removed at the
floorplan.

Run 6 took 7 minutes on four threads: synthesis 61 s, floorplan 16 s, scan replacement 9 s,
power grid 12 s, placement 286 s and the timing report 31 s. Run 9 built everything from an
empty build folder on the latest RTL in 6.5 minutes (synthesis 52 s, placement 260 s). Its
worst setup path is on ``tck`` (-0.54 ns), and ``clk_core`` misses by 0.01 ns.

Run 6 passed ``make ci-place`` under an earlier test that looked only for unconstrained
endpoints and loops. The test now requires an empty ``check_setup`` report, and runs 8 and 9
stop there because ``rst_n`` has no input delay (see `ci_checks.rst`_). The power grid is
sized in `pdn_grid.rst`_.

Runs 10 to 14 were built with ``make`` in a build folder of their own, from the same
scripts as run 9 and a new synthesis of the same RTL (45,325 cells). ``make cts`` took about
5 minutes on eight threads and ``make grt`` about 15. Run 14's detailed route took 16
minutes, with one more antenna round run by hand, and fill, streaming and metal fill about 5
minutes more (see `route_first.rst`_). Sign-off of run 14's final database
(placement, macros, grid, routing, antenna, slack, clocks and electrical) failed on setup
(-2.69 ns at slow), hold (-0.058 ns at fast), clock-pin slew, data slew and capacitance, and
on the port nets that reach TopMetal2 at the bond pads.

Run 16 tried the ECO stage and the changed tree and repair on run 14's netlist, and run 17
built the chip of the RTL freeze from an empty build folder with ``make gds`` in 84 minutes
on eight threads (see `route_second.rst`_). ``runs/signoff.csv`` holds the main figures of
the whole sign-off run on run 17, written by ``signoff run signoff/ctc.toml --record``. From run 16 on, extraction uses the kit's rules
with the technology LEF's via resistance and sign-off's capacitance scaling per corner.

.. _synth_first.rst: synth_first.rst
.. _floorplan_first.rst: floorplan_first.rst
.. _pdn_grid.rst: pdn_grid.rst
.. _place_timing.rst: place_timing.rst
.. _ci_checks.rst: ci_checks.rst
.. _cts_tree.rst: cts_tree.rst
.. _route_first.rst: route_first.rst
.. _route_second.rst: route_second.rst
.. _clock_structure.rst: clock_structure.rst
.. _setup_enables.rst: setup_enables.rst
.. _bench_closure.rst: bench_closure.rst
.. _test_final_netlist.rst: test_final_netlist.rst
.. _idle_power.rst: idle_power.rst
.. _electrical.rst: electrical.rst
.. _macro_timing.rst: macro_timing.rst
.. _power_reports.rst: power_reports.rst
.. _antenna.rst: antenna.rst
.. _diode_loads.rst: diode_loads.rst

Run 15 placed the RTL after the TAP's instruction and ``MBIST_CTRL`` were moved to the
falling edge of TCK and the collar compare was cut to groups of four bits. Its worst
``clk_core`` path is -0.24 ns, from a ring bank's flag row across the channel into the
readout pointer of the cluster finder. Its worst ``tck`` path is -0.54 ns, from ``tdi``
through the pad into the data register shift: with ideal clocks the 45 ns input delay and
3 ns of uncertainty leave 2 ns, and the insertion delay of the TCK tree is added to that
margin once the tree is built.

Run 18 built the changed RTL to global route with the first form of the new clock tree (the
tree builder for the whole tree, gates copied by band, a buffer at every gate). Its clock-tree
stage reached 3.715 ns at slow with the capacitance scaled, and its global route missed setup
at the ring banks' unit gates, which `setup_enables.rst`_ records. Four trials of the tree on
run 18's placement followed (`clock_structure.rst`_). Run 19 built the chip from the final
RTL of this record set with ``make gds`` on eight threads. The stages took 72 minutes
(placement 403 s, tree 357 s, global route 186 s, detailed route 1,291 s, ECO 1,437 s, GDS
and fill 462 s). Its global route stops before repair, since the incremental router stopped
there with GRT-0183 inside ``repair_design`` on a pairing memory's BIST address net, so the
global-route row shows the chip before any routed repair. The ECO then balanced the routed
tree again, buffered slew and capacitance misses, and repaired setup and hold.
`bench_closure.rst`_ and `test_final_netlist.rst`_ record the bench and the final-netlist
tests, `idle_power.rst`_ the power and `electrical.rst`_ the electrical misses.

Run 20 rebuilt the chip from the clock tree on (commit ``305d312``), since the tree
changed and placement did not. On eight threads the tree took 319 s, global route 148 s and
detailed route 1,042 s. The times of its ECO rounds and GDS were not kept, since run 21's
stages wrote over their logs. Its ECO left the ``clk_core`` registers of a pairing
unit's output at 3.544 ns, past the insertion limit, because the first round's balancing
cells were timed by estimate and their routes came out later. A sign-off run of slack,
electrical and clocks on it showed setup missed on two endpoints by up to 0.129 ns and
``tdo`` as the only electrical miss. Run 21 (commit ``f80e25a``) ran both ECO rounds again
on run 20's routed chip with the fix of `macro_timing.rst`_ (ECO 1,182 s and 761 s, GDS
and fill 410 s), and the whole sign-off run with ``--record`` ran on it.

Run 22 ran the ECO of commit ``3d757ad`` on run 21's routed chip, on four threads in a
build folder of its own, and the whole sign-off run on it met setup (`macro_timing.rst`_).
Run 23 started ``make signoff`` in a clean clone of ``3d757ad``, the first commit with a
frame-phase copy in each ring bank (synthesis 41 s and placement 419 s on eight threads),
and was stopped after the first ECO round, whose clock had reached 5.012 ns
(`clock_structure.rst`_). In the same clone, make rebuilt run 24 from the clock tree on
with ``4653026`` (tree 410 s, global route 164 s, detailed route 1,312 s), and run 25 from
the first ECO round on with ``2d58984``: synthesis, floorplan, scan and placement were not
redone, since their inputs' content was unchanged. Run 25's ECO rounds took 1,450 s and
875 s, the final database and its report 102 s, and the GDS and fill 481 s. The whole sign-off run on run 25 ran from the
main checkout with ``-D build=`` on the clone's build folder, so that the locked limits were
compared.

Run 26 is release 1.0: ``make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record`` in a
clean clone of ``3afad3c`` beside the main checkout, from an empty build folder. Synthesis
and placement gave the same logs as run 23; the clock-tree stage's last detailed placement
mirrored one instance more than run 24's, so the routed chip differs slightly from run 25.
On eight threads the stages took 91 minutes (detailed route 1,422 s, ECO rounds 1,387 s and
791 s), the whole sign-off run 80 minutes, ``make -k checks`` 57 and ``make views`` 5. The
sign-off run ended in SIGNOFF OPEN with only ``tdo`` open (setup 0.107 ns, hold 0.066 ns),
and a second run with ``--release`` in SIGNOFF FAIL on that item alone.

Runs 27 to 29 are release 1.1 work, built only to the clock-tree stage at the
time of this table and judged there by ``make check-power`` and ``make
check-insertion`` on the clock-tree database (`idle_power.rst`_,
`cts_tree.rst`_). Run 28 met both power limits there (idle 13.7 %, quarter
load 40.8 %) and missed the insertion limit at slow (3.517 ns, a delay chain
that legalization pulled apart). Runs 28 and 28b are two clean builds of one
commit: every stage through the tree gave the same DEF. Two runs of the
stages after the tree from one clock-tree database of release 1.0's RTL, with
the mirroring moved, also gave the same DEF at every stage through the final
database (`repeatable_build.rst`_).

Run 31 is the release 1.1 candidate, built by the release command in a clean clone of
``6ddd2de``. It meets both power ratios (idle 13.7 % at 2.386 mW, quarter load 41.5 %) and
misses ``clk_core`` skew at slow in ``make check-insertion`` (0.655 ns), so it is not
released (`release_candidate.rst`_). Runs 30 and 32 are tree-stage changes tried on run 28's
placement; run 30's was kept and is part of run 31, run 32's was not.

Run 38 is release 1.1, built by the release command in a clean clone of ``acf43c9`` and
fast-forwarded to ``5449ee5`` before its sign-off run, which ended in SIGNOFF OPEN with only
``tdo`` open (setup 0.143 ns, hold 0.056 ns); idle cell power is 14.3 % of full load and
quarter load 41.9 % (`release_1_1.rst`_). Runs 33 to 37 led to it (`cts_tree.rst`_).

Runs 39 to 45 are the channel-mask ECO of release 1.2 on run 38's final database: setup and
hold are the ECO stage's own figures on the extracted wires of its routes, with the Liberty
views that sign-off reads. Runs 42 and 43 stopped after placement. Run 45 is the release 1.2
candidate and run 47 the first release 1.2 run (`eco1.rst`_). Runs 48 to 51 route the
changed nets alone; their DRC column gives the router's markers. Run 52 is release 1.2.
Runs 53 to 60 are trials of release 1.3's flow, timed with the platform's standard-cell
Liberty that sign-off reads; from run 54 on, estimates at global route use the layer values
fitted to the kit's extraction (`release_1_3.rst`_). Runs 61 and 62 follow them; run 62's
machine was replaced during its sign-off run. Runs 63 and 64 are the release command on the
readout that reads ``R + 1``; run 63 was stopped after the clock tree. Run 65 is the same
command on a later commit whose flow inputs equal run 64's, so its flow stages were run 64's;
run 66 built that commit's flow again from an empty build folder (`readout_pace.rst`_).

.. _eco1.rst: eco1.rst
.. _readout_pace.rst: readout_pace.rst
.. _release_1_3.rst: release_1_3.rst
.. _release notes: ../doc/release_notes.rst
.. _release_1_1.rst: release_1_1.rst
.. _release_candidate.rst: release_candidate.rst
.. _repeatable_build.rst: repeatable_build.rst
