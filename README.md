# Lazurite-CTC

The Lazurite-CTC is the RPC cluster and timing concentrator of a muon-chamber
front-end board, built in IHP SG13G2. Four TDC chips read a 64-strip RPC panel
at both strip ends. The chip pairs the two ends of each strip into a hit time
and an along-strip position, holds the pairs in a ring of crossings until the
trigger latency has passed, joins adjacent strips into clusters, and sends one
crossing-tagged 32-bit record per cluster to the trigger FPGA. It is one flat
level: 74 pads around a core of standard cells and seven SRAM macros, with a
120.24 MHz core clock, a 40.08 MHz bunch clock and a 10 MHz TAP.

![Placed chip](doc/layout.png)

The picture shows the placed chip (2,698 um square): the derandomizer at the
top, the two rows of ring banks with the cluster finder in the channel between
them, the pairing memories at the bottom, and the pad ring.

## Status

The RTL, the reference model, the testbench and the flow through placement are
complete at full size, and `make ci` passes on them. A first pass through
clock tree, routing, fill and GDS has been made, but the chip is **not signed
off**: the routed database misses setup and hold at sign-off, and DRC, LVS,
power and IR drop have not been run on it. Every open item of the sign-off
command stands in `signoff/pending` with its figure and reason. The RTL is not
frozen yet. The figures below come from commit `6309623` and the runs named in
the table (`runs/README.rst` numbers them).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Standard cells | about 31,000 (ceiling 62,000) | 45,325 at synthesis | `make synth`, `CLUSTERS_PER_CROSSING` = 2 |
| Clusters per crossing | 2 to 6, nearest 31,000 cells | 2 (44,932 cells; 47,752 at 4, 50,129 at 6) | synthesis of commit `83f9b61` at each value |
| TDC hit rate | at most 9 core cycles per hit | 9.00 | bench `+test=full_load` |
| Readout, flag check to derandomizer write | at most 10 core cycles | 6 | bench `+test=full_load` (`READOUT_MAX`) |
| Setup at placement, `clk_core`, slow corner | WNS no worse than -0.42 ns | -0.24 ns | run 15, ideal clocks |
| Setup at placement, `tck`, slow corner | within 5 % of 100 ns | -0.54 ns | run 15, ideal clocks |
| Utilization | 52 % at the floorplan | 52 % at the floorplan, 54 % placed | run 15 |
| Die | square, core at least 1,610 um wide | 2,698 um, core 1,937 um | `make floorplan` |
| Scan chains | eight, six on `clk_core`, two on `clk_bunch` | eight, 1,346 to 1,403 flops each | run 15 |
| Bench runs | all pass | 12 of 12, 33 s of simulation | `signoff run --only design,bench` |
| Mutants | 85 % of 30, 70 % of 20 in control | 26 of 30, 20 of 20 | `signoff run --only mutants` |
| Global route overflow | none | 0 | run 14 |
| Router markers | none | 0 | run 14, sign-off `routing` |
| Setup and hold at sign-off | no negative slack | -2.69 ns (slow), -0.058 ns (fast) | run 14, sign-off `slack` (open) |
| Clock insertion, skew (`clk_core`) | 3.5 ns, 0.6 ns | 2.49 ns, 0.715 ns | run 14, `make check-insertion` (fails) |
| Clock insertion, skew (`clk_bunch`) | 3.5 ns, 0.6 ns | 1.61 ns, 0.323 ns | run 14, `make check-insertion` |
| Idle and quarter-load power | 15 %, 45 % of full load | 82 %, 86 % (estimate) | placed netlist, no tree, `make check-power` (fails) |
| Gated flops | at least 90 % | 95.0 % | placed netlist, `make check-power` |
| Static IR drop | 1.6 % at full load | not measured yet | needs a whole sign-off run |
| DRC, LVS | no marker | not run yet | needs a whole sign-off run |

The `tck` figure comes from TMS and TDI, which the tester launches 45 ns after
the falling edge of TCK. With ideal clocks about 2 ns remain for the pad and
the TAP logic, and the TCK tree's insertion delay adds to that margin once the
tree is built. Timing rests on the kit's Liberty views of the SRAMs. The power
ratios are estimates from a netlist without a clock tree, over whole bench
runs that include their set-up time, and with typical-only SRAM views.

## Building and testing

The test command is `make ci`. It checks the reference model and its cases,
runs the sign-off command's function checks (lock, design, bench, mutants),
runs the flow through placement with its floorplan and constraint checks, and
runs the early sign-off on the placed database. It took 18 minutes from a clean
clone on this machine.

| Command | What it does |
|---|---|
| `make ci` | the continuous-integration checks above |
| `make synth`, `floorplan`, `scan`, `pdn`, `place` | the flow stages through placement, each with a database in `build/ctc/` |
| `make cts`, `grt`, `route`, `final`, `gds` | clock tree, global and detailed routing, fill, final database and GDS |
| `make checks` | the project's own checks (`doc/checks.rst`) on the final files |
| `signoff run signoff/ctc.toml` | the whole sign-off run |
| `python3 model/make_cases.py` | regenerates the test cases in `tests/cases/` |

Each stage is redone only when the content of its inputs changes. Set
`THREADS` to change the thread count (4 by default).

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

- The chip holds 45,325 cells against the planned 31,000. The register file
  alone holds 2,600 flops for offsets, counters, their snapshot shadow and the
  bunch-domain holding registers, and the smallest cluster finder cannot make
  up the difference.
- The `FUTURE` counters cannot count within the specified clocks: an extended
  crossing is never later than the crossing counter, and offsets and the
  window move a pair by at most eight crossings. The bench reaches them only
  by slowing `clk_core` to 8 us and loading the counter behind held pairs.
- Four mutants survive: a clock gate's test enable that shows only in scan,
  the readout slot loaded one phase late (which moves the late boundary and
  the readout together), the RTL's tied scan output on `rec_d[7]`, and a
  pending-table flag whose reset value no output can show.
- At SCK = `clk_bunch` / 4 the SPI master has no setup time on MISO
  (interface, SPI).
- The `late` case is judged by the model at the hit's arrival, while the chip
  judges lateness at the merge read a few crossings later, so the bench checks
  that records and `LATE` counts add up rather than comparing them exactly.
- With two clusters per crossing the record queue drains faster than it fills,
  and no pairing unit fills a merge queue, so the drop logic of both queues is
  not reached by any test.
- The routed database (run 14) was finished with one antenna round run by
  hand; `make route` now loops over antenna repair itself but has not been
  run end to end.
- The routed chip misses setup by 2.69 ns at the slow corner, worst at ring
  bank 2's macro inputs, and its clock-pin slew at the typical corner reaches
  324 ps against 150 ps.
