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

The picture shows the routed chip of run 26, release 1.0 (2,701 um square): the derandomizer
at the top, the two rows of ring banks with the cluster finder in the channel
between them, the pairing memories at the bottom, and the pad ring.

## Status

**Release 1.0 is the chip of commit `3afad3c`, built as run 26** by `make
signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record` in a clean clone of
that commit from an empty build folder: the flow to the GDS, the whole
sign-off run, the own checks and the hand-off views
([release notes](doc/release_notes.rst)). The chip is **not signed off**. The
whole sign-off run ended in SIGNOFF OPEN: 28 checks passed, among them the
lock, slack (setup and hold at every corner and mode), DRC, LVS, IR drop,
equivalence, rtl, crossings, clocks, gate-level simulation, coverage, mutants
and the goals, and only electrical is open, on `tdo` alone. A second run with
`--release` on the same chip ended in SIGNOFF FAIL on that item alone, as the
release bars let nothing stay open. Release 1.0 stays buildable from its
commit.

**Release 1.1 (power recovery) is not made yet.** From commit `9856d5d` on,
main changes the RTL, the clock-tree stage and the ECO, so a build of main is
not release 1.0 and its figures are not those below. The changes follow an
idle power budget by group in the specification (Power, Idle power budget),
reviewed against the requirements (design review rows P1 to P10): the readout
slot and pointer held while no ring bank is busy, the pointer synchronizers of
the TDC FIFOs and the derandomizer clocked only while their FIFO is in use,
the BIST select behind the BIST gate, trees below the always-open gates sized
for their loads, a trunk buffer and a 0.35 ns transition limit on every clock
tree pin (held by `make check-insertion`, since the timer applies it only to
ideal clocks), and the collar compare captures led after their macro pin in
the tree stage.

Run 31 built commit `6ddd2de` as a release 1.1 candidate with the release
command from a clean clone, and a second clean clone gave the same database
through the clock tree (`runs/release_candidate.rst`,
`runs/repeatable_build.rst`). It draws 2.386 mW of cell power in idle
against 17.387 mW at full load (13.7 %), and quarter load is 41.5 %
(estimates); scan, BIST, four-state reset, TM2.bR, utilization and every
tree pin's transition pass on its final netlist and layout. Its whole sign-off run ended in SIGNOFF OPEN with only
`tdo` open, as release 1.0's, with 0.057 ns of setup slack at slow and
0.068 ns of hold slack at fast. It misses the `clk_core` skew limit at
slow (0.655 ns against 0.6 ns, typical and fast met): the first ECO round
split ring bank 2's data-clock net, which a route round the bank's macro had
taken to 0.665 ns of transition, and balanced the tree on an estimate of the
new net that ignored the same detour. Keeping that branch's root buffer at its
centre with a strong buffer at the gate (run 32) made it worse and was not
kept (`runs/cts_tree.rst`).

The cause of that skew was the gate's place: ring bank 2's data gate stood
above the bank's macro with all its registers below it, and the tree stage
copied only gates whose loads lie on both sides of a macro row. From
`9db192e` a gate whose loads all lie in another band moves to their centre
(seven gates on this placement), and no tree net goes round a macro after
routing. The ECO now times the nets that it changes by the placement
estimate instead of with no wire, and times them again after its own cell
swaps (`3481058`). Run 35, main's ECO, final database and GDS on the detailed
route of run 33 (a clean build of `9db192e`; run 34, a clean build of
`8f4a714`, gave the same databases byte for byte through the detailed route,
and main differs from both only in the ECO script), gives
`clk_core` 3.428 ns and 0.547 ns at slow and meets both power ratios (idle 14.3 % at 2.522 mW, quarter load 41.9 %, estimates), but misses the
0.35 ns transition limit at one split clock buffer (0.424 ns at slow) and
setup: the flow reads -0.768 ns, and sign-off's slack check alone -0.612 ns,
on paths between the cluster finder and the ring banks that cross the macro
rows. Timing the changed nets with no wire, as in run 31, did worse on the
same routed chip (0.649 ns of skew and -0.694 ns, run 33d).
Main's chip has not been through the whole sign-off run, and release 1.1 is
not made (`runs/cts_tree.rst`, `runs/repeatable_build.rst`).

The RTL was frozen at commit `6a7f7d3`. The changes since are ECOs and one RTL
change for idle power (each ring bank counts the frame phase itself, commit
`18feeb6`), each with its reason from a report or a review row in its commit
message and a record in `runs/`.

Open, each in `signoff/pending` with its figure and cause: the `tdo` pad load
against the kit's tri-state pad tables (runs 26 and 31); idle and quarter-load
power in release 1.0 (24.1 % and 45.9 %), which main meets (runs 31 and 35);
and, on main's chip (run 35), sign-off setup and the transition of one split
clock buffer. Every other own check passes on run 26. The
figures below are release 1.0's: run 26, the whole sign-off run on it and
`make checks` on it. Run 31's are in `runs/release_candidate.rst` and beside
release 1.0's in the release notes.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Standard cells | planned 31,000; corrected estimate 45,300 (ceiling 62,000) | 45,999 at synthesis (44,914 without buffers and ties); 62,979 placed in the final layout without fill | run 26, `CLUSTERS_PER_CROSSING` = 2, sign-off `placement`; specification, Units |
| Clusters per crossing | 2 to 6, nearest 31,000 cells | 2 (44,932 cells; 47,752 at 4, 50,129 at 6) | synthesis of commit `83f9b61` at each value |
| TDC hit rate | at most 9 core cycles per hit | 9.00 | run 26 sign-off `bench` (`+test=full_load`) |
| Readout, flag check to derandomizer write | at most 10 core cycles | 6 | run 26 sign-off `bench` (`READOUT_MAX`) |
| Bench runs | all pass, RTL and netlists | every run on the RTL; 24 of 24 gate-level runs | run 26 sign-off `bench`, `gatesim` |
| Coverage | 90 % of lines and branches | 99.8 % of lines, 99.8 % of branches | run 26 sign-off `coverage` |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 19 of 20 | run 26 sign-off `mutants` |
| Die | 7,296,000 um2 at most, square | 2,701 um square (7,295,401 um2), core 1,938 x 1,939 um | run 26, sign-off `placement`, `goals` |
| Utilization | 52 % at the floorplan | 52.2 % at the floorplan, 58.2 % final | run 26, `make check-utilization` |
| Scan chains | eight, six on `clk_core`, two on `clk_bunch` | eight, shifted through and four capture patterns on the final netlist | run 26, `make check-scan` |
| Setup at sign-off | no negative slack | met, worst 0.107 ns at slow | run 26, sign-off `slack` |
| Hold at sign-off | no negative slack | met, worst 0.066 ns at fast | run 26, sign-off `slack` |
| Clock-pin slew at typical | 150 ps | met | run 26, sign-off `clocks` |
| Clock insertion, skew (`clk_core`) | 3.5 ns, 0.6 ns at every corner | 3.419 ns and 0.470 ns at slow; skew 0.396 ns at typical, 0.342 ns at fast | run 26, `make check-insertion` |
| Clock insertion, skew (`clk_bunch`) | 3.5 ns, 0.6 ns at every corner | 2.326 ns and 0.325 ns at slow; skew 0.236 ns at typical, 0.182 ns at fast | run 26, `make check-insertion` |
| Routing | no overflow, no marker, no signal above Metal5 | 0, 0; no signal or clock wire on TopMetal1 or TopMetal2 | run 26, sign-off `routing`, `goals` |
| Electrical | Liberty and SDC limits | `tdo` 10.25 pF against 10 pF tables; nothing else over a limit | run 26, sign-off `electrical` (open) |
| Idle cell power | 15 % of full load | 24.1 % (4.370 of 18.130 mW) | run 26, `make check-power` (fails) |
| Quarter-load power, cells and macros | 45 % of full load | 45.9 % (estimate) | run 26, `make check-power` (fails) |
| Gated flops | at least 90 %, gates that can close | 96.8 % | run 26, `make check-power` |
| Macro enabled in an idle crossing | never | none in the idle window | run 26, `make check-power` |
| Static IR drop | 2 % at 1.25 times full load (1.6 % at full load) | 0.18 % (2.10 mV) on VDD, 0.14 % on VSS, at the 35.2 mW of the full-load simulation (0.22 % and 0.17 % scaled to 1.25 times) | run 26, sign-off `ir` |
| DRC, LVS | no marker, clean | no marker over the kit's rules and density (863 rules); LVS clean | run 26, sign-off `drc`, `lvs` |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um wide | no violation | run 26, `make check-tm2` |
| Four-state reset | no control output unknown | none unknown after reset | run 26, `make check-xprop` |
| Memory BIST on the netlist | all seven macros, both ports | all ten macro ports pass; a read-data bit held at 0 on alternate ports is flagged on exactly those ports | run 26, `make check-bist` |

Power rests on the kit's Liberty views of the SRAMs, so the macro figures are
estimates. The level is flat, so sign-off's timing is its flat timing.

## Building and testing

The test command is `make ci`. It checks the reference model and its cases,
runs the sign-off command's function checks (lock, design, bench, coverage,
mutants),
runs the flow through placement with its floorplan and constraint checks, and
runs the early sign-off on the placed database. It took 30 minutes from a clean
clone of commit `2d58984` on four threads while another sign-off run shared the
machine (17 minutes from one of `47f1b91` on eight threads with the machine to
itself).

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
runs on 8 threads (`THREADS`). Release 1.0 did not repeat exactly: the
clock-tree stage's last cell mirroring broke ties differently from one build
to the next, and two clean builds of its commit gave 0.107 ns and 0.021 ns of
setup slack at sign-off. Since `cc89ff4` the mirroring runs only on a database
just read from disk, and a build repeats exactly at a fixed thread count
(`runs/repeatable_build.rst`). On eight threads the stages of run 26 took 91 minutes in
all: synthesis 54 s, placement 543 s, clock tree 424 s, global route 156 s,
detailed route 1,422 s, the two ECO rounds 1,387 s and 791 s, the final
database and its report 89 s, GDS and fill 489 s. The whole sign-off run took
80 minutes more on eight jobs, most of it in DRC, while a second run with
`--release` and `make test-records` ran beside it; `make -k checks`
then took 57 minutes and `make views` 5.

The project needs these tools: the `signoff` command (the project's sign-off,
which judges but builds nothing), Yosys with `read_slang`, OpenROAD, OpenSTA,
Verilator, Icarus Verilog, KLayout, Python 3, and the IHP SG13G2 PDK in
`$PDK_ROOT`.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, pad list, design checks, design review, release notes |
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

- Release 1.0 misses the idle (24.1 %) and quarter-load (45.9 %) power
  limits. Main's builds meet both (run 31: 13.7 % at 2.386 mW, quarter load
  41.5 %; run 35: 14.3 % at 2.522 mW, quarter load 41.9 %; estimates), but none has yet held every
  other figure of release 1.0 at once: run 31 missed the `clk_core` skew
  limit, and run 35 misses setup and one clock pin's transition, so release
  1.1 is not made (`runs/release_candidate.rst`, `runs/cts_tree.rst`).
- The chip after the ECO depends on how the ECO times the nets that it
  changes. Timed with no wire, the repair sizes buffers for no wire and the
  balancing misses (run 33d); timed by the placement estimate, which runs
  straight over the macros, the repair's buffers are routed round them and
  setup ends negative (runs 33c and 35). The worst paths run between the
  cluster finder and the ring banks across the macro rows, on nets driven by
  small cells.
- A clock route round a macro can run far past its estimate: ring bank 2's
  data-clock net reached 0.665 ns routed against 0.218 ns estimated in run 31,
  since its gate stood above the macro and its registers below. The tree
  stage now moves such gates to their loads; the ECO still splits a tree net
  over 0.30 ns behind a buffer at its loads' centre, and the route of the
  split net can still pass the 0.35 ns limit (0.424 ns in run 35).
- The clock-path transition limit of 0.35 ns is held only by `make
  check-insertion`: the timer applies it to ideal clocks alone, so neither the
  flow's repair nor sign-off's electrical check sees it on a built tree.
- `clk_core` meets its insertion limit with 81 ps to spare at slow, and its skew
  is 0.47 ns of the 0.6 ns allowed.
- The flow's final report counts nine loads on one `clk_bunch` root-tree
  buffer, since the ECO's antenna repair adds a diode after the fanout split;
  sign-off counts the diode as capacitance only (`runs/electrical.rst`).
- The ECO's slew repair shorted a pairing memory's read-data net on run 24 by
  taking the macro output for an input. The power check's netlist runs showed
  it; the ECO now stops on a net with two drivers (`runs/electrical.rst`).
- `tdo` drives 10.25 pF against tri-state pad tables that end at 10 pF, since
  the board's 10 pF comes on top of the pad's own metal; every tri-state and
  bidirectional pad of the kit has the same range.
- The flow times with the kit's cell Liberty of `libs.ref`, while sign-off reads
  the stock platform's copy, an earlier revision. Port slacks differ by 13 to
  26 ps between the two, and the flow's own setup figure reads 0.03 to 0.14 ns
  worse than sign-off's (runs 21 and 22).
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
