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

The picture shows the routed chip of `main`, run 64's layout that run 65 judged (2,701 um square; `make
signoff` draws it from the final database): the derandomizer at the top, the
two rows of ring banks with the cluster finder in the channel between them,
the pairing memories at the bottom, the spare-cell groups boxed in red, and the
pad ring.

## Status

**The chip of `main` is built as run 65**: `make signoff THREADS=8
SIGNOFF_JOBS=8 CHECK_JOBS=2 SIGNOFF_ARGS=--record` in a clean clone of commit
`db119fa` (`runs/readout_pace.rst`). Its build folder started from the
flow stages of run 64, which built commit `02e5b7a` from an empty build folder
with the same command; the flow's inputs are the same in both commits, and
make's content stamps found every flow stage up to date, so run 65 made the
sign-off run, the own checks and the hand-off views on run 64's layout. Run
66 built the flow of `db119fa` again from an empty build folder: its final
database, DEF, netlist and every stage's database are byte for byte run
64's, and `strmcmp` finds its GDS equal to run 64's. The chip holds release
1.2's channel mask in the RTL, the spare cells, the flow of release 1.3's
trials (specification, Spare cells, and Estimates and repair before routing),
and the readout that reads crossing `R + 1` in a frame that finds `R` empty,
so that with `clk_core` up to 1 % below three times `clk_bunch` it stays
within six crossings of `T` (interface, Readout). Commits after `45c7789`
change documents and one comment in the cluster finder's RTL: `make synth` of
the changed RTL writes run 66's synthesized netlist byte for byte, so make's
content stamps find every later stage unchanged. It is not a release, and it
is **not signed off**:

The sign-off run ended `SIGNOFF OPEN ctc (not signed off): 28 passed; open:
electrical`, with the 12 capacitance items of `u_pad_tdo/pad` alone open
(`check_pending.py` passed), DRC 3 of 3 items without a marker and LVS 27 of
27. Every own check and `make port-timing` passed. `make signoff` still
ended in failure, on the read-back of the hand-off views: the SPEF check
took the 913 spare-cell outputs, which the netlist leaves open, for drivers
without wires. Commit `0f6f1cb` counts open outputs apart, and `make views`
at that commit passed on run 65's build. Run 67, `make signoff THREADS=8
SIGNOFF_JOBS=8 CHECK_JOBS=2 SIGNOFF_ARGS=` in a clean clone of `d739798`
(all three fixes) on run 65's flow stages, ended `make: signoff passed`: its
sign-off run `SIGNOFF OPEN ctc (not signed off): 29 passed; open:
electrical` (`tdo` alone, record 23 of 23 against run 65's rows), every own
check, port timing and the 14 views passed.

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
placed chip, 55.4 % in run 64 against 52 % within 3 points, as open with its cause, and
fails on any other miss.

The table gives run 65's figures, from its sign-off run and its own checks,
beside release 1.2's from run 52.

| Target | Limit | `main`, run 65 (layout of run 64) | Release 1.2, run 52 |
|---|---|---|---|
| Standard cells | planned 31,000; corrected estimate 45,300 (ceiling 62,000) | 47,203 at synthesis (46,122 without buffers and ties; sign-off counts 47,261 and 46,123 logic cells); 66,137 placed without fill | 46,410 at synthesis of the patched RTL and a 607-cell patch; 64,338 placed without fill |
| Clusters per crossing | 2 to 6, nearest 31,000 cells | 2 | 2 |
| TDC hit rate | at most 9 core cycles per hit | 9 | 9 |
| Readout, flag check to derandomizer write | at most 10 core cycles | 6 | 6 |
| Readout at `clk_core` 1 % below three times `clk_bunch` | no record lost | 3,000 of 3,000 records, 7 to 8 crossings after crossing + `LATENCY` (`readout_lag`) | not run; the same readout on `bfeea16` loses 1,793 of 3,000 |
| Bench runs | all pass, RTL and netlists | every run on the RTL, `readout_lag` in the clock-ratio run; 24 of 24 gate-level runs | every run; 24 of 24 gate-level runs |
| Coverage | 90 % of lines and branches | 99.8 % of lines, 99.5 % of branches | 99.8 % of lines, 99.5 % of branches |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20 (90 % and 90 %) | 26 of 30, 18 of 20 |
| Die | 7,296,000 um2 at most, square | 2,701 um square (7,295,401 um2), the outline frozen with the RTL | the same |
| Utilization | 52 % within 3 points at placement (floorplan check) | 55.4 % placed, open under `floorplan:utilization`; 59.6 % final | 58.7 % final |
| Spare cells | 1 % to 2 % of the placed cells | 1,245 in 83 groups, 1.88 % of the placed cells | none |
| Scan chains | eight, six on `clk_core`, two on `clk_bunch` | eight of 1,352 to 1,469 flops, shifted through with four capture patterns, 0 wrong bits | eight of 1,349 to 1,469 flops |
| Setup at sign-off | no negative slack | 0.096 ns at slow, every mode (78 of 78 items) | 0.143 ns at slow |
| Hold at sign-off | no negative slack | 0.032 ns at fast, every mode | 0.050 ns at fast |
| Clock insertion, skew (`clk_core`) | 3.5 ns, 0.6 ns at every corner | 3.313 ns and 0.466 ns at slow; 2.139/0.348 ns at typical, 1.457/0.274 ns at fast | 3.427 ns and 0.537 ns at slow |
| Clock insertion, skew (`clk_bunch`) | 3.5 ns, 0.6 ns at every corner | 2.505 ns and 0.361 ns at slow; skew 0.174 ns at fast | 2.592 ns and 0.453 ns at slow |
| Clock tree transition | 0.35 ns on every tree pin, every corner | 0.265 ns at worst, at slow | 0.255 ns at slow |
| Routing | no overflow, no marker, no signal above Metal5 | 0, 0; no wire on TopMetal1 or TopMetal2 | 0, 0; no wire on TopMetal1 or TopMetal2 |
| Electrical | Liberty and SDC limits | `tdo` 10.25 pF against 10 pF tables (open); no other pin over a limit (`check_pending.py`) | `tdo` alone |
| Idle cell power | 15 % of full load, 2.71 mW | 13.9 % (2.504 of 18.062 mW), spares included | 14.3 % (2.532 of 17.707 mW) |
| Quarter-load power, cells and macros | 45 % of full load | 42.4 % (estimate) | 41.9 % (estimate) |
| Gated flops | at least 90 % | 98.3 % (10,937 of 11,122 flops; the 166 spare flops, clocks tied low, left out) | 98.3 % |
| Macro enabled in an idle crossing | never | none in the idle window | none |
| Static IR drop | 2 % at 1.25 times full load | 0.15 % (1.81 mV) | 0.15 % (1.74 mV) |
| DRC, LVS | no marker, clean | no marker (3 of 3 items); LVS clean (27 of 27) | no marker; LVS clean |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um wide | no violation | no violation |
| Four-state reset | no control output unknown | none unknown after reset (213 samples) | none unknown |
| Memory BIST on the netlist | all seven macros, both ports | all ten macro ports pass; injected faults flagged on their own ports | all ten macro ports pass |
| Port timing | hold at every input at fast | every input at fast: TDC 1.212 ns, SPI 0.119 ns | SPI input hold 0.04 ns |

Power rests on the kit's Liberty views of the SRAMs, so the macro figures are
estimates. The level is flat, so sign-off's timing is its flat timing.

## Building and testing

The test command is `make ci`. It checks the reference model and its cases,
the pending-capacitance check on a good and two bad reports, runs the sign-off
command's function checks (lock, design, bench, coverage, mutants), runs the
flow through placement with its floorplan, spare-cell and constraint checks,
and runs the early sign-off on the placed database. A clean clone of
`db119fa` passed it in 39 minutes beside run 65's sign-off run.

| Command | What it does |
|---|---|
| `make ci` | the continuous-integration checks above |
| `make synth`, `floorplan`, `scan`, `pdn`, `place` | the flow stages through placement, each with a database in `build/ctc/` |
| `make cts`, `grt`, `route`, `eco1`, `eco`, `final`, `gds` | clock tree, global and detailed routing, the two rounds of the timing ECO on the routed chip, fill, final database and GDS |
| `make signoff` | everything from an empty build folder to GDS, the whole sign-off run, the own checks and the hand-off views |
| `make views`, `make pads`, `make spare-map` | the hand-off views of the final database with their read-back, the generated pad list `doc/pads.rst` and spare-cell map `doc/spares.rst` |
| `make test-records` | scan shift and capture, memory BIST and four-state reset on the final netlist, each timed |
| `make signoff-run`, `make checks` | the whole sign-off run, or the project's own checks (`doc/checks.rst`), on the built chip |
| `python3 model/make_cases.py` | regenerates the test cases in `tests/cases/` |

Each stage is redone only when the content of its inputs changes. The flow
runs on 8 threads (`THREADS`), and a build repeats exactly at a fixed thread
count (`runs/repeatable_build.rst`). On eight threads the stages of run 66
took about 180 minutes: synthesis 82 s, placement 588 s, clock tree 892 s,
global route 739 s, detailed route 2,261 s, the two ECO rounds 3,156 s and
1,719 s, GDS 405 s and fill 569 s, beside a sign-off run. In run 65 the whole sign-off run took 129
minutes on eight jobs, DRC 7,743 s of it, with the own checks and `make
port-timing` beside it, and the views followed.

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

- Three project checks written before the spare cells came in failed on
  their open outputs: `check-scan` and `make port-timing` in run 64 (fixed in
  `ea981cd`) and the views' SPEF read-back in run 65 (fixed in `0f6f1cb`).
  Run 67's `make signoff` passed with all three fixes.
- The final chip holds 59.6 % utilization against the utilization check's
  bound of 60 %, and the placed chip 55.4 % against the floorplan's 52 %
  within 3 points (open). Placement keeps 0.058 mm2 of buffers from its
  timing-driven repair, and the outline was sized before the mask and the
  spares came in.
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
  (run 65): a clock gate's test enable that shows only in scan, a pointer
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
