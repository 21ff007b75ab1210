Readout pace, runs 63 and 64
============================

The readout fell behind its slot when ``clk_core`` ran below three times
``clk_bunch``. The flag check moved the readout pointer ``R`` by one slot per
three-cycle frame whenever slot ``R`` or ``R + 1`` held a flag, and by two only
across two empty slots. At 0.99 times three a frame spans 1.01 crossings, so a
pattern with no two empty crossings in a row left the pointer further behind
``T`` with every frame. Once it was some 25 crossings behind, a merge for
crossing ``c`` found slot ``c mod 512`` still holding the unread word of
``c - 512`` and the readout dropped those words for their tags.

The cluster finder now also reads ``R + 1`` in a frame that finds ``R`` empty,
and moves the pointer by two, as it did across two empty slots. A bank clears
a read slot's flag from the flag row that its flag check captured, so an
``R + 1`` in the next row of 16 waits for the next frame. The pointer and the
slot after it are both registers, so the second read selects its address and
adds no adder to the macro address path. The interface, Readout, gives the
pace that follows while ``R`` is behind ``T``.

Bench
-----

The locked testbench's ``readout_lag`` run (unit 0 pairs into every fourth
crossing and unit 1 into the crossing two after it, ``clk_core`` 1 % slow,
``LATENCY`` 500, 3,000 pairs) runs inside the clock-ratio run. On the RTL of
``bfeea16``:

.. code-block:: text

   705.929 us ERROR: readout lag: 1793 of 3000 records missing, first missing dbb9c480
   705.929 us readout lag: 1207 records received, records left 7 to 31 crossings after crossing + LATENCY
   848.238 us ERROR: readout lag: bank 0 counts 448 words with a wrong tag and 0 late pairs
   848.238 us ERROR: readout lag: bank 1 counts 448 words with a wrong tag and 0 late pairs
   848.238 us ERROR: readout lag: bank 2 counts 449 words with a wrong tag and 0 late pairs
   848.238 us ERROR: readout lag: bank 3 counts 448 words with a wrong tag and 0 late pairs

On the RTL of ``d97b900``:

.. code-block:: text

   701.112 us readout lag: 3000 records received, records left 7 to 8 crossings after crossing + LATENCY

``signoff run signoff/ctc.toml --only lock,design,bench,coverage,mutants`` on
``d97b900`` passed: bench 17 of 17 items (the runs took 52 s in all against
sign-off's 40 s), lines 99.8 %, branches 99.5 %, mutants 27 of 30 and 18 of
20. The survivors are the kinds listed in the README.

Checks narrowed
---------------

The three ``qualified`` crossing rows whose ``from`` or ``to`` was wider than
their reasons now name the BIST fail flags (``u_core.mbist_fail*``) into the
TAP's data shift register, the counter reset flag into the counters
(``u_core.u_regs.u_counters.*``), and the FIFO words
(``u_core.u_tdc_rx*.g_entry*.word*``) into the pairing units. ``signoff run
--only crossings`` on the placed database of ``d97b900`` passed 33 of 33 items,
with 10, 583 and 704 crossings under the three rows.

The floorplan check's utilization tolerance is back at 3 points. The placed
chip of ``d97b900`` holds 55.5 % (run 64: 55.4 %), which the check reports as open under the row
``floorplan:utilization`` of ``signoff/pending``. By instance name on the
placed database, the synthesized cells take 1.038 mm2, the buffers that the
timing-driven placement keeps 0.058 mm2 (7,193 cells), the buffers of the
slew, capacitance, fanout and wire-length repair 0.025 mm2 (1,500 cells) and
the 1,245 spare cells 0.020 mm2, with the macros' 0.944 mm2 over a core of
3.758 mm2.

Run 63
------

Run 63 was ``make signoff THREADS=8 SIGNOFF_JOBS=8 CHECK_JOBS=2
SIGNOFF_ARGS=--record`` in a clean clone of ``d97b900``. It was stopped after
the clock-tree stage:

.. code-block:: text

   synth: 47143 cells, 46062 without buffers and ties, 11122 flops, 7 macros
   place: setup WNS -0.088 ns, TNS -0.2 ns at slow; hold WNS -0.529 ns at slow, -0.232 ns at fast
   cts: clock clk_bunch, 2938 registers, insertion 2.479 ns, skew 0.373 ns
   cts: clock clk_core, 8112 registers, insertion 2.998 ns, skew 0.441 ns
   cts: setup WNS -0.432 ns, TNS -0.4 ns at slow; hold WNS 0.111 ns at slow, 0.040 ns at fast

The worst path runs from a flag row of ring bank 1 through the bank's flag OR
and a 1 mm wire to a copy of the cluster finder's unit gate, whose enable
holds the due flag check. That path is as old as the gate. Reading the
change again showed a second gate enable, the issue-crossing register's,
which now held the banks' lookup of the next slot's flags, against the rule
that keeps flag lookups out of gate enables. Commit ``02e5b7a`` loads that
register in every due flag check instead, and run 64 repeats the release
command on it.

Run 64
------

Run 64 is ``make signoff THREADS=8 SIGNOFF_JOBS=8 CHECK_JOBS=2
SIGNOFF_ARGS=--record`` in a clean clone of ``02e5b7a``, with an empty build
folder. The flow's own figures, setup at slow and hold at fast:

.. code-block:: text

   synth: 47203 cells, 46122 without buffers and ties, 11122 flops, 7 macros
   place: setup WNS -0.079 ns, TNS -0.1 ns at slow; hold WNS -0.554 ns at slow, -0.239 ns at fast
   cts: clock clk_bunch, 2938 registers, insertion 2.516 ns, skew 0.381 ns
   cts: clock clk_core, 8112 registers, insertion 3.012 ns, skew 0.452 ns
   cts: setup WNS -0.170 ns, TNS -0.2 ns at slow; hold WNS 0.151 ns at slow, 0.048 ns at fast
   grt: round 5 before repair: setup WNS 0.002 ns, TNS 0.0 ns at slow; hold WNS 0.051 ns at fast
   grt: setup WNS -0.297 ns, TNS -3.8 ns at slow; hold WNS 0.134 ns at slow, 0.051 ns at fast
   route: 0 router violations, 0 nets with antenna violations
   eco_before: clock clk_core, 8112 registers, insertion 3.305 ns, skew 0.781 ns
   eco_balanced: clock clk_core, 8112 registers, insertion 3.305 ns, skew 0.444 ns
   eco: setup WNS 0.026 ns, TNS 0.0 ns at slow; hold WNS 0.114 ns at slow, 0.032 ns at fast   (first round)
   eco: setup WNS 0.096 ns, TNS 0.0 ns at slow; hold WNS 0.114 ns at slow, 0.032 ns at fast   (second round)
   final: clock clk_bunch, 2938 registers, insertion 2.505 ns, skew 0.361 ns
   final: clock clk_core, 8112 registers, insertion 3.313 ns, skew 0.466 ns

The clock tree stage's worst path is run 63's kind, from a flag row of ring
bank 0 to a copy of the cluster finder's unit gate, now at -0.170 ns, and the
repair at global route closes it. As in run 62, the last reading at global
route (the resizer's estimate after the antenna repair) is 0.3 ns worse than
the rounds' own reading on the written parasitics. After detailed routing
``clk_core`` was 3.305/0.781 ns by the ECO's own timing, and the ECO's
balancing (87 cells on register branches, 9 before macro pins) brought its
skew to 0.444 ns. The first round added 310 cells, the second sized cells and
buffered 3 macro inputs (22 cells).

Detailed routing took 3,076 s, against 987 s in run 62, and the first ECO
round 2,888 s. CI ran beside the placement, the clock tree and global route;
nothing else ran beside the detailed routing, and the cause of its time was
not looked into.

Sign-off, as far as it had run when this record was written: every check
judged passed, with electrical open on the 12 capacitance items of
``u_pad_tdo/pad`` alone (each ``1 pins over``), slack 78 of 78, crossings 33
of 33, gatesim 24 of 24, LVS 27 of 27, mutants 27 of 30 and 18 of 20. DRC,
goals, record and the views had not ended. Own checks: clock insertion at
slow ``clk_core`` 3.313/0.466 ns and ``clk_bunch`` 2.505/0.361 ns, worst
tree pin 0.265 ns; idle cells 13.9 % of full load (2.504 of 18.062 mW),
quarter load 42.4 % (estimate), 98.3 % of flops gated; utilization 59.6 %
with 1,245 spares (1.88 %); TM2.bR, four-state reset and BIST pass.
check-scan and port-timing failed on the spare cells' open outputs; with the
scripts of ``ea981cd`` both pass on the same database (SPI input hold 0.119
ns at fast).

Run 65
------

Run 65 is ``make signoff THREADS=8 SIGNOFF_JOBS=8 CHECK_JOBS=2
SIGNOFF_ARGS=--record`` in a clean clone of ``db119fa``, whose build folder
was a copy of run 64's flow stages. Between ``02e5b7a`` and ``db119fa`` only
the scan and port-timing scripts of the own checks, the pending row's text
and records changed, and make's content stamps found every stage from
synthesis to the GDS up to date: it redrew the layout picture and went on
to the sign-off run, the own checks and the views. The sign-off run took
129 minutes (DRC 7,743 s) and ended:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 7743 s
   PASS  lvs          27 of 27 items passed, 2924 s
   PASS  slack        78 of 78 items passed, 559 s
   OPEN  electrical   25 of 37 items passed, 486 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN ctc (not signed off): 28 passed; open: electrical; not applicable: frozen, rebuilt, levels, faults, record
   check_pending: PASS 12 capacitance items, none over its limit but u_pad_tdo/pad

Its figures: setup 0.096 ns at slow and hold 0.032 ns at fast in every mode,
TDC hit 9 core cycles, readout 6 core cycles, lines 99.8 % and branches
99.5 %, mutants 27 of 30 and 18 of 20 (survivors 3, 5, 27, 102 and 107, the
kinds of run 64), gatesim 24 of 24, crossings 33 of 33, IR drop 0.15 % (1.81
mV), full-load power 35.40 mW, 4.55 m of wire, no router or DRC marker. The
bench's runs took 75 s. Every own check and ``make port-timing`` passed with
run 64's figures (``check-scan``: eight chains of 1,352 to 1,469 flops, 0
wrong bits; SPI input hold 0.119 ns at fast).

``make signoff`` still ended in failure, in the read-back of the views:

.. code-block:: text

   views_check: FAIL 913 unannotated drivers are not on pad nets, such as spare_0_0_a22oi_1_0/Y spare_0_0_buf_4_0/X ...
   views_check: FAIL build/ctc/views/ctc_chip_slow.spef leaves 971 drivers unannotated and 0 partially, more than the 58 pad nets

The spare cells' outputs are open in the netlist, so extraction writes no
wire for them; OpenSTA reports them as unannotated drivers and gives
``NULL`` for their net. Commit ``0f6f1cb`` counts such outputs apart. On run
65's views the SPEF check then passed at each corner (913 open outputs, 971
unannotated drivers against 58 + 913 allowed), and it failed on a copy of the
slow SPEF with one loaded net's section removed (``_37245_/Y``, 972
unannotated). ``make views`` at ``0f6f1cb`` on run 65's build folder then
wrote and read back every view.

CI (``.ci/run`` on a clean clone of ``db119fa``) passed in 39 minutes beside
the sign-off run.

Run 66
------

Run 66 repeats the flow of ``db119fa`` from an empty build folder: ``make
gds THREADS=8`` in a third clean clone, started beside run 65's sign-off run.
Its stages took 82 s (synthesis), 588 s (placement), 892 s (clock tree), 739
s (global route), 2,261 s (detailed route), 3,156 s and 1,719 s (the two ECO
rounds), 405 s (GDS) and 569 s (fill). The synthesized netlist, the
databases of placement, clock tree, global and detailed routing and both ECO
rounds, the final database, DEF and netlist are byte for byte run 64's, and
the final SPEF differs only in its date line. The GDS streams differ in their
stamps; ``strmcmp`` found no difference between runs 64 and 66, in the
unfilled and in the filled layout. Detailed routing took 2,261 s here and 3,076 s in run 64 for the
same database, so its time follows the machine's load, not the design.

Run 67
------

Run 67 is ``make signoff THREADS=8 SIGNOFF_JOBS=8 CHECK_JOBS=2
SIGNOFF_ARGS=`` in a clean clone of ``d739798``, which holds the three fixed
checks and run 65's record rows, on a copy of run 65's flow stages (content
stamps unchanged). It ended ``make: signoff passed``:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 8907 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF OPEN ctc (not signed off): 29 passed; open: electrical; not applicable: frozen, rebuilt, levels, faults
   check_pending: PASS 12 capacitance items, none over its limit but u_pad_tdo/pad
   views: PASS, 14 views in build/ctc/views, listed in build/ctc/views/MANIFEST

Every own check and ``make port-timing`` passed. CI (``.ci/run`` on a clean
clone of ``260566e``) passed in 38 minutes beside it.
