Runs
====

Every run of the flow that decided something is listed here, with the record that explains
it. Figures are from the flow's own reports: setup at the slow corner, hold at the fast
corner, both with ideal clocks, 5 % derates and the functional constraints. Area is that of
cells and macros, as ``report_design_area`` gives it. Overflow and DRC counts need global and
detailed routing, which these runs did not reach. Macro timing rests on the kit's Liberty
views of the SRAMs.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist cells
     - Stage reached
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Area (mm2)
     - Record
   * - 1
     - 50,518
     - synthesis
     -
     -
     -
     -
     -
     -
     - `synth_first.rst`_
   * - 2
     - 49,975
     - placement
     - -10.37
     - -23,937
     - -0.24
     -
     -
     - 2.065 (53 %)
     - `place_timing.rst`_
   * - 3
     - 49,975
     - placement, with setup repair
     - -4.95
     - -2,768
     - -0.24
     -
     -
     - 2.073 (54 %)
     - `place_timing.rst`_
   * - 4
     - 49,975
     - placement, timing-driven
     - -2.34
     - -508
     - -0.23
     -
     -
     - 2.073 (54 %)
     - `place_timing.rst`_
   * - 5
     - 49,975
     - placement, timing-driven, with setup repair
     - -1.47
     - -35
     - -0.23
     -
     -
     - 2.075 (54 %)
     - `place_timing.rst`_
   * - 6
     - 48,145
     - placement (``make ci-place``)
     - -1.13
     - -21
     - -0.23
     -
     -
     - 2.034 (54 %)
     - `floorplan_first.rst`_, `ci_checks.rst`_
   * - 7
     - 44,932
     - placement
     - -1.34
     - -32
     - -0.23
     -
     -
     - 2.004 (54 %)
     - `place_timing.rst`_
   * - 8
     - 44,932
     - placement (``make ci-place``)
     - -1.49
     - -32
     - -0.22
     -
     -
     - 2.004 (54 %)
     - `ci_checks.rst`_
   * - 9
     - 45,416
     - placement (``make ci-place``, empty build folder)
     - -0.54
     - -13
     - -0.23
     -
     -
     - 2.008 (53 %)
     - `ci_checks.rst`_

Runs 3 to 5 reused the power grid database of run 2. Between runs the RTL was still being
completed, and runs 7 to 9 are at ``CLUSTERS_PER_CROSSING`` = 2 where the others are at 4,
so the netlist shrank from 50,518 to about 45,000 cells. Run 8 repeated run 7's netlist after
the derates were limited to cell and net delays and unloaded tie cells were removed at the
floorplan.

Run 6 took 7 minutes on four threads: synthesis 61 s, floorplan 16 s, scan replacement 9 s,
power grid 12 s, placement 286 s and the timing report 31 s. Run 9 built everything from an
empty build folder on the latest RTL in 6.5 minutes (synthesis 52 s, placement 260 s). Its
worst setup path is on ``tck`` (-0.54 ns), and ``clk_core`` misses by 0.01 ns.

Run 6 passed ``make ci-place`` under an earlier test that looked only for unconstrained
endpoints and loops. The test now requires an empty ``check_setup`` report, and runs 8 and 9
stop there because ``rst_n`` has no input delay (see `ci_checks.rst`_). The power grid is
sized in `pdn_grid.rst`_.

.. _synth_first.rst: synth_first.rst
.. _floorplan_first.rst: floorplan_first.rst
.. _pdn_grid.rst: pdn_grid.rst
.. _place_timing.rst: place_timing.rst
.. _ci_checks.rst: ci_checks.rst
