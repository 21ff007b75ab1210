#!/usr/bin/env python3
"""TopMetal2 wide-line spacing check (TM2.bR)"""

import argparse
import sys
from pathlib import Path

import klayout.db as db

TOPMETAL2 = (134, 0)
WIDE_UM = 5.0
SPACE_UM = 5.0
RUN_UM = 50.0


def main():
    parser = argparse.ArgumentParser(description="TopMetal2 lines wider than 5 um keep 5 um from other "
                                     "TopMetal2 where they run side by side for more than 50 um")
    parser.add_argument("layout", help="GDS or OASIS file")
    parser.add_argument("--top", help="top cell, if the file has several")
    parser.add_argument("--report", help="file for the list of violations")
    arguments = parser.parse_args()

    path = Path(arguments.layout)
    if not path.is_file():
        print(f"check_tm2: FAIL {path} does not exist")
        return 1
    print(f"check_tm2: reading {path}")
    layout = db.Layout()
    layout.read(str(path))
    top = layout.cell(arguments.top) if arguments.top else layout.top_cell()
    if top is None:
        print("check_tm2: FAIL no single top cell; give --top")
        return 1
    dbu = layout.dbu
    layer = layout.find_layer(*TOPMETAL2)
    if layer is None:
        print(f"check_tm2: FAIL {path} has no TopMetal2 layer {TOPMETAL2[0]}/{TOPMETAL2[1]}")
        return 1

    # Merge TopMetal2 of the whole hierarchy
    metal = db.Region(top.begin_shapes_rec(layer))
    metal.merge()
    print(f"check_tm2: top cell {top.name}, {metal.count()} merged TopMetal2 shapes, "
          f"{metal.area() * dbu * dbu / 1e6:.3f} mm2")

    # Keep the parts wider than 5 um: shrinking by half the width and growing back
    # removes every part of 5 um or less
    half = round(WIDE_UM / 2 / dbu)
    wide = metal.sized(-half).sized(half)
    wide.merge()
    print(f"check_tm2: {wide.count()} TopMetal2 parts wider than {WIDE_UM} um")

    # Space between wide parts, and from wide parts to the rest of TopMetal2, counted
    # only where the facing edges project onto each other over more than 50 um
    space = round(SPACE_UM / dbu)
    run = round(RUN_UM / dbu) + 1
    narrow = metal - wide
    pairs = wide.space_check(space, False, db.Metrics.Euclidian, None, run, None)
    pairs += wide.separation_check(narrow, space, False, db.Metrics.Euclidian, None, run, None)
    violations = []
    for pair in pairs.each():
        box = pair.bbox()
        violations.append((box.left * dbu, box.bottom * dbu, box.right * dbu, box.top * dbu,
                           pair.distance() * dbu))
    violations.sort()

    lines = [f"{x1:.3f} {y1:.3f} {x2:.3f} {y2:.3f} space {space:.3f} um" for x1, y1, x2, y2, space in violations]
    if arguments.report:
        Path(arguments.report).write_text("".join(line + "\n" for line in lines))
    for line in lines[:50]:
        print(f"check_tm2: violation at {line}")
    if len(lines) > 50:
        print(f"check_tm2: {len(lines) - 50} more violations in {arguments.report or 'the run'}")

    if violations:
        print(f"check_tm2: FAIL {len(violations)} TM2.bR violations "
              f"(space under {SPACE_UM} um beside a line wider than {WIDE_UM} um over more than {RUN_UM} um)")
        return 1
    print(f"check_tm2: PASS no TM2.bR violation in {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
