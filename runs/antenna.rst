Antenna protection at the macros and the pad ring's Liberty
==========================================================

Runs 68 to 70 build the chip with diodes at the SRAM macros' pins (specification,
Antennas) and judge it with the pad ring's Liberty that defines each cell once
(:doc:`../doc/checks`, Pad ring Liberty). All three ran in a clean clone under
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
