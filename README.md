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

The picture shows the routed chip of release 1.2, run 52 (2,701 um square; `make signoff` draws it from the ECO's final database): the derandomizer
at the top, the two rows of ring banks with the cluster finder in the channel
between them, the pairing memories at the bottom, and the pad ring.

## Status

**Release 1.3 is in progress on `main`; no chip of it has been built to GDS
yet.** It is the next base: the channel mask of release 1.2 is now in the RTL,
model, bench and cases (the locked bench and cases are release 1.2's), spare
cells for metal-only changes are placed by the floorplan (specification,
Spare cells; map in `doc/spares.rst`), and the flow times with the Liberty
views that sign-off reads, with wire estimates fitted to the kit's extraction
and a repair on the global routes (specification, Estimates and repair before
routing). The figures in the table below are those of releases 1.2 and 1.1;
the trial runs of release 1.3 are in the run table (`runs/README.rst`) and
`runs/release_1_3.rst`.

**Release 1.2 is the chip of commit `99d1a3f`, built as run 52** by `make
signoff THREADS=8 SIGNOFF_JOBS=8 CHECK_JOBS=2 SIGNOFF_ARGS=
ECO_SIGNOFF_ARGS=--record` from an empty build folder in a clean clone of
that commit ([release notes](doc/release_notes.rst), `runs/eco1.rst`). It is
release 1.1 with a hit mask for each TDC channel (eight `MASK` registers at
0xC8 + 2k + h), made as an ECO on release 1.1's routed chip (specification,
Channel mask; `runs/eco1.rst`): the run rebuilt release 1.1's database
(byte for byte run 38's final DEF), applied the ECO to it (byte for byte run
51's final DEF), ran the whole sign-off run of `ctc` beside the ECO stage and
then that of `ctc_eco1`, the own checks on both chips, and wrote the hand-off
views of the ECO's chip. The chip is **not signed off**. Both sign-off runs
end as release 1.1's, with only electrical (`tdo`) open:

    SIGNOFF OPEN ctc (not signed off): 29 passed; open: electrical; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF OPEN ctc_eco1 (not signed off): 29 passed; open: electrical; not applicable: rebuilt, levels, faults, record

`tdo`'s pad load (10.25 pF against the kit's tri-state pad tables, which end
at 10 pF) is in `signoff/pending` with figure and cause. The first release
1.2 run, run 47 (commit `da70184`), missed the ECO's own ceiling on rerouted
nets (1,363 against 1,180), since the detailed router redrew 464 release 1.1
nets beside the 904 that the patch changes; the ECO stage now routes the
changed nets alone with every other net held, and run 52 replaces run 47.

The ECO adds 766 cells, moves, removes or resizes none of release 1.1's and
reroutes 1,031 nets (at most 1,180; sign-off `frozen` and `goals`). Every
other hold of release 1.1 holds on the ECO's chip: setup and hold at every
mode and corner at sign-off (0.143 ns at slow, 0.050 ns at fast), equivalence with the
resynthesized patched RTL, `rtl`, crossings, 24 of 24 gate-level runs, DRC,
LVS, antenna, density and IR drop (0.15 %), coverage 99.8 % of lines and 99.5 % of branches, mutants 26 of 30 and 18 of 20, a hit
per 9 cycles and readout in 6, the frozen outline and no wire above Metal5
(sign-off); and in the own checks, idle cell power 14.3 % of full load (2.532
of 17.707 mW), quarter load 41.9 % (estimate), 98.3 % of flops gated, no
macro enabled while idle, `clk_core` 3.427/0.537 ns and `clk_bunch`
2.592/0.453 ns insertion and skew at slow with every corner within 3.5 and
0.6 ns, the worst tree-pin transition 0.255 ns, scan (two `clk_bunch` chains
of 1,469 flops), BIST, four-state reset, TM2.bR, utilization 58.7 % and port
timing.

Release 1.2 stays buildable from its commit: `git checkout 99d1a3f`, then
`make signoff THREADS=8 SIGNOFF_JOBS=8 CHECK_JOBS=2 SIGNOFF_ARGS=
ECO_SIGNOFF_ARGS=--record` from an empty build folder builds release 1.1's
chip in `build/ctc`, the ECO's chip in `build/eco1`, both sign-off runs, the
own checks on both and the ECO chip's hand-off views, in about 4 h 15 min on
eight threads. The ECO's patches, configuration (`signoff/ctc_eco1.toml`) and
make targets (`mask-source`, `mask-synth`, `mask-eco`, `mask-gds`) are in that
commit; on `main` the patches are applied to the tree and the ECO's targets
are gone.

**Release 1.1 is the chip of commit `5449ee5`, built as run 38** by `make
signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record` from an empty build
folder in a clean clone of `acf43c9`, which was fast-forwarded to `5449ee5`
before its sign-off run began (the commits between change only records,
documents and the pending list, none of them an input of a stage): the flow
to the GDS, the whole sign-off run, the own checks, the port timing and the
hand-off views ([release notes](doc/release_notes.rst),
`runs/release_1_1.rst`). The chip is **not signed off**. The whole sign-off
run ended in SIGNOFF OPEN: 28 checks passed, among them the lock, slack (setup
and hold at every corner and mode), DRC, LVS, IR drop, equivalence, rtl,
crossings, clocks, gate-level simulation, coverage, mutants and the goals,
and only electrical is open, on `tdo` alone, as in release 1.0. A second
clean clone built the same netlist and the same DEF at every stage through
the clock tree (run 38b), and the detailed route is byte for byte that of
run 33 (`runs/repeatable_build.rst`).

Release 1.1 is the power recovery of release 1.0. Idle cell power is 14.3 %
of full load (2.513 of 17.635 mW, against 15 % and 2.71 mW) and quarter load
41.9 % (against 45 %), estimates, where release 1.0 drew 24.1 % and 45.9 %.
Every figure that release 1.0 meets is held. The changes follow an idle
power budget by group in the specification (Power, Idle power budget),
reviewed against the requirements (design review rows P1 to P10): the
readout slot and pointer held while no ring bank is busy, the pointer
synchronizers of the TDC FIFOs and the derandomizer clocked only while their
FIFO is in use, the BIST select behind the BIST gate, trees below the
always-open gates sized for their loads, a trunk buffer and a 0.35 ns
transition limit on every clock tree pin (held by `make check-insertion`,
since the timer applies it only to ideal clocks), clock gates moved to their
loads when these lie beyond a macro row, the collar compare captures led
after their macro pin in the tree stage, and a second ECO round that only
sizes cells, timed on the extracted wires. A clean build now repeats exactly
at a fixed thread count. Release 1.0 (commit `3afad3c`, run 26) stays
buildable from its commit; its figures are beside release 1.1's in the
release notes.

The RTL was frozen at commit `6a7f7d3`. The changes since are ECOs, one RTL
change for idle power in release 1.0 (each ring bank counts the frame phase
itself, commit `18feeb6`), the RTL changes of release 1.1 above, each with
its reason from a report or a review row in its commit message and a record
in `runs/`, and the channel mask of release 1.2, an ECO whose RTL patch is
folded into the RTL of release 1.3 as that release's one RTL change.

Open, in `signoff/pending` with its figure and cause: the `tdo` pad load
against the kit's tri-state pad tables (runs 26, 38, 47 and 52). Every own
check passes on runs 38 and 52. The table gives
release 1.2's figures, from the whole `ctc_eco1` sign-off run of run 52 and
the own checks on its ECO chip (`build/eco1`), beside release 1.1's from run
38, with the source of each.

| Target | Limit | Release 1.2 (run 52) | Release 1.1 (run 38) | Source of release 1.1's figure |
|---|---|---|---|---|
| Standard cells | planned 31,000; corrected estimate 45,300 (ceiling 62,000) | 46,410 at synthesis of the patched RTL, and a 607-cell patch in the ECO; 64,338 placed without fill | 46,532 at synthesis (45,451 without buffers and ties); 63,566 placed in the final layout without fill | run 38, `CLUSTERS_PER_CROSSING` = 2, synthesis log, sign-off `placement`; specification, Units |
| Clusters per crossing | 2 to 6, nearest 31,000 cells | 2 (release 1.1's netlist) | 2 (44,932 cells; 47,752 at 4, 50,129 at 6) | synthesis of commit `83f9b61` at each value |
| TDC hit rate | at most 9 core cycles per hit | 9 | 9.00 | run 38 sign-off `bench` (`+test=full_load`) |
| Readout, flag check to derandomizer write | at most 10 core cycles | 6 | 6 | run 38 sign-off `bench` (`READOUT_MAX`) |
| Bench runs | all pass, RTL and netlists | every run of the patched bench (twelve, with the mask run) and of release 1.1's bench on the patched RTL; 24 of 24 gate-level runs | every run on the RTL; 24 of 24 gate-level runs | run 38 sign-off `bench`, `gatesim` |
| Coverage | 90 % of lines and branches | 99.8 % of lines, 99.5 % of branches | 99.8 % of lines, 99.5 % of branches | run 38 sign-off `coverage` |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30, 18 of 20 | 26 of 30, 18 of 20 | run 38 sign-off `mutants` |
| Die | 7,296,000 um2 at most, square | release 1.1's outline (frozen) | 2,701 um square (7,295,401 um2), core 1,938 x 1,939 um | run 38, sign-off `placement`, `goals` |
| Utilization | 52 % at the floorplan | 58.7 % final | 52.3 % at the floorplan, 58.3 % final | run 38, floorplan log, `make check-utilization` |
| Scan chains | eight, six on `clk_core`, two on `clk_bunch` | eight of 1,349 to 1,469 flops, shifted through with four capture patterns | eight of 1,349 to 1,405 flops, shifted through and four capture patterns on the final netlist | run 38, `make check-scan` |
| Setup at sign-off | no negative slack | met, worst 0.143 ns at slow | met, worst 0.143 ns at slow | run 38, sign-off `slack` |
| Hold at sign-off | no negative slack | met, worst 0.050 ns at fast | met, worst 0.056 ns at fast | run 38, sign-off `slack` |
| Clock-pin slew at typical | 150 ps | met | met | run 38, sign-off `clocks` |
| Clock insertion, skew (`clk_core`) | 3.5 ns, 0.6 ns at every corner | 3.427 ns and 0.537 ns at slow; skew 0.376 ns at typical, 0.280 ns at fast | 3.418 ns and 0.538 ns at slow; skew 0.376 ns at typical, 0.280 ns at fast | run 38, `make check-insertion` |
| Clock insertion, skew (`clk_bunch`) | 3.5 ns, 0.6 ns at every corner | 2.592 ns and 0.453 ns at slow; skew 0.274 ns at typical, 0.190 ns at fast | 2.517 ns and 0.398 ns at slow; skew 0.225 ns at typical, 0.152 ns at fast | run 38, `make check-insertion` |
| Clock tree transition | 0.35 ns on every tree pin, every corner | 0.255 ns at worst, at slow | 0.255 ns at worst, at slow | run 38, `make check-insertion` |
| Routing | no overflow, no marker, no signal above Metal5 | 0, 0; no wire on TopMetal1 or TopMetal2 | 0, 0; no signal or clock wire on TopMetal1 or TopMetal2 | run 38, sign-off `routing`, `goals` |
| Electrical | Liberty and SDC limits | `tdo` 10.25 pF against 10 pF tables; nothing else over a limit | `tdo` 10.25 pF against 10 pF tables; nothing else over a limit | run 38, sign-off `electrical` (open) |
| Idle cell power | 15 % of full load, 2.71 mW | 14.3 % (2.532 of 17.707 mW) | 14.3 % (2.513 of 17.635 mW) | run 38, `make check-power` |
| Quarter-load power, cells and macros | 45 % of full load | 41.9 % (estimate) | 41.9 % (estimate) | run 38, `make check-power` |
| Gated flops | at least 90 %, gates that can close | 98.3 % | 98.3 % | run 38, `make check-power` |
| Macro enabled in an idle crossing | never | none in the idle window | none in the idle window | run 38, `make check-power` |
| Static IR drop | 2 % at 1.25 times full load (1.6 % at full load) | 0.15 % (1.74 mV) on VDD, 0.11 % on VSS, at the 34.8 mW of the full-load simulation | 0.15 % (1.81 mV) on VDD, 0.12 % on VSS, at the 34.7 mW of the full-load simulation (0.19 % and 0.15 % scaled to 1.25 times) | run 38, sign-off `ir` |
| DRC, LVS | no marker, clean | no marker; LVS clean | no marker over the kit's rules and density (863 rules); LVS clean | run 38, sign-off `drc`, `lvs` |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um wide | no violation | no violation | run 38, `make check-tm2` |
| Four-state reset | no control output unknown | none unknown after reset | none unknown after reset | run 38, `make check-xprop` |
| Memory BIST on the netlist | all seven macros, both ports | all ten macro ports pass; injected faults flagged on their own ports | all ten macro ports pass; a read-data bit held at 0 on alternate ports is flagged on exactly those ports | run 38, `make check-bist` |
| ECO: cells added | at most 790 (goal of `ctc_eco1`) | 766 | no ECO | |
| ECO: release 1.1 cells moved, removed, resized | none | none | no ECO | |
| ECO: nets rerouted | at most 1,180 (goal of `ctc_eco1`) | 1,031 | no ECO | |

Power rests on the kit's Liberty views of the SRAMs, so the macro figures are
estimates. The level is flat, so sign-off's timing is its flat timing.

## Building and testing

The test command is `make ci`. It checks the reference model and its cases,
runs the sign-off command's function checks (lock, design, bench, coverage,
mutants), runs the flow through placement with its floorplan, spare-cell and
constraint checks, and runs the early sign-off on the placed database. A clean
clone of `99d1a3f` (release 1.2, with the ECO's CI step) passed it in 29
minutes beside the flow of release 1.2's run.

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
runs on 8 threads (`THREADS`); release 1.2's channel-mask ECO ran on 6
(`ECO_THREADS`), since its router's result depends on the count. Release 1.0 did not repeat exactly: the
clock-tree stage's last cell mirroring broke ties differently from one build
to the next, and two clean builds of its commit gave 0.107 ns and 0.021 ns of
setup slack at sign-off. Since `cc89ff4` the mirroring runs only on a database
just read from disk, and a build repeats exactly at a fixed thread count
(`runs/repeatable_build.rst`; release 1.1 in runs 38 and 38b). On eight
threads the stages of run 38 took 86 minutes in all: synthesis 28 s,
placement 285 s, clock tree 417 s, global route 115 s, detailed route
1,103 s, the two ECO rounds 1,316 s and 1,313 s, the final database and its
report 87 s, GDS and fill 443 s, partly beside a second build. The whole
sign-off run took 79 minutes more on eight jobs, most of it in DRC, with the own checks
and `make port-timing` beside it, four at a time, and `make views` 5 minutes after it.
Release 1.2's run 52 took 107 minutes for release 1.1's flow, 74 minutes for
the channel-mask ECO with the chip's sign-off run (71 minutes) beside it,
and 74 minutes for the ECO's sign-off run and the views after it.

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
| `tb/` | chip testbench, twelve runs |
| `tests/cases/` | generated stimulus and expected results |
| `constraints/` | SDC of the modes `func`, `bist`, `shift` and `capture` |
| `flow/scripts/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | the project's own checks |
| `eco/scripts/` | stages of a post-tapeout ECO kept from release 1.2's: routing of the changed nets with every other net held, and the final stage |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | run table and run records |

## Known weaknesses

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
- The bench's runs take 52 to 57 s together with the `readout_lag` run,
  where sign-off asks for 40 s, which makes gatesim and mutants slow.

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
- Four of 30 mutants survive in the general draw and two of 20 in control
  (run 38): a clock gate's test enable that shows only in scan, a
  pointer synchronizer's gate enable stuck open, and four registers whose
  lost reset no output shows (`read_context` of a pairing unit, a
  pending-table flag, a TDC receiver's pad data register and a ring bank's
  `merge_dropped_q`). The specification's verification section argues each.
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
  a read slot from the row that its flag check captured. The readout still
  passes at least four crossings in three frames while behind (interface,
  Readout).
- With two clusters per crossing the record queue drains faster than it fills,
  and no pairing unit fills a merge queue, so the drop logic of both queues is
  not reached by any test. Coverage excludes them with that reason. The
  overflow branch of the saturating event counter is reachable only after
  about 65,500 dropped clusters and stays uncovered.
