Scan, memory BIST and four-state reset on the final netlist
===========================================================

The three test simulations ran on the routed netlist of run 17 (``build/r17/final.v``,
written with ``final.odb``). Each simulation uses Icarus Verilog 13 with the kit's Verilog
models of the standard cells, pads and SRAMs. The models run at zero delay, except that
``scripts/sim_models.py`` gives every flop 0.1 ns from clock to output. All three checks
passed.

.. code-block:: sh

   make check-scan BUILD_DIR=build/r17 CHECKS_DIR=build/testrec/r17
   make check-bist BUILD_DIR=build/r17 CHECKS_DIR=build/testrec/r17
   make check-xprop BUILD_DIR=build/r17 CHECKS_DIR=build/testrec/r17
   make test-records BUILD_DIR=build/r17 CHECKS_DIR=build/testrec/final

``make test-records`` runs the three checks one after the other. It prints the result and
time of each and fails if any of them fails. Every time below is a wall-clock time on one
thread. Other flow runs shared the machine at the time, so the times are only a rough guide.
The table gives the first three runs, and ``make test-records`` then repeated them with the
same results::

   test-records: check-scan PASS in 907 s, log in build/testrec/final/test-records/check-scan.log
   test-records: check-bist PASS in 435 s, log in build/testrec/final/test-records/check-bist.log
   test-records: check-xprop PASS in 10 s, log in build/testrec/final/test-records/check-xprop.log

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Run time
     - Before this change
   * - scan shift and capture
     - PASS, 8 chains, 4 capture patterns, 44,558 unload bits compared, 0 wrong
     - 946 s
     - shift only, 83 s
   * - memory BIST
     - PASS, 10 ports, clean run and two runs with injected faults
     - 378 s
     - clean run only, 68 s
   * - four-state reset
     - PASS, 213 output samples, 0 unknown
     - 9 s
     - unchanged

Run 52 (release 1.2)
--------------------

The same three checks ran on the routed netlist of the ECO's chip of run 52, release 1.2
(``build/eco1/final.v``), within ``make checks BUILD_DIR=build/eco1`` in the clean clone that
built it, beside the ECO's whole sign-off run. They were not timed one by one there, so no
``make test-records`` line is given. All three passed::

   scan_shift: PASS every chain shifts, and every captured bit matches the library's prediction
   bist: PASS every macro port tested, no fail flag, and every injected fault flagged on its own port
   xprop: PASS

The scan check traced eight chains of 1,349 to 1,469 flops (11,037 flops in chains, the 72
on ``tck`` outside them; the two ``clk_bunch`` chains hold the 128 mask flops) and compared
46,709 unload bits of four capture patterns of 1,469 shift cycles (299 masked, none wrong)
and 72 output strobes. The BIST check tested all ten macro ports clean in 176.5 us, and a
read-data bit held at 0 on alternate ports was flagged on exactly those ports. The reset
check found none of 213 output samples unknown. Run 47, the first release 1.2 run, gave the same
figures.

Run 26 (release 1.0)
--------------------

The same three checks ran on the routed netlist of run 26, the chip of release 1.0, with
``make test-records CHECKS_DIR=build/testrec`` in the clean clone that built it, while the
whole sign-off run and a second sign-off run with ``--release`` shared the machine::

   test-records: check-scan PASS in 949 s, log in build/testrec/test-records/check-scan.log
   test-records: check-bist PASS in 509 s, log in build/testrec/test-records/check-bist.log
   test-records: check-xprop PASS in 13 s, log in build/testrec/test-records/check-xprop.log

The scan check traced eight chains of 1,348 to 1,403 flops (10,893 flops in chains, the 72
on ``tck`` outside them) and compared 44,558 unload bits of four capture patterns (338
masked, none wrong) and 72 output strobes. The BIST check tested all ten macro ports clean
in 176.5 us, and a read-data bit held at 0 on alternate ports was flagged on exactly those
ports. The reset check found none of 213 output samples unknown. ``make signoff`` ran the
same checks again within ``make checks`` (design checks, Results on run 26).

Run 25
------

The same three checks ran on the routed netlist of run 25 with ``make test-records
CHECKS_DIR=build/testrec`` in the clone that built it, while the whole sign-off run and
``make checks`` shared the machine::

   test-records: check-scan PASS in 855 s, log in build/testrec/test-records/check-scan.log
   test-records: check-bist PASS in 297 s, log in build/testrec/test-records/check-bist.log
   test-records: check-xprop PASS in 12 s, log in build/testrec/test-records/check-xprop.log

The scan check traced eight chains of 1,348 to 1,403 flops (10,893 flops in chains, the 72
on ``tck`` outside them) and compared 44,558 unload bits of four capture patterns (338
masked, none wrong) and 72 output strobes. Every flop but the 72 on ``tck`` is in a chain
(10,965 flops in all), the ring banks' phase flops among them. The BIST check tested all ten macro ports clean in
176.5 us, and a read-data bit held at 0 on alternate ports was flagged on exactly those
ports. The reset check found none of 213 output samples unknown.

Run 21
------

The same three checks ran on the routed netlist of run 21 (``build/ctc/final.v``) with
``make test-records CHECKS_DIR=build/testrec/r21``, while other jobs shared the machine::

   test-records: check-scan PASS in 769 s, log in build/testrec/r21/test-records/check-scan.log
   test-records: check-bist PASS in 238 s, log in build/testrec/r21/test-records/check-bist.log
   test-records: check-xprop PASS in 13 s, log in build/testrec/r21/test-records/check-xprop.log

The scan check traced eight chains of 1,346 to 1,403 flops and compared 44,709 unload bits
of four capture patterns (187 masked, none wrong) and 72 output strobes. The BIST check
tested all ten macro ports clean in 176.5 us, and a read-data bit held at 0 on alternate
ports was flagged on exactly those ports. The reset check found none of 213 output samples
unknown.

Scan shift and capture
----------------------

``scripts/scan_chains.py`` traces the eight chains from their input pads to their output pads.
The testbench now resets the chip in test mode with the clocks stopped, and then runs the
chain test that the check had before. The chain test shifts a pseudo-random sequence for 1,467
cycles at 50 ns and compares each scan output with the bit that entered its chain one chain
length earlier.

The capture test is new. The script reads the function of every cell in the netlist from the
kit's typical Liberty file (``sg13g2_stdcell_typ_1p20V_25C.lib``) and evaluates the netlist in
three values. The SRAM read data are treated as unknown. For each pattern it draws random
contents for all 10,881 scan flops and random levels for the 33 other data inputs. It then
computes what each flop holds after one rising edge of the pattern's clock with
``test_mode`` at 1 and ``scan_en`` at 0. A flop on the other clock keeps its contents, and a
flop whose clock gates are closed does too. The gate enable is the gate's ``GATE`` or
``SCE`` input, as seen before the edge. The script writes the shift bits that load these
contents, the expected unload bits with unknowns masked, and the expected levels of the 18
functional outputs before the pulse. It also fails if a reset pin would be active during or
after the capture. Four patterns were used, which pulse ``clk_core``, ``clk_bunch``,
``clk_core`` and ``clk_bunch`` in turn.

The testbench loads each pattern and then holds the pattern's input levels with ``scan_en``
at 0. It strobes the outputs and gives one clock pulse. It then raises ``scan_en`` and
unloads while it loads the next pattern. Every unload bit whose prediction is known is
compared. The capture check therefore compares the gate-level simulation, which runs the
kit's Verilog cell models, against a separate evaluation of the same netlist from the
Liberty functions. It does not compare against the RTL. A netlist that differs from the RTL
but is consistent with itself passes, and the sign-off equivalence check covers that case.

.. list-table::
   :header-rows: 1

   * - Pattern
     - Clock
     - Flops on the clock
     - Clock gates open
     - Predicted
     - Unknown
     - Predicted to change
   * - 0
     - ``clk_core``
     - 8,076
     - 4,375
     - 7,987
     - 89
     - 1,976
   * - 1
     - ``clk_bunch``
     - 2,805
     - 256
     - 2,765
     - 40
     - 86
   * - 2
     - ``clk_core``
     - 8,076
     - 2,327
     - 7,867
     - 209
     - 783
   * - 3
     - ``clk_bunch``
     - 2,805
     - 887
     - 2,805
     - 0
     - 429

The 448 nets that have no driver in the evaluation are the read-data pins of the seven
macros (4 x 64 + 4 x 32 + 2 x 32), as a separate trace of the macro buses confirmed.

::

   scan_chains: 448 nets without a driver are taken as unknown, for example u_core.u_derand.macro_data[0], ...
   scan_chains: pattern 0 pulses clk_core: 8076 flops on it, 4375 with their clock gates open, 7987 predicted, 89 unknown, 1976 to change; 18 of 18 outputs predicted
   scan_shift: chain 7: 64 bits checked, 0 wrong
   scan_shift: pattern 3 captures on clk_bunch at 354250.0 ns
   scan_shift: chain 5 capture: 5530 bits compared, 82 masked, 0 wrong
   scan_shift: outputs during capture: 72 compared, 0 wrong
   scan_shift: PASS every chain shifts, and every captured bit matches the library's prediction

The following were not checked:

- The four patterns are random, not generated by ATPG. No fault coverage figure exists, and
  many flops were held by a closed clock gate in a given pattern.
- Each capture is a single pulse at the shift rate. At-speed capture at 8.3167 ns and
  24.950 ns, and captures that pulse both clocks, were not simulated. The shift and capture
  timing rests on the sign-off STA of the ``shift`` and ``capture`` modes.
- 338 unload bits were masked because they depend on SRAM read data. The macros themselves
  are not tested by scan.
- The 72 TAP flops on ``tck`` are outside the chains. The capture assumes their reset values,
  and ``tdo`` was not observed.

Memory BIST
-----------

The BIST testbench already ran March C- on all seven macros through the TAP. It used the
``MBIST_CTRL`` and ``MBIST_STATUS`` instructions of the interface specification, read done
and all ten fail flags, and counted the BIST writes and reads of each of the ten ports at the
macro pins. It now also checks that busy is 1 while the test runs and that ``MBIST_STATUS``
reads 0 after the stop. It then runs the test twice more with a fault injected. The first
run holds bit 5 of the read data at 0 on ports 0, 2, 4, 6 and 8 (ring banks 0 and 2, port A
of both pairing memories and of the derandomizer), and the second on the other five ports.
Each run must return exactly the flags of the faulty ports. The status register has one done
bit for the whole test and no done bit per port, so per-port completion is seen only in the
access counts.

The kit's SRAM model has no way to insert a fault into the array, so the fault is a ``force``
on one read-data pin of the macro. This stands for a stuck bit line or sense amplifier, but
not for a faulty cell or a coupling between cells.

::

   bist: pass all macros: done 1 and busy 0 after 176.5 us
   bist: pass all macros: fail flags 0000000000, expected 0000000000
   bist: pass derandomizer port B: 2560 BIST writes and 2560 reads over 512 words
   bist: MBIST_STATUS 010101010101 (done 1, busy 0) at 370358.0 ns
   bist: pass read data bit 5 stuck at 0 on ports 1010101010: fail flags 1010101010, expected 1010101010
   bist: PASS every macro port tested, no fail flag, and every injected fault flagged on its own port

The status was read every 11.7 us, so done rose between 164.8 us and 176.5 us after the
start. The following were not checked: a test of part of the macros (every run selects all seven), a
TAP reset or chip reset during a test, the datapath clear that follows the test, and the BIST
timing. The BIST timing is covered by the ``bist`` mode of sign-off. The clocks ran at
8.3167 ns and 24.950 ns with fixed phases.

Four-state reset
----------------

The testbench was not changed. It starts the netlist from all-X with the clocks running,
holds ``rst_n`` low for 300 ns, and then samples ``rec_d``, ``rec_frame``, ``spi_miso``,
``tdo`` and the enables of the ten macro ports in every ``clk_bunch`` cycle. It also shifts
``IDCODE`` out of the TAP.

::

   xprop: rst_n released at 300.0 ns
   xprop: tdo enable in Run-Test/Idle is 0
   xprop: IDCODE read as 1c7c0001
   xprop: 213 samples of the outputs, 0 unknown
   xprop: PASS

Only functional mode was run, from one start with one clock phase. Internal state is not
checked beyond what reaches the outputs and the macro enables.

Each check failing once
-----------------------

Each check was run once on a bad input, outside the repository, and failed. The scan
simulations with a forced net used the record's compiled netlist with one extra module that
holds the net, and ran one capture pattern (``+patterns=1``) to save time.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - scan, trace
     - a netlist copy in which flop 700 of chain 3 takes its scan input from a tie cell
     - ``scan_chains: FAIL chain 3 after 700 flops: net u_core.u_pair1.context_data[54] leads to nothing``, make stops in 2 s
   * - scan, shift
     - the link from flop 699 to flop 700 of chain 3 held at 0
     - chain test ``chain 3: 121 bits checked, 60 wrong``, then 583 capture bits wrong in chain 3 and 14 in chains 2 and 4
   * - scan, capture
     - one expected unload bit flipped (pattern 0, chain 3, cycle 100)
     - ``FAIL pattern 0 chain 3 unload cycle 100 (flop 1245 from the scan input): out 1, expected 0``, the only wrong bit
   * - scan, capture
     - the D input net of ``u_core.u_ring1.read_request`` held at 1
     - chain test clean, then ``FAIL pattern 0 chain 1 unload cycle 19 (flop 1326 from the scan input): out 1, expected 0``
   * - scan, capture
     - a Liberty path that does not exist
     - ``scan_chains: FAIL [Errno 2] No such file or directory``, exit 1
   * - memory BIST
     - bit 5 of the derandomizer's port B read data held at 0 from the start
     - ``bist: FAIL all macros: fail flags 1000000000, expected 0000000000``, then ``bist: FAIL 1 checks``
   * - four-state reset
     - a netlist copy in which the ``rec_frame`` output flop has its ``RESET_B`` tied high
     - ``xprop: 213 samples of the outputs, 213 unknown`` (``rec_frame=x``), ``check-xprop: FAIL``
