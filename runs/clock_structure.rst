Clock structure
===============

The routed chip of the RTL freeze (run 17) missed the clock limits of the specification
(Timing budgets, Clock tree): ``clk_core`` reached its latest register 4.137 ns after the
pad, against 3.5 ns, with 1.372 ns of skew at the slow corner, 0.907 ns at typical and
0.641 ns at fast, against 0.6 ns. Sign-off also found a clock-pin slew of 220 ps at typical
on 14 pins, against 150 ps. All figures here are at the slow corner with the 5 % late derate
of the constraints, counted from the clock port, unless a corner is named.

Where the time went
-------------------

The clock-tree stage of run 17 measured 3.496 ns and 0.546 ns from placement with clock
wires estimated on Metal4. The routed chip was timed again, stage by stage, in sessions with
one corner loaded:

.. list-table::
   :header-rows: 1

   * - Cause
     - Latest sink (ns)
     - ``u_ring1.expected_tag[1]`` (ns)
   * - changes after the tree (repair at global route, legalization)
     - +0.026
     - +0.017
   * - routed wires against the Metal4 estimate, nominal capacitance
     - +0.402
     - +0.712
   * - capacitance scaled by 1.12 at slow in the extracted wires, not in the estimate
     - +0.213
     - +0.213
   * - total
     - +0.641
     - +0.942

No tree cell was added, removed or resized after the tree stage, and no hold or ECO buffer
sits on a clock net. The loss is in 38 gated-branch nets of ``u_pair0``, ``u_ring0`` to
``u_ring2`` and ``u_cluster`` whose loads lie on both sides of a row of macros. Metal4 is
blocked over the macros, so the vertical leg of each route goes round the row's end. On the
latest path, four such nets in series were 1,099 to 1,423 um long against 313 to 564 um of
half-perimeter::

    net                                                fanout  routed um  HPWL um  layers
    u_ring1.g_flag_row[0].u_gate.clk (gate buffer)          2       1388      429  M4 478, M5 910
    clknet_1_0__leaf_u_ring1.g_flag_row[0].u_gate.clk       5       1224      564  M4 433, M5 791
    clknet_leaf_8_u_ring1.g_flag_row[0].u_gate.clk          4       1423      532  M4 380, M5 1025
    u_ring1.tag_clock (gate buffer)                         1       1099      313  M4 294, M5 805

The detoured wires cost 0.375 ns of wire delay on that path, 0.27 ns in their drivers and
0.25 ns in the next cells from input slews of 0.28 to 0.35 ns. They also explain the skew at
typical and fast: wire delay scales about 1.35 times from fast to slow and cell delay 2.3 to
2.7 times, so the detours stay large at the fast corner. The balancing delay cells are not
the cause, since a ``sg13g2_dlygate4sd1_1`` is 2.47 times slower at slow than at fast
against 2.52 times for a ``sg13g2_buf_8`` stage. The 5 % derate accounts for 0.03 to 0.05 ns
of the growth. The 14 slow clock pins sat on strip gates of the pairing units that drove
their registers without a buffer.

Changes
-------

The specification's clocking section now holds the structure as a plan with a budget per
stage, and the flow (``flow/scripts/cts.tcl``, ``flow/scripts/clocks.tcl``) builds it:

- The clock gates whose loads lie in several bands between macro rows are copied into each
  band, next to that band's loads, before the tree is built (87 copies on run 19).
- The tree builder's top levels from the pad buffer to the first gates are binary and
  zigzag across the core. That part of each main clock's tree is removed after the builder
  and built again with ``sg13g2_buf_16`` buffers in the fewest levels that the fanout limit
  of 8 allows, each at the centre of its loads.
- Every gate drives a ``sg13g2_buf_8`` beside it. Where the builder put one root buffer at
  the centre of the branch, that buffer is moved to the gate instead of adding another.
- Balancing delay cells go below the gates only.
- The estimate scales clock and signal wire capacitance by 1.12 at slow and 0.88 at fast,
  as sign-off scales the extracted wires.
- The macros lead the mean register arrival by 0.15 ns instead of 0.3 ns, which the
  specification derives from the read paths.
- In the RTL, each unit's free-running registers sit behind an always-open gate, so that
  they hang on a small local tree. Run 17 built two trees over the whole die for them
  (44 ``sg13g2_buf_8`` each for 269 registers).

Trials on the placement of run 18, at the clock-tree stage (estimated wires, capacitance
scaled):

.. list-table::
   :header-rows: 1

   * - Tree
     - Latest before balancing (ns)
     - After balancing (ns)
     - Skew (ns)
   * - run 18: builder for the whole tree, gates copied by band, buffer at every gate
     - 3.689
     - 3.689
     - 0.403
   * - own root tree first, builder below the gates only
     - 3.644
     - 3.658
     - 0.463
   * - own tree everywhere (groups of 8 by place at every level)
     - 4.021
     - 
     - 
   * - own root tree first, builder below the gates without its repair of long clock wires
     - 4.134
     - 
     - 
   * - builder for the whole tree, then the root tree rebuilt, root buffers moved to gates
     - 3.051
     - 3.051
     - 0.431

With the builder working below the gates only, its repair of long clock wires put
``wire`` and ``max_length`` buffers into the root tree, up to 0.55 ns on one branch, and
without that repair the long branches below the gates slowed by 0.5 ns. Building the whole
tree first and replacing only the root part keeps the builder's repaired branches. The
latest path of the last trial::

    u_pad_clk_core                  sg13g2_IOPadIn   0.300
    clk_core_pad_buffer             sg13g2_buf_16    0.505
    clk_core_root_1_2               sg13g2_buf_16    1.378
    u_core.u_pair0.u_unit_gate      sg13g2_slgcp_1   1.678
    gate_buffer_2                   sg13g2_buf_8     1.829
    three branch buffers            sg13g2_buf_8     2.310
    u_core.u_pair0.u_eval_gate      sg13g2_slgcp_1   2.501
    branch root buffer at the gate  sg13g2_buf_8     2.671
    two leaf buffers                sg13g2_buf_8     3.049

Run 19
------

Run 19 built the chip to this plan from an empty build folder. The ECO balanced the routed
tree again: 96 delay cells and buffers on early register branches and 32 buffers before
macro clock pins, within a window of 0.3 ns of the latest register. Figures of the flow's
own reports (registers only, slow corner, capacitance scaled):

.. list-table::
   :header-rows: 1

   * - Stage
     - ``clk_core`` latest (ns)
     - ``clk_core`` skew (ns)
     - ``clk_bunch`` latest (ns)
     - ``clk_bunch`` skew (ns)
   * - clock-tree stage, balanced
     - 3.196
     - 0.396
     - 2.279
     - 0.399
   * - clock-tree stage, after legalization and repair
     - 3.274
     - 0.487
     - 2.287
     - 0.404
   * - detailed route, extracted
     - 3.426
     - 0.805
     - 2.226
     - 0.423
   * - ECO, balanced again and routed
     - 3.442
     - 0.474
     - 2.224
     - 0.425

The own check (``make check-insertion``) extracts the final database at each corner and
counts every flop and macro clock pin from the clock port, with the 5 % late derate of the
constraints in every arrival::

    check_insertion: clk_core corner slow insertion 3.442 ns (limit 3.5) at u_core.pair_strip[4]$_DFF_PN0_/CLK
    check_insertion: clk_core corner slow skew 0.474 ns (limit 0.6)
    check_insertion: clk_core corner typ skew 0.358 ns (limit 0.6)
    check_insertion: clk_core corner fast skew 0.300 ns (limit 0.6)
    check-insertion: PASS at slow, typ and fast on build/ctc/final.odb

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - Run 17 insertion (ns)
     - Run 17 skew (ns)
     - Run 19 insertion (ns)
     - Run 19 skew (ns)
   * - ``clk_core``, slow
     - 4.137
     - 1.372
     - 3.442
     - 0.474
   * - ``clk_core``, typical
     -
     - 0.907
     - 2.295
     - 0.358
   * - ``clk_core``, fast
     -
     - 0.641
     - 1.636
     - 0.300
   * - ``clk_bunch``, slow
     - 3.001
     - 0.530
     - 2.224
     - 0.425
   * - ``clk_bunch``, typical
     -
     -
     - 1.426
     - 0.252
   * - ``clk_bunch``, fast
     -
     -
     - 0.982
     - 0.177

Both clocks meet the limits at every corner, but ``clk_core`` keeps only 58 ps of insertion
margin at slow, against the plan's 0.2 ns. The root tree is the part that overran: its single
level of ``sg13g2_buf_16`` takes 0.58 to 0.93 ns behind the pad buffer, which drives eight
of them over the whole core (0.75 pF), and the slew at their inputs reaches 0.88 ns at slow.
The same buffers are also the largest single cost in idle power (see `idle_power.rst`_).
A root tree of two lighter levels is the next change to try.

Run 21
------

Run 21 changed the tree twice more, for idle power and for the macro reads (see
`macro_timing.rst`_). The always-open gates on each net of the root tree hang behind one
shared delay chain (42 cells in the clock-tree stage, where run 19 had 126 cells below
those gates), and the ECO delays the BIST compare flops behind their macro's pin, keeps its
routed balancing 0.1 ns short of the latest register and trims the delay cells above
registers later than 3.44 ns in its second round. Run 20, which had the first form of these
changes, ended at 3.544 ns at slow in the flow's own figure, so ``make check-insertion``
would have failed it. ``make check-insertion`` on run 21::

    check_insertion: clk_core corner slow insertion 3.421 ns (limit 3.5) at u_core.pair_strip[6]$_DFF_PN0_/CLK
    check_insertion: clk_core corner slow skew 0.413 ns (limit 0.6)
    check_insertion: clk_core corner typ skew 0.329 ns (limit 0.6)
    check_insertion: clk_core corner fast skew 0.307 ns (limit 0.6)

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - Run 19 insertion, skew (ns)
     - Run 21 insertion, skew (ns)
   * - ``clk_core``, slow
     - 3.442, 0.474
     - 3.421, 0.413
   * - ``clk_core``, typical
     - 2.295, 0.358
     - 2.264, 0.329
   * - ``clk_core``, fast
     - 1.636, 0.300
     - 1.627, 0.307
   * - ``clk_bunch``, slow
     - 2.224, 0.425
     - 2.207, 0.373
   * - ``clk_bunch``, typical
     - 1.426, 0.252
     - 1.422, 0.237
   * - ``clk_bunch``, fast
     - 0.982, 0.177
     - 0.982, 0.189

The insertion margin at slow is 79 ps. The root tree is unchanged and still the stage to
shorten. The check also now fails a macro port whose functional and BIST clock pins are on
different nets, which run 19's routed chip did at nine ports; run 21 passes it.

Runs 23 to 25
-------------

Run 23 built the RTL with a frame-phase copy in each ring bank (`idle_power.rst`_) with
``make signoff`` from a clean clone of commit ``3d757ad``. Each bank's copy hangs on an
always-open gate of its own, and the tree stage hung the gates of ring banks 2 and 3,
484 um apart on one root-tree net, behind one shared chain. The buffer insertion left the
chain beside the root buffer, so its last delay cell drove the wire to both banks. The
tree stage, on estimated wires, read 3.323 ns; the routed chip put the phase registers
of banks 2 and 3 at 4.783 ns and 4.673 ns, against 3.487 ns for the latest other register,
and the ECO's balancing followed them to 5.012 ns::

    clk_core_root_1_825551/X (sg13g2_buf_16)        1.40
    skew_delay_225616/X (sg13g2_dlygate4sd1_1)      3.15   (1.24 ns)
    skew_buffer_125615/X (sg13g2_buf_4)             4.10   (0.95 ns)
    u_core.u_ring2.u_free_core_gate.u_cell/GCLK     4.53
    u_core.u_ring2.readout_phase$_DFF_PN0_/CLK      4.78

The run was stopped after the first ECO round. Since commit ``4653026`` the gates on one
root-tree net share a chain only within 150 um of each other, and each chain's buffer and
delay cells sit at the centre of their gates, so that the root-tree buffer drives the long
wire. Run 24 rebuilt the chip from the tree on: the routed chip before the ECO read
3.381 ns and 0.880 ns (run 21: 3.446 ns and 0.918 ns), and after both rounds 3.406 ns and
0.480 ns in the flow.

The extra chains cost fanout. On run 24 a root-tree buffer of each main clock drove nine
loads against Liberty's limit of eight: seven cells and two antenna diodes that the
antenna repair had put beside the chains, which Liberty counts as loads. Both ECO rounds
now hang the nearest two movable loads of such a net behind one ``sg13g2_buf_8`` at their
centre, where their registers stay 0.2 ns short of the latest register (commit ``6edff6c``).
Run 25 ran both rounds again on run 24's routed chip.

``make check-insertion`` on run 25, with run 21 beside it (insertion, skew in ns):

.. list-table::
   :header-rows: 1

   * - Clock and corner
     - Run 21
     - Run 25
   * - ``clk_core``, slow
     - 3.421, 0.413
     - 3.414, 0.482
   * - ``clk_core``, typical
     - 2.264, 0.329
     - 2.313, 0.432
   * - ``clk_core``, fast
     - 1.627, 0.307
     - 1.655, 0.368
   * - ``clk_bunch``, slow
     - 2.207, 0.373
     - 2.325, 0.322
   * - ``clk_bunch``, typical
     - 1.422, 0.237
     - 1.532, 0.236
   * - ``clk_bunch``, fast
     - 0.982, 0.189
     - 1.063, 0.182

Both clocks meet the limits at every corner, with 86 ps of insertion margin for
``clk_core`` at slow. The skew of ``clk_core`` grew by about 0.07 ns at every corner: the
macro pins now sit up to 0.45 ns below the latest register (`macro_timing.rst`_), and the
earliest register is a cluster-finder flop at 2.932 ns. The flow still counts nine loads at
one root buffer of ``clk_bunch``, since the ECO's antenna repair put a diode on the net
after the split had brought it to eight; sign-off counts the diode as capacitance only
(`electrical.rst`_).

Not checked: the skew between the two main clocks' port registers beyond sign-off's
``clocks`` check, and the tree's behaviour with the board's actual clock slew.

.. _idle_power.rst: idle_power.rst
.. _macro_timing.rst: macro_timing.rst
.. _electrical.rst: electrical.rst
