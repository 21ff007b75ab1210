Power of run 25
===============

These figures are the power reports that integration receives with the layout. They come
from ``make check-power`` on run 25: the final routed netlist, with the typical
extraction of the final layout, at the typical corner, each workload averaged over the
steady window of its bench run. Macro power rests on the SRAMs' Liberty views and is an
estimate. Pad power is the pads' own, with the board's 10 pF on each output.

.. list-table::
   :header-rows: 1

   * - Workload
     - Window (us)
     - Cells (mW)
     - Macros (mW, estimate)
     - Pads (mW)
   * - idle, run bit set, no hits
     - 34.207 to 54.155
     - 4.369
     - 0.010
     - 0.017
   * - quarter load
     - 38.598 to 73.342
     - 8.522
     - 0.046
     - 4.818
   * - full load
     - 38.598 to 73.491
     - 18.080
     - 0.566
     - 16.762

By kind, in mW, from the check's log::

    check_power: power by kind in mW              idle  quarter_load     full_load
    check_power:   clock tree and gates           2.481         4.403         8.486
    check_power:   registers                      1.226         2.524         5.746
    check_power:   logic                          0.662         1.595         3.849
    check_power:   macros                         0.010         0.046         0.566
    check_power:   pads                           0.017         4.818        16.762

By unit, the largest, in mW::

    check_power: cell and macro power by unit in mW          idle  quarter_load     full_load
    check_power:   clock distribution                         1.049         1.461         2.284
    check_power:   u_regs                                     0.488         0.727         1.262
    check_power:   u_ring1                                    0.354         0.730         1.466
    check_power:   u_cluster                                  0.349         0.719         1.321
    check_power:   u_pair1                                    0.081         0.821         2.958
    check_power:   u_pair0                                    0.081         0.800         2.831

The limits of the specification (Power) are checked on these figures::

    check_power: idle cells / full-load cells             24.2 %  at most 15 %  FAIL
    check_power: quarter / full load, cells and macros*   46.0 %  at most 45 %  FAIL
    check_power: flops behind a clock gate                96.8 %  at least 90 %  pass
    check_power: pass no macro enabled in the idle window

Both ratios still miss, and `idle_power.rst`_ records why. The sign-off command's own
``power`` check on the same chip passed; its figures are in the sign-off report.

Not measured: power at the slow and fast corners, and the pads' power with a board load
other than 10 pF.

.. _idle_power.rst: idle_power.rst
