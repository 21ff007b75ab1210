Placement checks in CI
======================

``make ci-place`` runs the flow through placement and then fails on any of the following.

.. list-table::
   :header-rows: 1

   * - Failure
     - Where it is caught
   * - an unconstrained endpoint, an input or output without a delay, a clock missing or a loop
     - ``check_setup -verbose`` in the report step must print nothing
   * - a constraint that matches nothing
     - a ``not found`` or ``no valid objects`` warning of the timer in the report step
   * - an illegal macro or cell placement
     - ``check_placement`` in the placement stage, and the macro checks of ``scripts/check_floorplan.tcl``
   * - an unconnected supply pin
     - the power grid and placement stages stop on any supply pin without a net
   * - the floorplan and scan targets
     - ``scripts/check_floorplan.tcl``

The floorplan check reads the placed database and the flow settings. It passes only with a
square die, a square core at least 1,610 um wide, utilization within 3 points of the planned
52 % (cells and macros over the core, fill left out), every pad on its planned side, every
macro at its planned place and orientation on the 0.005 um grid with its pins toward the
middle of the core, a halo blockage and a pin-edge band at each macro with no cell inside the
halo, signal layers within Metal1 to Metal5, and eight complete scan chains that hold every
stitched flop, each on its planned clock and none ending on a synchronizer's first stage.
An item that stands in ``signoff/pending`` under a row ``floorplan:ITEM`` is printed as
open with the row's reason and does not fail the check. A row whose item passes, or that
names no item of the check, fails it.

Each check failing once
-----------------------

Every check was run on a bad input, outside the repository, and failed.

.. list-table::
   :header-rows: 1

   * - Bad input
     - Result
   * - ring bank 1 moved 100 um east and pairing SRAM 0 turned to R0 in a copy of the placed database
     - ``check_floorplan: FAIL  macro u_ring1 upper_west R0 (100.00 um from its planned west edge, status PLACED)``, the same for ``u_pair0`` with ``pins face away from the core's middle``, and both keep-out checks failed with 550 and 2,107 cells inside the halos (``30 passed, 4 failed``, exit 1)
   * - a pending list with the row ``floorplan:die_square`` and no utilization row, read through ``CHECK_PENDING``, on the placed chip of ``d97b900``
     - ``check_floorplan: FAIL  die square (2701.00 x 2701.00 um): nothing fails under the pending row floorplan:die_square`` and ``check_floorplan: FAIL  utilization (55.5 %, planned 52 % within 3 points)``, exit 1
   * - a pending list with no row
     - ``check_floorplan: FAIL  utilization (55.5 %, planned 52 % within 3 points)``, ``37 passed, 0 open, 1 failed``, exit 1
   * - a database path that does not exist
     - ``[ERROR ORD-0007] ... does not exist``, exit 1
   * - the functional constraints with one more line, ``set_false_path -to [get_ports rec_dd]``
     - ``[WARNING STA-0366] port 'rec_dd' not found.`` and ``make: a constraint matches nothing``
   * - one cell's VDD pin disconnected in a copy of the placed database
     - ``unconnected supply pin _32482_/VDD``, ``1 supply pins are unconnected``, exit 1
   * - the functional constraints as they stand
     - ``Warning: There is 1 input port missing set_input_delay.`` (``rst_n``) and ``make: check_setup is not clean``

The last row is not a test input: the constraints in the repository give ``rst_n`` a maximum
delay but no input delay, so ``make ci-place`` fails on them until they do, or until the
report step is told why ``rst_n`` needs none.
