# Lazurite-CTC

The Lazurite-CTC is the RPC cluster and timing concentrator of a muon-chamber
front-end board, built in IHP SG13G2. Four TDC chips read a 64-strip RPC panel
at both strip ends. The chip pairs the two ends of each strip into a hit time
and an along-strip position, holds the pairs in a ring of crossings until the
trigger latency has passed, joins adjacent strips into clusters, and sends one
crossing-tagged 32-bit record per cluster to the trigger FPGA. It is one flat
level: 74 pads around a core of standard cells and seven SRAM macros, with a
120.24 MHz core clock, a 40.08 MHz bunch clock and a 10 MHz TAP.

![Routed chip](doc/layout.png)

The picture shows the routed chip of `main`, run 72's layout (2,701 um square; `make
signoff` draws it from the final database): the derandomizer at the top, the
two rows of ring banks with the cluster finder in the channel between them,
the pairing memories at the bottom, the spare-cell groups boxed in red, and the
pad ring.

## Status

**The chip of `main` is built as run 72**: `make signoff THREADS=8
SIGNOFF_JOBS=8 CHECK_JOBS=2 SIGNOFF_ARGS=--record` in a clean clone of commit
`b512529` (`runs/diode_loads.rst`). Its stages up to the second post-route
ECO round are run 71's (`3639234`), found unchanged by make's content stamps,
and run 71's synthesis, floorplan, placement and clock tree are run 68's from
an empty build folder (`runs/antenna.rst`). Later commits change documents and
records only. `make signoff` ended `make: signoff passed`, with the 14
views. It is run 64's RTL and flow with an antenna diode at each SRAM macro
input and beside each gate that a macro output drives, or the input's
own tie cell moved beside the pin; macro input nets whose pins and diodes
would pass the fanout limit split into groups of four behind a buffer; a
repair of slew, capacitance and fanout after each protection; and an antenna
ECO stage that puts a buffer beside ring bank 0's `A_ADDR[2]` (specification,
Antennas). Sign-off, the clock-insertion check and the power check read the
pad ring's corner and filler cells from a Liberty of their own, so that no
cell is defined twice at a corner (design checks, Pad ring Liberty). It is not
a release, and it is **not signed off**:

The sign-off run ended `SIGNOFF OPEN ctc (not signed off): 27 passed; open:
electrical`. Of the 37 electrical items, the 12 capacitance items of
`u_pad_tdo/pad` are open and pending as before (`check_pending.py` passed),
and the other 25, every slew item among them, passed. DRC (3 of 3), LVS (27 of
27), antenna, corners (24 of 24), slack (78 of 78) and every other check
passed. Every own check passed, among them `check-antenna`, the strict antenna
check on the GDS with the macros' metal and gates (no marker), and
`check-utilization` (59.9 %); `make port-timing` passed.

Release 1.3, planned as the next base with closure before the post-route ECO
and more clock margin, has not been made, and its targets are not judged
here; `runs/release_1_3.rst` holds its trial runs 53 to 62.

**Release 1.2 is the chip of commit `99d1a3f`, built as run 52**, release
1.1 with a hit mask for each TDC channel made as an ECO on release 1.1's
routed chip ([release notes](doc/release_notes.rst), `runs/eco1.rst`). Both
of its sign-off runs end open on `tdo` alone. It stays buildable from its
commit: `git checkout 99d1a3f`, then `make signoff THREADS=8 SIGNOFF_JOBS=8
CHECK_JOBS=2 SIGNOFF_ARGS= ECO_SIGNOFF_ARGS=--record` from an empty build
folder (about 4 h 15 min on eight threads). The ECO's first stage, patches,
configuration and make targets are in that commit, and the stages in
`eco/scripts/` that `main` keeps run with them there. **Release 1.1** is the
chip of commit `5449ee5` (run 38), and release 1.0 that of `3afad3c` (run
26); the release notes give their figures.

The pending list `signoff/pending` holds two rows. Sign-off keys its
capacitance items by mode and corner, not by pin, so the row of `tdo`'s pad
load covers every pin over its capacitance limit; `make signoff` therefore
fails when any pin but `u_pad_tdo/pad` is over (`scripts/check_pending.py`).
The row `floorplan:utilization` is the project's own: the floorplan check
(`make check-floorplan`, run by `make ci`) prints the utilization of the
placed chip, 55.4 % in runs 64 and 68 against 52 % within 3 points, as open with its cause, and
fails on any other miss.

The table gives run 72's figures, from its sign-off run and its own checks,
beside release 1.2's from run 52.

| Target | Limit | `main`, run 72 | Release 1.2, run 52 |
|---|---|---|---|
| Standard cells | planned 31,000; corrected estimate 45,300 (ceiling 62,000) | 47,203 at synthesis (46,122 without buffers and ties; sign-off counts 47,261 and 46,123 logic cells); 68,263 placed without fill, 2,311 of them antenna diodes | 46,410 at synthesis of the patched RTL and a 607-cell patch; 64,338 placed without fill |
| Clusters per crossing | 2 to 6, nearest 31,000 cells | 2 | 2 |
| TDC hit rate | at most 9 core cycles per hit | 9 | 9 |
| Readout, flag check to derandomizer write | at most 10 core cycles | 6 | 6 |
| Readout at `clk_core` 1 % below three times `clk_bunch` | no record lost | 3,000 of 3,000 records, 7 to 8 crossings after crossing + `LATENCY` (`readout_lag`) | not run; the same readout on `bfeea16` loses 1,793 of 3,000 |
| Bench runs | all pass, RTL and netlists | every run on the RTL, `readout_lag` in the clock-ratio run; 24 of 24 gate-level runs | every run; 24 of 24 gate-level runs |
| Coverage | 90 % of lines and branches | 99.8 % of lines, 99.5 % of branches | 99.8 % of lines, 99.5 % of branches |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20 (90 % and 90 %) | 26 of 30, 18 of 20 |
| Die | 7,296,000 um2 at most, square | 2,701 um square (7,295,401 um2), the outline frozen with the RTL | the same |
| Utilization | 52 % within 3 points at placement (floorplan check) | 55.4 % placed, open under `floorplan:utilization`; 59.9 % final (utilization check, bound 60 %) | 58.7 % final |
| Spare cells | 1 % to 2 % of the placed cells | 1,245 in 83 groups, 1.82 % of the placed cells | none |
| Scan chains | eight, six on `clk_core`, two on `clk_bunch` | eight of 1,352 to 1,469 flops, shifted through with four capture patterns, 0 wrong bits | eight of 1,349 to 1,469 flops |
| Setup at sign-off | no negative slack | 0.034 ns at slow, every mode (78 of 78 items) | 0.143 ns at slow |
| Hold at sign-off | no negative slack | 0.020 ns at fast, every mode | 0.050 ns at fast |
| Clock insertion, skew (`clk_core`) | 3.5 ns, 0.6 ns at every corner | 3.208 ns and 0.463 ns at slow; 2.061/0.324 ns at typical, 1.397/0.240 ns at fast | 3.427 ns and 0.537 ns at slow |
| Clock insertion, skew (`clk_bunch`) | 3.5 ns, 0.6 ns at every corner | 2.515 ns and 0.409 ns at slow; skew 0.192 ns at fast | 2.592 ns and 0.453 ns at slow |
| Clock tree transition | 0.35 ns on every tree pin, every corner | 0.274 ns at worst, at slow | 0.255 ns at slow |
| Routing | no overflow, no marker, no signal above Metal5 | 0, 0; no wire on TopMetal1 or TopMetal2 | 0, 0; no wire on TopMetal1 or TopMetal2 |
| Electrical | Liberty and SDC limits | `tdo` 10.25 pF against 10 pF tables (pending); every slew item passes | `tdo` alone |
| Idle cell power | 15 % of full load, 2.71 mW | 13.8 % (2.485 of 18.018 mW), spares included | 14.3 % (2.532 of 17.707 mW) |
| Quarter-load power, cells and macros | 45 % of full load | 42.2 % (estimate) | 41.9 % (estimate) |
| Gated flops | at least 90 % | 98.3 % (10,937 of 11,122 flops; the 166 spare flops, clocks tied low, left out) | 98.3 % |
| Macro enabled in an idle crossing | never | none in the idle window | none |
| Static IR drop | 2 % at 1.25 times full load | 0.15 % (1.75 mV) | 0.15 % (1.74 mV) |
| DRC, LVS | no marker, clean | no marker (3 of 3 items); LVS clean (27 of 27) | no marker; LVS clean |
| Antenna, with the macros' metal and gates and a diode counted from the metal that joins it | kit's limits (200 for metal, 20 for vias) | no marker (`check-antenna`, 1,321 s) | not measured |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um wide | no violation | no violation |
| Four-state reset | no control output unknown | none unknown after reset (213 samples) | none unknown |
| Memory BIST on the netlist | all seven macros, both ports | all ten macro ports pass; injected faults flagged on their own ports | all ten macro ports pass |
| Port timing | hold at every input at fast | every input at fast: TDC 1.229 ns, SPI 0.112 ns | SPI input hold 0.04 ns |

Power rests on the kit's Liberty views of the SRAMs, so the macro figures are
estimates. The level is flat, so sign-off's timing is its flat timing.

## Building and testing

The test command is `make ci`. It checks the reference model and its cases,
the pending-capacitance check on a good and two bad reports, the strict
antenna check on a generated gate with and without a diode, runs the sign-off
command's function checks (lock, design, bench, coverage, mutants), runs the
flow through placement with its floorplan, spare-cell and constraint checks,
and runs the early sign-off on the placed database. A clean clone of
`55a5daa` passed it in 23 minutes; later commits change documents only.

| Command | What it does |
|---|---|
| `make ci` | the continuous-integration checks above |
| `make synth`, `floorplan`, `scan`, `pdn`, `place` | the flow stages through placement, each with a database in `build/ctc/` |
| `make cts`, `grt`, `route`, `eco1`, `eco`, `pin_eco`, `final`, `gds` | clock tree, global and detailed routing, the two rounds of the timing ECO on the routed chip, the antenna ECO at the listed macro pins, fill, final database and GDS |
| `make signoff` | everything from an empty build folder to GDS, the whole sign-off run, the own checks and the hand-off views |
| `make views`, `make pads`, `make spare-map` | the hand-off views of the final database with their read-back, the generated pad list `doc/pads.rst` and spare-cell map `doc/spares.rst` |
| `make test-records` | scan shift and capture, memory BIST and four-state reset on the final netlist, each timed |
| `make signoff-run`, `make checks` | the whole sign-off run, or the project's own checks (`doc/checks.rst`), on the built chip |
| `make check-antenna`, `make io-ring-lib` | the strict antenna check on the final GDS; the pad ring's Liberty that sign-off and the checks read |
| `python3 model/make_cases.py` | regenerates the test cases in `tests/cases/` |

Each stage is redone only when the content of its inputs changes. The flow
runs on 8 threads (`THREADS`), and a build repeats exactly at a fixed thread
count (`runs/repeatable_build.rst`). On eight threads, on the machine of runs
68 to 72, the stages took about 85 minutes: synthesis 38 s, placement 295 s,
clock tree 453 s (run 68), global route 495 s, detailed route 1,068 s, the two
ECO rounds 1,099 s and 1,187 s (run 71), the antenna ECO 384 s, GDS 175 s and
fill 243 s (run 72). The whole sign-off run of run 72 took about 68 minutes on
eight jobs, DRC 4,047 s of it, with the own checks (the strict antenna check
1,321 s on four threads) and `make port-timing` beside it, and the views
followed. Run 66 took about 180 minutes
for the same stages on an earlier machine.

The project needs these tools: the `signoff` command (the project's sign-off,
which judges but builds nothing), Yosys with `read_slang`, OpenROAD, OpenSTA,
Verilator, Icarus Verilog, KLayout, Python 3, and the IHP SG13G2 PDK in
`$PDK_ROOT`.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, pad list, spare-cell map, design checks, design review, release notes |
| `rtl/` | SystemVerilog RTL, one module per file; `ctc_chip` is the top |
| `model/` | Python reference model and the case generator |
| `tb/` | chip testbench (the locked one), twelve runs, `readout_lag` inside the clock-ratio run |
| `tests/cases/` | generated stimulus and expected results |
| `constraints/` | SDC of the modes `func`, `bist`, `shift` and `capture` |
| `flow/scripts/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | the project's own checks |
| `tests/pending/` | sign-off reports for the pending-capacitance check's test in CI |
| `eco/scripts/` | stages of a post-tapeout ECO kept from release 1.2's: routing of the changed nets with every other net held, and the final stage. They are outside the build and CI, and run at commit `99d1a3f` with that release's first stage and make targets |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | run table and run records |

## Known weaknesses

- The placed chip holds 55.4 % utilization against the floorplan's 52 %
  within 3 points (open), and the final chip 59.9 % against the utilization
  check's bound of 60 %, 0.1 points short of it. The 2,311 antenna diodes take
  about 0.3 points; placement keeps 0.058 mm2 of buffers from its
  timing-driven repair, and the outline was sized before the mask and the
  spares came in.
- Timing closes with little room: setup 0.034 ns at slow and hold 0.020 ns at
  fast at sign-off (run 72).
- The diodes at the macro pins stand 40 to 60 um from their pins, since the
  rows in front of a macro's pin edge are full, and 1,038 macro inputs rely on
  their own tie cell, moved beside the pin, instead of a diode. A route that
  reaches a pin over a higher metal than its diode's shows only in the strict
  antenna check (`make check-antenna`, 22 minutes on the final GDS), not in
  sign-off's or the router's checks. The antenna ECO's list (`pin_eco(pins)`)
  holds the one pin that the check found on run 71's GDS, `A_ADDR[2]` of ring
  bank 0; a new route can move such a fault to another net, which the check
  must then find and the list take up.
- Three project checks written before the spare cells came in failed on
  their open outputs: `check-scan` and `make port-timing` in run 64 (fixed in
  `ea981cd`) and the views' SPEF read-back in run 65 (fixed in `0f6f1cb`).
  Run 67's `make signoff` passed with all three fixes.
- Closure still rests on the post-route ECO. In run 64, `clk_core` skew was
  0.781 ns after detailed routing by the ECO's own timing, and the ECO's
  balancing brought it to 0.444 ns; the last reading at global route
  (-0.297 ns) is 0.3 ns worse than the repair rounds' own (+0.002 ns), as in
  run 62.
- Release 1.2's ECO: its held-net routing releases a held net only where the router's
  markers name it, so its rerouted-net count depends on the router's first
  pass: run 52 rerouted 904 changed and 133 released nets (1,031 by
  sign-off's count, against the ceiling of 1,180), at six threads; another
  thread count gives another first pass, not tried. 33 of the 766 new cells
  keep a pin under release 1.1's Metal2, since the access pass found no
  reachable free site within its reach (30 um, `runs/eco1.rst`).
- In release 1.2 the mask flops are clocked beside each receiver's always-open gate, and the
  rows round those gates are full, so each gate's flops spread over 90 to
  180 um. `clk_bunch` skew is 0.453 ns of the 0.6 ns allowed at slow
  (run 52, `make check-insertion`).
- Release 1.2's patch reuses the frozen nets of the cones it changes and adds
  only the mask terms (`runs/eco1.rst`), so it is a second
  description of the RTL change. Sign-off's `equiv` against the resynthesized
  patched RTL is what ties the two together.
- The bench's runs take 52 to 80 s together with the `readout_lag` run (75 s
  in run 65's sign-off run and 80 s in CI beside it), where sign-off asks for
  40 s, which makes gatesim and mutants slow.

- Release 1.1 meets the idle ratio with little room: 14.3 % against 15 %
  (2.513 mW against 2.71 mW), and the quarter-load ratio rests on the SRAMs'
  Liberty power, one energy per access (an estimate).
- The ECO's first round repairs and balances on placement estimates of the
  nets that it changes, which run straight over the macros where the routes
  go round them: run 38's first round left -0.862 ns of setup after its
  reroute. The second round closes this by sizing alone, timed on the
  extracted wires (+0.047 ns), and would need another round where sizing
  cannot close it. A macro input driven from the far side of its macro gets a
  buffer at each end, and the route between them goes round the macro
  (0.459 pF on one of ring bank 2's data inputs in run 35).
- A clock route round a macro can run far past its estimate: ring bank 2's
  data-clock net reached 0.665 ns routed against 0.218 ns estimated in run 31,
  since its gate stood above the macro and its registers below. The tree
  stage now moves such gates to their loads; the ECO still splits a tree net
  over 0.30 ns behind a buffer at its loads' centre, and the net from the
  driver to that buffer can still pass the 0.35 ns limit (0.424 ns in run 35).
  The second round then sizes up that driver (run 38: 0.255 ns at worst).
- The clock-path transition limit of 0.35 ns is held only by `make
  check-insertion`: the timer applies it to ideal clocks alone, so neither the
  flow's repair nor sign-off's electrical check sees it on a built tree.
- `clk_core` meets its insertion limit with 82 ps to spare at slow, and its skew
  is 0.538 ns of the 0.6 ns allowed (run 38).
- The flow's final report counts nine loads on one `clk_bunch` root-tree
  buffer, since the ECO's antenna repair adds a diode after the fanout split;
  sign-off counts the diode as capacitance only (`runs/electrical.rst`).
- The ECO's slew repair shorted a pairing memory's read-data net on run 24 by
  taking the macro output for an input. The power check's netlist runs showed
  it; the ECO now stops on a net with two drivers (`runs/electrical.rst`).
- `tdo` drives 10.25 pF against tri-state pad tables that end at 10 pF, since
  the board's 10 pF comes on top of the pad's own metal; every tri-state and
  bidirectional pad of the kit has the same range.
- Releases 1.1 and 1.2 were built with the kit's cell Liberty of `libs.ref`,
  while sign-off reads the platform's copy, and their flow did not repair on
  the global routes, since the incremental router stopped with GRT-0183 inside
  `repair_design` in run 19. `main` times with sign-off's views, buffers the
  nets that cross a macro and repairs on the global routes by their written
  parasitics. Its trials still miss the targets before the post-route ECO:
  -0.303 ns on the global routes (run 59, target -0.25 ns), -1.12 ns after
  detailed routing on run 58, whose global route had no crossing buffers, and
  routed clocks 75 to 99 ps away from the clock-tree stage's figures (target
  50 ps). `runs/release_1_3.rst` gives the figures.
- Three of 30 mutants survive in the general draw and two of 20 in control
  (runs 65 and 70): a clock gate's test enable that shows only in scan, a pointer
  synchronizer's gate enable stuck open, and three registers whose lost reset
  no output shows (a pending-table flag, a TDC receiver's pad data register
  and a ring bank's `merge_dropped_q`). The specification's verification
  section argues each.
- The `FUTURE` counters cannot count within the specified clocks: an extended
  crossing is never later than the crossing counter, and offsets and the
  window move a pair by at most eight crossings. The bench reaches them only
  by slowing `clk_core` to 8 us and loading the counter behind held pairs.
- At SCK = `clk_bunch` / 4 the SPI master has no setup time on MISO
  (interface, SPI).
- A pair whose `delta3` is 4 to 8 may be merged or counted late, depending
  on the clock phases (interface, Ring); tests keep their pairs out of that
  band.
- When the readout pointer stands on the last slot of a flag row of 16, a
  flagged next slot waits for the next frame, since a bank clears the flag of
  a read slot from the row that its flag check captured.
- In a run of occupied crossings the readout passes one crossing per frame, so
  with `clk_core` 1 % below three times `clk_bunch` `R` falls up to six
  crossings behind `T` in the longest run that the ports allow (about 550
  crossings) and catches up after it (interface, Readout). The figure is
  derived, not simulated: the `readout_lag` run fills every second crossing,
  and no bench run holds a long run of occupied crossings.
- With two clusters per crossing the record queue drains faster than it fills,
  and no pairing unit fills a merge queue, so the drop logic of both queues is
  not reached by any test. Coverage excludes them with that reason. The
  overflow branch of the saturating event counter is reachable only after
  about 65,500 dropped clusters and stays uncovered.
