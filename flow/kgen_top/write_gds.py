# ============================================================================
# write_gds.py: GDS of kgen_top from its DEF and cell layouts
# ============================================================================

# KLayout passes the inputs as variables; lists are separated by spaces.

import os

import pya

# The reader takes relative LEF paths from the DEF's folder and silently
# places a macro it can't find as if it had no size, which puts a mirrored
# partition on the wrong side of its origin. Every path is made absolute.
values = {name: globals()[name] for name in ("def", "lefs", "gds", "out", "tech", "black_boxes")}
def_file = os.path.abspath(values["def"])
lef_files = [os.path.abspath(path) for path in values["lefs"].split()]
gds_files = [os.path.abspath(path) for path in values["gds"].split()]
for path in [def_file] + lef_files + gds_files:
    if not os.path.isfile(path):
        raise SystemExit(f"{path} can't be read")
black_boxes = set(values["black_boxes"].split())

# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

# The platform's technology gives the layer map. Cells come in empty, as
# names only, and take their layout from the GDS files below.
technology = pya.Technology()
technology.load(values["tech"])
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.macro_resolution_mode = 2
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# ----------------------------------------------------------------------------
# Cell layouts
# ----------------------------------------------------------------------------


def empty(cell):
    return cell.child_instances() == 0 and all(
        cell.shapes(layer).is_empty() for layer in layout.layer_indexes())


def copy_cell(target, source_layout, source):
    for layer in source_layout.layer_indexes():
        shapes = source.shapes(layer)
        if not shapes.is_empty():
            target.shapes(layout.layer(source_layout.get_info(layer))).insert(shapes)
    for instance in source.each_inst():
        name = source_layout.cell(instance.cell_index).name
        child = layout.cell(name) or layout.create_cell(name)
        array = instance.cell_inst.dup()
        array.cell_index = child.cell_index()
        target.insert(array)


# A cell is filled once, from the first file that has it, so that cells which
# the partition's GDS shares with the kit are not doubled. Cells that a
# filled cell brings in are filled on the next pass. A cell that the file
# holds empty, such as the partition's SRAMs, stays a black box.
taken = set(black_boxes)
for path in gds_files:
    source_layout = pya.Layout()
    source_layout.read(path)
    filled = True
    while filled:
        filled = False
        for cell in list(layout.each_cell()):
            if cell.name in taken or not empty(cell):
                continue
            source = source_layout.cell(cell.name)
            if source is not None:
                copy_cell(cell, source_layout, source)
                taken.add(cell.name)
                filled = True

missing = sorted(cell.name for cell in layout.each_cell()
                 if cell.cell_index() != top.cell_index() and cell.name not in taken and empty(cell))
if missing:
    raise SystemExit(f"No layout for {len(missing)} cells: {' '.join(missing[:10])}")

# The time stamps are written as zeros, so that the same layout always
# streams to the same bytes.
save_options = pya.SaveLayoutOptions()
save_options.format = "GDS2"
save_options.gds2_write_timestamps = False
layout.write(values["out"], save_options)
empty_cells = sorted(cell.name for cell in layout.each_cell() if cell.cell_index() != top.cell_index() and empty(cell))
print(f"wrote {values['out']}: {layout.cells()} cells, empty {' '.join(empty_cells)}")
