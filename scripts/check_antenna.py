#!/usr/bin/env python3
"""Antenna ratios of a GDS by the kit's antenna deck, with drivers and diodes counted strictly.

The kit's antenna deck counts a net's diode, or a driver's diffusion, for every metal layer of
the net once any layer joins it. On the wafer a diode protects a gate only from the layer on
which the metal reaches it: a macro output joined on Metal2 leaves the Metal1 of the gates
that it drives unprotected, and a diode that only a higher metal joins protects nothing below.
This check runs a copy of the kit's deck, written outside the repository at run time, in which
a layer's area counts unless a diode or driver is joined through that layer and those below it,
and no gate passes for a diode alone. It reads the GDS with the metal and gates inside the
macros, which check_antennas does not see.

    check_antenna.py GDS --top CELL --out DIR [--threads N] [--timeout SECONDS]

It passes when the deck marks nothing, and fails on any marker, when the kit's deck is not the
one that the copy is written from, or when the run or its report can't be read.
"""

import argparse
import os
import pathlib
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

# The changes to the kit's deck: each must match exactly once
CHANGES = [
    # no gate passes for a diode that some layer joins
    ("area(d) > 0.16 ? 1 : 0", "0"),
    # each layer's ratio sees the diffusion joined through that layer and those below it
    ("{ var =>", '{ "d" => diode, var =>'),
    # and counts the layer's area only where no diffusion is joined
    ("area(#{var})", "area(d) > 0.16 ? 0 : area(#{var})"),
]


def fail(message):
    print(f"check_antenna: FAIL {message}")
    return 1


def strict_deck(deck_dir, output):
    """Write the strict copy of the kit's antenna deck; return an error or None."""
    source = deck_dir / "antenna.drc"
    if not source.is_file():
        return f"the kit's antenna deck {source} does not exist"
    text = source.read_text()
    for old, new in CHANGES:
        count = text.count(old)
        if count != 1:
            return f"the kit's antenna deck holds '{old}' {count} times, expected once"
        text = text.replace(old, new)
    lines = text.splitlines(keepends=True)
    found = [i for i, line in enumerate(lines) if line.strip().startswith("script_dir = ")]
    if len(found) != 1:
        return f"the kit's antenna deck sets script_dir {len(found)} times, expected once"
    indent = lines[found[0]][:len(lines[found[0]]) - len(lines[found[0]].lstrip())]
    lines[found[0]] = f"{indent}script_dir = '{deck_dir}'\n"
    output.write_text("".join(lines))
    return None


def read_report(path):
    """Categories and their items of a KLayout report database."""
    root = ElementTree.parse(path).getroot()
    categories = {}
    for category in root.iter("category"):
        name = category.findtext("name")
        if name is not None:
            categories[name.strip("'")] = []
    items = root.find("items")
    if items is None:
        raise ValueError("no items section")
    for item in items.findall("item"):
        name = (item.findtext("category") or "").strip("'")
        if name not in categories:
            raise ValueError(f"an item of the unknown category {name!r}")
        values = [value.text or "" for value in item.iter("value")]
        categories[name].append(values)
    return categories


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=7200)
    arguments = parser.parse_args()

    gds = pathlib.Path(arguments.gds).resolve()
    if not gds.is_file():
        return fail(f"{gds} does not exist")
    if "PDK_ROOT" not in os.environ:
        return fail("PDK_ROOT is not set")
    deck_dir = pathlib.Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"
    # KLayout takes the report's path from the deck's folder, so every path is made absolute
    out = pathlib.Path(arguments.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    deck = out / "strict_antenna.drc"
    report = out / "antenna.lyrdb"
    log = out / "deck.log"
    for stale in (deck, report, log):
        if stale.exists():
            stale.unlink()
    error = strict_deck(deck_dir, deck)
    if error:
        return fail(error)

    command = ["klayout", "-b", "-r", str(deck), "-rd", f"input={gds}", "-rd", f"topcell={arguments.top}",
               "-rd", f"report={report}", "-rd", f"log={log}", "-rd", f"threads={arguments.threads}"]
    print(f"check_antenna: running the strict antenna deck on {gds}, {arguments.threads} threads")
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        return fail(f"the deck ran out of its {arguments.timeout} s")
    except OSError as error:
        return fail(f"cannot run klayout: {error}")
    (out / "klayout.log").write_text(result.stdout)
    if result.returncode != 0:
        return fail(f"klayout ended with status {result.returncode}, see {out / 'klayout.log'}")
    # KLayout ends with status 0 after an error in the deck, and may still write a report
    errors = [line for line in result.stdout.splitlines() if line.startswith("ERROR")]
    if errors:
        return fail(f"the deck stopped: {errors[0][:200]}")
    if "Executing rule Ant.i" not in result.stdout:
        return fail(f"the deck did not reach its last rule, see {out / 'klayout.log'}")
    if not report.is_file():
        return fail(f"the deck wrote no report {report}")
    try:
        categories = read_report(report)
    except (ElementTree.ParseError, ValueError) as error:
        return fail(f"cannot read {report}: {error}")
    cumulative = [name for name in categories if name.startswith("Ant.b_")]
    if len(cumulative) != 7:
        return fail(f"the report holds {len(cumulative)} cumulative metal categories (Ant.b_*), expected 7")

    # A gate that misses on one layer misses on every layer above it, since the ratios add up:
    # each marked gate is listed once, at its lowest missed rule, with its highest ratio
    gates = {}
    for name, items in categories.items():
        for values in items:
            shape = next((value for value in values if value.startswith("polygon:") or value.startswith("box:")), "")
            ratios = [float(value.split("float:")[1]) for value in values
                      if "] float:" in value and "has_diode" not in value]
            if not shape or not ratios:
                return fail(f"cannot read a marker of {name} in {report}")
            first, highest = gates.get(shape, (name, 0.0))
            gates[shape] = (first, max(highest, *ratios))
    total = sum(len(items) for items in categories.values())
    for name, items in categories.items():
        if items:
            print(f"check_antenna: {name}: {len(items)} markers")
    for shape, (name, highest) in sorted(gates.items(), key=lambda entry: -entry[1][1])[:20]:
        print(f"check_antenna:   gate {shape[:80]}: first missed {name}, ratio {highest:.0f}")
    print(f"check_antenna: {total} markers on {len(gates)} gates in {len(categories)} rules on {gds}")
    if total:
        return fail(f"{total} antenna markers on {len(gates)} gates, see {report}")
    print("check_antenna: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
