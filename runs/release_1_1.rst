Release 1.1 (run 38)
====================

Run 38 is release 1.1. Commit ``acf43c9`` was cloned beside the main checkout, and from an
empty build folder::

   make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record

built the chip to the GDS, ran the whole sign-off run with ``--record`` and, beside it, the
own checks and ``make port-timing``, then wrote the hand-off views. Before the sign-off run
began, the clone was fast-forwarded to ``5449ee5``, which changes only records, documents
and the pending list, none of them an input of a stage, so that the sign-off run read the
pending list of the release commit; release 1.1 is therefore commit ``5449ee5``. A second
clean clone built ``acf43c9`` to the clock-tree stage at the same time (run 38b), and both
gave the same netlist and the same DEF at every stage, those of runs 33 and 33b
(`repeatable_build.rst`_).

Build
-----

On eight threads the stages took 86 minutes: synthesis 28 s, floorplan 7 s, scan 2 s, power
grid 6 s, placement 285 s and its report 16 s, clock tree 417 s and its report 21 s, global
route 115 s, detailed route 1,103 s, the two ECO rounds 1,316 s and 1,313 s, the final
database 11 s and its report 76 s, the GDS 187 s and fill 256 s. Run 38b ran beside it
until its clock tree, and the ECO rounds shared the machine with other runs. Synthesis gave
46,532 cells, as in runs 31 to 35. The clock-tree and detailed-route databases are byte for
byte those of run 33, the first ECO round's that of run 35, and the second round's that of
run 36b (``cmp``).

.. list-table:: Flow figures, slow corner for setup, fast for hold
   :header-rows: 1

   * - Stage
     - Setup WNS, TNS (ns)
     - Hold WNS (ns)
     - ``clk_core`` insertion, skew (ns)
   * - clock tree
     - -0.039, -0.0
     - 0.041
     - 3.237, 0.468
   * - global route
     - -1.541, -66.5
     - -0.079
     -
   * - detailed route, before the ECO
     -
     -
     - 3.311, 0.758
   * - first ECO round
     - -0.862, -4.5
     - -0.053
     - 3.435, 0.555
   * - second ECO round, final
     - 0.047, 0.0
     - 0.031
     - 3.418, 0.538

The second round's setup repair sized cells only and timed their nets again on the
extracted wires after each pass: -0.862 ns, then -0.419, -0.074, +0.003 and +0.051 ns, and
the reroute of its 162 changed nets left +0.047 ns. Before the repair it sized the root
buffer whose net reached the first round's third split buffer at 0.424 ns from
``sg13g2_buf_8`` to ``sg13g2_buf_16`` (`cts_tree.rst`_, Sizing-only second round).

Clock trees
-----------

``make check-insertion`` passed at every corner. Latest and earliest register or macro clock
pin, from the clock pad:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk_core`` latest, earliest, skew (ns)
     - ``clk_bunch`` latest, earliest, skew (ns)
     - Worst tree-pin transition, any clock (ns), limit 0.35
   * - slow
     - 3.418, 2.881, 0.538
     - 2.517, 2.120, 0.398
     - 0.255
   * - typical
     - 2.190, 1.815, 0.376
     - 1.582, 1.356, 0.225
     - 0.193
   * - fast
     - 1.484, 1.204, 0.280
     - 1.052, 0.901, 0.152
     - 0.158

The latest ``clk_core`` pin is a BIST compare register of ring bank 2's collar, led after
its macro's clock pin for the read, and the earliest a synchronizer of the BIST engine.

Port timing
-----------

``make port-timing`` on run 38, delays from the clock edge at the clock pad:

.. list-table::
   :header-rows: 1

   * - Ports
     - Slow corner
     - Fast corner
   * - ``rec_d[15:0]``, ``rec_frame``, delay
     - 6.361 ns to 8.367 ns
     - 2.484 ns to 3.520 ns
   * - ``spi_miso``, delay
     - 7.145 ns to 8.311 ns
     - 2.729 ns to 3.446 ns
   * - ``tdo``, delay from the falling edge
     - 5.243 ns to 8.610 ns
     - 2.058 ns to 3.570 ns
   * - output transition at the pad
     - 3.749 ns (``tdo`` 3.831 ns)
     - 1.731 ns (``tdo`` 1.766 ns)
   * - TDC inputs, setup and hold slack
     - 9.853 ns, 0.364 ns
     - 11.348 ns, 1.252 ns
   * - SPI inputs, setup and hold slack
     - 8.908 ns, 0.367 ns
     - 10.304 ns, 0.075 ns
   * - ``tms``, ``tdi``, setup slack
     - 0.640 ns, 0.488 ns
     - 1.456 ns, 1.440 ns

Power
-----

``make check-power`` passed on run 38's final database (`power_reports.rst`_ has the
reports)::

    check_power: idle         cells    2.513 mW  macros    0.010 mW (estimate)  pads    0.015 mW
    check_power: quarter_load cells    7.573 mW  macros    0.046 mW (estimate)  pads    4.816 mW
    check_power: full_load    cells   17.635 mW  macros    0.566 mW (estimate)  pads   16.760 mW
    check_power: idle cells / full-load cells             14.3 %  at most 15 %  pass
    check_power: quarter / full load, cells and macros*   41.9 %  at most 45 %  pass
    check_power: flops behind a clock gate                98.3 %  at least 90 %  pass

Idle cell power is 2.513 mW against 2.71 mW, and full load is below release 1.0's
18.130 mW, so the ratio did not gain from a higher full load.

Sign-off and own checks
-----------------------

The whole sign-off run on run 38 ended as release 1.0's did::

    SIGNOFF OPEN ctc (not signed off): 28 passed; open: electrical; not applicable: frozen, rebuilt, levels, faults, record

Electrical is open on ``u_pad_tdo`` alone (10.25 pF at slow against the pad's 10 pF tables),
as in runs 26 and 31. Sign-off's setup slack is 0.143 ns at slow and its hold slack
0.056 ns at fast, the worst of the four modes, both met; the flow's own final figures read
+0.047 ns and 0.031 ns, since the flow times with the kit's cell Liberty of ``libs.ref`` and
sign-off with the platform's copy. Full-load power 34.73 mW, static IR drop 0.15 %
(1.81 mV) on VDD and 0.12 % on VSS, DRC without a marker over 863 rules and density
(4,738 s), LVS clean (1,927 s), coverage 99.8 % of lines and 99.5 % of branches, mutants 26
of 30 and 18 of 20 (each survivor is argued in the specification, Verification), gate-level
simulation 24 of 24, 63,566 placed cells (45,452 logic cells), a hit per 9 cycles and
readout in 6. The run took 79 minutes on eight jobs and wrote its 21 figures to
``runs/signoff.csv``.

Own checks, run beside the sign-off run, four at a time:

.. list-table::
   :header-rows: 1

   * - Check
     - Result on run 38
   * - ``check-insertion``
     - PASS at slow, typical and fast
   * - ``check-power``
     - PASS, idle 14.3 % (2.513 mW), quarter load 41.9 %
   * - ``check-scan``
     - PASS, eight chains of 1,349 to 1,405 flops, four capture patterns
   * - ``check-bist``
     - PASS
   * - ``check-xprop``
     - PASS, 213 samples, none unknown
   * - ``check-tm2``
     - PASS, 165 TopMetal2 parts wider than 5 um
   * - ``check-utilization``
     - PASS, 58.3 % (63,566 standard cells)

``make views`` then passed: 14 views written and read back, listed with the commit and the
hashes of ``final.odb`` and ``final.gds`` in the folder's ``MANIFEST``. ``make signoff``
ended with ``make: signoff passed``. ``make pads`` wrote the pad list from run 38's final
database; it is unchanged from release 1.0 but for the line naming its build. Not run on
run 38: a second sign-off run with ``--release``, under whose bars the open electrical item
fails, as it did for release 1.0, and ``make test-records``, whose three simulations ran
within ``make checks``.

.. _repeatable_build.rst: repeatable_build.rst
.. _cts_tree.rst: cts_tree.rst
.. _power_reports.rst: power_reports.rst
