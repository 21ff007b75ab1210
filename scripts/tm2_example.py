#!/usr/bin/env python3
"""Two TopMetal2 lines for the TM2.bR check"""

import argparse

import klayout.db as db

parser = argparse.ArgumentParser(description="two parallel TopMetal2 lines of 6 um, 60 um long, alone or added to a layout")
parser.add_argument("output", help="GDS file to write")
parser.add_argument("--space", type=float, default=4.0, help="space between the lines in um")
parser.add_argument("--onto", help="GDS file whose top cell gets the lines")
parser.add_argument("--at", type=float, nargs=2, default=(0.0, 0.0), metavar=("X", "Y"),
                    help="lower left corner of the pair in um")
parser.add_argument("--along", choices=("x", "y"), default="y", help="direction of the lines")
arguments = parser.parse_args()

# Start from the given layout or an empty one
layout = db.Layout()
if arguments.onto:
    print(f"tm2_example: reading {arguments.onto}")
    layout.read(arguments.onto)
    top = layout.top_cell()
else:
    layout.dbu = 0.001
    top = layout.create_cell("tm2_example")
layer = layout.layer(134, 0)

# Draw the lines side by side
width = 6.0
length = 60.0
x, y = arguments.at
for offset in (0.0, width + arguments.space):
    if arguments.along == "y":
        line = db.DBox(x + offset, y, x + offset + width, y + length)
    else:
        line = db.DBox(x, y + offset, x + length, y + offset + width)
    top.shapes(layer).insert(line)
    print(f"tm2_example: line {line.left:.3f} {line.bottom:.3f} {line.right:.3f} {line.top:.3f}")
layout.write(arguments.output)
print(f"tm2_example: wrote {arguments.output}, lines {width} um wide, {arguments.space} um apart over {length} um")
