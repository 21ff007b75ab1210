#!/usr/bin/env python3
"""Idle and quarter-load power against full load, clock gating and idle macro enables"""

import argparse
import json
import os
import re
import subprocess
import sys
import time
from collections import defaultdict
from pathlib import Path

WORKLOADS = ["idle", "quarter_load", "full_load"]
IDLE_LIMIT_PCT = 15.0
QUARTER_LIMIT_PCT = 45.0
GATED_LIMIT_PCT = 90.0
CORE_PERIOD_NS = 8.3167
POWER_BENCH = "tests/power_dump_tb.sv"
VERILATOR = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY"]
CLOCK_PORTS = ["clk_core", "clk_bunch", "tck"]
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "p2c", "pad"}


def run(command, log, **options):
    print(f"check_power: {' '.join(str(word) for word in command)}", flush=True)
    started = time.time()
    with open(log, "w") as handle:
        result = subprocess.run([str(word) for word in command], stdout=handle, stderr=subprocess.STDOUT, **options)
    print(f"check_power: finished in {time.time() - started:.0f} s, log {log}", flush=True)
    return result.returncode


def fail(message):
    print(f"check_power: FAIL {message}")
    return 1


def run_workloads(binary, out, root, jobs, name, extra):
    """Run the three workloads of a built bench side by side and return their logs"""
    runs = {}
    for workload in WORKLOADS:
        while sum(process.poll() is None for process, _ in runs.values()) >= jobs:
            time.sleep(2)
        log = out / f"{workload}.{name}.log"
        command = [binary, f"+test={workload}", *extra(workload), f"+period_ns={CORE_PERIOD_NS}"]
        print(f"check_power: started the {name} run of {workload}, log {log}", flush=True)
        runs[workload] = (subprocess.Popen([str(word) for word in command], stdout=open(log, "w"),
                                           stderr=subprocess.STDOUT, cwd=root), time.time())
    logs = {}
    for workload, (process, started) in runs.items():
        process.wait()
        print(f"check_power: the {name} run of {workload} finished in {time.time() - started:.0f} s", flush=True)
        logs[workload] = out / f"{workload}.{name}.log"
    return logs


def figures_of(log):
    return {match[0]: int(match[1]) for match in re.findall(r"^FIGURE (\S+) (-?\d+)$", log.read_text(), flags=re.M)}


def windows_from_rtl(out, root, jobs):
    """Run the workloads on the RTL and read the window of steady traffic that each prints"""
    design = json.loads((root / "design.json").read_text())
    models = out / "models.v"
    if run([sys.executable, "scripts/sim_models.py", models, "--verilator"], out / "models.log"):
        return fail("cannot write the cell models"), None
    build = [*VERILATOR, "--Mdir", out / "rtl_obj", "--top-module", design["bench"]["top"], "-o", "rtl_bench",
             "-j", str(jobs), "-Itb", models, *design["files"], *design["bench"]["files"]]
    if run(build, out / "rtl_build.log", cwd=root):
        return fail(f"the bench does not build on the RTL, see {out / 'rtl_build.log'}"), None

    logs = run_workloads(out / "rtl_obj" / "rtl_bench", out, root, jobs, "rtl", lambda workload: [])
    windows = {}
    for workload, log in logs.items():
        text = log.read_text()
        if "BENCH PASS" not in text or "BENCH FAIL" in text:
            return fail(f"the {workload} run does not pass on the RTL, see {log}"), None
        figures = figures_of(log)
        names = [f"{workload}_from_ns", f"{workload}_to_ns"]
        if any(name not in figures for name in names):
            return fail(f"the {workload} run prints no FIGURE {names[0]} and {names[1]}, see {log}"), None
        windows[workload] = (figures[names[0]], figures[names[1]])
        print(f"check_power: {workload} window {windows[workload][0] / 1000.0:.3f} us to "
              f"{windows[workload][1] / 1000.0:.3f} us on the RTL")
    return 0, windows


def keep_bench(source, target, from_ns):
    """Copy a SAIF file without what the timer's reader refuses, and start its time at the window.
    Left out: top-level instances beside the bench (Verilator adds packages) and the unnamed
    primitive instances inside cell models. Verilator counts T0 from time zero although the dump
    opened at the window, so the window's start comes off T0 and the duration."""
    depth = 0
    skip_below = None
    offset = None
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            words = line.split()
            if line.startswith("(TIMESCALE"):
                scale = re.match(r"\(TIMESCALE\s*(\d+)\s*(\w+)\)", line)
                unit_ns = {"ps": 1e-3, "ns": 1.0, "fs": 1e-6}[scale.group(2)] * int(scale.group(1))
                offset = round(from_ns / unit_ns)
            if line.startswith("(DURATION"):
                duration = int(re.search(r"\d+", line).group(0))
                line = f"(DURATION {duration - offset})\n"
            if skip_below is None and words and words[0] == "(INSTANCE":
                name = words[1] if len(words) > 1 else ""
                if depth == 1 and name != "power_dump_tb" or name.startswith("$"):
                    skip_below = depth
            depth += line.count("(") - line.count(")")
            if skip_below is None:
                if "(T0 " in line:
                    line = re.sub(r"\(T0 (\d+)\)", lambda match: f"(T0 {int(match.group(1)) - offset})", line)
                writer.write(line)
            elif depth <= skip_below:
                skip_below = None
    if offset is None:
        raise ValueError(f"{source} has no TIMESCALE")


def simulate(database, out, root, openroad, arguments, windows):
    """Write the netlist, build the bench around it and run the workloads over their windows"""
    # Write the database's netlist, so that the activity names match its nets
    netlist = out / "netlist.v"
    environment = dict(os.environ, CHECK_DB=str(database), CHECK_NETLIST=str(netlist))
    if run(openroad + ["scripts/write_netlist.tcl"], out / "netlist.log", env=environment):
        return fail(f"cannot write the netlist of {database}")

    # Build the bench around the netlist with the kit's cell models. Instances that synthesis
    # named with a leading underscore are traced only with --trace-underscore.
    design = json.loads((root / "design.json").read_text())
    build = [*VERILATOR, "--trace-saif", "--trace-underscore", "--Mdir", out / "obj", "--top-module", "power_dump_tb",
             "-o", "power_bench", "-j", str(arguments.jobs), "-MAKEFLAGS", "OPT_FAST=-O1", "-Itb", out / "models.v",
             *design["bench"]["files"], POWER_BENCH, netlist]
    if run(build, out / "build.log", cwd=root):
        return fail(f"the bench does not build on the netlist, see {out / 'build.log'}")

    # Close each window a nanosecond late, because the bench prints its end rounded to the nanosecond
    def window(workload):
        return [f"+saif={out / workload}.saif", f"+from_ns={windows[workload][0]}",
                f"+to_ns={windows[workload][1] + 1}"]

    run_workloads(out / "obj" / "power_bench", out, root, arguments.jobs, "netlist", window)
    return 0


def check_runs(out, windows):
    """Judge the netlist runs and keep the activity of their windows"""
    for workload in WORKLOADS:
        log = out / f"{workload}.netlist.log"
        if not log.is_file():
            return fail(f"{log} does not exist")
        text = log.read_text()
        if "power_dump_tb: WINDOW PASS" not in text:
            return fail(f"the {workload} run did not reach the end of its window without errors, see {log}")
        figures = figures_of(log)
        printed = (figures.get(f"{workload}_from_ns"), figures.get(f"{workload}_to_ns"))
        if printed != windows[workload]:
            return fail(f"the {workload} run prints the window {printed} on the netlist and {windows[workload]} "
                        f"on the RTL")
        if not (out / f"{workload}.saif").is_file():
            return fail(f"the {workload} run wrote no activity file {out / workload}.saif")
        keep_bench(out / f"{workload}.saif", out / f"{workload}.bench.saif", windows[workload][0])
    return 0


def read_netlist(netlist):
    """Cells of the netlist with their pin connections"""
    cells = {}
    text = netlist.read_text()
    pattern = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
    for master, name, body in pattern.findall(text):
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)", body):
            pins[pin] = net.strip().lstrip("\\")
        cells[name.lstrip("\\")] = (master, pins)
    return cells


def unit_of_name(name):
    match = re.search(r"u_core\.(u_[a-z_]+\d*)", name)
    if match:
        return match.group(1)
    if name.startswith("u_pad_") or name.startswith("core_"):
        return "pads and pad flops"
    return None


def classify(cells):
    """Unit and kind of every cell: clock tree, register, logic, macro or pad"""
    loads = defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                loads[net].append((name, pin))

    # Walk the clocks from their pads through buffers, inverters, delay cells and gates
    clock_cells = set()
    nets = [cells[name][1]["p2c"] for name in cells if name in {f"u_pad_{port}" for port in CLOCK_PORTS}]
    while nets:
        net = nets.pop()
        for name, pin in loads[net]:
            master, pins = cells[name]
            through = master.startswith(("sg13g2_buf", "sg13g2_inv", "sg13g2_dly", "sg13g2_slgcp"))
            if through and pin in ("A", "CLK") and name not in clock_cells:
                clock_cells.add(name)
                nets.extend(pins[output] for output in ("X", "Y", "GCLK") if output in pins)

    kinds = {}
    for name, (master, pins) in cells.items():
        if master.startswith("RM_"):
            kinds[name] = "macros"
        elif master.startswith("sg13g2_IOPad") or master == "sg13g2_Corner":
            kinds[name] = "pads"
        elif name in clock_cells:
            kinds[name] = "clock tree and gates"
        elif "CLK" in pins or "GATE" in pins:
            kinds[name] = "registers"
        else:
            kinds[name] = "logic"

    # Give a cell without a unit in its name the unit of the first named cell or net that it drives
    units = {}
    for name, (master, pins) in cells.items():
        unit = unit_of_name(name)
        if unit is None:
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    unit = unit_of_name(net)
                    break
        if unit is None and kinds[name] == "clock tree and gates":
            unit = "clock distribution"
        units[name] = unit
    for _ in range(12):
        changed = False
        for name, (master, pins) in cells.items():
            if units[name] is not None:
                continue
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    for load, _ in loads[net]:
                        if units[load] is not None:
                            units[name] = units[load]
                            changed = True
                            break
                if units[name] is not None:
                    break
        if not changed:
            break
    return kinds, {name: unit or "other" for name, unit in units.items()}


def breakdown(out, cells, workloads):
    """Print power by unit and by kind, and the cells that dominate, for each workload"""
    kinds, units = classify(cells)
    power = {}
    for workload in workloads:
        power[workload] = {}
        # The timer escapes the brackets of instance names
        for line in (out / f"{workload}.instances.txt").read_text().splitlines():
            words = line.split()
            power[workload][words[0].replace("\\", "")] = float(words[1])

    kind_names = ["clock tree and gates", "registers", "logic", "macros", "pads"]
    print("check_power: power by kind in mW    " + "".join(f"{workload:>14}" for workload in workloads))
    for kind in kind_names:
        row = [sum(value for name, value in power[workload].items() if kinds.get(name) == kind)
               for workload in workloads]
        print(f"check_power:   {kind:<22}" + "".join(f"{value:14.3f}" for value in row))

    unit_names = sorted({units[name] for name in cells})
    totals = {unit: [sum(value for name, value in power[workload].items()
                         if units.get(name) == unit and kinds.get(name) != "pads") for workload in workloads]
              for unit in unit_names}
    print("check_power: cell and macro power by unit in mW" + "".join(f"{workload:>14}" for workload in workloads))
    for unit in sorted(unit_names, key=lambda unit: -totals[unit][0]):
        if max(totals[unit]) >= 0.005:
            print(f"check_power:   {unit:<34}" + "".join(f"{value:14.3f}" for value in totals[unit]))

    for workload in workloads[:2]:
        print(f"check_power: largest cells in the {workload} run (mW, kind, unit, output net)")
        for name, value in sorted(power[workload].items(), key=lambda item: -item[1])[:12]:
            master, pins = cells.get(name, ("?", {}))
            output = next((net for pin, net in pins.items() if pin in OUTPUT_PINS - {"pad"}), "")
            print(f"check_power:   {value:8.4f}  {master:<22} {kinds.get(name, '?'):<22} {units.get(name, '?'):<18} "
                  f"{output}")


def main():
    parser = argparse.ArgumentParser(description="power of the chip at the typical corner for the testbench's "
                                     "idle, quarter-load and full-load runs")
    parser.add_argument("database", help="layout database (.odb) whose netlist is simulated")
    parser.add_argument("--out", default="build/checks/check-power", help="folder for the runs")
    parser.add_argument("--jobs", type=int, default=2, help="compile jobs, and runs side by side")
    parser.add_argument("--analysis-only", action="store_true",
                        help="reuse the activity and logs of an earlier run in the output folder")
    arguments = parser.parse_args()

    database = Path(arguments.database)
    if not database.is_file():
        return fail(f"{database} does not exist")
    out = Path(arguments.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    root = Path.cwd()
    openroad = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1"]

    # Parasitics from the SPEF beside a routed database, else from its wires or its placement
    spef = database.with_suffix(".spef")
    if spef.is_file():
        print(f"check_power: parasitics from {spef}")

    if not arguments.analysis_only:
        status, windows = windows_from_rtl(out, root, arguments.jobs)
        if status:
            return status
        (out / "windows.json").write_text(json.dumps(windows))
        status = simulate(database, out, root, openroad, arguments, windows)
        if status:
            return status
    if not (out / "windows.json").is_file():
        return fail(f"no windows in {out}, run without --analysis-only first")
    windows = {workload: tuple(window) for workload, window in json.loads((out / "windows.json").read_text()).items()}
    status = check_runs(out, windows)
    if status:
        return status

    # Power of each workload at the typical corner
    environment = dict(os.environ, CHECK_DB=str(database), CHECK_ACTIVITY=str(out),
                       CHECK_SPEF=str(spef) if spef.is_file() else "")
    status = run(openroad + ["scripts/check_power.tcl"], out / "power.log", env=environment)
    for line in (out / "power.log").read_text().splitlines():
        if line.startswith("check_power:"):
            print(line)
    if status:
        return fail(f"the power session failed, see {out / 'power.log'}")
    figures = {}
    for line in (out / "power.txt").read_text().splitlines():
        words = line.split()
        figures[words[0]] = [float(word) for word in words[1:]]
    missing = [name for name in WORKLOADS + ["gated"] if name not in figures]
    if missing:
        return fail(f"{out / 'power.txt'} holds no figures for {', '.join(missing)}")

    breakdown(out, read_netlist(out / "netlist.v"), WORKLOADS)

    failures = 0
    idle_cells, idle_macros, _ = figures["idle"]
    quarter_cells, quarter_macros, _ = figures["quarter_load"]
    full_cells, full_macros, _ = figures["full_load"]
    if full_cells <= 0:
        return fail("full-load power is zero, so the activity was not read")

    idle_pct = 100.0 * idle_cells / full_cells
    quarter_pct = 100.0 * (quarter_cells + quarter_macros) / (full_cells + full_macros)
    gated, flops = figures["gated"]
    gated_pct = 100.0 * gated / flops if flops else 0.0
    for workload in WORKLOADS:
        start, end = windows[workload]
        print(f"check_power: {workload} averaged from {start / 1000.0:.3f} us to {end / 1000.0:.3f} us")
    print("check_power: figure                            measured   limit")
    rows = [("idle cells / full-load cells", idle_pct, IDLE_LIMIT_PCT, idle_pct <= IDLE_LIMIT_PCT),
            ("quarter / full load, cells and macros*", quarter_pct, QUARTER_LIMIT_PCT, quarter_pct <= QUARTER_LIMIT_PCT),
            ("flops behind a clock gate", gated_pct, GATED_LIMIT_PCT, gated_pct >= GATED_LIMIT_PCT)]
    for name, value, limit, ok in rows:
        print(f"check_power: {name:<38} {value:6.1f} %  {'at most' if 'gate' not in name else 'at least'} "
              f"{limit:.0f} %  {'pass' if ok else 'FAIL'}")
        failures += not ok
    print(f"check_power: * macro power is an estimate, since the SRAM Liberty gives one energy per access "
          f"(idle {idle_macros:.3f} mW, quarter {quarter_macros:.3f} mW, full {full_macros:.3f} mW)")

    # Macro enables in the idle window
    enables = re.findall(r"macro enable (\S+) raised (\d+) times", (out / "idle.netlist.log").read_text())
    if len(enables) != 10:
        print(f"check_power: FAIL {len(enables)} macro ports watched in the idle run, expected 10")
        failures += 1
    raised = [(port, int(count)) for port, count in enables if int(count)]
    for port, count in raised:
        print(f"check_power: FAIL {port} enabled {count} times in the idle window")
    failures += len(raised)
    if not raised and len(enables) == 10:
        print("check_power: pass no macro enabled in the idle window")

    if failures:
        print(f"check_power: FAIL {failures} limits missed on {database}")
        return 1
    print(f"check_power: PASS on {database}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
