Floorplan from the synthesized area
===================================

The floorplan stage sizes the core from the netlist rather than from a fixed number. It adds
the area of every standard cell, counting each flop that scan will replace at its scan
flop's area, to the area of the seven macros, and takes a square core at 52 % utilization.
The die adds 380 um on each side (60 um for the core ring, 180 um of pad row, 140 um of bond
pad and seal ring). The stage stops if the core is narrower than 1,610 um, the width of two
ring banks side by side and a 40 um channel.

Result on the netlist of run 6 (48,145 cells):

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan
     - This run
   * - cells, with scan flops
     - about 700,000 um2
     - 1,030,098 um2
   * - macros
     - 943,600 um2
     - 943,593 um2
   * - core
     - about 1,800 um square
     - 1,948.32 x 1,946.70 um
   * - die
     - about 2,560 um square
     - 2,709 um square
   * - utilization after placement
     - 52 %
     - see the placement record

The core and die follow the cell count, which is about 1.5 times the plan (see the synthesis
record). At the planned 31,000 cells the same calculation gives the planned 1.8 mm core.

The core's width is a whole number of sites (0.48 um) and its height a whole number of rows
(3.78 um), so it is square to within one row. Its lower left corner lies on the Metal1 to
Metal5 track grid (0.48 um in x, 0.42 um in y), which the flow lays out afresh because the
kit's own track file misses the cell pins. The kit needs no tap cells, so none are placed.

Macros
------

Macros are found by query (instances whose master is a block) and mapped to units by their
hierarchical names. The height left free by the macros is shared from the south edge up as
19 % south band, 28 % pairing band, 34 % central channel and 19 % record band.

.. list-table::
   :header-rows: 1

   * - Unit
     - Place
     - Orientation
     - Lower left (um)
   * - ``u_derand``
     - top centre
     - R0
     - 1011.36, 2105.46
   * - ``u_ring1``
     - upper row, flush west
     - R0
     - 380.16, 1685.88
   * - ``u_ring2``
     - upper row, flush east
     - R0
     - 1543.68, 1685.88
   * - ``u_ring0``
     - lower row, flush west
     - MX
     - 380.16, 1084.86
   * - ``u_ring3``
     - lower row, flush east
     - MX
     - 1543.68, 1084.86
   * - ``u_pair0``
     - bottom row, west
     - MX
     - 380.16, 608.58
   * - ``u_pair1``
     - bottom row, east
     - MX
     - 1625.28, 608.58

Every macro's pins face the middle of the core. The central channel between the ring banks
is 379 um wide and the channel between the two rows 410 um high. Each macro carries an 8 um
hard halo, and a 40 um band in front of its pin edge is held to 50 % density, which leaves
room at the pins for the read-data flops and the hold-delay cells that timing repair will add
(about 1,500 in the budget, 16 um2 each). Rows under the macros and their halos are removed.
