Release 1.3, trial runs
=======================

Release 1.3 is the next base of the chip: release 1.2's channel mask in the
RTL, spare cells placed by the floorplan, and a flow that closes more of the
timing before routing (specification, Spare cells, and Estimates and repair
before routing). Runs 53 to 58 are trials of that flow, each in a build folder
of its own at eight threads unless noted. None of them is a release: release
1.3 is to be made by ``make signoff`` in a clean clone of its commit.

Folding the mask
----------------

The five patches of release 1.2 (RTL, model, bench, cases, ``design.json``)
apply to the tree as they stand. The tree then holds the locked bench and
cases of release 1.2: ``signoff lock`` passes with 51 of 51 files, and
``signoff run signoff/ctc.toml --only lock,design,bench`` passes, the bench's
17 items in 31 s. Synthesis of the folded RTL gives 46,409 cells (45,328
without buffers and ties) and 11,109 flops, the 128 mask flops among them.

Run 53 is the folded RTL with the platform's standard-cell Liberty, which
sign-off reads, and no other change, to global route:

.. code-block:: text

   place: setup WNS -0.420 ns, TNS -3.0 ns at slow; hold WNS -0.511 ns at slow, -0.223 ns at fast
   cts: clock clk_bunch, 2938 registers, insertion 2.663 ns, skew 0.366 ns (2.297 to 2.663, mean 2.481)
   cts: clock clk_core, 8099 registers, insertion 3.267 ns, skew 0.434 ns (2.833 to 3.267, mean 3.013)
   cts: setup WNS 0.018 ns, TNS 0.0 ns at slow; hold WNS 0.118 ns at slow, 0.046 ns at fast
   grt: setup WNS -2.159 ns, TNS -356.8 ns at slow; hold WNS 0.001 ns at slow, -0.035 ns at fast

Against run 52 (release 1.1's flow with the kit's Liberty: -0.588 ns after
placement, -1.541 ns and -66.5 ns at global route), placement reads better and
global route worse. Every failing path at global route ends in ring bank 2:
its merge logic stands above the bank's macro, beside the flag rows, and its
registers and macro pins below it.

Why closure waited for the ECO
------------------------------

Run 52's databases were read again with the platform's Liberty, without
building anything. After the clock-tree stage the chip meets setup on
placement estimates (+0.048 ns). The global routes give -1.289 ns and the
routed wires -3.697 ns, and the clock moves each failing path by less than
0.06 ns on average: the loss is in data nets. The worst of them are size-1
gates whose one load is 280 to 320 um away across ring bank 2 or 1, routed
1,100 to 1,700 um round the macro's end on Metal4 and Metal5. The placement
estimate draws them straight over the macro, and the platform's layer values
gave Metal5 half the capacitance that the kit's extraction gives it. Fitted to
the extraction of run 52 (21,074 nets over 20 um), the layers have about 0.44
ohm/um and 0.13 to 0.18 fF/um; with those values the global routes predict the
routed slack of the failing endpoints within 0.2 ns on average (-3.564 ns
against -3.697 ns).

``clk_core`` skew grows from 0.468 ns on placement estimates to 0.635 ns on
the global routes and 0.763 ns routed. The tree as a whole is routed faster
than estimated, since the platform's Metal4 resistance is 1.4 times the
extraction's, and one root-tree net of run 52, which drives gates on both
sides of ring bank 2, is 1,234 um by its pins and routed 1,924 um.

Repair on the global routes
---------------------------

OpenROAD's resizer on global-route parasitics runs the incremental global
router for every buffer that it makes. On run 52's tree, ``repair_design``
alone had not ended after 25 minutes. The flow therefore writes the global
routes' parasitics, reads them back over a placement estimate, and repairs
with every net that the repair changes timed by its estimate, as the ECO does
on extracted wires. It then legalizes, routes the changed nets again and
starts the next round from those routes.

.. list-table::
   :header-rows: 1

   * - Run
     - Start
     - Rounds
     - Setup WNS / TNS at slow before the first round (ns)
     - After the last round (ns)
     - Hold WNS at fast (ns)
   * - 56
     - run 54's clock-tree database
     - 2
     - -4.773 / -636.8
     - -1.500 / -24.0
     - 0.051
   * - 57
     - run 56's database, routed globally again
     - 3
     - -1.545 / -24.0
     - -0.572 / -4.6
     - 0.051

Each round reads better in its own view than its routes turn out: the nets
that a round buffers are timed straight until the next round routes them, and
round 2 of run 57 started from -2.094 ns. Five rounds in all took the chip to
-0.572 ns, short of the -0.25 ns target. The stage now runs up to six rounds
and stops early once setup and hold are met. Moving the stranded logic cells
of the upper ring banks to the pin side after the tree (39 cells) made global
route worse, -3.962 ns against -1.951 ns with the platform's values, since the
same cells are tied to the flag rows on the far side; that change was not
kept.

Spare cells
-----------

Run 54 added the spare groups to run 53 (86 groups of 15 cells, with extra
groups down the central channel). The early sign-off run on its placed chip
passed ``constrained``, ``sdc`` and ``exceptions`` in every mode with the
spare flops' clocks tied. The flow's own ``check_setup`` lists the tied clock
pins as unclocked, which the CI's check now accepts for spare flops alone. The
design review found that the channel's extra groups served few cells and that
the share would end near 2 % (rows B3 and B7), so run 58 has 83 groups, two in
each of the five densest tiles of run 52: 1,245 cells, every placed logic cell
within 154 um of a group, utilization 55.2 % after placement.

Release 1.2's two untraced figures
----------------------------------

Run 52's ECO stage logged ``eco1: 772 cells added`` where sign-off's ``frozen``
counts 766. The ECO's final DEF holds 772 components that run 38's does not
(fill aside) and loses none: the 766 cells of the patch and its access moves,
and six ``sg13g2_antennanp`` diodes (``ANTENNA_193`` to ``ANTENNA_198``) that
the antenna repair of the held-net routing added (``held_nets: ... 6
components ... added``). Sign-off's count leaves the antenna diodes out.

``clk_core`` insertion at slow rose from 3.418 ns on run 38 to 3.427 ns on
run 52's ECO chip with the tree frozen. The earliest register moved by the
same 9 ps (2.881 to 2.890 ns), so the shift is at the root. The net from the
clock pad's buffer into the core, ``core_clk_core``, has 0.1508 pF in run 38's
extraction and 0.1573 pF in the ECO chip's: wires that the ECO routed beside it
add coupling. This rests on the two extractions; the net's delay was not timed
alone.

Run 58
------

Run 58 is the flow of commit ``4cf159d`` from synthesis: the spares of run 58's
map, the fitted layer values at every stage, the root tree grouped by band,
and the repair on the global routes in up to six rounds. Its stages through
global route ran in the working tree at eight threads; the rest of the flow and
the whole sign-off run were then made with ``make signoff`` in a clone of that
commit on the same build folder, which repeated none of the earlier stages.

.. code-block:: text

   place: setup WNS -0.081 ns, TNS -0.2 ns at slow; hold WNS -0.564 ns at slow, -0.243 ns at fast
   cts: clock clk_bunch, 2938 registers, insertion 2.668 ns, skew 0.361 ns (2.307 to 2.668, mean 2.473)
   cts: clock clk_core, 8099 registers, insertion 3.119 ns, skew 0.390 ns (2.729 to 3.119, mean 2.888)
   cts: setup WNS -0.107 ns, TNS -0.2 ns at slow; hold WNS 0.117 ns at slow, 0.046 ns at fast
   grt: round 1 before repair: setup WNS -5.703 ns, TNS -767.5 ns at slow; hold WNS -0.158 ns at fast
   grt: round 6 before repair: setup WNS -0.822 ns, TNS -12.0 ns at slow; hold WNS 0.051 ns at fast
   grt: setup WNS -0.974 ns, TNS -20.6 ns at slow; hold WNS 0.109 ns at slow, 0.049 ns at fast

With the fitted values the placement estimate reads far better than before
(-0.081 ns against -0.420 ns on run 53), since the platform's signal-wire
resistance was three times the extraction's; the global routes read worse,
since they now see the detours. The repair rounds gain less each time and
stop short of the target. After detailed routing, before the ECO, setup is
-1.12 ns and hold 0.02 ns at fast (the first ECO round's reading), against
-3.83 ns on run 52. The clocks after detailed routing, against the clock-tree
stage:

.. list-table::
   :header-rows: 1

   * - Clock, slow
     - Clock-tree stage (ns)
     - Detailed route (ns)
     - Run 52, detailed route (ns)
   * - ``clk_core`` insertion / skew
     - 3.119 / 0.390
     - 3.101 / 0.489
     - 3.288 / 0.763
   * - ``clk_bunch`` insertion / skew
     - 2.668 / 0.361
     - 2.593 / 0.390
     - 2.502 / 0.404

``clk_core`` insertion now holds within 18 ps, and its skew grows by 99 ps
rather than 295 ps. ``clk_bunch`` arrives 75 ps earlier routed. Both miss the
50 ps target.

Buffers at the macro crossings
------------------------------

Nets with pins on both sides of a macro, within its width, get an
``sg13g2_buf_8`` beside their driver before global routing. On run 52's
routes this took setup from -4.96 ns to -0.21 ns before any repair. Runs 59
and 60 start from run 58's clock-tree database with 535 such buffers:

.. list-table::
   :header-rows: 1

   * - Run
     - Repair rounds
     - Setup before the first round (ns)
     - Each round's start (ns)
     - Global route at the end (ns)
   * - 59
     - six, setup and hold in each
     - -0.312
     - -1.662, -1.026, -0.334, -0.144, -0.144
     - -0.303 (TNS -4.8), hold 0.048 at fast
   * - 60
     - setup alone until it gains less than 0.02 ns, then hold
     - -0.312
     - -0.260, -0.259, -1.611
     - -1.979 (TNS -60.1)

Hold at fast was -0.174 ns on the global routes of both, since the fitted
values make the nets faster than the tree stage's estimate had them. The hold
buffers of the first round cost setup once routed, and the later rounds mend
it; left to the last round, nothing mends it. The flow keeps run 59's order.

Run 59's global routes were then routed in detail at four threads. Timed on
their extraction, before any post-route repair:

.. code-block:: text

   routed: clock clk_bunch, 2938 registers, insertion 2.601 ns, skew 0.375 ns (2.226 to 2.601, mean 2.386)
   routed: clock clk_core, 8099 registers, insertion 3.081 ns, skew 0.429 ns (2.652 to 3.081, mean 2.821)
   routed: setup WNS -0.056 ns, TNS -0.2 ns at slow; hold WNS 0.001 ns at fast

Setup after detailed routing meets the -0.25 ns target, where run 58 was at
-1.12 ns and run 52 at -3.83 ns. Against the clock-tree stage of run 58's tree
(3.119/0.390 and 2.668/0.361 ns), ``clk_core`` comes within 38 ps on insertion
and 39 ps on skew, and ``clk_bunch`` within 14 ps on skew but 67 ps early on
insertion.

Clock wire values
-----------------

The clock-tree stage estimated every clock wire with the signal nets' Metal4
value (0.167 fF/um). Fitted to the extracted clock nets of runs 52 and 58, the
trees carry 0.155 fF/um of the estimate's length, and their drivers see about
5 % less behind the via stacks at their loads, so the flow now estimates clock
wires at 0.436 ohm/um and 0.148 fF/um. Re-timed on the existing trees, this
puts ``clk_bunch`` within 28 ps of its routed figures on both runs, but the
latest ``clk_core`` register stays 78 ps (run 58) and 274 ps (run 52) early:
branches in the crowded cluster finder route 1.3 to 1.6 times their
estimate, long Metal5 runs without neighbours extract at 0.086 fF/um, and on
run 52 two root nets went round ring banks 1 and 2. No single wire value
closes that. Run 61 builds the tree with the new value from run 58's
placement:

.. code-block:: text

   cts: clock clk_bunch, 2938 registers, insertion 2.574 ns, skew 0.342 ns
   cts: clock clk_core, 8099 registers, insertion 3.024 ns, skew 0.378 ns
   cts: setup WNS +0.003 ns at slow
   grt: setup WNS -0.263 ns, TNS -4.5 ns at slow, after six rounds (621 s at four threads)

The tree is 95 ps earlier on ``clk_core`` and 94 ps earlier on ``clk_bunch``
than run 58's, both within the release targets at the clock-tree stage, and
global route ends 13 ps short of the -0.25 ns target. Run 61's detailed
routing was cut off with its machine, which was replaced; its build folder
went with it, so its routed figures were never read. The next full run
(below) gives them.

Run 58's sign-off
-----------------

Run 58's sign-off run (the flow of ``4cf159d``, spares in) was read for these
items before its build folder was lost with its machine:

.. code-block:: text

   PASS  lock, design, size, structure, antenna, placement, grid, crossings,
         bench, parasitics, corners, gatesim (24 of 24), power, exceptions,
         clocks, constrained, sdc
   OPEN  electrical: u_pad_tdo capacitance (the release 1.2 item), and the
         fanout of the tck inverter for the TAP's falling-edge registers
         (14 loads), hidden until then under a broader pending row
   FAIL  slack: setup -0.370 ns after the second ECO round

Its ``equiv``, ``rtl``, ``drc``, ``lvs``, ``routing``, ``ir``, ``coverage``,
``mutants``, ``checks`` and ``views`` results were not read. The clock-tree
stage now splits a clock inverter's output net over the fanout limit, and the
pending row names the capacitance items alone. Spares in the equivalence,
DRC and LVS checks are judged first by the release run.

Run 62
------

Run 62 was ``make signoff THREADS=8 SIGNOFF_JOBS=8 CHECK_JOBS=2
SIGNOFF_ARGS=--record`` in a clean clone of ``bfeea16``. Its machine was
replaced while the sign-off run was in DRC, LVS, mutants and the own checks,
and its build folder went with it. These figures were read from its logs
before that:

.. code-block:: text

   place: setup WNS -0.081 ns at slow; hold WNS -0.564 ns at slow, -0.243 ns at fast
   cts: clock clk_bunch, insertion 2.574 ns, skew 0.342 ns
   cts: clock clk_core, insertion 3.024 ns, skew 0.378 ns
   cts: setup WNS +0.003 ns at slow; hold WNS 0.133 ns at slow, 0.043 ns at fast
   grt: rounds -0.304, -1.489, -0.369, -0.176, -0.078, -0.078 ns (their own readings)
   grt: setup WNS -0.267 ns, TNS -4.0 ns at slow (final reading); hold 0.115 / 0.049 ns
   route: 987 s, 0 violations, 0 antenna violations

On the routed database before any repair, timed with the extracted wires and
the functional constraints, setup was +0.013 ns at slow and hold -0.000 ns at
fast; ``clk_core`` was 3.065/0.452 ns and ``clk_bunch`` 2.575/0.389 ns
(insertion/skew at slow), 41 ps and 74 ps from the tree stage's figures for
``clk_core``. The ECO's first round split one clock net for slew, added two
balancing cells and buffered 134 macro inputs (147 cells), and ended at
-0.329 ns, on a reset recovery path from ``u_rst_core.held`` through a chain
of placement buffers. The second round, sizing alone, ended at +0.047 ns setup
and 0.070 ns hold at fast, with ``clk_core`` 3.099/0.460 ns, ``clk_bunch``
2.575/0.389 ns and the worst clock-tree slew 0.289 ns.

The round readings at global route come from the written SPEF read with the
routes, and the final reading from the resizer's own estimate after the
antenna repair. They differ by 0.19 ns, which the release run was to resolve.
The first post-route round made worse a chip that met setup after detailed
routing.

Its sign-off run had passed lock, design, size, structure, placement,
antenna, crossings, bench, grid, parasitics, corners, slack (78 of 78 items),
constrained, clocks, exceptions, sdc, coverage, routing, power, macros,
gatesim (24 of 24), ir, equiv and rtl. Electrical was open with 25 of its 37
items passed; which of them failed was not read. DRC, LVS, mutants, the own checks, port
timing and the views were not read.
