Channel-mask ECO
================

Release 1.2 adds the channel mask (see the specification, Channel mask and
Channel-mask ECO) to release 1.1's routed chip. Runs 39 to 44 built the ECO on
the final database of run 38, release 1.1, each in a build folder of its own
with ``make mask-eco ECO_START=<run 38's build folder>`` at six threads. Runs
42 and 43 stopped after placement (``ECO_PLACE_ONLY=1``) to judge the clock
of the new flops there. Run 45 was the first release 1.2 candidate, run 46 the ECO with the
router's patches kept, and run 47 the first release 1.2 run, which missed the ECO's own
ceiling on rerouted nets. Runs 48 to 51 routed the changed nets alone, and run 52, a clean
build of commit ``99d1a3f``, is release 1.2.

Sizing
------

The patched RTL, synthesized in full by the flow's own script, has 128 more
flops than release 1.1 (all ``u_core.tdc_mask[n]``) and eight more clock
gates, and 46,410 cells against 46,532, since ABC maps the whole design
afresh. That netlist is sign-off's reference, but the ECO does not copy it:
the cones of the SPI read-data flops hold the whole register read
multiplexer. The patch that the ECO adds, ``eco/mask_patch.sv`` mapped for
area, has 607 cells: 128 flops, 8 gates and 471 gates of logic, 117 cells for
each port and 139 for the SPI slave and register file (608 in runs 39 and 40,
before the chip-select fix below).

Release 1.1's placer put each receiver's FIFO and gates, the SPI slave and the
register file within about 600 um of the die centre (groups of frozen pins of
the patch: SPI at 1,350/738 um, ports 0 to 3 at 1,093/941, 1,342/1,074,
1,226/913 and 1,329/865 um), so the patch is placed by its frozen pins and no
part of it runs across the core.

Trials
------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Cells added
     - ``clk_bunch`` insertion / skew (ns)
     - Setup / hold WNS (ns)
     - Result
   * - 39
     - first build: flops spread by their nets, gates below the always-open
       gate, leaf buffers at the middle of their flops
     - 749
     - 3.245 / 1.114
     - 0.143 / -0.488 (slow)
     - ``equiv``: 16 SPI read-data registers differ; 11 nets over a fanout
       of 8, 101 slew misses
   * - 40
     - frozen loads handed to the new buffers; hold repair on changed nets
     - 824
     - 3.312 / 1.176
     - 0.143 / 0.026
     - clock far over the skew limit; 181 fanout buffers
   * - 41
     - chip select as the netlist holds it; even split of loads
     - 780
     - 3.132 / 1.000
     - 0.143 / 0.049
     - ``equiv`` and ``frozen`` pass; clock over the limit
   * - 42
     - placement only: two gates per half without leaf buffers, gates and
       flops started at the always-open gate, then in free 40 um bins, then
       on the always-open gate's clock beside it
     - 
     - 3.044 / 0.946, 3.192 / 1.094, 2.692 / 0.595
     - 
     - flops scattered over 150 to 240 um
   * - 43
     - placement only: gates beside the always-open gate, flops in the free
       sites nearest the gate, one gate per half with two leaf buffers beside
       it
     - 
     - 2.539 / 0.442
     - 0.14 / 0.05 (estimate)
     - kept
   * - 44
     - the kept placement, routed
     - 766
     - 2.591 / 0.454
     - 0.143 / 0.043
     - ``frozen`` passes; ``clk_core`` 3.414 / 0.531 ns; no router or
       antenna violation; 47,283 nets rerouted

Run 39's ``equiv`` failure came from the chip select. The kit's flops have no
set, so synthesis keeps a register whose reset value is 1 inverted, and the
register named ``u_core.u_spi.cs_n$_DFF_PN1_`` holds 1 while the SPI slave is
selected. The patch had taken it as ``cs_n``, so its read edge never met the
frozen one. An evaluation of both netlists from one random register state
(release 1.1's read-data D held ``data_out[7]``, a shift, where the patch saw
a read edge) showed it, and the patch now reads the register as ``selected``.

The new flops' clock decided the placement. Release 1.1's ``clk_bunch`` sinks
arrive from 2.097 to 2.517 ns at the slow corner, so a new sink must arrive by
about 2.70 ns. The always-open gate of each receiver sits behind four delay
cells of release 1.1's skew balancing and its output arrives at 2.21 to
2.31 ns, which leaves 0.4 to 0.5 ns for a new gate, a leaf buffer and their
wires. The rows round the gates are full, so flops started at a gate were
scattered over 150 um and more by the detailed placer, and a gate below the
always-open gate drove them in 0.55 to 0.80 ns. Run 43 takes the clock beside
the always-open gate (its ``sg13g2_buf_4``, at 2.07 to 2.13 ns), puts each new
gate in the free sites next to it and the two leaf buffers next to the gate,
and lets each buffer drive its eight flops in the nearest free sites: 2.539 ns
at placement.

Run 45, the release 1.2 candidate
---------------------------------

A clean clone built release 1.1's database from an empty build folder with ``make gds
THREADS=8`` at commit ``6bb202b``; its synthesized netlist and final DEF are byte for byte
those of run 38. Fast-forwarded to ``d3e2918``, it ran ``make signoff THREADS=8
SIGNOFF_JOBS=5 CHECK_JOBS=2 SIGNOFF_ARGS= ECO_SIGNOFF_ARGS=--record``. The ECO stage gave
the same DEF as run 44 at six threads::

   eco1: clock clk_bunch, 2938 registers, insertion 2.591 ns, skew 0.454 ns (2.137 to 2.591, mean 2.379)
   eco1: clock clk_core, 8099 registers, insertion 3.414 ns, skew 0.531 ns (2.883 to 3.414, mean 3.073)
   eco1: setup WNS 0.143 ns, TNS 0.0 ns at slow; hold WNS 0.172 ns at slow, 0.043 ns at fast
   eco1: 773 cells added, 0 release 1.1 cells moved or resized

Every own check passed on the ECO's chip:

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.1 (run 38)
     - ECO (run 45)
   * - idle cells / full-load cells
     - 14.3 % (2.513 of 17.635 mW)
     - 14.3 % (2.536 of 17.713 mW)
   * - quarter load, cells and macros (estimate)
     - 41.9 %
     - 41.9 %
   * - flops behind a gate
     - 98.3 %
     - 98.3 %
   * - ``clk_core`` insertion, skew at slow
     - 3.418, 0.538 ns
     - 3.438, 0.537 ns
   * - ``clk_bunch`` insertion, skew at slow
     - 2.517, 0.398 ns
     - 2.611, 0.452 ns
   * - worst clock-tree pin transition, slow
     - 0.255 ns
     - 0.255 ns
   * - scan chains
     - 1,349 to 1,405 flops
     - 1,349 to 1,469 flops
   * - utilization
     - 58.3 %
     - 58.7 % (64,339 cells)
   * - BIST, four-state reset, TM2.bR, port timing
     - pass
     - pass

``clk_core``'s tree is frozen, but its insertion moved by 20 ps, because the detailed router
redrew its routes with the others (below). The idle figure rests on release 1.1's RTL and
bench, whose activity the check maps onto the netlist; with every mask bit at 0 the patched
RTL is cycle for cycle the same, and the mask flops hold 0.

The two sign-off runs ran side by side with the own checks, and the kernel killed the ECO's
run for want of memory (``Out of memory: Killed process ... (python3) ... anon-rss:8439000kB``)
after these checks had ended::

   PASS  frozen       11 of 11 items passed
   PASS  crossings    33 of 33 items passed
   PASS  bench        17 of 17 items passed
   OPEN  electrical   25 of 37 items passed      (u_pad_tdo, 10.25 pF, as in release 1.1)
   PASS  slack        78 of 78 items passed
   PASS  coverage     7 of 7 items passed

with lock, design, size, structure, antenna, placement, grid, parasitics and corners passing
too. ``make signoff`` now runs the two sign-off runs one after the other. Not run on run 45 at
this point: the ECO's DRC, LVS, IR drop, power, equivalence, rtl, gate-level simulation,
mutants, clocks, the SDC checks, goals and record, and the hand-off views of the ECO's chip
read back after a passing sign-off. Equivalence with the resynthesized patched RTL and
``frozen`` passed on trial run 41, and ``frozen`` and the goals on run 44 (``cells_added``
766 within 790, ``cells_moved`` 0, ``nets_rerouted`` 47,283 over 1,180).

A whole sign-off run of the ECO alone was then started on run 45. Its routing check failed::

   FAIL  routing      4 of 9 items passed
         fail rules/Min_Area/Metal2: 15729 ... _00000_ at 1398.720 1222.620 um ...
         fail rules/Min_Area/Metal3: 2528 ...
         fail rules/Min_Area/Metal4: 931 ...
         fail rules/Metal_Spacing/Metal2: 9 ...
         fail rules/NS_Metal/Metal2: 1 ...
         note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

The ECO stage wrote its databases after extracting the routed wires for its timing report,
and the extraction drops the detailed router's patches, which fill the minimum areas. The
stage now writes the routed and the final database, DEF and netlist before it extracts
(commit after ``151a85d``). The same loss explains part of the rerouted-net count: release
1.1's net ``_00000_`` kept its route but lost its Metal2 patch.

Run 46 repeated the ECO of run 44 on run 38's database with the fixed order. Its final DEF
holds 125,486 patch rectangles, against 123,304 in release 1.1's and 76 in run 45's, and a
comparison of the DEF's routes (text of each net's ``ROUTED`` statement, not sign-off's
figure) finds 602 of release 1.1's 63,871 nets routed differently, besides the new nets.
Sign-off's routing, frozen and goals checks on run 46 (``--only routing,frozen,goals``,
release 1.1's database of run 38 as the start)::

   PASS  frozen       11 of 11 items passed
   PASS  routing      5 of 5 items passed
   fail nets_rerouted: 1363 (at most 1180)

with ``cells_added`` 766, ``cells_removed``, ``cells_resized`` and ``cells_moved`` 0 and no
router violation. The goals check's bench and die figures come from checks that this
partial run left out. The minimum-area markers are gone with the patches kept.

The rerouted nets are the open item of the ECO's own targets. The ECO strips the wires of
the 904 nets that the patch changes and routes them incrementally, but the detailed router
also redraws nets beside them: 1,363 nets rerouted in run 46 by sign-off's count against the
ceiling of 1,180 (47,283 on run 44, where the patches were lost as well). Routing the changed nets alone, with every other net held as
special wires in a session of its own and the result spliced into the database, is the next
step.

Run 46's whole sign-off run
---------------------------

A whole sign-off run of ``ctc_eco1`` on run 46, at four jobs, passed every check but DRC
and LVS, which found no GDS, and the record, which had no row yet; electrical was open on
``tdo`` and the goals on the rerouted nets, both as listed in ``signoff/pending``. After
``make mask-gds`` wrote run 46's GDS, ``--only drc,lvs`` passed LVS (27 of 27 items) and DRC (3 of 3 items, no marker over the kit's rules and density). Among the
figures: setup 0.143 ns at slow and hold 0.043 ns at fast, equivalence of 11,121 registers,
19 outputs and 2,064 macro inputs with the resynthesized patched RTL, coverage 99.8 % of
lines and 99.5 % of branches, mutants 26 of 30 and 18 of 20 (the survivors are release
1.1's kinds: four registers without reset, a gate's test enable and a synchronizer enable),
24 of 24 gate-level runs, IR drop 0.15 % (1.74 mV) and 34.81 mW in the full-load run.

Run 47, the first release 1.2 run
---------------------------------

A clean clone of commit ``da70184``, with an empty build folder, ran ``make signoff
THREADS=8 SIGNOFF_JOBS=8 CHECK_JOBS=2 SIGNOFF_ARGS= ECO_SIGNOFF_ARGS=--record``.
It rebuilt release 1.1's database from an empty build folder: its final DEF is byte for byte
run 38's. The ECO stage (1,722 s on eight threads) gave byte for byte run 46's final DEF and
netlist::

   eco1: 607 patch cells built, 61 frozen pins moved onto them
   eco1: 143 buffers keep the changed nets within a fanout of 8
   eco1: 904 nets to route
   eco1: 0 router violations, 0 nets with antenna violations
   eco1: 773 cells added, 0 release 1.1 cells moved or resized
   eco1: clock clk_bunch, 2938 registers, insertion 2.591 ns, skew 0.454 ns (2.137 to 2.591, mean 2.379)
   eco1: clock clk_core, 8099 registers, insertion 3.414 ns, skew 0.531 ns (2.883 to 3.414, mean 3.073)
   eco1: setup WNS 0.143 ns, TNS 0.0 ns at slow; hold WNS 0.172 ns at slow, 0.043 ns at fast

The stage counts 773 cells added where sign-off's ``frozen`` counts 766; where the seven
differ was not traced.

The chip's sign-off run (``ctc``) ended::

   SIGNOFF OPEN ctc (not signed off): 29 passed; open: electrical; not applicable: frozen, rebuilt, levels, faults

The process of ``make signoff`` was killed while the ECO's sign-off run (``ctc_eco1``, with
``--record``) ran DRC, after LVS had passed and before ``make views``. In the same clone
and build folder, ``make signoff-eco1-run SIGNOFF_JOBS=8 ECO_SIGNOFF_ARGS=--record`` then
ran the ECO's whole sign-off run again (DRC 4,086 s, LVS 1,719 s) and ended::

   SIGNOFF OPEN ctc_eco1 (not signed off): 28 passed; open: electrical, goals; not applicable: rebuilt, levels, faults, record

Electrical is open on ``tdo`` at every mode and corner (10.25 pF against the tables' 10 pF)
and the goals on ``nets_rerouted`` (1,363, at most 1,180), both as listed in
``signoff/pending``. DRC passed 3 of 3 items and LVS 27 of 27; its record rows were in
``runs/signoff.csv`` (commit ``08348dd``) until run 52 wrote its own. ``make views BUILD_DIR=build/eco1`` then wrote the 14 hand-off views
(``views: PASS``).


Routing the changed nets alone (runs 48 to 51, after run 47)
------------------------------------------------------------

Run 47 misses the ECO's own ceiling on rerouted nets: the ECO changes 904 nets (766
new and 138 whose pins changed), and the detailed router, given those, redrew 464 more of
release 1.1's (an own comparison of the DEFs that sign-off's ``frozen`` writes; sign-off
counts 1,363). The ECO stage is therefore split in three, each a make target with its own
output: ``eco1.tcl`` places the patch and strips the changed nets' wires
(``eco_stripped.def``); ``eco1_route.tcl`` reads that DEF in a scratch session, turns every
other routed net into a special net with the same segments, vias and patches, and routes
the changed nets alone; ``held_nets.py splice`` puts their routes into the first DEF, and
``eco1_finish.tcl`` fills, writes the final views and times them. ``held_nets.py shapes``
lists each held net's segments, vias and patches from the DEF, and the scratch session
stops unless its database gives the same count for every net, since the database's path
iterator returns no patches.

Run 48 tried the scratch session on run 46's routed database with the 904 changed nets
stripped, so with the 464 neighbours already moved out of the way. After 20 iterations 46
markers were left, each between a changed and a held net; the detailed router cannot move
held metal. The stage therefore releases the held nets that the markers name and routes
again from the DEF with them stripped (a second global route in the same session left the
released nets without guides, DRT-0218): 36 released in the first round, 4 in the second,
and the third ended with 3 markers against a net released in the second, which is why the
stage allows five rounds.

Run 49 ran the new first stage on run 38's database, release 1.1's wires unmoved. After 20
iterations 1,261 markers were left, and 1,248 of them lay over new cells: the new cells sit
in free sites under release 1.1's Metal2, and the router's pin access picks its access
points without regard to other nets' wires. The first round named 375 held nets, which
with the 904 changed would have been 1,279, over the ceiling; the run was stopped.

The first stage now moves each new cell whose pins are covered to the nearest free sites
within 30 um where each connected signal pin has a free access point (``eco1_access.tcl``):
a place on a Metal2 track over the pin, or off the tracks at the middle of a pin shape, where
the Metal1 shape holds a Via1 pad and no held Metal2 comes within the spacing of the pad.
Run 50 tried two forms of that check on run 49's stripped DEF. The first took any track
over any pin shape: it found 363 of 766 new cells covered and left 46, but the router still
had 256 markers after 10 iterations, many at Metal1 strips too thin for a Via1 pad. The
second, as built, found 373 covered and left 55 within 20 um; the router had 232 markers
after 15 iterations, naming 104 held nets, since its pin access can still pick a covered
access point where a free one exists.

Run 51 is the whole ECO with this stage, on run 38's database in a build folder of its
own at six threads (``make ECO_DIR=<folder> ECO_START=<run 38's build folder> THREADS=6
<folder>/final.odb``, with the patch and the patched synthesis copied from run 46, whose
sources are the same)::

   eco1: 340 new cells moved to reachable sites, at most 56.2 um; 33 of 766 new cells left with a covered pin
   eco1: 904 nets to route
   eco1_route: round 1: 247 markers, 112 held nets released, to route again
   eco1_route: round 2: 23 markers, 18 held nets released, to route again
   eco1_route: round 3: 3 markers, 3 held nets released, to route again
   eco1_route: round 4, 133 held nets released in all
   eco1_route: 0 router violations, 0 nets with antenna violations
   held_nets: 1037 nets spliced, 904 of them changed and 133 released; 6 components and 0 vias added
   eco1: 772 cells added, 0 release 1.1 cells moved or resized
   eco1: clock clk_bunch, 2938 registers, insertion 2.571 ns, skew 0.455 ns (2.116 to 2.571, mean 2.357)
   eco1: clock clk_core, 8099 registers, insertion 3.403 ns, skew 0.532 ns (2.871 to 3.403, mean 3.062)
   eco1: setup WNS 0.143 ns, TNS 0.0 ns at slow; hold WNS 0.150 ns at slow, 0.050 ns at fast

The first stage took 292 s and the four routing rounds 4,104 s (21, 23, 13 and 12 minutes).
An own comparison of the final DEF with run 38's finds 766 new nets and 265 routed
differently, 138 of them with changed pins: 127 of release 1.1's nets whose pins did not
change have new wires, against 464 in run 46.

After ``make mask-gds`` wrote its GDS, sign-off's whole ECO run on it (``signoff run
signoff/ctc_eco1.toml -D build=<run 38's build folder> -D eco=<run 51's> -j 6``, from
``05b7d46``) counted 1,031 rerouted nets (at most 1,180), 766 cells added and none moved,
removed or resized. DRC (3 of 3 items, 4,948 s), LVS (27 of 27), slack (setup 0.143 ns at
slow, hold 0.050 ns at fast), equiv, rtl, gatesim (24 of 24), IR drop (0.15 %, 1.74 mV),
power (34.80 mW), coverage and mutants passed, and electrical was open on ``tdo`` as
listed. The run read the pending list before the rerouted-net row was removed, so its goals
check failed on that row alone ("nothing fails under the pending row ... remove the row")
and the verdict was SIGNOFF FAIL with 29 passed; every goal itself passed (8 of 8). The own
``make check-insertion`` on run 51 passed at every corner (``clk_core`` 3.427 ns and 0.537
ns at slow, 0.376 and 0.280 ns skew at typical and fast; ``clk_bunch`` 2.592 and 0.453 ns,
0.274 and 0.190 ns; worst tree-pin transition 0.255 ns), as did ``make check-scan`` and
``make check-utilization`` (58.7 %). Power, xprop, BIST and TM2 were not run on it.


Run 52, release 1.2
-------------------

A clean clone of commit ``99d1a3f``, with an empty build folder, ran ``make signoff
THREADS=8 SIGNOFF_JOBS=8 CHECK_JOBS=2 SIGNOFF_ARGS= ECO_SIGNOFF_ARGS=--record`` on
2026-12-28. From that commit on, ``make signoff`` runs the chip's sign-off run beside the ECO
stage, which needs only release 1.1's database, and the ECO's sign-off run after both; the
ECO runs at six threads (``ECO_THREADS``), as run 51 did. The flow rebuilt release 1.1's
database in 107 minutes, its final DEF byte for byte run 38's. The ECO stage took 74 minutes
(first stage 325 s, four routing rounds 3,497 s) and gave byte for byte run 51's stripped
and final DEF::

   eco1: 340 new cells moved to reachable sites, at most 56.2 um; 33 of 766 new cells left with a covered pin
   eco1: 904 nets to route
   eco1_route: round 1: 247 markers, 112 held nets released, to route again
   eco1_route: round 2: 23 markers, 18 held nets released, to route again
   eco1_route: round 3: 3 markers, 3 held nets released, to route again
   eco1_route: round 4, 133 held nets released in all
   eco1_route: 0 router violations, 0 nets with antenna violations
   held_nets: 1037 nets spliced, 904 of them changed and 133 released; 6 components and 0 vias added
   eco1: 772 cells added, 0 release 1.1 cells moved or resized
   eco1: setup WNS 0.143 ns, TNS 0.0 ns at slow; hold WNS 0.150 ns at slow, 0.050 ns at fast

The chip's sign-off run, beside the ECO stage (71 minutes), ended as run 38's and run 47's::

   SIGNOFF OPEN ctc (not signed off): 29 passed; open: electrical; not applicable: frozen, rebuilt, levels, faults

The ECO's whole sign-off run, with ``--record``, ended::

   SIGNOFF OPEN ctc_eco1 (not signed off): 29 passed; open: electrical; not applicable: rebuilt, levels, faults, record

Electrical is open on ``tdo`` at every mode and corner (10.25 pF at slow against the tables'
10 pF), as listed in ``signoff/pending``, and every other check passed: ``frozen`` (11 of 11)
and the goals (8 of 8: 766 cells added, none removed, resized or moved, 1,031 nets rerouted
against at most 1,180), DRC (3 of 3 items, 3,792 s), LVS (27 of 27, 1,908 s), slack (setup
0.143 ns at slow, hold 0.050 ns at fast, worst of every mode), equivalence of 11,121
registers, 19 outputs and 2,064 macro inputs with the resynthesized patched RTL, ``rtl``,
crossings, 24 of 24 gate-level runs, coverage 99.8 % of lines and 99.5 % of branches,
mutants 26 of 30 and 18 of 20 (the survivors of run 51: four registers without reset, a
gate's test enable and a synchronizer enable), IR drop 0.15 % (1.74 mV) on VDD and 0.11 %
on VSS, and 34.80 mW in the full-load run. The record wrote its 21 figures to
``runs/signoff.csv``. The run took 63 minutes at eight jobs, DRC the longest of its checks.

Every own check passed on both chips of the run (``make checks`` and ``make port-timing``
on ``build/ctc`` and on ``build/eco1``): on the ECO's chip, idle cells 14.3 % of full load
(2.532 of 17.707 mW), quarter load 41.9 % (estimate), 98.3 % of flops gated and no macro
enabled while idle; ``clk_core`` 3.427 ns and 0.537 ns at slow, ``clk_bunch`` 2.592 ns and
0.453 ns, every corner within 3.5 ns and 0.6 ns, the worst tree-pin transition 0.255 ns;
scan through eight chains of 1,349 to 1,469 flops, BIST of all ten macro ports with the
injected faults flagged on their own ports, none of 213 output samples unknown after reset,
TM2.bR, utilization 58.7 % and port timing. ``make views BUILD_DIR=build/eco1`` then wrote the 14 hand-off views (``views: PASS``), and ``make signoff`` ended ``make: signoff passed``, 4 hours 15 minutes after it began.

Frozen figures
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure (sign-off ``frozen`` and ``goals``)
     - Run 47
     - Run 52, release 1.2
     - Bound
   * - cells added
     - 766
     - 766
     - at most 790 (goal)
   * - cells removed
     - 0
     - 0
     - listed under ``except`` only
   * - cells resized
     - 0
     - 0
     - none
   * - release 1.1 cells moved
     - 0
     - 0
     - 0 (goal)
   * - nets rerouted
     - 1,363
     - 1,031
     - at most 1,180 (goal; open in run 47)
   * - ports, pins, pin order, outline, placement, clock tree
     - kept, but for the added sinks, gates and leaf buffers under ``except``
     - the same
     - ``frozen`` passes (11 of 11 items)
   * - TopMetal1, TopMetal2 and their vias (ring and grid)
     - unchanged
     - unchanged
     - ``frozen`` layers

Before and after
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run 38)
     - Run 47
     - Release 1.2 (run 52)
   * - idle cells / full-load cells (``make check-power``)
     - 14.3 % (2.513 of 17.635 mW)
     - 14.3 % (2.536 of 17.713 mW)
     - 14.3 % (2.532 of 17.707 mW)
   * - quarter load, cells and macros (estimate)
     - 41.9 %
     - 41.9 %
     - 41.9 %
   * - flops behind a gate
     - 98.3 %
     - 98.3 % (10,925 of 11,109)
     - 98.3 % (10,925 of 11,109)
   * - ``clk_core`` insertion, skew at slow (``make check-insertion``)
     - 3.418, 0.538 ns
     - 3.438, 0.537 ns
     - 3.427, 0.537 ns
   * - ``clk_core`` skew at typical, fast
     - 0.376, 0.280 ns
     - 0.376, 0.280 ns
     - 0.376, 0.280 ns
   * - ``clk_bunch`` insertion, skew at slow
     - 2.517, 0.398 ns
     - 2.611, 0.452 ns
     - 2.592, 0.453 ns
   * - ``clk_bunch`` skew at typical, fast
     - 0.225, 0.152 ns
     - 0.280, 0.195 ns
     - 0.274, 0.190 ns
   * - worst clock-tree pin transition, slow
     - 0.255 ns
     - 0.255 ns
     - 0.255 ns
   * - sign-off setup, hold (worst of every mode and corner)
     - 0.143 ns at slow, 0.056 ns at fast
     - 0.143 ns at slow, 0.043 ns at fast
     - 0.143 ns at slow, 0.050 ns at fast
   * - sign-off full-load power, IR drop
     - 34.73 mW, 0.15 % (1.81 mV)
     - 34.81 mW, 0.15 % (1.74 mV)
     - 34.80 mW, 0.15 % (1.74 mV)
   * - scan chains
     - 1,349 to 1,405 flops
     - 1,349 to 1,469 flops
     - 1,349 to 1,469 flops
   * - utilization, standard cells placed without fill
     - 58.3 %, 63,566
     - 58.7 %, 64,339
     - 58.7 %, 64,338
   * - BIST, four-state reset, TM2.bR, port timing
     - pass
     - pass
     - pass
   * - DRC, LVS, routing
     - pass
     - pass
     - pass
   * - coverage, mutants
     - 99.8 % / 99.5 %, 26 of 30 and 18 of 20
     - 99.8 % / 99.5 %, 26 of 30 and 18 of 20
     - 99.8 % / 99.5 %, 26 of 30 and 18 of 20

``clk_core``'s tree is frozen, but its insertion at slow moved by 20 ps in run 47, because
the detailed router redrew some of its routes with the changed nets' neighbours; in run 52,
where only the changed nets and the 133 released ones were routed, it moved by 9 ps; which
route moves it was not traced.
``clk_bunch``'s skew rose by 55 ps at slow, since the mask flops sit at the end of the
receivers' branches (2.592 ns at ``u_core.tdc_mask[18]``).
