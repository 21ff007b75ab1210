Release notes
=============

Release 1.2
-----------

Release 1.2 of the Lazurite-CTC is release 1.1 with a hit mask for each TDC channel, made
as an ECO on release 1.1's routed chip (specification, Channel mask and Channel-mask ECO).
It is the chip of commit ``99d1a3f``, built as run 52 on 2026-12-28. A clean clone of that
commit, with an empty build folder, ran::

   make signoff THREADS=8 SIGNOFF_JOBS=8 CHECK_JOBS=2 SIGNOFF_ARGS= ECO_SIGNOFF_ARGS=--record

The command built release 1.1's chip from synthesis to the GDS (its final DEF byte for byte
run 38's), ran the whole sign-off run of the chip (``ctc``) beside the channel-mask ECO on
its final database, then the whole sign-off run of the ECO (``ctc_eco1``, with
``--record``), the own checks and ``make port-timing`` on both chips, and the hand-off views
of the ECO's chip. The chip is **not signed off**. The two verdicts::

   SIGNOFF OPEN ctc (not signed off): 29 passed; open: electrical; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF OPEN ctc_eco1 (not signed off): 29 passed; open: electrical; not applicable: rebuilt, levels, faults, record

The one open item of both is ``tdo``'s pad load, as in release 1.1, listed in
``signoff/pending`` with figure and cause. The ECO adds 766 cells, moves, removes or resizes
none of release 1.1's and reroutes 1,031 nets against the ceiling of 1,180 set from the patch.

The first release 1.2 run, run 47 (commit ``da70184``), ended the ECO's sign-off run open on
the rerouted-net goal as well (1,363 nets), since its ECO stage let the detailed router redraw
464 release 1.1 nets beside the 904 that the patch changes. Release 1.2 is now run 52; its
ECO stage routes the changed nets alone with every other net held as special wires and
releases, round by round, only the held nets that the router's markers name (133 of them).
``runs/eco1.rst`` records both runs, with the ECO's trials.

What changes from release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Registers: eight ``MASK`` registers at 0xC8 + 2k + h, bit i masking channel 16h + i of
  TDC port k, reset 0, writable only while the run bit is 0 (see the interface, Registers).
- Behaviour: a masked channel's hits are dropped before their port's FIFO and reach no
  pairing, counter or record, and leave ``TDC_SKEW`` unchanged. With every mask bit 0 the
  chip is release 1.1 cycle for cycle, except that a write to 0xC8 to 0xCF while the run
  bit is 1 now sets ``STATUS.refused``.
- Layout: 766 cells added beside the receivers and the SPI slave (the 607-cell patch, its
  leaf, fanout and hold buffers), no cell of release 1.1 moved, removed or resized. The 128
  mask flops join the two ``clk_bunch`` scan chains, now 1,469 flops each.
- Frozen: release 1.1's RTL, bench, cases, model, constraints and flow scripts; the changes
  are patches in ``eco/`` that ``make mask-source`` applies to a copy.

Release 1.2 beside release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run 38)
     - Release 1.2 (run 52)
   * - cells at synthesis
     - 46,532
     - 46,410 (patched RTL, sign-off's reference); the ECO adds a 607-cell patch
   * - cells added, removed, resized, moved (sign-off ``frozen``, ``goals``)
     - none (no ECO)
     - 766 added (the 607-cell patch with its leaf, fanout and hold buffers); none removed, resized or moved
   * - nets rerouted (ECO goal, at most 1,180)
     - none (no ECO)
     - 1,031
   * - utilization (``make check-utilization``)
     - 58.3 %
     - 58.7 %
   * - idle cell power, share of full load (``make check-power``)
     - 2.513 mW, 14.3 %
     - 2.532 mW, 14.3 % (passes)
   * - full-load cell power
     - 17.635 mW
     - 17.707 mW
   * - quarter load, cells and macros (estimate)
     - 41.9 %
     - 41.9 % (passes)
   * - flops behind a gate that can close
     - 98.3 %
     - 98.3 %
   * - ``clk_core`` insertion / skew at slow (``make check-insertion``)
     - 3.418 ns / 0.538 ns
     - 3.427 ns / 0.537 ns
   * - ``clk_bunch`` insertion / skew at slow
     - 2.517 ns / 0.398 ns
     - 2.592 ns / 0.453 ns
   * - worst clock tree transition at slow, limit 0.35 ns
     - 0.255 ns
     - 0.255 ns
   * - whole sign-off run
     - SIGNOFF OPEN, only ``tdo`` (electrical)
     - SIGNOFF OPEN, only ``tdo`` (electrical)
   * - sign-off setup, worst of every mode and corner
     - 0.143 ns at slow
     - 0.143 ns at slow
   * - sign-off hold, worst of every mode and corner
     - 0.056 ns at fast
     - 0.050 ns at fast
   * - power of the full-load run, sign-off
     - 34.73 mW
     - 34.80 mW
   * - static IR drop, worst rail
     - 0.15 % (1.81 mV)
     - 0.15 % (1.74 mV)
   * - DRC, LVS, routing
     - no marker, clean, no router violation
     - no marker, clean, no router violation
   * - equivalence with the synthesized netlist
     - proved (sign-off ``equiv``)
     - proved: 19 outputs, 11,121 registers, 2,064 macro inputs
   * - coverage, lines and branches
     - 99.8 %, 99.5 %
     - 99.8 %, 99.5 %
   * - mutants, general and control
     - 26 of 30, 18 of 20
     - 26 of 30, 18 of 20
   * - hit rate, readout
     - 9 cycles, 6 cycles
     - 9 cycles, 6 cycles
   * - scan, memory BIST, four-state reset on the final netlist
     - pass (chains of 1,349 to 1,405 flops)
     - pass (chains of 1,349 to 1,469 flops)
   * - TM2.bR
     - pass
     - pass
   * - ``tdo`` load (electrical, open)
     - 10.25 pF against 10 pF tables
     - 10.25 pF against 10 pF tables

Release 1.1
-----------

Release 1.1 of the Lazurite-CTC is the chip of commit ``5449ee5``, built as run 38 on
2026-12-27. A clean clone of commit ``acf43c9``, with an empty build folder, ran::

   make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record

Before its sign-off run began, the clone was fast-forwarded to ``5449ee5``, which changes
only records, documents and the pending list, none of them an input of a stage, so that the
sign-off run read the release commit's pending list. The command built the chip from
synthesis to the GDS with seal ring and fill, ran the whole sign-off run with ``--record``,
the project's own checks and ``make port-timing`` beside it, and wrote the hand-off views.
The chip is **not signed off**: the whole sign-off run ended as release 1.0's did::

   SIGNOFF OPEN ctc (not signed off): 28 passed; open: electrical; not applicable: frozen, rebuilt, levels, faults, record

with only ``tdo`` open under electrical. Release 1.1 is the power recovery of release 1.0:
idle cell power is 14.3 % of full load (2.513 of 17.635 mW) and quarter load 41.9 %, both
within the specification (Power), and every figure that release 1.0 meets is held. A second
clean clone built the same netlist and the same DEF at every stage through the clock tree
(run 38b), so a clean build repeats at a fixed thread count. ``runs/release_1_1.rst``
records the run.

Run 31, the first release 1.1 candidate (commit ``6ddd2de``), met both power ratios but
missed the ``clk_core`` skew limit at slow (0.655 ns): ring bank 2's data gate stood above
the bank's macro with its registers below it. Runs 33 to 36 moved such gates to their loads
in the tree stage and found that the ECO's second round closed setup on estimates of nets
that the routes take round the macros; the round now only sizes cells and times them on
the extracted wires (``runs/release_candidate.rst``, ``runs/cts_tree.rst``).

What changes from release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The changes follow the idle power budget by group in the specification (Power, Idle power
budget), which was reviewed against the requirements (design review rows P1 to P10).

- RTL: the readout slot and pointer copies to the ring banks are held at zero while no bank
  is busy, and the registers themselves are closed with an exact reload. The BIST select and
  port-B flags sit behind the BIST engine's gate. The pointer synchronizers of the TDC FIFOs
  and the derandomizer are clocked only while their FIFO is in use, the TDC pad data
  registers only around a frame. The bank phase decodes are isolated, and the TAP's shift
  registers are gated.
- Clock trees: a transition limit of 0.35 ns on every tree pin in every mode, held by
  ``make check-insertion``, a trunk buffer between the pad buffer and the root tree, root
  and always-open trees sized for their loads, one delay chain per root-tree net placed
  after the tree is legalized, the inverters of falling-edge registers sized, and the BIST
  collars' read captures led 0.3 ns after their macro pin in the tree stage. A clock gate
  whose loads all lie in another band between macro rows moves to their centre before the
  trees are built, so that no gated branch is routed round a macro.
- ECO: tree pins over 0.30 ns on the extracted wires are split behind a buffer at their
  centre before the trees are balanced again, and the nets that a round changes are timed
  by the placement estimate until they are routed (run 31 timed them with no wire). The
  second round sizes up the driver of a clock net that is still over 0.30 ns, and its
  setup repair only sizes cells, with the sized nets timed again on their extracted wires
  after each pass, so that the nets of the cells that it sizes are timed on their routed
  wires rather than on estimates straight across the macros.
- Build: the tree stage mirrors cells only on a database just read from disk, so that a
  clean build of one commit repeats at a fixed thread count. ``make signoff`` runs the own
  checks and the new ``make port-timing`` beside the sign-off run.

The interface, the pads, the floorplan, the constraints' budgets and the testbench are
those of release 1.0.

Release 1.1 beside release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 26)
     - Release 1.1 (run 38)
   * - cells at synthesis
     - 45,999
     - 46,532
   * - utilization (``make check-utilization``)
     - 58.2 %
     - 58.3 %
   * - idle cell power, share of full load (``make check-power``)
     - 4.370 mW, 24.1 % (fails 15 %)
     - 2.513 mW, 14.3 % (passes)
   * - full-load cell power
     - 18.130 mW
     - 17.635 mW
   * - quarter load, cells and macros (estimate)
     - 45.9 % (fails 45 %)
     - 41.9 % (passes)
   * - flops behind a gate that can close
     - 96.8 %
     - 98.3 %
   * - ``clk_core`` insertion / skew at slow (``make check-insertion``)
     - 3.419 ns / 0.470 ns
     - 3.418 ns / 0.538 ns
   * - ``clk_core`` skew at typical / fast
     - 0.396 ns / 0.342 ns
     - 0.376 ns / 0.280 ns
   * - ``clk_bunch`` insertion / skew at slow
     - 2.326 ns / 0.325 ns
     - 2.517 ns / 0.398 ns
   * - worst clock tree transition at slow, limit 0.35 ns
     - not limited in release 1.0 (0.963 ns at the root buffers)
     - 0.255 ns
   * - flow's final setup / hold WNS
     - 0.043 ns at slow / 0.049 ns at fast
     - 0.047 ns at slow / 0.031 ns at fast
   * - whole sign-off run
     - SIGNOFF OPEN, only ``tdo`` (electrical)
     - SIGNOFF OPEN, only ``tdo`` (electrical)
   * - sign-off setup, worst of every mode and corner
     - 0.107 ns at slow
     - 0.143 ns at slow
   * - sign-off hold, worst of every mode and corner
     - 0.066 ns at fast
     - 0.056 ns at fast
   * - power of the full-load run, sign-off
     - 35.23 mW
     - 34.73 mW
   * - static IR drop, worst rail
     - 0.18 % (2.10 mV)
     - 0.15 % (1.81 mV)
   * - DRC, LVS, routing
     - no marker, clean, no router violation
     - no marker, clean, no router violation
   * - placed cells without fill (logic cells)
     - 62,979 (44,915)
     - 63,566 (45,452)
   * - coverage, lines and branches
     - 99.8 %, 99.8 %
     - 99.8 %, 99.5 %
   * - mutants, general and control
     - 27 of 30, 19 of 20
     - 26 of 30, 18 of 20
   * - hit rate, readout
     - 9 cycles, 6 cycles
     - 9 cycles, 6 cycles
   * - scan, memory BIST, four-state reset on the final netlist
     - pass
     - pass (chains of 1,349 to 1,405 flops)
   * - TM2.bR
     - pass
     - pass
   * - ``tdo`` load (electrical, open)
     - 10.25 pF against 10 pF tables
     - 10.25 pF against 10 pF tables
   * - repeat of a clean build
     - not repeatable (two builds gave 0.107 and 0.021 ns of sign-off setup)
     - same netlist and DEF through the clock tree in runs 38 and 38b; detailed route byte for byte that of run 33

The figures of run 31, the first release 1.1 candidate, are in ``runs/release_candidate.rst``.

Release 1.0
-----------

Release 1.0 of the Lazurite-CTC is the chip of commit ``3afad3c``, built as run 26 on
2026-12-26. A clean clone of that commit, with an empty build folder, ran::

   make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record

which builds the chip from synthesis to the GDS with seal ring and fill, then runs the whole
sign-off run with ``--record``, the project's own checks (``make -k checks``) and the
hand-off views (``make views``). The chip is **not signed off**: the sign-off verdict is
SIGNOFF OPEN, and the three items under Open items stay open. Commits after ``3afad3c``
change only documents, records, the figures in ``signoff/pending`` and one line of
``scripts/views.mk`` (below, under Own checks); none changes the RTL, the constraints, the
flow or the sign-off configuration.

Contents
~~~~~~~~

In the repository, at commit ``3afad3c``:

- the specification, the interface, the integration notes, the pad list and the design
  review (``doc/``);
- the SystemVerilog RTL, one module per file, with ``ctc_chip`` as the top (``rtl/``),
  ``CLUSTERS_PER_CROSSING`` at 2;
- the Python reference model, the case generator and its cases (``model/``,
  ``tests/cases/``);
- the chip testbench of twelve runs (``tb/``);
- the constraints of the modes ``func``, ``bist``, ``shift`` and ``capture``
  (``constraints/``);
- the Yosys and OpenROAD flow, one script per stage with a database after each, driven by
  make (``flow/``, ``Makefile``);
- the project's own checks (``scripts/``, see :doc:`checks`);
- the sign-off configuration, the locked limits and the open items (``signoff/``);
- the run table and run records, the power reports and the test records on the final
  netlist (``runs/``).

Built by ``make signoff`` into ``build/ctc/`` and not committed, since make builds them
from the commit (a rebuild may differ slightly, as the next section says):

- the final GDS with seal ring and fill, the one that sign-off judged;
- the hand-off views in ``build/ctc/views/`` with their manifest, each read back once by the
  tool that uses it: the LEF abstract, the netlist with and without supply pins, Liberty
  timing models at slow, typical and fast (each written in a session with only its corner
  loaded, from constraints without driving cells on the clock ports), SPEF at each corner
  and the SDC of each mode.

How run 26 was built
~~~~~~~~~~~~~~~~~~~~

The clone lay beside the main checkout, so that the sign-off run compared the locked limits.
On eight threads the stages took 90.7 minutes in all: synthesis 54 s, floorplan 13 s, scan
4 s, power grid 11 s, placement 543 s and its report 22 s, clock tree 424 s and its report
38 s, global route 156 s, detailed route 1,422 s, the two ECO rounds 1,387 s and 791 s, the
final database 11 s and its report 78 s, GDS 205 s and fill 284 s. The whole sign-off run
took 80 minutes on eight jobs, most of it in DRC (4,749 s), while a second sign-off run with
``--release`` (five jobs) and ``make test-records`` shared the machine. ``make -k checks`` then took 57 minutes (each check on one thread, one after another) and
``make views`` 5 minutes.

Synthesis and placement gave the same logs as run 23 of the same RTL and scripts (45,999
cells). The clock-tree stage's last detailed placement mirrored one instance more than run
24's of the same inputs, so the routed chip is not identical to run 25, which make built in
steps in another clone: run 26's ECO left the flow's own setup figure at +0.043 ns where run
25's was -0.011 ns, and sign-off's setup slack at 0.107 ns where run 25's was 0.015 ns.

Sign-off verdict
~~~~~~~~~~~~~~~~

The whole sign-off run with ``--record``::

   SIGNOFF OPEN ctc (not signed off): 28 passed; open: electrical; not applicable: frozen, rebuilt, levels, faults, record

Every check passed but ``electrical``, which is open on one pin, ``u_pad_tdo``, in every
mode and at every corner. ``frozen``, ``rebuilt``, ``levels`` and ``faults`` have nothing to
judge in a flat design without a freeze table or fault list, and ``record`` is not applicable
in a run that writes the record.

The sign-off run with ``--release`` on the same build folder::

   SIGNOFF FAIL ctc (not signed off): 29 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults

Under the release bars an open item fails, so ``electrical`` fails there, and release 1.0
does not pass ``--release``.

Main figures of run 26 at sign-off:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 26
   * - setup slack, worst of every mode and corner
     - 0.107 ns at slow, from the derandomizer's read data ``A_DOUT[12]`` to a BIST
       compare flop of its collar
   * - hold slack, worst of every mode and corner
     - 0.066 ns at fast
   * - static IR drop at the full-load run (35.23 mW)
     - 0.18 % (2.10 mV) on VDD, 0.14 % (1.66 mV) on VSS, against 1.6 %
   * - DRC, LVS
     - no marker over 863 rules and density; LVS clean
   * - routing
     - no router violation, no open, no short; nothing on TopMetal1 or TopMetal2
   * - placed cells, utilization
     - 62,979 without fill, 58.2 %
   * - bench, gate-level runs
     - every run passes on the RTL; 24 of 24 on the netlists
   * - coverage
     - 99.8 % of lines, 99.8 % of branches
   * - mutants
     - 27 of 30, 19 of 20 in control

Own checks
~~~~~~~~~~

``make -k checks`` on run 26, within ``make signoff``:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Result
   * - ``check-insertion``
     - ``clk_core``: insertion 3.419 ns, skew 0.470 ns (slow), 2.284 ns and
       0.396 ns (typical), 1.630 ns and 0.342 ns (fast). ``clk_bunch``:
       2.326 ns and 0.325 ns (slow), 1.532 ns and 0.236 ns (typical),
       1.062 ns and 0.182 ns (fast). The arrivals carry the 5 % late derate.
     - PASS at every corner
   * - ``check-tm2``
     - 165 TopMetal2 parts wider than 5 um, no violation
     - PASS
   * - ``check-utilization``
     - 58.2 % (cells 1.245 mm2, macros 0.944 mm2, core 3.758 mm2)
     - PASS
   * - ``check-xprop``
     - 213 samples of the outputs and macro enables, none unknown
     - PASS
   * - ``check-scan``
     - eight chains of 1,348 to 1,403 flops shifted through; four capture
       patterns, 44,558 unload bits compared (338 masked), none wrong; 72
       output strobes, none wrong
     - PASS
   * - ``check-bist``
     - ``done`` 176.5 us after start, no fail flag, all ten ports tested; read
       data bit 5 held at 0 on alternate ports flagged exactly those ports
     - PASS
   * - ``check-power``
     - idle cells 24.1 % of full load, quarter load 45.9 %, 96.8 % of flops
       behind a gate that can close, no macro enabled in the idle window
       (estimates)
     - FAIL on the idle and quarter-load ratios

``make test-records`` on run 26, beside the sign-off run: scan shift and capture PASS
(949 s), memory BIST of all ten macro ports PASS (509 s), four-state reset PASS (13 s);
``runs/test_final_netlist.rst`` has the excerpts.

``make views``: PASS. The 14 views were written into ``build/ctc/views/``, and the
abstract, both netlists, the three timing models and the three SPEF files were read back by
OpenROAD and OpenSTA; the GDS is compared byte for byte with the one that sign-off judged.
At ``3afad3c`` the SDC files were not read back, and the manifest named the commit "with
uncommitted changes": the only change in the clone was ``runs/signoff.csv``, which the
sign-off run's ``--record`` had written before ``make views`` ran. Commit ``e6facd3`` reads
each mode's SDC back onto the netlist in OpenSTA and leaves the sign-off record out of that
test; ``make views`` from a clean clone of ``e6facd3`` on run 26's build folder then
passed too: the four SDC files were read without a warning, each with its three clocks, the
manifest names ``e6facd3`` without changes and the same SHA-256 of ``final.odb`` and
``final.gds`` (``c7d4fd56a6a75f46``, ``73837357b82f73d1``), and the slow timing model and
the netlist came out byte for byte as in the release's folder.

``make pads`` on run 26's final database wrote the same 74 pads as ``doc/pads.rst``: only
its header, which names the build folder, differed, and was not committed.

Open items
~~~~~~~~~~

Each stands in ``signoff/pending`` with its figure and cause.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure on run 26
     - Limit
     - Cause
   * - ``electrical`` (``ctc:electrical``)
     - ``u_pad_tdo`` at 10.25 pF at slow, 10.24 pF at typical and fast
     - the pad's table range, 10 pF
     - the board's 10 pF alone reaches the end of the tables of every tri-state and
       bidirectional pad of the kit, and the pad's own metal comes on top
   * - idle cell power (``check-power``)
     - 24.1 % of full load (4.370 of 18.130 mW)
     - 15 %
     - the root clock tree, the always-open gates' trees and delay chains and the
       free-running registers switch in every cycle: 3.7 of the 4.4 mW in idle
   * - quarter-load power, cells and macros (``check-power``)
     - 45.9 % of full load (estimate)
     - 45 %
     - the same idle floor under a quarter of the full load's activity

Power figures rest on the SRAMs' typical Liberty views and are estimates for the macros.
Three changes (runs 19, 21 and 25) have not brought the two power ratios under their
limits; ``runs/idle_power.rst`` gives the split. The README lists the known weaknesses of
the release beside these items.
