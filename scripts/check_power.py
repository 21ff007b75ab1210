#!/usr/bin/env python3
"""Idle and quarter-load power against full load, clock gating and idle macro enables"""

import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

WORKLOADS = ["idle", "quarter_load", "full_load"]
IDLE_LIMIT_PCT = 15.0
QUARTER_LIMIT_PCT = 45.0
GATED_LIMIT_PCT = 90.0
CORE_PERIOD_NS = 8.3167
BENCH = ["tb/ctc_tb_pkg.sv", "tb/ctc_tb_tdc_driver.sv", "tb/ctc_tb_record_monitor.sv", "tb/ctc_tb_checker.sv",
         "tb/ctc_tb_spi_master.sv", "tb/ctc_tb_jtag_driver.sv", "tb/ctc_tb.sv", "tests/power_dump_tb.sv"]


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


def keep_bench(source, target):
    """Copy a SAIF file without what the timer's reader refuses: top-level instances beside the
    bench (Verilator adds packages) and the unnamed primitive instances inside cell models"""
    depth = 0
    skip_below = None
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            words = line.split()
            if skip_below is None and words and words[0] == "(INSTANCE":
                name = words[1] if len(words) > 1 else ""
                if depth == 1 and name != "power_dump_tb" or name.startswith("$"):
                    skip_below = depth
            depth += line.count("(") - line.count(")")
            if skip_below is None:
                writer.write(line)
            elif depth <= skip_below:
                skip_below = None


def simulate(database, out, root, openroad, arguments):
    """Write the netlist, build the bench around it and run the workloads"""
    # Write the database's netlist, so that the activity names match its nets
    netlist = out / "netlist.v"
    environment = dict(os.environ, CHECK_DB=str(database), CHECK_NETLIST=str(netlist))
    if run(openroad + ["scripts/write_netlist.tcl"], out / "netlist.log", env=environment):
        return fail(f"cannot write the netlist of {database}")

    # Build the bench around the netlist with the kit's cell models
    models = out / "models.v"
    if run([sys.executable, "scripts/sim_models.py", models, "--verilator"], out / "models.log"):
        return fail("cannot write the cell models")
    build = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "--trace-saif", "--trace-underscore",
             "--Mdir", out / "obj", "--top-module", "power_dump_tb", "-o", "power_bench",
             "-j", str(arguments.jobs), "-MAKEFLAGS", "OPT_FAST=-O1", "-Itb", models, *BENCH, netlist]
    if run(build, out / "build.log", cwd=root):
        return fail(f"the bench does not build on the netlist, see {out / 'build.log'}")

    # Run the workloads side by side and keep their activity. Instances that synthesis named
    # with a leading underscore are traced only with --trace-underscore, which the build sets.
    runs = {}
    for workload in WORKLOADS:
        while sum(process.poll() is None for process, _ in runs.values()) >= arguments.jobs:
            time.sleep(5)
        log = out / f"{workload}.log"
        command = [out / "obj" / "power_bench", f"+test={workload}", f"+saif={out / workload}.saif",
                   f"+settle_ns={arguments.settle_ns}", f"+period_ns={CORE_PERIOD_NS}"]
        print(f"check_power: started the {workload} run, log {log}", flush=True)
        runs[workload] = (subprocess.Popen([str(word) for word in command], stdout=open(log, "w"),
                                           stderr=subprocess.STDOUT, cwd=root), time.time())
    for workload, (process, started) in runs.items():
        status = process.wait()
        log = out / f"{workload}.log"
        print(f"check_power: the {workload} run finished in {time.time() - started:.0f} s", flush=True)
        text = log.read_text()
        if status or "BENCH PASS" not in text or "BENCH FAIL" in text:
            return fail(f"the {workload} run did not pass on the netlist, see {log}")
        keep_bench(out / f"{workload}.saif", out / f"{workload}.bench.saif")

    return 0


def main():
    parser = argparse.ArgumentParser(description="power of the chip at the typical corner for the testbench's "
                                     "idle, quarter-load and full-load runs")
    parser.add_argument("database", help="layout database (.odb) whose netlist is simulated")
    parser.add_argument("--out", default="build/checks/check-power", help="folder for the runs")
    parser.add_argument("--jobs", type=int, default=2, help="compile jobs, and runs side by side")
    parser.add_argument("--settle-ns", type=float, default=20000.0,
                        help="time after which the idle run must enable no macro")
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

    if not arguments.analysis_only:
        status = simulate(database, out, root, openroad, arguments)
        if status:
            return status

    # Power of each workload at the typical corner
    environment = dict(os.environ, CHECK_DB=str(database), CHECK_ACTIVITY=str(out))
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
    print("check_power: figure                            measured   limit")
    rows = [("idle cells / full-load cells", idle_pct, IDLE_LIMIT_PCT, idle_pct <= IDLE_LIMIT_PCT),
            ("quarter / full load, cells and macros*", quarter_pct, QUARTER_LIMIT_PCT, quarter_pct <= QUARTER_LIMIT_PCT),
            ("flops behind a clock gate", gated_pct, GATED_LIMIT_PCT, gated_pct >= GATED_LIMIT_PCT)]
    for name, value, limit, ok in rows:
        print(f"check_power: {name:<38} {value:6.1f} %  {'at most' if 'gate' not in name else 'at least'} "
              f"{limit:.0f} %  {'pass' if ok else 'FAIL'}")
        failures += not ok
    print(f"check_power: * macro power from the typical-only SRAM Liberty is an estimate "
          f"(idle {idle_macros:.3f} mW, quarter {quarter_macros:.3f} mW, full {full_macros:.3f} mW)")

    # Macro enables in the idle run after it has settled
    enables = re.findall(r"macro enable (\S+) raised (\d+) times", (out / "idle.log").read_text())
    if len(enables) != 10:
        print(f"check_power: FAIL {len(enables)} macro ports watched in the idle run, expected 10")
        failures += 1
    raised = [(port, int(count)) for port, count in enables if int(count)]
    for port, count in raised:
        print(f"check_power: FAIL {port} enabled {count} times in the idle run after {arguments.settle_ns:.0f} ns")
    failures += len(raised)
    if not raised and len(enables) == 10:
        print(f"check_power: pass no macro enabled in the idle run after {arguments.settle_ns:.0f} ns")

    if failures:
        print(f"check_power: FAIL {failures} limits missed on {database}")
        return 1
    print(f"check_power: PASS on {database}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
