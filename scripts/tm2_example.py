#!/usr/bin/env python3
"""Two TopMetal2 lines for the TM2.bR check"""

import argparse

import klayout.db as db

parser = argparse.ArgumentParser(description="two parallel TopMetal2 lines of 6 um, 60 um long")
parser.add_argument("output", help="GDS file to write")
parser.add_argument("--space", type=float, default=4.0, help="space between the lines in um")
arguments = parser.parse_args()

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("tm2_example")
layer = layout.layer(134, 0)

# Draw the lines side by side along y
width = 6.0
length = 60.0
left = db.DBox(0.0, 0.0, width, length)
right = db.DBox(width + arguments.space, 0.0, 2 * width + arguments.space, length)
top.shapes(layer).insert(left)
top.shapes(layer).insert(right)
layout.write(arguments.output)
print(f"tm2_example: wrote {arguments.output}, lines {width} um wide, {arguments.space} um apart over {length} um")
