Antenna protection at the macros and the pad ring's Liberty
==========================================================

Runs 68 to 70 build the chip with diodes at the SRAM macros' pins (specification,
Antennas) and judge it with the pad ring's Liberty that defines each cell once
(design checks, Pad ring Liberty). All three ran in a clean clone under
``/var/cache`` on eight threads, with ``make signoff THREADS=8 SIGNOFF_JOBS=8
CHECK_JOBS=2 SIGNOFF_ARGS=--record``.

What was wrong
--------------

- The layout of commit ``2f60b01`` breaks the kit's cumulative antenna rule at
  ``u_core.u_ring3.u_ram.u_macro/A_ADDR[6]`` (net ``net17572``): 229 on Metal3
  against 200, when a driver or diode counts only from the metal that joins it
  and the metal and gates inside the macro are counted. The kit's own antenna
  deck counts a diffusion for all of a net's metal once any layer joins it, and
  OpenROAD's ``check_antennas`` sees no metal or gate inside a macro, so
  neither sign-off nor the flow showed it. ``make check-antenna`` was not run
  on that layout.
- Sign-off read the kit's dummy pad library between two copies of each
  corner's pad view, so the seven pad cells of the layout
  (``sg13g2_IOPadIn``, ``sg13g2_IOPadIOVdd``, ``sg13g2_IOPadIOVss``,
  ``sg13g2_IOPadOut16mA``, ``sg13g2_IOPadTriOut16mA``, ``sg13g2_IOPadVdd``
  and ``sg13g2_IOPadVss``) were defined twice at each corner, once without timing. The
  clock-insertion and power checks read the same three files.

Run 68: the repairs' utilization cap
------------------------------------

The first build (commit ``bca6e7a``) made synthesis, floorplan, placement and
the clock tree from an empty build folder; these stages are the same in runs
69 and 70, whose flow changes start at global route. Synthesis gave 47,203
cells, as in run 64. The clock-tree stage ended at -0.170 ns of setup at slow
and 0.048 ns of hold at fast, with 58.9 % utilization.

Global route put a diode at each of the 2,064 macro inputs and at each of the
795 gate inputs that macro outputs drive, as far as no diode of the net stood
within 10 um: 2,859 diodes, 0.41 points of utilization. Its first hold repair
stopped on the 59.5 % cap (``RSZ-0025 max utilization reached``), which the
stage takes as an error.

Run 69: diodes looked for within a reach
----------------------------------------

1,038 of the macro inputs are driven by a tie cell of their own. Commit
``0df4a79`` moves such a tie beside its pin instead of adding a diode, since
the tie's output diffusion (0.39 um2) protects the pin as a diode does, and
raised the cap to 59.75 %. Global route added 1,583 diodes and moved 1,033
ties, and repaired setup to -0.182 ns. Its second call, meant for the pins
whose nets the repairs had split, then found no diode within its 20 um reach
for most pins and added 1,060 diodes and moved 1,023 ties again: the legalizer
had put the cells 15 to 93 um from their pins (median 56 um), since the rows in
front of a macro's pin edge are full. Setup fell to -0.326 ns and utilization
reached 59.7 %. The run was stopped at the start of detailed routing.

Commit ``b6312f8`` counts each net's diodes against its protected pins
instead, moves ties only before the first global route, gives each gate that a
macro output drives its own diode, and sets the cap at 59.85 %.

Run 70: the chip with the diodes
--------------------------------

Global route (commit ``b6312f8``, on run 68's clock tree) added 2,202 diodes
and moved 1,038 ties before routing; after its six repair rounds it added 182
diodes where a repair buffer had split a protected net, and
``repair_antennas`` added 84. Setup on the global routes was -0.290 ns at
slow (run 64: -0.297 ns), hold 0.051 ns at fast, ``clk_core`` skew 0.661 ns.

Detailed routing (1,093 s) ended with no router marker and no net that
``check_antennas`` flags, after one antenna round. The first ECO round (972 s)
buffered 96 macro inputs driven from the far side of their macro and added 162
diodes where its buffers had split a protected net, and ended at 0.051 ns of
setup at slow and 0.047 ns of hold at fast. The second round (709 s) added 54
diodes and ended at 0.061 ns and 0.051 ns. The final chip holds 2,695 antenna
diodes (the flow's final report). On eight threads global route took 522 s,
the GDS 181 s and the metal fill 239 s.

Sign-off and own checks of run 70
---------------------------------

The sign-off run, with ``--record``, ended ``SIGNOFF FAIL ctc (not signed
off): 27 passed; failed: electrical``. DRC passed its 3 items (4,385 s), LVS
its 27, ``antenna`` and ``corners`` (24 of 24, with the pad ring's Liberty)
passed, setup 0.061 ns at slow and hold 0.051 ns at fast in every mode, IR
drop 0.14 % (1.72 mV), power 35.34 mW. The electrical check failed 16 of its
37 items:

- the 12 capacitance items of ``u_pad_tdo/pad`` (10.25 pF against the 10 pF
  tables), which the pending list covers (``check_pending.py`` passed);
- the four slew items at slow, one in each mode, on 15 pins, all
  data inputs of ring bank 1's BIST port: ``A_BIST_DIN[17]`` and
  ``A_BIST_DIN[19]`` at 0.664 ns against 0.595 ns at worst. Net ``net30634``
  is driven by ``fanout30635``, an ``sg13g2_buf_1`` 72 um below the pins and
  97 to 120 um to their side, and carries five macro pins and their five diodes; the diodes stand
  40 to 60 um from the pins, so the net's wire grew with them. The flow's
  repairs did not size the buffer up: its final report still counts 34 slew
  violations by the flow's own limits. This miss is not pending; it needs a
  new build with the driver of such nets repaired after the diodes are in.

The own checks: ``check-antenna`` passed, 0 markers on the GDS in 1,331 s on
four threads; ``check-utilization`` failed at 60.0 % (60.03 %: 1,312,009 um2
of standard cells and 943,593 um2 of macros over 3,757,588 um2 of core) against
its bound of 60 %, with 1,245 spare cells, 1.81 %. ``check-insertion`` passed:
``clk_core`` 3.361 ns and 0.543 ns skew at slow, ``clk_bunch`` 2.518 ns and
0.393 ns, worst tree slew 0.279 ns. ``check-power`` passed (idle 13.8 % of
full load, quarter load 42.3 %, an estimate, 98.3 % of flops gated, no macro
enabled in the idle window), and so did ``check-tm2``, ``check-xprop``,
``check-scan``, ``check-bist``, ``make port-timing`` (hold at fast: TDC
1.220 ns, SPI 0.112 ns) and the 14 hand-off views. ``make signoff`` therefore
ended in failure.
