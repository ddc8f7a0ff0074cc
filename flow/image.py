# ==============================================================================
# image.py  Layout picture of a placed or routed design, by KLayout
# ==============================================================================

import os
import pya

# KLayout takes LEF paths relative to the DEF's folder
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.relpath(lef, os.path.dirname(os.path.realpath(design))) for lef in lefs.split()]
lefdef.macro_resolution_mode = 1
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE (0/0)"
lefdef.produce_via_geometry = False

view = pya.LayoutView()
view.load_layout(design, options, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.max_hier()

# Cell frames over a faint grid, macros solid, blockages hatched, pins red
styles = {
    "M5": (0xd8e0c8, 1),
    "M6": (0xe0d8c0, 1),
    "M4.OBS": (0x8890a0, 0),
    "OUTLINE": (0x2050a0, 1),
    "PLACEMENT_BLK": (0xd04040, 13),
    "M4.PIN": (0xe02020, 0),
    "M5.PIN": (0xe02020, 0),
}

# A routed picture shows the signal layers in place of the straps
if globals().get("routed", "0") == "1":
    styles.update({
        "M2": (0xc8d8f0, 1),
        "M3": (0xf0c8c8, 1),
        "M4": (0xc8f0c8, 1),
        "M5": (0xf0e0a0, 1),
        "M6": (0xd0b8f0, 1),
        "M7": (0xa0d8e0, 1),
    })
    styles.pop("M4.OBS")

for layer in view.each_layer():
    name = layer.source.split(" ")[0].split("@")[0]
    layer.visible = name in styles
    if name in styles:
        color, pattern = styles[name]
        layer.fill_color = color
        layer.frame_color = color
        layer.dither_pattern = pattern

view.zoom_fit()
view.save_image(picture, int(width), int(int(width) * 1.6))
