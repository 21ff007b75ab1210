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

The picture shows the routed chip of run 21 (2,701 um square): the derandomizer
at the top, the two rows of ring banks with the cluster finder in the channel
between them, the pairing memories at the bottom, and the pad ring.

## Status

The RTL was frozen at commit `6a7f7d3`. The changes since are ECOs, each with
its reason from a report or a review row in its commit message and a record in
`runs/`. Run 21 is the chip of commit `f80e25a`: `make gds` on eight threads
rebuilt it from the ECO on, with placement and routing as run 19 and run 20
built them from the same committed inputs (each stage is redone only when its
inputs' content changes). The whole sign-off run with `--record` ran on it and
ended in SIGNOFF OPEN: 27 checks passed, among them DRC, LVS, IR drop,
equivalence, rtl, crossings, clocks, gate-level simulation, coverage, mutants
and the goals, and slack and electrical are open, each with its row in
`signoff/pending`. The chip is **not signed off**.

Closed since run 19: the merge-write setup misses of the ring banks, the three
BIST input slews of a pairing memory and the data net over its capacitance
limit. Open, each in `signoff/pending` with its figure and cause: setup on six
BIST compare flops that capture a macro read (-0.128 ns at slow, 0.199 ns in
all), the `tdo` pad load against the kit's tri-state pad tables, and idle and
quarter-load power (23.6 % and 45.3 %). Figures below come from run 21, the
whole sign-off run on it and `make checks` on it.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Standard cells | planned 31,000; corrected estimate 45,300 (ceiling 62,000) | 46,087 at synthesis (45,006 without buffers and ties); 63,463 placed in the final layout without fill | run 21 (synthesis of run 19), `CLUSTERS_PER_CROSSING` = 2, sign-off `placement`; specification, Units |
| Clusters per crossing | 2 to 6, nearest 31,000 cells | 2 (44,932 cells; 47,752 at 4, 50,129 at 6) | synthesis of commit `83f9b61` at each value |
| TDC hit rate | at most 9 core cycles per hit | 9.00 | run 21 sign-off `bench` (`+test=full_load`) |
| Readout, flag check to derandomizer write | at most 10 core cycles | 6 | run 21 sign-off `bench` (`READOUT_MAX`) |
| Bench runs | all pass, RTL and netlists | every run on the RTL; 24 of 24 gate-level runs | run 21 sign-off `bench`, `gatesim` |
| Coverage | 90 % of lines and branches | 99.8 % of lines, 99.8 % of branches | run 21 sign-off `coverage` |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 19 of 20 | run 21 sign-off `mutants` |
| Die | 7,296,000 um2 at most, square | 2,701 um square (7,295,401 um2), core 1,938 x 1,939 um | run 21, sign-off `placement`, `goals` |
| Utilization | 52 % at the floorplan | 52.2 % at the floorplan, 58.4 % final | run 21, `make check-utilization` |
| Scan chains | eight, six on `clk_core`, two on `clk_bunch` | eight, shifted through and four capture patterns on the final netlist | run 21, `make check-scan` |
| Setup at sign-off | no negative slack | -0.128 ns at slow (6 of 23,573 endpoints) | run 21, sign-off `slack` (open) |
| Hold at sign-off | no negative slack | met, worst 0.064 ns at fast | run 21, sign-off `slack` |
| Clock-pin slew at typical | 150 ps | met | run 21, sign-off `clocks` |
| Clock insertion, skew (`clk_core`) | 3.5 ns, 0.6 ns at every corner | 3.421 ns and 0.413 ns at slow; skew 0.329 ns at typical, 0.307 ns at fast | run 21, `make check-insertion` |
| Clock insertion, skew (`clk_bunch`) | 3.5 ns, 0.6 ns at every corner | 2.207 ns and 0.373 ns at slow; skew 0.237 ns at typical, 0.189 ns at fast | run 21, `make check-insertion` |
| Routing | no overflow, no marker, no signal above Metal5 | 0, 0; no signal or clock wire on TopMetal1 or TopMetal2 | run 21, sign-off `routing`, `goals` |
| Electrical | Liberty and SDC limits | `tdo` 10.25 pF against 10 pF tables; nothing else over a limit | run 21, sign-off `electrical` (open) |
| Idle cell power | 15 % of full load | 23.6 % (4.288 of 18.198 mW) | run 21, `make check-power` (fails) |
| Quarter-load power, cells and macros | 45 % of full load | 45.3 % (estimate) | run 21, `make check-power` (fails) |
| Gated flops | at least 90 %, gates that can close | 96.9 % | run 21, `make check-power` |
| Macro enabled in an idle crossing | never | none in the idle window | run 21, `make check-power` |
| Static IR drop | 1.6 % at full load | 0.14 % (1.72 mV) on VDD, 0.13 % on VSS, at the 35.3 mW of the full-load simulation | run 21, sign-off `ir` |
| DRC, LVS | no marker, clean | no marker over the kit's rules and density (849 markers inside the kit's pad cells where a bond pad meets its I/O cell, not counted); LVS clean | run 21, sign-off `drc`, `lvs` |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um wide | no violation | run 21, `make check-tm2` |
| Four-state reset | no control output unknown | none unknown after reset | run 21, `make check-xprop` |
| Memory BIST on the netlist | all seven macros, both ports | all ten macro ports pass; a read-data bit held at 0 on alternate ports is flagged on exactly those ports | run 21, `make check-bist` |

Power rests on the kit's Liberty views of the SRAMs, so the macro figures are
estimates. The level is flat, so sign-off's timing is its flat timing.

## Building and testing

The test command is `make ci`. It checks the reference model and its cases,
runs the sign-off command's function checks (lock, design, bench, coverage,
mutants),
runs the flow through placement with its floorplan and constraint checks, and
runs the early sign-off on the placed database. It took 17 minutes from a clean
clone of commit `47f1b91` on eight threads, and 19 minutes from one of
`f80e25a` on four threads while run 21's ECO shared the machine.

| Command | What it does |
|---|---|
| `make ci` | the continuous-integration checks above |
| `make synth`, `floorplan`, `scan`, `pdn`, `place` | the flow stages through placement, each with a database in `build/ctc/` |
| `make cts`, `grt`, `route`, `eco1`, `eco`, `final`, `gds` | clock tree, global and detailed routing, the two rounds of the timing ECO on the routed chip, fill, final database and GDS |
| `make signoff` | everything from an empty build folder to GDS, then the whole sign-off run, the own checks and the hand-off views |
| `make views`, `make pads` | the hand-off views of the final database with their read-back, and the generated pad list `doc/pads.rst` |
| `make test-records` | scan shift and capture, memory BIST and four-state reset on the final netlist, each timed |
| `make signoff-run`, `make checks` | the whole sign-off run, or the project's own checks (`doc/checks.rst`), on the built chip |
| `python3 model/make_cases.py` | regenerates the test cases in `tests/cases/` |

Each stage is redone only when the content of its inputs changes. The flow
runs on 8 threads (`THREADS`); results repeat at a fixed count. The stages of
run 19 took 72 minutes on eight threads from an empty build folder; run 21's
two ECO rounds took 32 minutes and the GDS 7 more. The whole sign-off run took
69 minutes more on eight jobs on run 21, most of it in DRC.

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

- Setup misses by 0.128 ns at slow on six endpoints, all BIST compare flops
  that capture a macro read in its own cycle (ring banks 0 and 2 and the
  derandomizer). The ECO's read alignment left these flops ahead of their
  macro's pin, partly through a defect in its grouping of the flops
  (`runs/macro_timing.rst`).
- Idle power (23.6 %) and quarter-load power (45.3 %) miss their limits. The
  frame phase and crossing counter are broadcast across the die through buffer
  trees, the free-running registers and the root clock tree switch in every
  cycle (`runs/idle_power.rst`).
- `clk_core` meets its insertion limit with 79 ps to spare at slow.
- `tdo` drives 10.25 pF against tri-state pad tables that end at 10 pF, since
  the board's 10 pF comes on top of the pad's own metal; every tri-state and
  bidirectional pad of the kit has the same range.
- The flow times with the kit's cell Liberty of `libs.ref`, while sign-off reads
  the stock platform's copy, an earlier revision. Port slacks differ by 13 to
  26 ps between the two, and the flow's own setup figure reads about 0.03 ns
  worse than sign-off's on run 21.
- Global route does not repair: the incremental router stopped with GRT-0183
  inside `repair_design` on a net round a pairing memory in run 19, so every
  routed repair happens in the ECO stage.
- Three of 30 mutants survive in the general draw and one of 20 in control:
  a clock gate's test enable that shows only in scan, and three registers whose
  lost reset no output shows (`read_context` of a pairing unit, a pending-table
  flag and a ring bank's `merge_dropped_q`). The specification's verification
  section argues each.
- The `FUTURE` counters cannot count within the specified clocks: an extended
  crossing is never later than the crossing counter, and offsets and the
  window move a pair by at most eight crossings. The bench reaches them only
  by slowing `clk_core` to 8 us and loading the counter behind held pairs.
- At SCK = `clk_bunch` / 4 the SPI master has no setup time on MISO
  (interface, SPI).
- A pair judged 5 to 8 crossings after its completing hit may be merged or
  counted late, depending on the clock phases (interface, Ring); tests keep
  their pairs out of that band.
- With two clusters per crossing the record queue drains faster than it fills,
  and no pairing unit fills a merge queue, so the drop logic of both queues is
  not reached by any test. Coverage excludes them with that reason. The
  overflow branch of the saturating event counter is reachable only after
  about 65,500 dropped clusters and stays uncovered.
