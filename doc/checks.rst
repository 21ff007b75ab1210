Design checks
=============

The sign-off command checks timing, layout, DRC, LVS and the testbench on the
netlists. The chip has further targets that it does not measure, and the
scripts described here measure them: clock insertion delay and skew, the
TopMetal2 spacing rule TM2.bR, idle and quarter-load power, clock gating and
idle macro enables, and three simulations of the final netlist (reset from an
unknown state, scan shift and memory BIST). Each check prints its progress,
ends with a ``PASS`` or ``FAIL`` line and exits with a non-zero status when it
fails. A check whose input is missing, or whose tool cannot run, fails.

Running the checks
------------------

``make checks`` runs all six, and ``make -k checks`` goes on past a failed one.
Each check is also a target of its own, and
reads the final layout by default. You can point a check at another file with
its variable, for example ``make check-insertion INSERTION_DB=build/ctc/cts.odb``.
Output goes to ``build/checks/<target>/``.

.. list-table::
   :header-rows: 1

   * - Target
     - Variable
     - Default input
     - Tools
   * - ``check-insertion``
     - ``INSERTION_DB``
     - ``build/ctc/final.odb``
     - OpenROAD (OpenSTA), one session per corner
   * - ``check-tm2``
     - ``TM2_GDS``
     - ``build/ctc/final.gds``
     - KLayout Python module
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

The simulation checks take a Verilog netlist or a database. From a database
they first write its netlist with ``scripts/write_netlist.tcl``, which leaves
out fill, decap and antenna cells. ``CHECK_THREADS`` (default 2) sets the
compile jobs of the power bench and how many of its runs go side by side. Every
OpenROAD session runs on one thread.

The Icarus simulations use the kit's cell, pad and SRAM Verilog models as
``scripts/sim_models.py`` prepares them under ``build/checks/``: the
``specify`` blocks, which Icarus cannot read, are removed, and every flop and
latch output gets 0.1 ns of delay. The clock tree has no delay in these
simulations, so without that delay a flop behind more clock buffers or a clock
gate than its neighbour would capture the neighbour's new value.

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
   * - Idle standard-cell power against full-load standard-cell power, typical
       corner
     - at most 15 %
     - the chip's power targets (see below)
   * - Quarter-load power of cells and macros against full load
     - at most 45 %
     - the chip's power targets (see below)
   * - Flops behind a clock gate
     - at least 90 %
     - Lazurite-CTC specification, Clock gating
   * - Macro enables (``MEN``, ``BIST_MEN`` of every port) in the idle run
       after it has settled
     - never 1
     - Lazurite-CTC specification, Units, Ring bank
   * - Control outputs after the chip reset, from an all-X start
     - never unknown
     - Lazurite-CTC specification, Resets
   * - Scan chains
     - eight chains shift their pattern out after their length
     - Lazurite-CTC specification, Test, and :doc:`interface`, Pads
   * - Memory BIST
     - ``done`` with no fail flag, every macro port tested
     - :doc:`interface`, Test access port

The idle and quarter-load limits are the chip's power targets. The
specification's Power section does not state them yet.

Clock insertion
---------------

``scripts/check_insertion.tcl`` reads the database with the corner's Liberty:
the standard cells, the pad library (read before and after
``sg13g2_io_dummy.lib``, which alone holds the corner cell) and the SRAM
libraries, whose fast corner is ``fast_1p32V_m55C``. It reads
``constraints/ctc_func.sdc`` with the clocks propagated. Parasitics are
extracted with the flow's RC rules when the database has routed wires, and
estimated from placement otherwise. Both use nominal RC at every corner, so the
slow corner's figures are slightly optimistic against a maximum-RC extraction. The script walks each clock from the core
side of its pad through buffers, inverters, delay cells and clock gates, and
takes the arrival of the rising edge at every flop and macro clock pin that it
reaches. Insertion delay is the latest arrival, and skew is the latest minus the
earliest. The slew is read at every pin of the walk.

A database without a buffer between a clock pad and its sinks has no clock
tree, and the check stops there. Today the constraints set no clock-path
transition limit, so the slew is reported only.

TopMetal2 spacing
-----------------

``scripts/check_tm2.py`` merges drawn TopMetal2 (GDS layer 134/0) over the
whole hierarchy. Metal fill (134/22) is left out, as in the kit's own deck. The parts wider than 5 um are what survives shrinking by 2.5 um and
growing back. It then measures the space between wide parts, and from wide
parts to the rest of TopMetal2, and keeps the pairs of facing edges that are
closer than 5 um and project onto each other over more than 50 um. Every
violation is printed with its box in um and written to
``build/checks/check-tm2/violations.txt``.

Power
-----

``scripts/check_power.py`` writes the netlist of the database and builds the
chip testbench around it with Verilator, using the kit's cell and SRAM models.
The testbench writes no files, so ``tests/power_dump_tb.sv`` instantiates
``ctc_tb`` and dumps the activity of every net of ``dut`` into a SAIF file. The
build traces names with a leading underscore too, because synthesis names most
cell instances that way. The ``idle``, ``quarter_load`` and ``full_load`` runs
are run side by side and must each end with ``BENCH PASS``. Before the SAIF
files are read, the instances that the timer's reader refuses are removed: the
package scope that Verilator adds beside the bench, and the unnamed primitives
inside the cell models. ``scripts/check_power.tcl`` then reads the database at
the typical corner and each SAIF file, requires activity from the file on at
least 90 % of the cell outputs (``Q``, ``X``, ``Y``), and sums the power of the
standard cells, the macros and the pads. The figures are averages over the
whole run. With ``--analysis-only`` the script reuses the activity of an
earlier run in its output folder. The SRAM
Liberty exists at the typical corner only as the kit ships it, so the macro
figures are printed as estimates.

The clock gating share is counted from the netlist: a flop is gated when its
clock pin is driven by an ``sg13g2_slgcp_1`` output, directly or through
buffers, inverters and delay cells. The macro enables are watched during the
simulation by a small module bound into every SRAM model. In the idle run, no
``MEN`` or ``BIST_MEN`` pin may rise after 20 us, by which time the run's
settings and its datapath clear are done (``--settle-ns`` changes it).

Reset from an unknown state
---------------------------

``tests/xprop_tb.sv`` starts the netlist with every flop, latch and memory
unknown, runs all three clocks and holds ``rst_n`` low for 300 ns. Eight
``clk_bunch`` cycles after the release it samples ``rec_d``, ``rec_frame`` and
``spi_miso`` in the middle of every ``clk_bunch`` cycle, and the enable of the
``tdo`` pad with ``tdo`` itself whenever the enable is 1. It also resets the
TAP, checks that ``tdo`` is released in Run-Test/Idle, and shifts ``IDCODE``
out, which must read with no unknown bit. Unknown bits are found by reduction
XOR, because Icarus 13 has been seen to give ``$isunknown`` of a concatenation
of nets as true while every bit was known.

Scan shift
----------

``scripts/scan_chains.py`` traces each chain in the netlist from its input pad
through the scan inputs (``SCD``), and through any buffers and inverters, to the
scan-out multiplexer in front of its output pad. It prints every chain's length
and polarity. ``tests/scan_shift_tb.sv`` holds ``test_mode`` and ``scan_en`` at
1 and ``rst_n`` at 1, runs both main clocks at 20 MHz and drives a
pseudo-random bit into every chain in each cycle. Each output must then give
the bit that went in exactly the chain's length earlier, for 64 cycles beyond
the longest chain.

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

Seen failing
------------

Each check was run once on an input made bad on purpose.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - ``check-insertion``
     - ``INSERTION_DB=build/ctc/place.odb``, which has no clock tree
     - ``FAIL clk_core has no clock tree`` at each corner
   * - ``check-tm2``
     - two TopMetal2 lines, 6 um wide and 4 um apart over 60 um, written by
       ``scripts/tm2_example.py build/checks/tm2/bad.gds``
     - ``violation at 6.000 0.000 10.000 60.000 space 4.000 um``, ``FAIL``
   * - ``check-xprop``
     - the netlist of ``place.odb`` with every ``RESET_B`` pin tied to 1
       (``sed "s/\.RESET_B([^)]*)/.RESET_B(1'b1)/"``)
     - ``rec_d`` and ``rec_frame`` unknown, ``IDCODE`` unknown, ``FAIL``
   * - ``check-scan``
     - the netlist of ``place.odb`` with the ``SCE`` pin of one flop of chain
       7 tied to 0
     - ``chain 7: 64 bits checked, 36 wrong``, ``FAIL 1 chains``
   * - ``check-insertion``
     - a tree built by plain ``clock_tree_synthesis`` on ``place.odb`` in a
       scratch run, without the flow's balancing
     - slow corner: ``clk_core`` insertion 4.139 ns, skew 2.367 ns,
       ``clk_bunch`` skew 1.264 ns, ``FAIL`` at every corner
   * - ``check-insertion``
     - the same tree, with ``set_max_transition 0.5 -clock_path [all_clocks]``
       added to a copy of the constraints (``CHECK_SDC``)
     - fast corner: ``clk_core slew over 0.5 ns at 2 tree pins``, and the
       same on ``clk_bunch``
   * - ``check-bist``
     - the netlist of ``place.odb`` with ``A_BIST_WEN`` of ring bank 2 tied
       to 0
     - fail flag of ring bank 2 unknown, ``ring bank 2: 0 BIST writes``,
       ``FAIL 2 checks``
   * - ``check-power``
     - activity of an earlier build without ``--trace-underscore``, which
       misses most combinational cells, read with ``--analysis-only``
     - ``idle activity on 18029 of 50511 cell outputs (35.7 %)``, ``FAIL``
   * - ``check-power``
     - the ``quarter_load`` log given as the idle run's, with
       ``--analysis-only``
     - every macro port ``enabled ... in the idle run``, ``FAIL``

Runs so far
-----------

The clock tree, routing and GDS were not built when these scripts were
written, so each check was developed on what existed then.

.. list-table::
   :header-rows: 1

   * - Check
     - Input
     - Result
   * - ``check-insertion``
     - ``build/ctc/place.odb``
     - fails as it must, with no clock tree. Waits for ``cts.odb`` or
       ``final.odb``.
   * - ``check-tm2``
     - GDS streamed from ``build/ctc/place.def`` with the kit's LEF files
     - PASS, 148 TopMetal2 parts wider than 5 um. Waits for
       ``final.gds``.
   * - ``check-xprop``
     - netlist of ``build/ctc/place.odb``, and ``build/ctc/synth.v``
     - PASS on both, 213 samples, ``IDCODE`` 0x1C7C0001
   * - ``check-scan``
     - netlist of ``build/ctc/place.odb`` (stitched)
     - PASS, chains of 1,337 to 1,401 flops
   * - ``check-bist``
     - netlist of ``build/ctc/place.odb``
     - PASS, done 176.5 us after start, every port tested
   * - ``check-power``
     - netlist of ``build/ctc/place.odb``, placement parasitics, no clock
       tree
     - FAIL, see below

The power figures on ``place.odb`` are below. They have no clock tree, so
they show the method rather than the chip. Each run took about 12 minutes on
one thread, and all three passed the testbench on the netlist.

.. list-table::
   :header-rows: 1

   * - Workload
     - Cells (mW)
     - Macros (mW, estimate)
     - Pads (mW)
   * - ``idle``
     - 4.100
     - 0.011
     - 0.388
   * - ``quarter_load``
     - 4.299
     - 0.016
     - 1.206
   * - ``full_load``
     - 5.014
     - 0.033
     - 3.181

.. list-table::
   :header-rows: 1

   * - Figure
     - Measured
     - Limit
     - Result
   * - idle cells against full-load cells
     - 81.8 %
     - at most 15 %
     - FAIL
   * - quarter load against full load, cells and macros
     - 85.5 %
     - at most 45 %
     - FAIL
   * - flops behind a clock gate
     - 95.0 % (10,354 of 10,897)
     - at least 90 %
     - pass
   * - macro enables in the idle run after 20 us
     - none
     - none
     - pass

In the idle run, sequential internal power is 2.63 mW of the 4.50 mW total,
against 2.94 mW at full load. A gated flop whose gate stays closed costs only
its leakage, so this power comes from the roughly 630 flops whose clock runs
above 10 MHz in idle (543 flops are behind no gate). The full-load run adds
little activity on top of that, so the ratio stays high.
