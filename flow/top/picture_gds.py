# ============================================================================
# picture_gds.py : pleat_sf routed top drawn from the merged GDS
# ============================================================================

import sys

import klayout.lay as lay

gds_path, png_path, width = sys.argv[1], sys.argv[2], int(sys.argv[3])

view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.load_layout(gds_path, False)
view.max_hier()
view.clear_layers()

# The slices' cells and local wires show on M2 and M4, and the crossbar and
# the slice outputs that cross the other row on M7. M7 and M4 are drawn
# transparent over M2, so the SRAMs, which the kit ships without shapes,
# are the black fields.
layers = [
    ("M2", 20, 0x24487a, False),
    ("M4", 40, 0x2f6f2f, True),
    ("M7", 70, 0xff5050, True),
]
for name, number, colour, transparent in layers:
    node = lay.LayerPropertiesNode()
    node.name = name
    node.source = f"{number}/0@1"
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 0
    node.width = 0
    node.transparent = transparent
    view.insert_layer(view.end_layers(), node)

view.zoom_fit()
box = view.cellview(0).cell.dbbox()
view.save_image(png_path, width, round(width * box.height() / box.width()))
