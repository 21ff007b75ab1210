Second routed pass
==================

The first routed chip (runs 13 and 14, `route_first.rst`_) missed setup by 2.69 ns at
sign-off, with clock-pin slew up to 324 ps at typical and 114 data pins over their slew
limit. Three causes were read from its reports:

- Leaf clock buffers far from their registers. The leaf buffer
  ``clkbuf_3_2__f_u_core.u_ring2.g_flag_row[0].u_gate.clk_regs`` stood at (1741, 1879) um
  and its five collar registers at (1934, 1600 to 1618) um, about 460 um of wire. The tree
  builder had put it on the ring bank's macro and legalization moved it out on the wrong
  side. Of the 124 clock pins over 150 ps at typical, every one hung on such a leaf.
- Size-1 gates on routes that go round a macro. ``_44387_`` (``sg13g2_o21ai_1``), placed
  above ring bank 2, drives a gate below it: placement estimates 300 um straight over the
  macro, the route is about a millimetre, and the extracted load of 0.24 pF gives 3.5 ns of
  slew. Two such gates sit on the worst path into ``u_ring2`` ``A_DIN[36]``.
- Estimates faster than the extraction. The platform's ``setRC.tcl`` gives vias 2 ohms, the
  technology LEF 20, and ``set_layer_rc`` also writes its value into the database, so the
  flow's own extraction used 2 ohms too. Sign-off sets the LEF's values and scales the
  nominal capacitance by 1.12 at slow and 0.88 at fast.

Changes
-------

- ``cts.tcl`` moves every clock buffer that drives only sinks to the centre of its sinks
  when it lies more than 30 um away, right after the tree is built and again before the
  tree is legalized (917 buffers moved in run 16).
- Placement and the tree's repair run ``repair_design`` with a 1.2 ns data slew limit,
  400 um of longest wire and 20 % slew and capacitance margins (``repair_nets`` in
  ``timing.tcl``).
- Estimates take the via resistance from the technology LEF. Extraction uses the kit's
  ``IHP_rcx_patterns.rules`` and writes one SPEF a corner with sign-off's scaling.
- A new stage, ``eco.tcl``, repairs the routed chip on its extracted wires (see below).

Run 16: trial on the earlier netlist
------------------------------------

Run 16 took the netlist of the first pass (45,325 cells) through the changed stages on six
threads. The tree stage met setup within 0.18 ns and hold at both corners, with a
``clk_core`` insertion of 3.39 ns and skew of 0.51 ns on placement estimates.

Global route with the margins of placement did not converge: its first ``repair_design``
was still at iteration 0 after 25 minutes, because each repaired net is routed again at
once. It was stopped, and global route now repairs without margins (67 buffers, 1,693 s
with the antenna rounds, no overflow). Its worst setup path, -1.32 ns, ran from
``u_core.u_pair0.head`` into ``eval_slot[0]`` through a ``sg13g2_nand3_1`` driving 0.11 pF at
1.55 ns of slew. Detailed routing took 1,273 s and ended with no marker and no antenna
violation after one repair round.

The first ECO stopped in the router::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(407.3, 745.42) end=(407.52, 745.92), layer Metal2 on net net25049

The stage had extracted the routes in its own session, which drops the router's patches
from the wires. The routing stage now extracts after writing its database, and the ECO
reads those SPEF files. The second ECO took 925 s, routed clean, and gave:

.. list-table::
   :header-rows: 1

   * - Figure (slow corner, flow's extraction)
     - Before the ECO
     - After the ECO
   * - setup WNS / TNS (ns)
     - -3.22 / -
     - -2.02 / -6.7
   * - hold WNS at fast (ns)
     - -0.09
     - 0.040
   * - slew / capacitance violations
     - 133 / 26
     - 85 / 20
   * - ``clk_core`` insertion, register skew (ns)
     - 4.02, 1.18
     - 4.01, 1.17

The worst path after it was still the one through ``_44387_``: ``repair_design`` times the
nets that it changes by estimate, which again runs over the macro. The ECO now buffers
every gate whose output still misses the slew limit on the extracted wires with a
``sg13g2_buf_8`` beside it, and every macro input over the macros' 0.6 ns limit with a
``sg13g2_buf_4`` beside the pin. On run 16's database that selected 22 gates and 14 macro
pins. This step was tried only on that database, without routing, before run 17.

The ``clk_core`` insertion delay of about 4 ns is over the specification's 3.5 ns. The late
registers sit behind two or three clock gates in the pairing units and ring banks, and
the pairing memories' clock pins lead the registers by 0.5 to 0.6 ns after routing, where
the tree stage had placed them 0.3 ns ahead.

Run 17: the frozen RTL from an empty build folder
-------------------------------------------------

Run 17 is ``make gds`` on eight threads from an empty build folder, on the RTL of the
freeze (commit ``6a7f7d3``, 45,290 cells at synthesis), and took 84 minutes: synthesis
36 s, placement 301 s, tree 300 s, global route 1,423 s, detailed route 1,286 s, ECO
1,111 s, final reports 90 s, stream and fill 442 s. Detailed routing and the ECO each
ended with no router marker and no antenna violation, after two antenna rounds.

.. list-table::
   :header-rows: 1

   * - Figure (slow corner unless named)
     - Placement
     - Tree
     - Global route
     - Before the ECO
     - Final
   * - setup WNS (ns)
     - -0.49
     - -0.76
     - -0.97
     - -1.87
     - -0.61
   * - setup TNS (ns)
     - -3.3
     - -0.8
     - -1.6
     - -
     - -1.8
   * - hold WNS at fast (ns)
     - -0.23
     - 0.036
     - 0.050
     - -0.09
     - 0.044
   * - ``clk_core`` insertion, register skew (ns)
     -
     - 3.50, 0.55
     -
     -
     - 4.14, 1.20
   * - ``clk_bunch`` insertion, register skew (ns)
     -
     - 2.96, 0.45
     -
     -
     - 3.00, 0.53
   * - slew / capacitance violations
     -
     -
     -
     - 85 / 29
     - 19 / 26
   * - area of cells and macros (mm2)
     - 2.032 (54 %)
     - 2.159 (57 %)
     - 2.165 (58 %)
     -
     - 2.169 (58 %)

The ECO buffered 15 gates and 12 macro pins for slew, repaired setup from -1.87 to
-0.48 ns on its own parasitics and added 203 hold buffers. The 19 slew and 26
capacitance violations left are the output pads at the board's 10 pF, which sign-off
holds to their tables, and ``u_pad_tdo`` (10.25 pF against tables that end at 10 pF).

The worst setup path now ends at the enable of the cluster finder's unit gate::

     1    0.004    0.076    0.117    9.898 ^ _54805_/Y (sg13g2_nand4_1)
                   0.076    0.000    9.898 ^ u_core.u_cluster.u_unit_gate.u_cell/GATE (sg13g2_slgcp_1)
                                    -0.608   slack (VIOLATED)

It starts at a ring bank's ``flag_address`` register, whose clock arrives after 3 ns,
and ends at a gate that sits one level below the root, clocked at 1.2 ns. The enable was
widened at the freeze to cover the finder's queue and measurement state, which put the
ring banks' flag logic in front of it. Registering those terms, or clocking the gate
later, are the candidate fixes; neither was made, since the RTL is frozen.

The ``clk_core`` insertion delay grew from 3.50 ns on placement estimates to 4.14 ns on
the extracted routes, and its register skew from 0.55 to 1.20 ns. The late registers are
those behind two or three gates in the pairing units and ring banks.

.. _route_first.rst: route_first.rst
