Design checks
=============

The sign-off command checks timing, layout, DRC, LVS and the testbench on the
netlists. The chip has further targets that it does not measure, and the
scripts described here measure them: clock insertion delay and skew, the
TopMetal2 spacing rule TM2.bR, antenna ratios with the macros' metal and gates
and with a diode counted only from the metal that joins it, utilization, idle and quarter-load power, clock
gating and idle macro enables, and three simulations of the final netlist
(reset from an unknown state, scan shift and memory BIST). Each check prints
its progress, ends with a ``PASS`` or ``FAIL`` line and exits with a non-zero
status when it fails. A check whose input is missing or cannot be read, or
whose tool cannot run, fails.

Running the checks
------------------

``make checks`` runs all eight, and ``make -k checks`` goes on past a failed
one. Each check is also a target of its own and reads the final layout of
``BUILD_DIR`` by default. You can point a check at another file with its
variable, and move its output with ``CHECKS_DIR`` (default ``build/checks``).
Each target writes into ``CHECKS_DIR/<target>/``. For example, to check a
routed chip in ``build/pnr`` without touching its folder::

    make -k check-insertion check-tm2 check-xprop check-scan check-bist check-utilization \
      INSERTION_DB=build/pnr/final.odb TM2_GDS=build/pnr/final.gds \
      XPROP_NETLIST=build/pnr/final.v SCAN_NETLIST=build/pnr/final.v \
      BIST_NETLIST=build/pnr/final.v UTILIZATION_DB=build/pnr/final.odb \
      CHECKS_DIR=build/checks-pnr

.. list-table::
   :header-rows: 1

   * - Target
     - Variable
     - Default input
     - Tools
   * - ``check-insertion``
     - ``INSERTION_DB``
     - ``build/ctc/final.odb``
     - OpenROAD (OpenRCX, OpenSTA), one session per corner
   * - ``check-tm2``
     - ``TM2_GDS``
     - ``build/ctc/final.gds``
     - KLayout Python module
   * - ``check-antenna``
     - ``ANTENNA_GDS``
     - ``build/ctc/final.gds``
     - KLayout, the kit's antenna deck
   * - ``check-utilization``
     - ``UTILIZATION_DB``
     - ``build/ctc/final.odb``
     - OpenROAD
   * - ``check-power``
     - ``POWER_DB``
     - ``build/ctc/final.odb``
     - Verilator, OpenROAD
   * - ``check-xprop``
     - ``XPROP_NETLIST``
     - ``build/ctc/final.v``
     - Icarus Verilog
   * - ``check-scan``
     - ``SCAN_NETLIST``
     - ``build/ctc/final.v``
     - Icarus Verilog
   * - ``check-bist``
     - ``BIST_NETLIST``
     - ``build/ctc/final.v``
     - Icarus Verilog

``make signoff`` runs the eight checks and ``make port-timing`` beside the whole sign-off
run, ``CHECK_JOBS`` targets at a time (default 4), and prints their log
(``CHECKS_DIR/checks.log``) when they end.

The simulation checks take a Verilog netlist or a database. The flow's
``final.v`` holds the clock tree, the hold delay cells and the antenna diodes,
and leaves out only the fill. From a database the checks first write its
netlist with ``scripts/write_netlist.tcl``, which leaves out fill, decap and
antenna cells. ``CHECK_THREADS`` (default 2) sets the compile jobs of the power
bench and how many of its runs go side by side. Every OpenROAD session runs on
one thread.

The Icarus simulations use the kit's cell, pad and SRAM Verilog models as
``scripts/sim_models.py`` prepares them under ``CHECKS_DIR``: the ``specify``
blocks, which Icarus cannot read, are removed, and every flop and latch output
gets 0.1 ns of delay. The clock tree has no delay in these simulations, so
without that delay a flop behind more clock buffers or a clock gate than its
neighbour would capture the neighbour's new value.

Limits
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Source
   * - Clock insertion delay from the ``clk_core`` and ``clk_bunch`` pads to
       every flop and macro clock pin, at the slow, typical and fast corners
     - at most 3.5 ns
     - Lazurite-CTC specification, Timing budgets, Clock insertion
   * - Clock skew over the same pins
     - at most 0.6 ns
     - Lazurite-CTC specification, Timing budgets, Clock insertion
   * - Clock slew at every pin of the clock tree
     - the SDC's ``set_max_transition -clock_path``, when the constraints set
       one, otherwise reported only
     - ``constraints/``, functional mode
   * - Space between TopMetal2 where one line is wider than 5 um and the two
       run side by side for more than 50 um (TM2.bR)
     - at least 5 um
     - Lazurite-CTC specification, Power
   * - Cumulative metal and via area over connected gate area of each gate,
       from Metal1 up to each layer, where a layer counts unless a diode or
       driver is joined through it and the layers below, and no gate passes
       for a diode alone
     - the kit's antenna limits without a diode: 200 for metal (Ant.b), 20
       for vias (Ant.d)
     - SG13G2 layout rules, 7.1 Antenna rules, as the kit's antenna deck
       states them
   * - Utilization of standard cells without fill, and macros, over the core
     - 49 % to 60 %, all seven macros, every cell placed
     - Lazurite-CTC specification, Floorplan (see below)
   * - Idle standard-cell power against full-load standard-cell power, typical
       corner
     - at most 15 %
     - Lazurite-CTC specification, Power
   * - Quarter-load power of cells and macros against full load
     - at most 45 %
     - Lazurite-CTC specification, Power
   * - Flops behind a clock gate
     - at least 90 %
     - Lazurite-CTC specification, Power
   * - Macro enables (``MEN``, ``BIST_MEN`` of each of the ten ports) over
       the window of the idle run
     - never 1
     - Lazurite-CTC specification, Power
   * - Outputs and macro port enables after the chip reset, from an all-X
       start
     - never unknown
     - Lazurite-CTC specification, Resets
   * - Scan chains
     - eight chains shift their pattern out after their length
     - Lazurite-CTC specification, Test, and :doc:`interface`, Pads
   * - Memory BIST
     - ``done`` with no fail flag, every macro port tested
     - :doc:`interface`, Test access port

Clock insertion
---------------

``scripts/check_insertion.tcl`` reads the database with the corner's Liberty:
the standard cells, the corner's pad library, the pad ring's corner and filler
cells (``CHECK_IO_RING_LIB``, see below) and the SRAM libraries, whose fast corner is ``fast_1p32V_m55C``. It reads
``constraints/ctc_func.sdc`` with the clocks propagated.

The script walks each clock from the core side of its pad through buffers,
inverters, delay cells and clock gates, and collects every flop and macro clock
pin that it reaches. A database without a buffer between a clock pad and its
sinks has no clock tree, and the check stops there.

On a routed database the wires are extracted at each corner with the flow's
extraction rules, and the parasitics are written to
``CHECKS_DIR/check-insertion/<corner>.spef`` and read back into the timer. The
kit's rules are nominal only, so the capacitance is scaled by 1.12 at the slow
corner (maximum RC) and by 0.88 at the fast corner (minimum RC), as the
sign-off timing does. The rules carry no via resistance and the flow's
database holds its own estimate, so every cut layer first takes the resistance
of the kit's technology LEF (20 ohm for ``Via1`` to ``Via4``). The check fails
if any net of either tree has no parasitics after the read. A database without
routed wires gets parasitics estimated from placement instead, and the log
says so.

Each macro port's functional and BIST clock pins (``A_CLK`` and ``A_BIST_CLK``,
``B_CLK`` and ``B_BIST_CLK``) must be on one net. The SRAM views time the read
data from the functional pin and the BIST inputs from the BIST pin, so a BIST
pin on a later net would make the BIST-mode timing of the collar's compare
optimistic, and no other check compares the two.

Insertion delay is the latest arrival of the rising edge at a sink, and skew is
the latest minus the earliest. The slew is read at every pin of the walk.
The limit of each clock comes from ``set_max_transition -clock_path`` in the
constraints, and the check fails when a clock has none. It walks ``tck`` too,
for the transition alone, fails on any tree pin over the limit or without a
transition, prints the worst pin of each clock at each corner and writes every
transition to ``CHECKS_DIR/check-insertion/CORNER.slew.txt``. The timer applies
the limit only to ideal clocks, so neither the flow's repair nor sign-off's
electrical check sees it on the built trees. On a database without routes the
check estimates clock wires on Metal4 with the corner's capacitance scale, as
the flow does. It reads the functional constraints. No clock passes a
multiplexer, so the transitions are the same in every mode; run by hand with
the BIST, shift and capture constraints on the release 1.1 clock-tree
database at slow, it wrote the same transitions.

Port timing
-----------

``make port-timing`` is mainly a report: it gives the figures of the integration
notes' port timing table for the database in ``PORT_TIMING_DB`` (default
``build/ctc/final.odb``). ``scripts/port_timing.tcl`` runs once per corner in a session of
its own, reads the corner's Liberty, the functional constraints and the corner's SPEF beside
the database (``final_slow.spef``, ``final.spef`` at typical, ``final_fast.spef``), and
prints lines that begin with ``port_timing:``, also written to
``CHECKS_DIR/port-timing/<corner>.txt``:

- the earliest and latest delay of ``rec_d[15:0]`` with ``rec_frame``, of ``spi_miso`` and
  of ``tdo``, each from the clock edge at the clock's pad pin to the output's pad pin;
- the worst transition at the output pads, ``tdo`` apart;
- the worst setup and hold slack of the TDC inputs and of the SPI inputs, and the setup
  slack of ``tms`` and ``tdi``.

Delays are counted from the edge at the clock pad, after the driving cell that the
constraints put on the clock ports, so they are 0.05 to 0.15 ns shorter than delays counted
from the ideal edge. The report fails on a missing database or SPEF, a SPEF whose
capacitance scale does not match the corner, a net without parasitics other than the 58
nets from the pad cells to the bond pads, a missing port, a port without a path and an
output whose worst path starts at another clock edge than expected. With the record
outputs' ``set_output_delay`` removed from a copy of the constraints it failed with 34 lines
such as ``port_timing: FAIL no max path from the rise edge of clk_bunch to rec_d[0]``.

At the fast corner it also judges hold at every input: the TDC and SPI inputs, ``tms`` and
``tdi`` must each keep at least 0.08 ns, release 1.1's figure. On release 1.2's chip (run 52)
it fails with ``port_timing: FAIL spi inputs hold slack 0.059 ns, below 0.080 ns``.

TopMetal2 spacing
-----------------

``scripts/check_tm2.py`` merges drawn TopMetal2 (GDS layer 134/0) over the
whole hierarchy, so the core ring, the straps and the pad ring are all in it.
Metal fill (134/22) is left out, as in the kit's own deck. The parts wider than
5 um are what survives shrinking by 2.5 um and growing back. The script then
measures the space between wide parts, and from wide parts to the rest of
TopMetal2, and keeps the pairs of facing edges that are closer than 5 um and
project onto each other over more than 50 um. Every violation is printed with
its box in um and written to ``CHECKS_DIR/check-tm2/violations.txt``.

``scripts/tm2_example.py`` draws two TopMetal2 lines, 6 um wide and 60 um
long, at a given space, alone or added to a copy of a layout (``--onto``,
``--at``). You can use it to see the check fail.

Antenna ratios
--------------

``scripts/check_antenna.py`` writes a copy of the kit's antenna deck under
``CHECKS_DIR/check-antenna`` and runs it with KLayout on the GDS, macros
included, on ``ANTENNA_THREADS`` threads (default 4). The kit's deck counts a
net's diode, or a driver's diffusion, for all of its metal once any layer joins
it. The copy makes three changes, each of which must match the kit's deck
exactly once, or the check fails: a layer's area counts only where no diffusion
larger than 0.16 um2 is joined through that layer and those below it, and no
gate passes for a diode alone. So a macro output, which joins its driver on its
Metal2 pin, protects nothing on the Metal1 of the gates that it drives, and a
diode that only a higher metal joins protects nothing below that metal. The
script lists each marked gate once, at the lowest rule that it misses, with its
highest ratio, and fails on any marker, on a report without the seven
cumulative metal rules, and on a run that fails or takes more than two hours.
OpenROAD's ``check_antennas`` judges a macro pin by its LEF figures alone,
without the macro's own wire and gates.

``make test-check-antenna``, part of ``make ci``, writes two small layouts with
``tests/antenna/make_gds.py``: an ``sg13g2_inv_1`` whose input carries a
10 um by 10 um Metal1 plate, and the same with an ``sg13g2_antennanp`` on the
plate. The check must fail the first and pass the second.

Pad ring Liberty
----------------

The kit's dummy pad library holds the pad ring's corner and filler cells, which
no corner view holds, and an untimed copy of every pad cell. Read beside a
corner's pad view, it defines each pad twice. ``scripts/io_ring_lib.py``
writes ``build/ctc/lib/sg13g2_io_ring_cells.lib`` (``make io-ring-lib``), a copy
of the dummy library with only the cells that none of the three corner views
defines: ``sg13g2_Corner`` and the six ``sg13g2_Filler`` cells. It fails when
the corner views hold different cells, when no cell is left, or when its output
does not read back. The sign-off configuration's corners, the clock-insertion
check and the power check read it after the corner's pad view.

Utilization
-----------

``scripts/check_utilization.tcl`` reads the database and sums the area of the
placed standard cells, fill and decap cells left out, and of the macros, over
the core area. It fails when the database cannot be read, when it does not
hold exactly seven macros, when a cell or macro is not placed, or when the
figure is outside 49 % to 60 %. It also counts the spare cells (named
``spare_*``) among the placed standard cells and fails when their share is
outside 1 % to 2 %, the share that the specification plans (Spare cells).

The specification sizes the core for 52 % utilization of the synthesized
cells with their scan flops (1.007 mm2) and the macros (0.944 mm2), and the
floorplan allows 3 points either way. The bound follows from that:

- The lower bound is 49 %, the floorplan's own lowest figure. Cells are only
  added after the floorplan, so a lower figure means a core that was enlarged
  or cells that were lost.
- The upper bound is 60 %. The clock tree, the hold delay cells (about 1,500 in
  the plan), the repair buffers and the antenna diodes are added after the
  floorplan. The 8 points above 52 % let the synthesized cell area grow by
  30 %, about one and a half times what a clock tree and timing repair
  typically add in this kit. Growth beyond that means that the flow was
  repairing a missed target with buffers, and the core should be sized again.

Pending capacitance items
-------------------------

Sign-off keys its capacitance items by mode and corner, not by pin, so the
pending row of ``tdo``'s pad load would also pass any other pin over its
limit as open. ``scripts/check_pending.py``, which ``make signoff`` runs on the
sign-off report, reads every capacitance item of the ``electrical`` check. An
item that did not pass must read ``1 pins over; worst u_pad_tdo/pad``. Any
other pin over, a report without the check or its capacitance items, or an
item that cannot be read fails the check, and with it ``make signoff``.
``make ci`` runs it on one good and two bad reports under ``tests/pending/``.

Spare cells
-----------

``scripts/check_floorplan.tcl``, which ``make ci`` runs on the placed chip,
checks the spare groups besides the floorplan and the scan chains. Each group
must hold exactly the mix of the specification with its tie cells, and each
spare cell must have status ``FIRM`` and be marked dont-touch, with every
input on a tie net of its own group, no tie driving more than eight inputs, no
output connected and no flop replaced by a scan flop. Every placed logic cell
must lie within 160 um of a group's centre. On release 1.2's placed chip, which
has no spares, the three spare items fail.

The spare flops' clock pins are tied low, so the timer lists them as unclocked
registers. ``scripts/setup_report.py`` reads the placement stage's
``check_setup`` report for ``make ci`` and accepts an unclocked-register
block only if every pin in it is a spare flop's clock pin. Any other warning,
or a count that does not match its list, fails it, as a report with one
non-spare pin in the unclocked block does.

Power
-----

``scripts/check_power.py`` gives the chip's power at the typical corner for
the testbench's ``idle``, ``quarter_load`` and ``full_load`` runs. Each figure
is averaged over the part of its run in which the traffic is steady, so the
SPI set-up at the start and the drain of the last records are left out. The
netlist simulations are slow, so the script first finds the windows on the
RTL. It builds the testbench on the RTL with Verilator and runs the three
workloads side by side. Each run must end with ``BENCH PASS`` and print its
window as two ``FIGURE`` lines in ns:

.. list-table::
   :header-rows: 1

   * - Run
     - Figures
     - Window
   * - ``idle``
     - ``idle_from_ns``, ``idle_to_ns``
     - the 800 crossings after the run bit is set and its datapath clear has
       ended
   * - ``quarter_load``
     - ``quarter_load_from_ns``, ``quarter_load_to_ns``
     - from the first hit's crossing plus ``LATENCY``, when records start to
       leave, to the time the last hit is sent
   * - ``full_load``
     - ``full_load_from_ns``, ``full_load_to_ns``
     - as for ``quarter_load``

The testbench prints the start of a load window when it queues the hits,
because the case fixes their crossings in advance. The windows are kept in
``windows.json`` in the output folder. The sign-off command reads the
full-load run over the same window for its own power figure
(``signoff/ctc.toml``, ``[power]``).

The script then writes the netlist of the database with
``scripts/write_netlist.tcl`` and builds the same testbench around it with the
kit's cell and SRAM models. The testbench writes no files, so
``tests/power_dump_tb.sv`` instantiates ``ctc_tb`` and dumps the activity of
every net of ``dut`` into a SAIF file from the start of the window
(``+saif``, ``+from_ns``, ``+to_ns``). The simulator's SAIF writer ignores
``$dumpoff``, so the run stops at the end of the window instead. The script
passes an end 1 ns late, because the testbench prints its times rounded to the
nanosecond and its own ``FIGURE`` line for the end must still appear. When the
window closes, ``power_dump_tb`` prints ``WINDOW PASS`` if the testbench has
counted no error by then. The build traces names with a leading underscore
too, because synthesis names most cell instances that way. A netlist run fails
the check when it prints no ``WINDOW PASS``, when its window differs from the
one printed on the RTL, or when it leaves no SAIF file.

Before the SAIF files are read, the instances that the timer's reader refuses
are removed: the package scope that Verilator adds beside the bench, and the
unnamed primitives inside the cell models. The simulator counts ``T0`` and the
duration from time zero although the dump opened later, so the start of the
window is subtracted from both.

``scripts/check_power.tcl`` reads the database with the typical standard-cell,
pad and SRAM Liberty and ``constraints/ctc_func.sdc``. Parasitics come from the
SPEF of the same name beside the database (``final.spef`` beside
``final.odb``), which must belong to a database with routed wires. A routed
database without a SPEF is extracted with the flow's rules, and a placed one
gets parasitics estimated from placement. The session then reads each SAIF
file, requires activity from it on at least 90 % of the cell outputs (``Q``,
``X``, ``Y``), and sums the power of the standard cells, the macros and the
pads. The share of gated flops is counted in the same database: a flop is
gated when its clock pin is driven by an ``sg13g2_slgcp_1`` output, directly
or through buffers, inverters and delay cells. The macro enables are watched
during the netlist runs by a small module that ``tests/power_dump_tb.sv``
binds into every SRAM model. It counts each rise of ``MEN`` or ``BIST_MEN``
inside the window, and a level that is already high when the window opens.

The check fails when any of the four limits is missed:

- idle standard-cell power at most 15 % of full-load standard-cell power
- quarter-load power of cells and macros together at most 45 % of full load
- at least 90 % of the flops behind a clock gate
- no macro enable raised in the idle window, with all ten macro ports
  watched

Pads are reported but not judged. The kit's SRAM Liberty views (slow, typical
and fast) each give a single energy per clock edge and access kind, whatever the
data, addresses or input slew, so the macro power at the typical corner, and with it
the quarter-load figure, is an estimate, and the script marks it as one. To help you find where
the power goes, the script also prints the power of each workload by kind
(clock tree and gates, registers, logic, macros, pads) and by unit, and the
twelve largest cells of the idle and quarter-load runs.

With ``--analysis-only`` the script reuses the windows, logs and activity of an
earlier run in its output folder and repeats only the power session. Building
the netlist testbench took about 11 minutes with three compile jobs, each
netlist run 2.5 to 3.5 minutes, and the power session about a minute.

Reset from an unknown state
---------------------------

``tests/xprop_tb.sv`` starts the netlist with every flop, latch and memory
unknown, runs all three clocks and holds ``rst_n`` low for 300 ns. Eight
``clk_bunch`` cycles after the release it samples, in the middle of every
``clk_bunch`` cycle, ``rec_d``, ``rec_frame``, ``spi_miso``, the enable of the
``tdo`` pad (with ``tdo`` itself whenever the enable is 1), and the seven
enables (``MEN``, ``WEN``, ``REN``, ``BIST_EN``, ``BIST_MEN``, ``BIST_WEN``,
``BIST_REN``) of each of the ten macro ports. An unknown macro enable would
write or read the memory at random, and often reaches the outputs only much
later. The testbench also resets the TAP, checks that ``tdo`` is released in
Run-Test/Idle, and shifts ``IDCODE`` out, which must read with no unknown bit.
Unknown bits are found by reduction XOR, because Icarus 13 has been seen to
give ``$isunknown`` of a concatenation of nets as true while every bit was
known.

Scan shift
----------

``scripts/scan_chains.py`` traces each chain in the netlist from its input pad
through the scan inputs (``SCD``), and through any buffers and inverters, to the
scan-out multiplexer in front of its output pad. It prints every chain's length
and polarity, and fails on a chain that it cannot follow to its output.
``tests/scan_shift_tb.sv`` holds ``test_mode`` and ``scan_en`` at 1 and
``rst_n`` at 1, runs both main clocks at 20 MHz and drives a pseudo-random bit
into every chain in each cycle. Each output must then give the bit that went in
exactly the chain's length earlier, for 64 cycles beyond the longest chain.

Memory BIST
-----------

``tests/bist_gate_tb.sv`` resets the chip and the TAP, checks the captured
instruction (``0001``) and ``IDCODE`` (``0x1C7C0001``), writes ``MBIST_CTRL``
with start and all seven macros (``0xFF``) and polls ``MBIST_STATUS`` every
110 ``tck`` cycles until ``done``. The fail flags must then be 0. Beside the
chip's own flags the testbench counts the BIST writes and reads at every macro
port: each of the four ring banks, both ports of the two pairing memories and
both ports of the derandomizer must see at least five writes and five reads per
word, as March C- needs. It then clears start.

Results on run 26 (release 1.0)
-------------------------------

``make -k checks`` ran on run 26 within ``make signoff``, in the clean clone that built the
chip of release 1.0, after the whole sign-off run. Each check ran on one thread, one after
another, and all seven took 57 minutes.

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Result
   * - ``check-insertion``
     - ``clk_core``: insertion 3.419 ns, skew 0.470 ns (slow), 2.284 ns and
       0.396 ns (typical), 1.630 ns and 0.342 ns (fast). ``clk_bunch``:
       2.326 ns and 0.325 ns (slow), 1.532 ns and 0.236 ns (typical),
       1.062 ns and 0.182 ns (fast). The arrivals carry the 5 % late derate.
     - PASS at every corner
   * - ``check-tm2``
     - 165 TopMetal2 parts wider than 5 um, no violation
     - PASS
   * - ``check-utilization``
     - 58.2 % (cells 1.245 mm2, macros 0.944 mm2, core 3.758 mm2)
     - PASS
   * - ``check-xprop``
     - 213 samples of the outputs and macro enables, none unknown
     - PASS
   * - ``check-scan``
     - eight chains of 1,348 to 1,403 flops shifted through; four capture
       patterns, 44,558 unload bits compared (338 masked), none wrong; 72
       output strobes, none wrong
     - PASS
   * - ``check-bist``
     - ``done`` 176.5 us after start, no fail flag, all ten ports tested; read
       data bit 5 held at 0 on alternate ports flagged exactly those ports
     - PASS
   * - ``check-power``
     - idle cells 24.1 % of full load, quarter load 45.9 %, 96.8 % of flops
       behind a gate that can close, no macro enabled in the idle window
       (estimates)
     - FAIL on the idle and quarter-load ratios

Results on run 25
-----------------

``make -k checks`` ran on run 25 (the build folder of the clone that built it) after
``make gds``, each check on one thread while the whole sign-off run shared the machine.

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Result
   * - ``check-insertion``
     - ``clk_core``: insertion 3.414 ns, skew 0.482 ns (slow), 2.313 ns and
       0.432 ns (typical), 1.655 ns and 0.368 ns (fast). ``clk_bunch``:
       2.325 ns and 0.322 ns (slow), 1.532 ns and 0.236 ns (typical),
       1.063 ns and 0.182 ns (fast). The arrivals carry the 5 % late derate.
       Every macro port's two clock pins share a net.
     - PASS at every corner
   * - ``check-tm2``
     - 165 TopMetal2 parts wider than 5 um, no violation
     - PASS
   * - ``check-utilization``
     - 58.2 % (cells 1.244 mm2, macros 0.944 mm2, core 3.758 mm2)
     - PASS
   * - ``check-xprop``
     - 213 samples of the outputs and macro enables, none unknown
     - PASS
   * - ``check-scan``
     - eight chains of 1,348 to 1,403 flops shifted through; four capture
       patterns, none of the compared bits wrong; 72 output strobes, none
       wrong
     - PASS
   * - ``check-bist``
     - ``done`` 176.5 us after start, no fail flag, all ten ports tested; read
       data bit 5 held at 0 on alternate ports flagged exactly those ports
     - PASS
   * - ``check-power``
     - idle cells 24.2 % of full load, quarter load 46.0 %, 96.8 % of flops
       behind a gate that can close, no macro enabled in the idle window
       (estimates)
     - FAIL on the idle and quarter-load ratios

The power check also caught a fault of run 24 that no check of its own names: its
quarter- and full-load netlist runs lost and garbled records, because the ECO had shorted
a read-data net of a pairing memory (see ``runs/electrical.rst``). The ECO now stops on a
net with two drivers.

Results on run 21
-----------------

``make -k checks`` ran on run 21 (``build/ctc``) after ``make gds``, each check on one
thread while the whole sign-off run shared the machine.

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Result
   * - ``check-insertion``
     - ``clk_core``: insertion 3.421 ns, skew 0.413 ns (slow), 2.264 ns and
       0.329 ns (typical), 1.627 ns and 0.307 ns (fast). ``clk_bunch``:
       2.207 ns and 0.373 ns (slow), 1.422 ns and 0.237 ns (typical),
       0.982 ns and 0.189 ns (fast). The arrivals carry the 5 % late derate.
       Every macro port's two clock pins share a net.
     - PASS at every corner
   * - ``check-tm2``
     - 165 TopMetal2 parts wider than 5 um, no violation
     - PASS
   * - ``check-utilization``
     - 58.4 % (cells 1.251 mm2, macros 0.944 mm2, core 3.758 mm2)
     - PASS
   * - ``check-xprop``
     - 213 samples of the outputs and macro enables, none unknown
     - PASS
   * - ``check-scan``
     - eight chains of 1,346 to 1,403 flops shifted through; four capture
       patterns, 44,709 unloaded bits compared with the library's
       prediction, 187 masked, none wrong; 72 output strobes, none wrong
     - PASS
   * - ``check-bist``
     - ``done`` 176.5 us after start, no fail flag, all ten ports tested; read
       data bit 5 held at 0 on alternate ports flagged exactly those ports
     - PASS
   * - ``check-power``
     - idle cells 23.6 % of full load, quarter load 45.3 %, 96.9 % of flops
       behind a gate that can close, no macro enabled in the idle window
       (estimates)
     - FAIL on the idle and quarter-load ratios

Results on run 19
-----------------

``make -k checks`` ran on run 19 (``build/ctc``) after ``make gds``, each check on one
thread while the sign-off run shared the machine.

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Result
   * - ``check-insertion``
     - ``clk_core``: insertion 3.442 ns, skew 0.474 ns (slow), 2.295 ns and
       0.358 ns (typical), 1.636 ns and 0.300 ns (fast). ``clk_bunch``:
       2.224 ns and 0.425 ns (slow), 1.426 ns and 0.252 ns (typical),
       0.982 ns and 0.177 ns (fast). The arrivals carry the 5 % late derate.
     - PASS at every corner
   * - ``check-tm2``
     - 165 TopMetal2 parts wider than 5 um, no violation
     - PASS
   * - ``check-utilization``
     - 58.2 % (cells 1.244 mm2, macros 0.944 mm2, core 3.758 mm2)
     - PASS
   * - ``check-xprop``
     - none of the sampled outputs and macro enables unknown
     - PASS
   * - ``check-scan``
     - eight chains shifted through; four capture patterns, 44,709 unloaded
       bits compared with the library's prediction, 187 masked, none wrong;
       72 output strobes, none wrong
     - PASS
   * - ``check-bist``
     - ``done`` 176.5 us after start, no fail flag, all ten ports tested; read
       data bit 5 held at 0 on alternate ports flagged exactly those ports
     - PASS
   * - ``check-power``
     - idle cells 24.9 % of full load, quarter load 46.2 %, 96.9 % of flops
       behind a gate that can close, no macro enabled in the idle window
       (estimates)
     - FAIL on the idle and quarter-load ratios

Results on run 17
-----------------

``make -k checks`` ran on run 17, the routed chip of the RTL freeze
(``build/ctc``), after ``make gds``. ``check-scan`` first stopped after eight
buffers on two chains, where repair had buffered the long wire from a chain's
last flop to its output multiplexer; the tracer now follows up to 64.

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Result
   * - ``check-insertion``
     - ``clk_core``: insertion 4.137 ns, skew 1.372 ns (slow), 2.639 ns and
       0.907 ns (typical), 1.780 ns and 0.641 ns (fast). ``clk_bunch``:
       3.001 ns and 0.530 ns (slow), 1.896 ns and 0.345 ns (typical),
       1.256 ns and 0.230 ns (fast)
     - FAIL on ``clk_core`` at every corner
   * - ``check-tm2``
     - 165 TopMetal2 parts wider than 5 um, no violation
     - PASS
   * - ``check-utilization``
     - 57.7 % (cells 1.226 mm2, macros 0.944 mm2, core 3.758 mm2)
     - PASS
   * - ``check-xprop``
     - 213 samples of the outputs and macro enables, none unknown
     - PASS
   * - ``check-scan``
     - eight chains of 1,346 to 1,403 flops, none inverted, no wrong bit
     - PASS
   * - ``check-bist``
     - ``done`` 176.5 us after start, no fail flag, all ten ports tested
     - PASS
   * - ``check-power``
     - idle cells 24.3 % of full load, quarter load 43.5 %, 96.9 % of flops
       gated, no macro enabled in the idle window (estimates)
     - FAIL on the idle ratio

Results on the first routed chip
--------------------------------

The checks were run on the routed chip of the last pass (``build/pnr``:
``final.odb``, ``final.gds``, ``final.v``) with the command under `Running the
checks`_, each on one thread. Times are wall-clock on a shared machine.

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Result
     - Time
   * - ``check-insertion``
     - ``clk_core``: insertion 3.833 ns, skew 1.220 ns (slow), 2.464 ns and
       0.820 ns (typical), 1.666 ns and 0.583 ns (fast). ``clk_bunch``:
       2.425 ns and 0.587 ns (slow), 1.532 ns and 0.363 ns (typical),
       1.000 ns and 0.224 ns (fast)
     - FAIL at slow and typical (``clk_core``), pass at fast
     - 156 s
   * - ``check-tm2``
     - 165 TopMetal2 parts wider than 5 um, no violation
     - PASS
     - 3 s
   * - ``check-utilization``
     - 57.1 % (cells 1.196 mm2, macros 0.944 mm2, core 3.749 mm2)
     - PASS
     - 2 s
   * - ``check-xprop``
     - 213 samples of the outputs and macro enables, none unknown,
       ``IDCODE`` 0x1C7C0001
     - PASS
     - 8 s
   * - ``check-scan``
     - eight chains of 1,346 to 1,403 flops, none inverted, no wrong bit
     - PASS
     - 93 s
   * - ``check-bist``
     - ``done`` 176.5 us after start, no fail flag, every port tested
     - PASS
     - 77 s

On ``clk_core`` the latest sinks are flops of the pairing units, and the
earliest are the pairing memories' clock pins (2.613 ns at the slow corner),
which the tree clocks early on purpose. The figures include the macro pins,
as the specification's limit does. The worst clock slew is 0.557 ns at the
slow corner, at a buffer that feeds the macro clocks.

An earlier version of the insertion check extracted the wires but never read
the result into the timer, so it timed the tree without wire parasitics. On the
same database it gave 2.492 ns and 0.715 ns for ``clk_core`` at the slow
corner, against 3.833 ns and 1.220 ns with the extracted, corner-scaled
parasitics. The sign-off timing of the same database reports a clock skew of
1.03 ns over the registers alone.

``check-power`` was run on the same database with its ``final.spef``
(``POWER_DB=build/pnr/final.odb``, ``CHECK_THREADS=3``). Its first run failed
on the window of the idle run (last row under `Seen failing`_), so the three
netlist runs were repeated with the window closed 1 ns late and the power
session was run with ``--analysis-only``. That chip was routed
from an earlier RTL, in which the control flops of the pairing units, ring
banks and cluster finder ran on the free clocks, and so did the register
gates of the TDC receivers, settings, holding registers and counters. The
present RTL has so far been checked, in one whole run of the script, only
after its clock tree was built, before routing, with parasitics estimated from
placement.

.. list-table::
   :header-rows: 1

   * - Figure
     - Routed chip, earlier RTL
     - Present RTL, clock tree built, not routed
   * - Idle cells against full-load cells
     - 42.5 % (7.980 of 18.783 mW), FAIL
     - 23.4 % (3.810 of 16.301 mW), FAIL
   * - Quarter load against full load, cells and macros
     - 57.4 %, FAIL
     - 42.5 %, pass
   * - Flops behind a clock gate
     - 95.0 %
     - 96.9 %
   * - Macro enables in the idle window
     - none
     - none
   * - Macro power at full load (estimate)
     - 0.522 mW
     - 0.574 mW
   * - Result
     - ``FAIL 2 limits missed``
     - ``FAIL 1 limits missed``

On the present RTL most of the idle power is in the clock tree and gates
(1.847 mW of 3.810 mW) and the registers (1.149 mW). What still runs in an
idle frame is listed in the Lazurite-CTC specification, Clock gating. Neither
column is a sign-off figure.

Seen failing
------------

Each check was run once on an input made bad on purpose, built from the routed
chip's files under ``build/checks-bad/``.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - ``check-insertion``
     - ``final.odb`` with the two buffers above the clock pin of
       ``u_core.cluster_limit[1]`` (a ``clk_bunch`` register) swapped for
       ``sg13g2_dlygate4sd3_1`` and their nets routed again
     - ``clk_bunch corner slow insertion 2.899 ns ... at
       u_core.cluster_limit[1]``, ``FAIL clk_bunch skew 1.044 ns over 0.6 ns``,
       and ``FAIL clk_bunch skew 0.651 ns over 0.6 ns`` at the typical corner
   * - ``check-insertion``
     - the same swap of one buffer, with its two nets left as they were
       routed for the old cell
     - ``clk_bunch net driven by clkbuf_1_1__f_...gclk/X has no parasitics``,
       ``FAIL 2 clock nets without parasitics``
   * - ``check-insertion``
     - ``final.odb`` as it is
     - ``FAIL clk_core insertion 3.833 ns over 3.5 ns at 607 sinks`` and
       ``FAIL clk_core skew 1.220 ns over 0.6 ns`` at the slow corner
   * - ``check-insertion``
     - run 19's ``final.odb``, whose routed re-balancing buffered each macro
       clock pin on its own
     - ``FAIL u_core.u_derand.u_ram.u_macro A_CLK and A_BIST_CLK are on
       different nets`` and eight more ports, ``FAIL corner fast, 9 problems``
   * - ``check-tm2``
     - ``final.gds`` with two TopMetal2 lines 6 um wide and 4 um apart over
       60 um added at (300, 2320) um (``scripts/tm2_example.py --onto``)
     - ``violation at 306.000 2320.000 310.000 2380.000 space 4.000 um``,
       ``FAIL 1 TM2.bR violations``. The same pair alone at 5 um passes.
   * - ``check_pending.py``
     - ``tests/pending/open_data_net.json``, a capacitance item with
       ``u_pad_tdo/pad`` and ``wire30284/X`` over and one with
       ``wire30284/X`` alone
     - ``has 2 pins over, worst u_pad_tdo/pad``, ``has 1 pins over, worst
       wire30284/X``, ``FAIL 2 capacitance items hold a pin that the pending
       list does not cover``
   * - ``check_pending.py``
     - ``tests/pending/no_electrical.json``, a report without the
       ``electrical`` check
     - ``FAIL tests/pending/no_electrical.json holds no electrical check``
   * - ``check-antenna``
     - ``bad.gds`` of ``make test-check-antenna``: an ``sg13g2_inv_1`` with
       a 10 um by 10 um Metal1 plate on its input and no diode
     - ``Ant.b_Metal1: 2 markers`` and the same on each layer above,
       ``first missed Ant.b_Metal1, ratio 417`` on both gate stripes,
       ``FAIL 14 antenna markers on 2 gates``; ``good.gds``, with a diode on
       the plate, passes with 0 markers
   * - ``io_ring_lib.py``
     - the dummy library given as its own corner view, and as a fourth corner
       view beside the slow one
     - ``FAIL every cell of ... sg13g2_io_dummy.lib is in the corner views``,
       ``FAIL the corner views hold different cells``
   * - ``check-utilization``
     - the first 20 MB of ``final.odb``
     - ``FAIL cannot read ... ORD-0054``
   * - ``check-utilization``
     - ``final.odb`` with 4,000 placed ``sg13g2_buf_16`` added
     - ``utilization 61.9 %``, ``FAIL utilization 61.9 % outside 49 % to
       60 %``
   * - ``check-xprop``
     - ``final.v`` with ``RESET_B`` of the run bit
       (``u_core.u_regs.run``) tied to 1
     - from 502 ns ``macro port enables unknown, ports 0100001111``, from
       602 ns ``rec_d`` and ``rec_frame`` unknown, ``422 unknown``, ``FAIL``
   * - ``check-scan``
     - ``final.v`` with ``SCD`` of the 700th flop of chain 3 tied to 0
     - ``FAIL chain 3 after 699 flops: net u_core.u_pair1.take_time[13] leads
       to nothing``, ``FAIL 1 chains could not be traced``
   * - ``check-scan``
     - ``final.v`` with ``CLK`` of the 500th flop of chain 5 tied to 0
     - ``chain 5: 121 bits checked, 121 wrong``, ``FAIL 1 chains``
   * - ``check-bist``
     - ``final.v`` with ``B_BIST_REN`` of the derandomizer macro tied to 0
     - ``fail flags x000000000``, ``derandomizer port B: 2560 BIST writes and
       0 reads``, ``FAIL 2 checks``
   * - ``check-power``
     - activity of an earlier build without ``--trace-underscore``, which
       misses most combinational cells, read with ``--analysis-only``
     - ``idle activity on 18029 of 50511 cell outputs (35.7 %)``, ``FAIL``
   * - ``check-power``
     - the ``quarter_load`` log given as the idle run's, with
       ``--analysis-only``
     - every macro port ``enabled ... in the idle run``, ``FAIL``
   * - ``check-power``
     - ``build/pnr/final.odb`` as it is, with its ``final.spef``
     - ``idle cells / full-load cells 42.5 %  at most 15 %  FAIL``,
       ``quarter / full load, cells and macros* 57.4 %  at most 45 %  FAIL``,
       ``FAIL 2 limits missed``
   * - ``check-power``
     - ``POWER_DB`` naming a database that does not exist
     - ``FAIL build/power/missing.odb does not exist``
   * - ``check-power``
     - ``--analysis-only`` on an empty output folder
     - ``FAIL no windows in ...``
   * - ``check-power``
     - netlist runs whose window closed exactly at the printed end, before the
       testbench printed ``idle_to_ns``
     - ``FAIL the idle run prints the window (34008, None) on the netlist and
       (34008, 53955) on the RTL``

The first two ``check-power`` rows were run on the placed database, before the
clock tree existed, with an earlier version of the script that averaged over
whole runs and watched the macro enables from 20 us on. The last row led to
closing each window 1 ns late. The macro-enable limit has not been seen to fail
with the present script.
