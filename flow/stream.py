import sys

import pya


# KLayout ends with status 0 on sys.exit with a message, so the message is printed and the status given.
def stop(message):
    print(message, flush=True)
    sys.exit(1)


# Lists of the -rd options, separated by spaces
lefs = lef_files.split()
cell_layouts = cell_gds_files.split()

# LAYOUT FROM THE DEF
# Cells and macros take their layout from the kit's GDS files, never from their LEF views.
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.dbu = 0.001
config.map_file = layer_map
config.lef_files = lefs
config.read_lef_with_def = False
config.macro_resolution_mode = 2
config.macro_layout_files = cell_layouts
config.produce_fills = True
config.produce_labels = True
config.produce_pins = True
config.produce_lef_pins = False
config.produce_obstructions = False
config.produce_blockages = False
config.produce_placement_blockages = False
config.produce_regions = False
config.produce_cell_outlines = False

layout = pya.Layout()
layout.read(def_file, options)
design = layout.cell(top)
if design is None:
    stop(f"stream: no cell {top} in {def_file}")

# Only the design's own tree is kept; the libraries bring cells that nothing places.
for cell in list(layout.top_cells()):
    if cell.cell_index() != design.cell_index():
        layout.delete_cell_rec(cell.cell_index())

# Every placed cell has layout of its own.
empty = [layout.cell(index).name for index in design.each_child_cell() if layout.cell(index).is_empty()]
if empty:
    stop(f"stream: {len(empty)} cells without layout, such as {', '.join(sorted(empty)[:5])}")

# PIN LABELS
# The DEF reader puts each port's name on the text datatype (25). The extraction takes a port from a
# label on the pin datatype (2), so each name is copied there.
copied = 0
for layer_index in list(layout.layer_indexes()):
    info = layout.get_info(layer_index)
    if info.datatype != 25:
        continue
    pin_layer = layout.layer(info.layer, 2)
    for shape in design.shapes(layer_index).each(pya.Shapes.STexts):
        design.shapes(pin_layer).insert(shape.text)
        copied += 1

layout.write(gds_file)
print(f"stream: {gds_file}, top {top}, {len(list(design.called_cells()))} cells below it, {copied} pin labels copied")
