Idle power
==========

The specification (Power) limits the standard cells in idle to 15 % of their full-load power,
and cells and macros at a quarter of the peak hit rate to 45 %. All figures here come from
``make check-power``: the final routed netlist, simulated over each workload's steady
window of the bench, with the typical extraction, at the typical corner. Macro power rests
on the SRAMs' Liberty views and is an estimate.

Run 17
------

Run 17 drew 4.123 mW of cell power in idle against 16.953 mW at full load (24.3 %). Its idle
power, grouped from the per-instance report:

.. list-table::
   :header-rows: 1

   * - Group
     - Idle (mW)
     - Share of idle
   * - free-running clock tree, pad buffers included
     - 1.536
     - 37.2 %
   * - combinational cells
     - 1.054
     - 25.6 %
   * - synchronizer flops (179)
     - 0.645
     - 15.6 %
   * - other free-running flops (162)
     - 0.299
     - 7.2 %
   * - gated flops (10,612)
     - 0.210
     - 5.1 %
   * - balancing cells on clock nets
     - 0.180
     - 4.4 %
   * - clock tree below the gates
     - 0.124
     - 3.0 %
   * - clock gates
     - 0.071
     - 1.7 %

Two causes stood out. The tree builder had built two trees over the whole die for the
269 free-running registers (44 ``sg13g2_buf_8`` each, three to five registers per leaf),
which drew 1.106 mW. And 0.945 mW of the combinational power came from logic driven only
by the frame phase, the readout slot and pointer, and the four ring banks' flag lookup
addresses, which stepped through the slots once per frame even in idle.

Changes
-------

- Each unit's free-running registers sit behind an always-open gate of their unit, so that
  they hang on a local tree.
- A ring bank loads its flag lookup address only while one of its flags is set or being set,
  so the 512-to-1 lookup stays still with every flag clear.
- The cluster finder's unit gate opens for a flag check only while a bank holds a flag.

Run 19
------

.. list-table::
   :header-rows: 1

   * - Workload
     - Run 17 cells (mW)
     - Run 19 cells (mW)
     - Run 19 macros (mW, estimate)
   * - idle
     - 4.123
     - 4.564
     - 0.010
   * - quarter load
     - 7.579
     - 8.687
     - 0.046
   * - full load
     - 16.953
     - 18.322
     - 0.566

::

    check_power: idle cells / full-load cells             24.9 %  at most 15 %  FAIL
    check_power: quarter / full load, cells and macros*   46.2 %  at most 45 %  FAIL
    check_power: flops behind a clock gate                96.9 %  at least 90 %  pass
    check_power: pass no macro enabled in the idle window

Idle power rose by 0.44 mW, and quarter load now misses its limit too. Grouped by cell from
the check's per-instance report of run 19, idle:

.. list-table::
   :header-rows: 1

   * - Group
     - Idle (mW)
     - Share of idle
   * - logic and data buffers
     - 1.98
     - 43 %
   * - clock buffers below the root tree
     - 1.15
     - 25 %
   * - root tree and pad buffers (``sg13g2_buf_16``)
     - 0.70
     - 15 %
   * - balancing delay cells
     - 0.36
     - 8 %
   * - flops
     - 0.20
     - 4 %
   * - clock gates
     - 0.17
     - 4 %

The new root tree costs what the old free-running trees saved. Its eight ``sg13g2_buf_16``
buffers and the pad buffer that drives them over the whole core switch in every cycle and
draw 0.70 mW, the pad buffer alone about 0.14 mW. The balancing delay cells sit below the
always-open gates too, where they switch in every cycle. The logic power did not fall: the
check's unit breakdown still gives each ring bank 0.21 to 0.38 mW in idle, so the flag
lookup or another cone of the banks still switches in the idle window. That cause was not
found in this run.

The gated share is unchanged at 96.9 %: the check counts a gate whose enable is tied high
as not gating, so the registers behind the always-open gates count as free-running, as
before.

Where the idle power of run 19 goes
-----------------------------------

The per-instance report of the idle window was traced back through the netlist: each
buffer to the first named net above its chain, and each cell to the unit of the first named
cell or net that it drives.

- The ring banks' 0.21 to 0.38 mW is not a cone inside the banks. Of the 1.16 mW that the
  four banks draw, 0.87 mW is data buffers that repeat the frame phase and its decodes
  (``merge_write_phase``, ``readout_phase``), the readout slot and ``read_xing`` across the
  die. Flat synthesis merges each bank's own decode of the 2-bit phase with the cluster
  finder's, so one decode in the cluster finder drives all four banks through buffer trees
  up to 2 mm long. These nets change in every core cycle, idle or not.
- The balancing cells below the always-open gates draw 0.36 mW and the buffers in front of
  their groups 0.19 mW, 12 to 15 cells under each unit's always-open gate.
- The free-running flops draw 1.07 mW, about 5 uW each on ``clk_core``: the Gray-pointer
  synchronizers of the TDC and record FIFOs, the crossing counter's synchronizer, the
  BIST control synchronizer, and the registers listed in the specification (Clock gating).
- The clock trees below the always-open gates draw about 1.0 mW, and the root tree
  0.70 mW.

Changes for run 20
------------------

The always-open gates on each net of the root tree now hang behind one shared delay
chain, and no balancing cell sits below them. In the clock-tree stage of run 20 the cells
below always-open gates went from 126 to none, with 42 shared cells in front of the gates,
at the same insertion and skew (3.274 ns and 0.485 ns at slow, against 3.274 ns and
0.487 ns on run 19).

The phase broadcast is left as it is. Local copies of the frame phase in each bank (kept
apart in synthesis) would replace the die-wide trees with local ones, but that is an RTL
change with its own bench and proof runs.

Run 21
------

Run 21 has the shared chains and the ECO of `macro_timing.rst`_ (run 20 was not measured
for power)::

    check_power: idle cells / full-load cells             23.6 %  at most 15 %  FAIL
    check_power: quarter / full load, cells and macros*   45.3 %  at most 45 %  FAIL
    check_power: flops behind a clock gate                96.9 %  at least 90 %  pass

.. list-table::
   :header-rows: 1

   * - Workload
     - Run 19 cells (mW)
     - Run 21 cells (mW)
   * - idle
     - 4.564
     - 4.288
   * - quarter load
     - 8.687
     - 8.455
   * - full load
     - 18.322
     - 18.198

Idle fell by 0.28 mW, about half of what the balancing cells below the always-open gates
drew, since the shared chains and the cells that the ECO adds still switch in every cycle.
Quarter load misses by 0.3 points. Both misses stay open in ``signoff/pending``. What is
left is set by the design rather than the tree's balancing: 0.9 mW in the phase and
crossing-counter broadcast, 1.1 mW in free-running registers, and 0.9 mW in the root tree
and pad buffer.

Runs 24 and 25
--------------

The third change for this class is in the RTL (commit ``18feeb6``): each ring bank counts
the frame phase itself, one-hot in three flops on an always-open gate of its own, in step
with the cluster finder's count from the same reset. The bench passed unchanged, and the
mutant draw on the new RTL left the same four survivors as before. The cluster finder's
phase port to the banks is gone, and with it the die-wide trees of the merged phase decode.

Run 24 was not measured: its quarter- and full-load netlist runs lost records, since the
ECO had shorted a read-data net of a pairing memory (`electrical.rst`_). Run 25 is the
first chip with the change that the check measured:

::

    check_power: idle cells / full-load cells             24.2 %  at most 15 %  FAIL
    check_power: quarter / full load, cells and macros*   46.0 %  at most 45 %  FAIL
    check_power: flops behind a clock gate                96.8 %  at least 90 %  pass
    check_power: pass no macro enabled in the idle window

.. list-table:: Cell power by kind, mW (idle / quarter load / full load)
   :header-rows: 1

   * - Kind
     - Run 21
     - Run 25
   * - clock tree and gates
     - 2.114 / 4.053 / 8.245
     - 2.481 / 4.403 / 8.486
   * - registers
     - 1.085 / 2.377 / 5.580
     - 1.226 / 2.524 / 5.746
   * - logic
     - 1.090 / 2.025 / 4.372
     - 0.662 / 1.595 / 3.849
   * - cells in all
     - 4.288 / 8.455 / 18.198
     - 4.369 / 8.522 / 18.080

The change did what the trace of run 19 predicted for the logic: its idle power fell by
0.43 mW, and by 0.52 mW at full load. But the clock tree and gates rose by 0.37 mW in idle
and the registers by 0.14 mW, so idle went up by 0.08 mW and both ratios got worse (24.2 %
against 23.6 %, and 46.0 % against 45.3 %). The rise has three parts, read from the check's
report and the ECO logs: the four new always-open gates with their twelve free-running
phase flops; the delay chains of the always-open gates, which since ``4653026`` are built
once for each group of gates within 150 um rather than once for each root-tree net, so
that more delay cells switch in every cycle; and the root-tree buffers, whose nine
``sg13g2_buf_16`` still draw 0.05 to 0.16 mW each. The clock distribution alone now draws
1.049 mW in idle (0.890 mW on run 21). These figures are estimates with the SRAMs' Liberty
power, and no per-cell breakdown of the rise beyond the check's own report was made.

This was the third change aimed at this class (runs 19, 21 and 25). The idle limit needs
about 1.6 mW less at an unchanged full load. The clock tree and gates and the registers
draw 3.7 mW of the 4.4 mW in idle, most of it in the root tree, the always-open gates'
trees and chains, and the synchronizer and other free-running registers.

Release 1.1, at the clock-tree stage
------------------------------------

The changes for release 1.1 follow the idle power budget of the specification
(Power, Idle power budget), which traced run 26's idle window per instance to
its groups. They were judged by ``make check-power`` on the clock-tree database
(``POWER_DB=build/ctc/cts.odb``): the same bench windows and activity, with
wires estimated from placement. Run 26's own clock-tree database was measured
the same way as the baseline, since the estimate reads about 7 % lower in idle
and 4 % lower at full load than the routed chip.

.. list-table:: Cell power at the clock-tree stage, mW (typical)
   :header-rows: 1

   * - Run
     - Changes
     - Idle
     - Quarter load
     - Full load
     - Idle / full
     - Quarter / full, with macros
   * - 26 (release 1.0)
     -
     - 4.069
     - 8.059
     - 17.423
     - 23.4 %
     - 45.1 %
   * - 27
     - trees and chains, trunk, readout broadcast held, BIST select gated
     - 3.028
     - 7.137
     - 16.431
     - 18.4 %
     - 42.3 %
   * - 28
     - as 27, with the pointer synchronizers, TDC pad data, readout
       registers, bank phases and TAP shift registers gated
     - 2.322
     - 7.122
     - 17.009
     - 13.7 %
     - 40.8 %

.. list-table:: Idle cell power by kind at the clock-tree stage, mW
   :header-rows: 1

   * - Kind
     - Run 26
     - Run 27
     - Run 28
   * - clock tree and gates
     - 2.422
     - 1.692
     - 1.565
   * - registers
     - 1.218
     - 1.074
     - 0.658
   * - logic
     - 0.429
     - 0.262
     - 0.099

Run 28 meets both limits at the clock-tree stage, with 98.3 % of the flops
behind a gate that can close::

    check_power: idle cells / full-load cells             13.7 %  at most 15 %  pass
    check_power: quarter / full load, cells and macros*   40.8 %  at most 45 %  pass
    check_power: flops behind a clock gate                98.3 %  at least 90 %  pass
    check_power: pass no macro enabled in the idle window

Its idle figure of 2.322 mW is under the 2.71 mW of 15 % of release 1.0's
full load, and under the budget's 2.42 mW. If routing adds what it added to
release 1.0 (7 % in idle, 4 % at full load), the routed chip comes to about
2.49 mW against 17.7 mW, 14.1 %; that is an estimate, not a measurement. Full
load rose from run 27 to run 28 by 0.58 mW, mostly in the ring banks and the
derandomizer, where the isolating levels and the reload logic add cells that
switch under load. The ring banks draw 0.07 to 0.09 mW each in idle (0.15 to
0.23 mW in run 26), the TDC receivers 0.015 to 0.032 mW (0.14 to 0.15 mW), and
the BIST engine 0.033 mW (0.191 mW). The clock distribution, about 1.0 mW in
idle in every run, is now the largest group: the pad buffers, the trunk and
the root trees that reach every gate in every cycle.

Run 28's clock-tree stage misses ``make check-insertion`` at slow (``clk_core``
3.517 ns, skew 0.809 ns; see `cts_tree.rst`_), so these figures come from a
tree that is not acceptable. Run 28 was then routed to the GDS in its own
clone (run 28c, with release 1.0's ECO and an unsized ``tck`` inverter), and
``make check-power`` on its final database measured the routed figures::

    check_power: idle         cells    2.439 mW  macros    0.010 mW (estimate)  pads    0.015 mW
    check_power: quarter_load cells    7.564 mW  macros    0.046 mW (estimate)  pads    4.816 mW
    check_power: full_load    cells   17.750 mW  macros    0.566 mW (estimate)  pads   16.760 mW
    check_power: idle cells / full-load cells             13.7 %  at most 15 %  pass
    check_power: quarter / full load, cells and macros*   41.5 %  at most 45 %  pass
    check_power: flops behind a clock gate                98.3 %  at least 90 %  pass

Routing added 5.0 % in idle and 4.4 % at full load, so the ratio stayed at 13.7 %
and idle came to 2.439 mW against 2.71 mW. By kind the routed idle is clock
tree and gates 1.664 mW, registers 0.664 mW and logic 0.111 mW, and the clock
distribution 1.134 mW. Run 28c misses setup by 0.214 ns and the transition
limit at routed tree pins (`cts_tree.rst`_), so it is not a release either;
release 1.1's own figures are in the release notes.

Runs 33c and 35
---------------

``make check-power`` on the routed databases of the tree-stage change of ``9db192e`` (clock
gates moved to their loads) with the ECO that times changed nets by the placement estimate
(`cts_tree.rst`_):

.. list-table::
   :header-rows: 1

   * - Run
     - Idle cells (mW)
     - Full-load cells (mW)
     - Idle share
     - Quarter load, cells and macros
   * - 33c, after the second ECO round
     - 2.508
     - 17.624
     - 14.2 %
     - 41.8 %
   * - 35, final database (main)
     - 2.522
     - 17.645
     - 14.3 %
     - 41.9 %

Both pass, with 98.3 % of flops gated, but idle is 0.12 to 0.14 mW above run 31's
2.386 mW. The first ECO round of these runs delayed five always-open gates in
front and added 95 balancing cells on register branches (run 31: none and 40), and the
always-open branches switch in every idle cycle. Not measured: the split of that rise by
group.

Next
----

- Give each ring bank its own copy of the frame phase, kept apart in synthesis, so that
  the decodes and their trees stay inside the bank (done in run 25: logic power fell, the
  clock did not).
- Build the always-open gates' delay chains once per root-tree net again, with a strong
  buffer at each far group instead of a chain of its own, and count the chains' power.
- Build the root tree with lighter buffers in two levels, each driving a short net.
- Gate the free-running registers that have nothing to do in an idle crossing with real
  enables (the TDC pad registers, the SPI edge state, the crossing counter's bunch side).

Not checked: power at the slow and fast corners, and the pads' own power beyond the
check's report.

.. _macro_timing.rst: macro_timing.rst
.. _electrical.rst: electrical.rst
.. _cts_tree.rst: cts_tree.rst
