Power reports
=============

Release 1.2 (run 52) is the released chip, and its figures below are those that integration
receives. Release 1.1 (run 38), release 1.0 (run 26) and the release 1.1 candidate run 31
follow for comparison (`eco1.rst`_, `release_1_1.rst`_, `release_candidate.rst`_).

Run 52, release 1.2
-------------------

``make check-power`` on the ECO's final database of run 52 (``build/eco1/final.odb``), within
``make signoff`` in the clean clone that built release 1.2, with release 1.1's windows,
corner and method below. The check runs release 1.1's RTL and bench to find the windows and
its bench on the ECO's final netlist for the activity; with every mask bit at 0 the patched
RTL is release 1.1 cycle for cycle, and the 128 mask flops hold 0. Macro power is an
estimate.

.. list-table::
   :header-rows: 1

   * - Workload
     - Cells (mW)
     - Macros (mW, estimate)
     - Pads (mW)
     - Cells, release 1.1 (mW)
   * - idle, run bit set, no hits
     - 2.532
     - 0.010
     - 0.015
     - 2.513
   * - quarter load
     - 7.606
     - 0.046
     - 4.816
     - 7.573
   * - full load
     - 17.707
     - 0.566
     - 16.760
     - 17.635

By kind and by the largest units, in mW::

    check_power: power by kind in mW              idle  quarter_load     full_load
    check_power:   clock tree and gates           1.757         3.875         8.238
    check_power:   registers                      0.664         2.249         5.664
    check_power:   logic                          0.111         1.482         3.805
    check_power:   clock distribution                         1.217         1.682         2.589
    check_power:   u_regs                                     0.326         0.546         1.048
    check_power:   u_cluster                                  0.213         0.713         1.321
    check_power:   u_pair1                                    0.059         0.793         2.916

The limits of the specification (Power)::

    check_power: idle cells / full-load cells             14.3 %  at most 15 %  pass
    check_power: quarter / full load, cells and macros*   41.9 %  at most 45 %  pass
    check_power: flops behind a clock gate                98.3 %  at least 90 %  pass
    check_power: pass no macro enabled in the idle window

The ECO adds 0.019 mW in idle against release 1.1, 0.017 mW of it in the clock trees and
gates (1.740 to 1.757 mW), where it adds the eight mask gates and their leaf buffers on the
always-open branches; by unit, the clock distribution group rises from 1.209 to 1.217 mW.
10,925 of 11,109 flops are behind a clock gate. The first release 1.2 run, run 47, whose
ECO let the router redraw 464 more of release 1.1's nets, gave 2.536, 7.610 and 17.713 mW of
cells. The sign-off run's ``power`` check on run 52's layout gave 34.80 mW for the full-load
run and ``ir`` 0.15 % (1.74 mV) of static drop on VDD.

Run 38, release 1.1
-------------------

``make check-power`` on run 38's final database, within ``make signoff`` in the clean clone
that built release 1.1, with the windows, corner and method of release 1.0 below: the final
routed netlist with the typical extraction of the final layout, at the typical corner, each
workload averaged over the steady window of its bench run (idle 34.207 to 54.155 us,
quarter load 38.598 to 73.342 us, full load 38.598 to 73.491 us). Macro power rests on the
SRAMs' Liberty views, which give one energy per access, and is an estimate. Pad power is the
pads' own, with the board's 10 pF on each output.

.. list-table::
   :header-rows: 1

   * - Workload
     - Cells (mW)
     - Macros (mW, estimate)
     - Pads (mW)
     - Cells, release 1.0 (mW)
   * - idle, run bit set, no hits
     - 2.513
     - 0.010
     - 0.015
     - 4.370
   * - quarter load
     - 7.573
     - 0.046
     - 4.816
     - 8.538
   * - full load
     - 17.635
     - 0.566
     - 16.760
     - 18.130

By kind and by the largest units, in mW::

    check_power: power by kind in mW              idle  quarter_load     full_load
    check_power:   clock tree and gates           1.740         3.855         8.211
    check_power:   registers                      0.664         2.247         5.658
    check_power:   logic                          0.109         1.471         3.765
    check_power:   clock distribution                         1.209         1.674         2.580
    check_power:   u_regs                                     0.323         0.542         1.044
    check_power:   u_cluster                                  0.213         0.713         1.321
    check_power:   u_pair1                                    0.058         0.792         2.912

The limits of the specification (Power)::

    check_power: idle cells / full-load cells             14.3 %  at most 15 %  pass
    check_power: quarter / full load, cells and macros*   41.9 %  at most 45 %  pass
    check_power: flops behind a clock gate                98.3 %  at least 90 %  pass
    check_power: pass no macro enabled in the idle window

Idle cell power is 2.513 mW against 2.71 mW (15 % of the 18.05 mW full load of the clean
rebuild of release 1.0), and full load is 0.50 mW below release 1.0's, so the ratio did not
gain from a higher full load. Against run 31, idle rose by 0.127 mW, of which 0.123 mW is in
the clock distribution group (1.086 to 1.209 mW), the root trees and the cells hung on them.
Run 38's trees differ from run 31's by the moved clock gates and by the ECO's balancing and
sizing; how much each adds was not measured. The largest single cells in idle are the root
buffers of ``clk_core`` (``sg13g2_buf_16``, 0.063 to 0.083 mW each).The sign-off run's own
``power`` check on run 38 passed at 34.73 mW for the full-load run (35.23 mW on run 26), and
``ir`` at 0.15 % (1.81 mV) of static drop on the worse rail.

Run 31, release 1.1 candidate
-----------------------------

``make check-power`` on run 31's final database, within ``make signoff`` in the clean
clone of ``6ddd2de`` that built it, with the same windows, corner and method as release 1.0
below. Macro power is an estimate.

.. list-table::
   :header-rows: 1

   * - Workload
     - Cells (mW)
     - Macros (mW, estimate)
     - Pads (mW)
     - Cells, release 1.0 (mW)
   * - idle, run bit set, no hits
     - 2.386
     - 0.010
     - 0.015
     - 4.370
   * - quarter load
     - 7.398
     - 0.046
     - 4.816
     - 8.538
   * - full load
     - 17.387
     - 0.566
     - 16.760
     - 18.130

By kind and by the largest units, in mW::

    check_power: power by kind in mW              idle  quarter_load     full_load
    check_power:   clock tree and gates           1.616         3.682         7.975
    check_power:   registers                      0.662         2.246         5.657
    check_power:   logic                          0.108         1.470         3.755
    check_power:   clock distribution                         1.086         1.524         2.396
    check_power:   u_regs                                     0.325         0.543         1.043
    check_power:   u_cluster                                  0.213         0.691         1.286
    check_power:   u_pair1                                    0.058         0.791         2.910

The limits of the specification (Power)::

    check_power: idle cells / full-load cells             13.7 %  at most 15 %  pass
    check_power: quarter / full load, cells and macros*   41.5 %  at most 45 %  pass
    check_power: flops behind a clock gate                98.3 %  at least 90 %  pass
    check_power: pass no macro enabled in the idle window

Idle cell power is 2.386 mW against 2.71 mW (15 % of the 18.05 mW full load of the clean
rebuild of release 1.0), and full load fell by 0.74 mW, so the ratio did not gain from a
higher full load. The sign-off run's own
``power`` check on run 31 passed at 34.49 mW for the full-load run (35.23 mW on run 26), and
``ir`` at 0.14 % (1.71 mV) of static drop on the worse rail.

Run 26, release 1.0
-------------------

These figures are the power reports that integration receives with the layout. They come
from ``make check-power`` on run 26, the chip of release 1.0, within ``make signoff`` in the
clean clone that built it: the final routed netlist, with the typical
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
     - 4.370
     - 0.010
     - 0.017
   * - quarter load
     - 38.598 to 73.342
     - 8.538
     - 0.046
     - 4.818
   * - full load
     - 38.598 to 73.491
     - 18.130
     - 0.566
     - 16.762

By kind, in mW, from the check's log::

    check_power: power by kind in mW              idle  quarter_load     full_load
    check_power:   clock tree and gates           2.481         4.420         8.531
    check_power:   registers                      1.225         2.523         5.745
    check_power:   logic                          0.663         1.595         3.854
    check_power:   macros                         0.010         0.046         0.566
    check_power:   pads                           0.017         4.818        16.762

By unit, the largest, in mW::

    check_power: cell and macro power by unit in mW          idle  quarter_load     full_load
    check_power:   clock distribution                         1.054         1.483         2.340
    check_power:   u_regs                                     0.488         0.726         1.261
    check_power:   u_ring1                                    0.355         0.727         1.459
    check_power:   u_cluster                                  0.349         0.720         1.323
    check_power:   u_pair1                                    0.081         0.820         2.957
    check_power:   u_pair0                                    0.081         0.800         2.831

The limits of the specification (Power) are checked on these figures::

    check_power: idle cells / full-load cells             24.1 %  at most 15 %  FAIL
    check_power: quarter / full load, cells and macros*   45.9 %  at most 45 %  FAIL
    check_power: flops behind a clock gate                96.8 %  at least 90 %  pass
    check_power: pass no macro enabled in the idle window

Run 25, the same RTL, flow and constraints built in steps, gave 4.369, 8.522 and 18.080 mW of
cell power (24.2 % and 46.0 %); run 26 differs from it only in the ECO's repairs.

Both ratios still miss, and `idle_power.rst`_ records why. The sign-off command's own
``power`` check on the same chip passed at 35.23 mW for the full-load run, with 0.18 %
(2.10 mV) of static drop on VDD and 0.14 % (1.66 mV) on VSS (``ir``). The specification
(Power) limits the drop to 2 % at 1.25 times full-load power, which the sign-off
configuration applies as 1.6 % at the full-load run. A static drop is linear in the current,
so at 1.25 times that power it is 0.22 % (2.63 mV) on VDD and 0.17 % (2.08 mV) on VSS: these
two figures are the sign-off figures scaled by 1.25, not a run of their own.

Not measured: power at the slow and fast corners, and the pads' power with a board load
other than 10 pF.

.. _eco1.rst: eco1.rst
.. _idle_power.rst: idle_power.rst
.. _release_1_1.rst: release_1_1.rst
.. _release_candidate.rst: release_candidate.rst
