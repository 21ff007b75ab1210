# Layout picture of the placed chip

import os
import pya

def kit_lefs():
    ref = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref"
    lefs = [
        ref + "/sg13g2_stdcell/lef/sg13g2_tech.lef",
        ref + "/sg13g2_stdcell/lef/sg13g2_stdcell.lef",
        ref + "/sg13g2_io/lef/sg13g2_io.lef",
        os.environ["FLOW_HOME"] + "/platforms/ihp-sg13g2/lef/bondpad_70x70.lef",
    ]
    for macro in ("RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist",
                  "RM_IHPSG13_2P_512x32_c2_bm_bist"):
        lefs.append(ref + "/sg13g2_sram/lef/" + macro + ".lef")
    return lefs

# Read the DEF with the kit's LEFs, cell outlines included
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = kit_lefs()
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.macro_resolution_mode = 1
view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.set_config("grid-visible", "false")
view.set_config("ghost-cells-visible", "true")
view.set_config("cell-frame", "false")

# Show the outlines of cells, macros and pads, and on a routed chip the signal wires too
show_wires = "routed" in globals() and routed == "1"
for layer in view.each_layer():
    name = layer.source
    wire = show_wires and name.startswith("Metal") and not name.startswith("Metal1")
    layer.visible = name.startswith("OUTLINE") or wire
    layer.transparent = True

view.zoom_fit()
view.save_image(png_file, 900, 900)
print("layout_picture: wrote " + png_file)
