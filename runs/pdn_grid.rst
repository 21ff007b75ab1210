Power grid sizing
=================

The grid is sized for the specification's static drop of 2 % at 1.25 times full-load power,
which is 1.6 % (19.2 mV of 1.2 V) at the full-load workload. Full-load core power is
estimated at 50 to 100 mW, so the grid is sized for 100 mW, that is 83 mA on each of VDD
and VSS, fed by one core supply pad per side. Sheet resistances are the kit's technology
LEF values. The figures below are a hand estimate, not an extracted drop analysis.

Structure
---------

.. list-table::
   :header-rows: 1

   * - Part
     - Layer
     - Width
     - Pitch or spacing
   * - core ring, east and west sides
     - TopMetal1
     - 20 um
     - 6 um between VDD and VSS
   * - core ring, north and south sides
     - TopMetal2
     - 20 um
     - 6 um between VDD and VSS
   * - core straps, vertical
     - TopMetal1
     - 3 um
     - 60 um
   * - core straps, horizontal
     - TopMetal2
     - 3 um
     - 60 um
   * - macro straps across the Metal4 pins
     - Metal5
     - 2 um
     - 20 um
   * - cell rails
     - Metal1
     - 0.44 um
     - every row

The ring sits 5 um outside the core edge and takes 51 um of the 60 um between the core and
the pad row. It is joined to the supply pads' ``vdd`` and ``vss`` pins, which the pad ring
carries around the die by abutment.

Drop estimate
-------------

The worst point is in the middle of the core, farthest from the ring, and on the ring halfway
between two supply pads.

.. list-table::
   :header-rows: 1

   * - Path
     - Estimate
     - Drop at 100 mW
   * - ring, TopMetal1 side
     - 10.4 mA each way from a pad over about 1,030 um at 1.05 mOhm/um, falling to zero at the corner
     - 5.6 mV
   * - grid, straps 3 um every 60 um (0.42 Ohm/sq on TopMetal1, 0.29 on TopMetal2)
     - square fed on all four edges, 0.074 x 0.42 Ohm x 83 mA
     - 2.6 mV
   * - Metal1 rails between straps
     - 0.16 uA/um over 60 um at 0.31 Ohm/um
     - under 0.1 mV
   * - via stacks from Metal1 to TopMetal1
     - 10 uA through about 30 Ohm
     - 0.3 mV
   * - total
     -
     - 8.5 mV, 0.71 %

That leaves more than half of the 19.2 mV for the pad ring's own rails, the pads, and the
current that the macros draw through their Metal5 straps, none of which the estimate covers.
Halving the strap pitch would gain little, since the ring carries most of the drop. Sign-off
measures the drop on the routed layout.

TM2.bR
------

TopMetal2 lines wider than 5 um must keep 5 um apart where they run side by side for more than
50 um. The only such lines are the 20 um ring sides, which run in parallel 6 um apart. The
3 um straps are below the width at which the rule applies, and the first horizontal strap lies
18.5 um inside the ring's inner edge.

Checks
------

``make pdn`` connects every cell, macro and pad supply pin (``global_connect``), stops on any
supply pin left without a net, and runs ``check_power_grid`` on VDD and VSS. Both nets were
reported connected (``PSM-0040 All shapes on net VDD are connected``, and the same for VSS)
on every run of the full design.
