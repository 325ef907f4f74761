# ============================================================================
# stream.py : sf_slice GDS from the final DEF and cell GDS
# ============================================================================

import fnmatch
import os

import pya

platform_dir = os.environ["PLATFORM_DIR"]
def_file = os.environ["STREAM_DEF"]
gds_file = os.environ["STREAM_GDS"]
top_name = "sf_slice"

# The kit ships no GDS for either SRAM, so their cells stay empty and are
# black boxes to the decks. Any other empty cell stops the stream. An error
# is raised rather than an exit, whose code and text KLayout drops in batch.
empty_allowed = ["fakeram*"]

# ============================================================================
# DEF with the kit's layer map
# ============================================================================

# The technology file names its LEF relative to the DEF's folder, and a
# DEF read from elsewhere then loses its vias, so the LEF paths are given
# in full here.
lef_dir = os.path.join(platform_dir, "lef")
lef_files = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
for vt in ("R", "L", "SL"):
    lef_files.append(os.path.join(lef_dir, "asap7sc7p5t_28_%s_1x_220121a.lef" % vt))
for sram in ("fakeram_256x64", "fakeram7_64x256"):
    lef_files.append(os.path.join(lef_dir, sram + ".lef"))

technology = pya.Technology()
technology.load(os.path.join(platform_dir, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
if top is None:
    raise RuntimeError("stream: %s has no cell %s" % (def_file, top_name))

# ============================================================================
# Cell layouts
# ============================================================================

# The DEF reader draws each cell from its LEF. Those drawings are cleared,
# except the vias, and the kit's GDS fills the cells by name.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()

for vt in ("R", "L", "SL"):
    layout.read(os.path.join(platform_dir, "gds", "asap7sc7p5t_28_%s_220121a.gds" % vt))

# Only the tree below the top goes out, without the library's unused cells.
final = pya.Layout()
final.dbu = layout.dbu
final_top = final.create_cell(top_name)
final_top.copy_tree(top)

empty_cells = []
for cell in final.each_cell():
    if cell.cell_index() == final_top.cell_index():
        continue
    if cell.is_empty() or cell.bbox().empty():
        if any(fnmatch.fnmatch(cell.name, pattern) for pattern in empty_allowed):
            print("stream: %s left empty" % cell.name)
        else:
            empty_cells.append(cell.name)
if empty_cells:
    raise RuntimeError("stream: no layout for %s" % " ".join(sorted(empty_cells)))

# No time stamps, so that the same layout streams to the same file.
save_options = pya.SaveLayoutOptions()
save_options.format = "GDS2"
save_options.gds2_write_timestamps = False
final.write(gds_file, save_options)
print("stream: wrote %s, %d cells" % (gds_file, final.cells()))
