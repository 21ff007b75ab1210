# Stream the final layout

import os
import re
import sys

import pya

build = globals().get("build", "build/ctc")
top_name = globals().get("top", "ctc_chip")
output = globals().get("output", os.path.join(build, "final_unfilled.gds"))
pdk = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
ref = os.path.join(pdk, "libs.ref")
macros = [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
]

# Layouts of the cells, pads and macros, read where the kit keeps them
lefs = [
    os.path.join(ref, "sg13g2_stdcell/lef/sg13g2_tech.lef"),
    os.path.join(ref, "sg13g2_stdcell/lef/sg13g2_stdcell.lef"),
    os.path.join(ref, "sg13g2_io/lef/sg13g2_io.lef"),
    os.path.join(platform, "lef/bondpad_70x70.lef"),
] + [os.path.join(ref, "sg13g2_sram/lef", name + ".lef") for name in macros]
layouts = [
    os.path.join(ref, "sg13g2_stdcell/gds/sg13g2_stdcell.gds"),
    os.path.join(ref, "sg13g2_io/gds/sg13g2_io.gds"),
    os.path.join(platform, "gds/bondpad_70x70.gds"),
] + [os.path.join(ref, "sg13g2_sram/gds", name + ".gds") for name in macros]
for path in lefs + layouts:
    if not os.path.exists(path):
        sys.exit("gds: missing " + path)

# Read the DEF with the platform's layer map. The LEF paths are given in full, since the
# technology file would look for them beside the DEF.
technology = pya.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
options.lefdef_config.map_file = os.path.join(platform, "sg13g2.map")
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
def_file = os.path.join(build, "final.def")
layout.read(def_file, options)
print("gds: read %s" % def_file)

# Replace the LEF views by the kit's layouts
top = layout.cell(top_name)
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in layouts:
    layout.read(path)
    print("gds: merged %s" % os.path.basename(path))

# Keep only what the top cell uses
chip = pya.Layout()
chip.dbu = layout.dbu
chip_top = chip.create_cell(top_name)
chip_top.copy_tree(top)

# Every cell must have a layout, except the SRAMs' empty bit-cell stand-ins
allowed = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)")
empty = [cell.name for cell in chip.each_cell() if cell.is_empty() and not allowed.match(cell.name)]
if empty:
    sys.exit("gds: cells without layout: " + " ".join(sorted(empty)[:20]))
vias = [cell.name for cell in chip.each_cell() if cell.name.startswith("VIA_")]
print("gds: %d cells, %d via cells" % (len(list(chip.each_cell())), len(vias)))
if not vias:
    sys.exit("gds: the DEF's vias are missing")

# Die from the DEF
with open(def_file) as handle:
    text = handle.read(200000)
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
width = die[2] - die[0]
height = die[3] - die[1]

# Add the kit's seal ring along the die edge, flattened into the top cell
library = pya.Library.library_by_name("SG13_dev")
if library is None:
    sys.exit("gds: the kit's device library is not loaded (run klayout -n sg13g2 with KLAYOUT_PATH set)")
declaration = library.layout().pcell_declaration("sealring")
defaults = {parameter.name: parameter.default for parameter in declaration.get_parameters()}
edge = float(re.sub("[a-zA-Z]+", "", str(defaults["edgeBox"])))
seal = chip.add_pcell_variant(library, declaration.id(), {"w": "%gu" % (width - 2 * edge), "l": "%gu" % (height - 2 * edge)})
instance = chip_top.insert(pya.CellInstArray(seal, pya.Trans(pya.Vector(int(die[0] / chip.dbu), int(die[1] / chip.dbu)))))
instance.flatten()
print("gds: seal ring of %.1f x %.1f um" % (width, height))

def layer(number, datatype):
    return chip.layer(number, datatype)


def um(value):
    return int(round(value / chip.dbu))


# Fill Activ and GatPoly in tiles inside the seal ring, away from every cell, pad and macro.
# The kit's own fill of these layers takes far too long on a die of this size. The cells
# alone leave GatPoly under its global minimum of 15 %, so each Activ square sits under a
# GatPoly square that overlaps it by 0.3 um on every side.
inside = pya.Region(chip_top.begin_shapes_rec(layer(39, 0))).holes()
keepout = pya.Region()
for child in chip_top.each_inst():
    keepout.insert(child.bbox())
keepout.merge()
front_area = inside.sized(-um(1.5)) - keepout.sized(um(1.1))
tile = chip.create_cell("ctc_activ_fill")
tile.shapes(layer(1, 22)).insert(pya.Box(um(0.3), um(0.3), um(3.7), um(3.7)))
tile.shapes(layer(5, 22)).insert(pya.Box(0, 0, um(4.0), um(4.0)))
chip_top.fill_region(front_area, tile.cell_index(), pya.Box(0, 0, um(4.0), um(4.0)),
                     pya.Vector(um(5.0), 0), pya.Vector(0, um(5.0)), pya.Point(0, 0))
tiles = sum(parent.inst().size() for parent in tile.each_parent_inst())
print("gds: %d Activ and GatPoly tiles over %.0f um2" % (tiles, front_area.area() * chip.dbu * chip.dbu))

# Core from the rows
rows = re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY \d+ STEP (\d+)", text, re.M)
rows = [(int(x) / units, int(y) / units, int(count) * int(step) / units) for x, y, count, step in rows]
heights = sorted(set(y for _, y, _ in rows))
core = pya.Box(um(min(x for x, _, _ in rows)), um(heights[0]),
               um(max(x + length for x, _, length in rows)), um(2 * heights[-1] - heights[-2]))
print("gds: core %.2f %.2f %.2f %.2f um" % tuple(value * chip.dbu for value in (core.left, core.bottom, core.right, core.top)))

# Fill Metal2 to Metal5 over the core with squares cut to the free room.
# The kit's fill places whole squares on a fixed grid, finds little room between the signal
# routes and leaves the core under the 25 % local density minimum of these layers. Squares of
# 3 um on a 4 um pitch, cut 0.43 um clear of other metal, keep the kit's fill rules. Metal2 to
# Metal4 stay off the macros, whose own metal is dense there.
macros_area = pya.Region()
for child in chip_top.each_inst():
    if child.cell.name in macros:
        macros_area.insert(child.bbox())
squares = pya.Region()
for x in range(core.left, core.right, um(4.0)):
    for y in range(core.bottom, core.top, um(4.0)):
        squares.insert(pya.Box(x, y, x + um(3.0), y + um(3.0)))
trans = pya.Region(chip_top.begin_shapes_rec_touching(layer(26, 0), core)).sized(um(1.0))
stop = pya.Region(chip_top.begin_shapes_rec_touching(layer(160, 0), core)) + trans
for name, number in [("Metal2", 10), ("Metal3", 30), ("Metal4", 50), ("Metal5", 67)]:
    metal = pya.Region()
    for datatype in (0, 2, 22, 23, 24):
        metal.insert(chip_top.begin_shapes_rec_touching(layer(number, datatype), core.enlarged(um(2.0), um(2.0))))
    free = pya.Region(core) - metal.sized(um(0.43)) - stop
    if number != 67:
        free -= macros_area.sized(um(2.0))
    fill = free & squares

    # Keep the parts at least 1 um wide
    fill = fill.sized(-um(0.5)).sized(um(0.5)) & fill

    # Drop the pieces that the narrowing left too close together or too thin
    fill -= fill.interacting(fill.space_check(um(0.42)).polygons(1))
    fill -= fill.interacting(fill.width_check(um(1.0)).polygons(1))
    chip_top.shapes(layer(number, 22)).insert(fill)
    print("gds: %s fill of %.0f um2 over the core" % (name, fill.area() * chip.dbu * chip.dbu))

options = pya.SaveLayoutOptions()
options.write_context_info = False
chip.write(output, options)
print("gds: wrote %s" % output)
