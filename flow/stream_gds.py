# ============================================================================
# stream_gds.py: final GDS from the routed DEF and cell layouts
# ============================================================================

# Run by the layout viewer with def_file, gds_file and platform_dir set.

import glob
import os
import sys

import pya

# ----------------------------------------------------------------------------
# Reader set-up
# ----------------------------------------------------------------------------

# The kit's technology gives the layer map. Its LEF paths count from the
# DEF's folder, so the LEFs are named here in full, or the vias are lost.
technology = pya.Technology()
technology.load(os.path.join(platform_dir, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.join(platform_dir, "lef", "asap7_tech_1x_201209.lef")] + sorted(
    glob.glob(os.path.join(platform_dir, "lef", "asap7sc7p5t_28_*_1x_220121a.lef"))
) + [os.path.join(platform_dir, "lef", name + ".lef") for name in ("fakeram_256x64", "fakeram_256x128")]
lefdef.read_lef_with_def = False

# Each standard cell takes its layout from the kit's GDS. The SRAMs have
# none and stay black boxes with their LEF pins.
cell_layouts = []
for path in sorted(glob.glob(os.path.join(platform_dir, "gds", "asap7sc7p5t_28_*_220121a.gds"))):
    cells = pya.Layout()
    cells.read(path)
    cell_layouts.append(cells)
lefdef.macro_layouts = cell_layouts
lefdef.macro_resolution_mode = 0

# ----------------------------------------------------------------------------
# Stream
# ----------------------------------------------------------------------------

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# A standard cell left without shapes means a missing layout.
empty = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.name.startswith("fakeram_"):
        continue
    if cell.is_empty() or cell.bbox().empty():
        empty.append(cell.name)
if empty:
    sys.stderr.write("cells without a layout: %s\n" % " ".join(sorted(set(empty))[:20]))
    sys.exit(1)

# The time stamps are written as zeros, so that the same layout always
# streams to the same bytes.
save_options = pya.SaveLayoutOptions()
save_options.format = "GDS2"
save_options.gds2_write_timestamps = False
layout.write(gds_file, save_options)
print("wrote %s, top cell %s, %d cells" % (gds_file, top.name, len(top.called_cells())))
