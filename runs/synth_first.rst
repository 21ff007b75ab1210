First full-size synthesis
=========================

The first synthesis of the complete RTL (every unit present, ``CLUSTERS_PER_CROSSING`` = 4)
ran with ``make synth`` in 69 s. It maps for the slow corner with an 8.3167 ns delay target.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells
     - 50,518
   * - cells without buffers and ties
     - 49,457
   * - flops
     - 11,229
   * - macros
     - 7

The planned size is about 31,000 cells, so this netlist is 1.6 times the plan. The flops
alone explain much of it. The register file and its counters hold 1,666 flops, the offset
settings 1,024, each pairing unit about 1,350 and each ring bank 807.

The RTL was still changing while the flow was brought up. On the RTL as it stood at the end
of that work, the sizing parameter moves the count by about 1,300 cells a cluster:

.. list-table::
   :header-rows: 1

   * - ``CLUSTERS_PER_CROSSING``
     - Cells
     - Without buffers and ties
     - Flops
   * - 2
     - 45,416
     - 44,356
     - 10,953
   * - 4
     - 48,093
     - 47,034
     - 10,993
   * - 6
     - 50,531
     - 49,472
     - 11,033

Even the smallest setting stays about 14,000 cells above the plan, so the plan's size can be
reached only through the register groups above, not through the parameter.

Mapping script
--------------

ABC runs ``strash; dch; map -B 0.9; topo; stime -c; upsize -c; dnsize -c``, a delay-driven
mapping on a choice network. The kit's default script gives slow logic on this library.
The script leaves out ABC's own buffering (``buffer -c``), because with it the netlist
held about one buffer for every logic cell,
which the floorplan stage then had to remove again (57,000 buffers on 47,000 logic cells on
the test netlist used to bring the scripts up). Without it ABC left no buffers, and the
eight that the floorplan removes are pass-through buffers. Placement buffers the high-fanout
nets with ``repair_design``.

Names
-----

Flops keep their register names (``splitnets`` and ``rename -wire`` before ``dfflibmap``).
Yosys names a flop after a net that it drives, and that net may belong to the unit above,
so TAP registers appear as ``u_core.mbist_select[0]`` rather than under ``u_core.u_tap``.
Scan exclusion therefore goes by clock (see the placement record), not by name alone.
