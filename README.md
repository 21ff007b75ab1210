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

The picture shows the routed chip of run 17 (2,701 um square): the derandomizer
at the top, the two rows of ring banks with the cluster finder in the channel
between them, the pairing memories at the bottom, and the pad ring. Dense
routing fills the channels between the macros.

## Status

The RTL is frozen at commit `6a7f7d3`; later RTL changes are ECOs. The chip has
been built from an empty build folder to a routed, filled GDS with seal ring
(run 17, `make gds`), and the sign-off command has run every check in every
mode on it. The chip is **not signed off**. The whole run passed 23 checks,
among them DRC, LVS, IR drop, equivalence, crossings, gate-level simulation and
coverage, and ended in SIGNOFF FAIL: setup, clock-pin slew, capacitance and the
top routing layer stayed open, and three rows of the list then in place
(power, goals, record) failed only because nothing failed under them any more.
Those rows are removed, and each remaining miss stands in `signoff/pending`
with its figure and cause, as do the misses of the own checks. Figures below
come from run 17, whose flow and RTL inputs are those of commit `beaa4c2`, from
the whole sign-off run on it and from `make checks` on it.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Standard cells | about 31,000 (ceiling 62,000) | 45,290 at synthesis | run 17, `make synth`, `CLUSTERS_PER_CROSSING` = 2 |
| Clusters per crossing | 2 to 6, nearest 31,000 cells | 2 (44,932 cells; 47,752 at 4, 50,129 at 6) | synthesis of commit `83f9b61` at each value |
| TDC hit rate | at most 9 core cycles per hit | 9.00 | bench `+test=full_load` |
| Readout, flag check to derandomizer write | at most 10 core cycles | 6 | bench `+test=full_load` (`READOUT_MAX`) |
| Bench runs | all pass, RTL and netlists | 12 of 12 on RTL; 24 of 24 gate-level runs | sign-off `bench`, `gatesim` |
| Coverage | 90 % of lines and branches | 99.8 % of lines, 99.8 % of branches | sign-off `coverage` |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30, 18 of 20 | sign-off `mutants` (CI) |
| Die | square, core at 52 % | 2,701 um square, core 1,938 x 1,939 um | run 17, sign-off `placement` |
| Utilization | 52 % at the floorplan | 52 % at the floorplan, 57.7 % final | run 17, `make check-utilization` |
| Scan chains | eight, six on `clk_core`, two on `clk_bunch` | eight, shifted through on the final netlist | run 17, `make check-scan` |
| Setup at sign-off | no negative slack | -0.462 ns at slow (2 endpoints) | run 17, sign-off `slack` (open) |
| Hold at sign-off | no negative slack | met, worst 0.064 ns | run 17, sign-off `slack` |
| Clock-pin slew at typical | 150 ps | 220 ps at 14 of 10,953 pins | run 17, sign-off `clocks` (open) |
| Clock insertion, skew (`clk_core`) | 3.5 ns, 0.6 ns at every corner | 4.14 ns, 1.37 ns at slow; skew 0.91 ns at typical, 0.64 ns at fast | run 17, `make check-insertion` (fails) |
| Clock insertion, skew (`clk_bunch`) | 3.5 ns, 0.6 ns at every corner | 3.00 ns, 0.53 ns at slow | run 17, `make check-insertion` |
| Routing | no overflow, no marker, Metal1 to Metal5 | 0, 0; port nets on TopMetal2 only inside pads | run 17, sign-off `routing` |
| Idle cell power | 15 % of full load | 24.3 % (estimate) | run 17, `make check-power` (fails) |
| Quarter-load power, cells and macros | 45 % of full load | 43.5 % (estimate) | run 17, `make check-power` |
| Gated flops | at least 90 % | 96.9 % | run 17, `make check-power` |
| Macro enabled in an idle crossing | never | none in the idle window | run 17, `make check-power` |
| Static IR drop | 1.6 % at full load | 0.14 % (1.65 mV) on VDD, 0.11 % on VSS, at 34.1 mW | run 17, sign-off `ir` |
| DRC, LVS | no marker, clean | no marker over 863 rules and density; LVS clean | run 17, sign-off `drc`, `lvs` |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um wide | no violation | run 17, `make check-tm2` |
| Four-state reset | no control output unknown | none unknown in 213 samples after reset | run 17, `make check-xprop` |
| Memory BIST on the netlist | all seven macros, both ports | all ten macro ports pass, no fail flag | run 17, `make check-bist` |

Timing and power rest on the kit's Liberty views of the SRAMs, which exist
only at the typical corner for power, so the power figures are estimates. The
level is flat, so sign-off's timing is its flat timing.

## Building and testing

The test command is `make ci`. It checks the reference model and its cases,
runs the sign-off command's function checks (lock, design, bench, coverage,
mutants),
runs the flow through placement with its floorplan and constraint checks, and
runs the early sign-off on the placed database. It took 19 minutes from a clean
clone of commit `a97af51` on this machine.

| Command | What it does |
|---|---|
| `make ci` | the continuous-integration checks above |
| `make synth`, `floorplan`, `scan`, `pdn`, `place` | the flow stages through placement, each with a database in `build/ctc/` |
| `make cts`, `grt`, `route`, `eco`, `final`, `gds` | clock tree, global and detailed routing, the timing ECO on the routed chip, fill, final database and GDS |
| `make signoff` | everything from an empty build folder to GDS, then the whole sign-off run and the own checks |
| `make signoff-run`, `make checks` | the whole sign-off run, or the project's own checks (`doc/checks.rst`), on the built chip |
| `python3 model/make_cases.py` | regenerates the test cases in `tests/cases/` |

Each stage is redone only when the content of its inputs changes. The flow
runs on 8 threads (`THREADS`); results repeat at a fixed count. `make gds`
took 84 minutes from an empty build folder (run 17), and the whole sign-off
run about 70 minutes more on eight jobs, most of it in DRC.

The project needs these tools: the `signoff` command (the project's sign-off,
which judges but builds nothing), Yosys with `read_slang`, OpenROAD, OpenSTA,
Verilator, Icarus Verilog, KLayout, Python 3, and the IHP SG13G2 PDK in
`$PDK_ROOT`.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review |
| `rtl/` | SystemVerilog RTL, one module per file; `ctc_chip` is the top |
| `model/` | Python reference model and the case generator |
| `tb/` | chip testbench, twelve runs |
| `tests/cases/` | generated stimulus and expected results |
| `constraints/` | SDC of the modes `func`, `bist`, `shift` and `capture` |
| `flow/scripts/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | run table and run records |

## Known weaknesses

- The chip holds 45,290 cells against the planned 31,000. The register file
  alone holds 2,600 flops for offsets, counters, their snapshot shadow and the
  bunch-domain holding registers, and the smallest cluster finder cannot make
  up the difference.
- The `FUTURE` counters cannot count within the specified clocks: an extended
  crossing is never later than the crossing counter, and offsets and the
  window move a pair by at most eight crossings. The bench reaches them only
  by slowing `clk_core` to 8 us and loading the counter behind held pairs.
- Four of 30 mutants survive in the general draw and two of 20 in control:
  a clock gate's test enable that shows only in scan, a constant in the
  cluster finder's merge phase compare, and four registers whose lost reset no
  output shows (`read_context` of a pairing unit, a pending-table flag, the
  beat counter of a TDC receiver and a ring bank's `merge_dropped_q`).
- At SCK = `clk_bunch` / 4 the SPI master has no setup time on MISO
  (interface, SPI).
- The `late` case is judged by the model at the hit's arrival, while the chip
  judges lateness at the merge read a few crossings later, so the bench checks
  that records and `LATE` counts add up rather than comparing them exactly.
- With two clusters per crossing the record queue drains faster than it fills,
  and no pairing unit fills a merge queue, so the drop logic of both queues is
  not reached by any test. Coverage excludes them with that reason. The
  overflow branch of the saturating event counter is reachable only after
  about 65,500 dropped clusters and stays uncovered.
- Setup misses by 0.46 ns at the slow corner on two endpoints, the enable of
  the cluster finder's unit clock gate. The enable was widened at the freeze to
  keep the finder's queue and measurement state behind the gate, and now takes
  a ring bank's flag logic, while the gate sits near the root of the tree.
- The `clk_core` tree misses its insertion and skew limits (4.14 ns and 1.37 ns
  at slow): registers behind two or three gates in the pairing units and ring
  banks arrive late, and the pairing memories' clock pins lead them.
- Idle cell power is over its limit. The clock trees to the synchronizers, the
  crossing counter and the frame control stay ungated, and the frame phase and
  readout pointer reach all four ring banks in every frame.
- `tdo` drives 10.25 pF against tri-state pad tables that end at 10 pF, since
  the board's 10 pF comes on top of the pad's own metal; every tri-state pad of
  the kit has the same range.
- A few data nets remain over their capacitance limit at the slow corner after
  the ECO, which buffers only slew misses.
- The locked routing limit counts the pads' own TopMetal2 pins as signal metal
  above Metal5 (see `signoff/pending`).
