# ============================================================================
# stream.py : pleat_sf GDS with the slice layout merged
# ============================================================================

import fnmatch
import os

import pya

platform_dir = os.environ["PLATFORM_DIR"]
def_file = os.environ["STREAM_DEF"]
gds_file = os.environ["STREAM_GDS"]
slice_lef = os.environ["SLICE_LEF"]
slice_gds = os.environ["SLICE_GDS"]
top_name = "pleat_sf"
slice_name = "sf_slice"

# The kit ships no GDS for either SRAM, so their cells stay empty inside
# the slice and are black boxes to the decks. Any other empty cell stops
# the stream. An error is raised rather than an exit, whose code and text
# KLayout drops in batch.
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
lef_files.append(os.path.abspath(slice_lef))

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

# ---------------------------------------------------------------- kit cells
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()

for vt in ("R", "L", "SL"):
    layout.read(os.path.join(platform_dir, "gds", "asap7sc7p5t_28_%s_220121a.gds" % vt))

# ---------------------------------------------------------------- slice
# The abstract cell steps aside under another name, so that the slice GDS
# brings its own sf_slice cell. Cells that exist already (kit cells and
# vias, which carry their geometry in their names) are kept and the slice
# GDS copies of them skipped, so that no shape is drawn twice.
abstract = layout.cell(slice_name)
if abstract is None:
    raise RuntimeError("stream: %s places no %s" % (def_file, slice_name))
abstract.name = slice_name + "_abstract"

slice_options = pya.LoadLayoutOptions()
slice_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.SkipNewCell
layout.read(slice_gds, slice_options)
slice_cell = layout.cell(slice_name)
if slice_cell is None or slice_cell.is_empty():
    raise RuntimeError("stream: %s holds no layout of %s" % (slice_gds, slice_name))

placed = 0
for instance in top.each_inst():
    if instance.cell_index == abstract.cell_index():
        instance.cell_index = slice_cell.cell_index()
        placed += 1
if placed != 6:
    raise RuntimeError("stream: %d copies of %s placed, not 6" % (placed, slice_name))
layout.delete_cell(abstract.cell_index())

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
print("stream: wrote %s, %d cells, %d slice copies" % (gds_file, final.cells(), placed))
