import json
import os
import sys
import time

import pya

started = time.time()


# KLayout ends a script that calls sys.exit with a message with status 0, so the message is printed and
# the status given as a number.
def stop(message, prefix="eco fill: could not run:"):
    print(f"{prefix} {message}", file=sys.stderr, flush=True)
    sys.exit(1)


for name in ("base", "base_unfilled", "input_gds", "top", "rules", "gds_file"):
    if name not in globals():
        stop(f"no -rd {name}")

# A run that stops leaves no output behind.
if os.path.exists(gds_file):
    os.remove(gds_file)

try:
    with open(rules) as stream:
        settings = json.load(stream)
    kit_rules = {}
    for name in settings["kit_rule_files"]:
        with open(os.path.join(os.environ["PDK_ROOT"], name)) as stream:
            kit_rules.update(json.load(stream)["drc_rules"])
except (OSError, KeyError, ValueError) as error:
    stop(f"rules: {error!r}")


def read(path):
    if not os.path.isfile(path):
        stop(f"no file {path}")
    layout = pya.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        stop(f"{path}: {error}")
    cell = layout.cell(top)
    if cell is None:
        stop(f"no cell {top} in {path}")
    return layout, cell


released, released_design = read(base_unfilled)
filled, filled_design = read(base)
layout, design = read(input_gds)
dbu = layout.dbu
if released.dbu != dbu or filled.dbu != dbu:
    stop("the three layouts differ in database unit")


def to_dbu(microns):
    return round(microns / dbu)


def indexes_of(layout, number, datatypes=None, skipped=None):
    found = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer == number and (datatypes is None or info.datatype in datatypes) and info.datatype != skipped:
            found.append(index)
    return found


# CELLS AND MACROS
# As in the fill stage: a cell that draws a device layer is a placed cell, the others below the top are
# vias, and a placed cell taller than two rows is a macro.
def placement(layout, design):
    devices = set()
    for index in layout.layer_indexes():
        if layout.get_info(index).layer in settings["device_layers"]:
            for cell in layout.each_cell():
                if not cell.bbox_per_layer(index).empty():
                    devices.add(cell.cell_index())
    devices.discard(design.cell_index())
    placed = [instance for instance in design.each_inst() if instance.cell_index in devices]
    heights = sorted(layout.cell(instance.cell_index).bbox().height() for instance in placed)
    row_height = heights[len(heights) // 2]
    macros = [instance for instance in placed if layout.cell(instance.cell_index).bbox().height() > 2 * row_height]
    return devices, macros


released_devices, released_macros = placement(released, released_design)
devices, macros = placement(layout, design)
filled_devices, filled_macros = placement(filled, filled_design)
chip = design.bbox()
released_chip = released_design.bbox()


# WIRING CHANGES
# The change is the difference of the top cell's own shapes and its vias, flattened, between the two
# layouts. Flattening all of the chip's vias took 20 s a layer, so only the shapes and via instances that
# are not in both layouts are flattened, less the other layout's wiring over them.
def vias(layout, design, devices):
    names = {cell.cell_index(): cell.name for cell in layout.each_cell()}
    found = {}
    for instance in design.each_inst():
        cell_index = instance.cell_index
        if cell_index in devices:
            continue
        if instance.is_regular_array():
            for trans in instance.cell_inst.each_cplx_trans():
                found[(names[cell_index], trans)] = cell_index
        else:
            found[(names[cell_index], instance.cplx_trans)] = cell_index
    return found


def own_shapes(layout, design, entry):
    region = pya.Region()
    region.merged_semantics = False
    for index in indexes_of(layout, entry["layer"], skipped=entry["fill_datatype"]):
        region += pya.Region(design.shapes(index))
    return region


def via_shapes(layout, instances, entry):
    region = pya.Region()
    for (cell_name, trans), cell_index in instances:
        for index in indexes_of(layout, entry["layer"], skipped=entry["fill_datatype"]):
            region += pya.Region(layout.cell(cell_index).begin_shapes_rec(index)).transformed(trans)
    return region


def wiring_over(layout, design, devices, entry, area):
    region = pya.Region()
    if area.is_empty():
        return region
    for index in indexes_of(layout, entry["layer"], skipped=entry["fill_datatype"]):
        shapes = pya.RecursiveShapeIterator(layout, design, index, area.extents(), False)
        shapes.unselect_cells(list(devices))
        region += pya.Region(shapes)
    return region


released_vias = vias(released, released_design, released_devices)
eco_vias = vias(layout, design, devices)
new_vias = [(key, cell) for key, cell in eco_vias.items() if key not in released_vias]
old_vias = [(key, cell) for key, cell in released_vias.items() if key not in eco_vias]
metal_names = [name for name, entry in settings["layers"].items() if entry["layer"] not in settings["device_layers"]]
added = {}
removed = {}
for name in metal_names:
    entry = settings["layers"][name]
    before = own_shapes(released, released_design, entry)
    after = own_shapes(layout, design, entry)
    gained = after.not_in(before) + via_shapes(layout, new_vias, entry)
    lost = before.not_in(after) + via_shapes(released, old_vias, entry)
    gained.merged_semantics = True
    lost.merged_semantics = True
    added[name] = gained - wiring_over(released, released_design, released_devices, entry, gained)
    removed[name] = lost - wiring_over(layout, design, devices, entry, lost)
print(f"eco fill: {len(new_vias)} vias added, {len(old_vias)} removed", flush=True)


# RELEASED FILL
# Fill of every layer is what the fill stage drew into the top cell, on a fill datatype.
fill_datatypes = {entry["fill_datatype"] for entry in settings["layers"].values()}
by_number = {entry["layer"]: name for name, entry in settings["layers"].items()}
fill_layers = []
for index in filled.layer_indexes():
    info = filled.get_info(index)
    if info.datatype in fill_datatypes and not filled_design.shapes(index).is_empty():
        fill_layers.append((info, index))
fill_layers.sort(key=lambda item: (item[0].layer, item[0].datatype))


def shape_keys(design, index):
    return {shape.polygon for shape in design.shapes(index).each() if shape.polygon is not None}


# PIECES TO DROP, PIECES TO ADD
# A piece is dropped when it overlaps a new wire widened by the layer's space to other shapes, the keep-out
# the fill stage draws around every shape, so a piece on its edge stays. New pieces are cut only from the
# outlines of dropped pieces, which already keep every space of the fill stage to the rest of the layout,
# less what the changed layout now holds there, widened the same way.
def clean(candidates, entry):
    space_to_fill = to_dbu(entry["space_to_fill"])
    least_width = to_dbu(entry["least_width"])
    grid = to_dbu(settings["manufacturing_grid"])
    trim = (least_width - 1) // 2
    pieces = candidates.sized(-trim).sized(trim).merged()
    for attempt in range(2):
        flaws = pieces.width_check(least_width).polygons(1) + pieces.space_check(space_to_fill).polygons(1)
        if flaws.is_empty():
            break
        flawed = pieces.interacting(flaws)
        pieces = pieces.not_interacting(flaws)
        if attempt == 0:
            cuts = flaws.extents().sized(space_to_fill + grid).snapped(grid, grid)
            pieces += (flawed - cuts).sized(-trim).sized(trim).merged()
    return pieces.not_interacting(pieces.grid_check(grid, grid).polygons(1))


def nearby(layout, design, entry, area):
    region = pya.Region()
    if area.is_empty():
        return region
    for index in indexes_of(layout, entry["layer"], skipped=entry["fill_datatype"]):
        region += pya.Region(pya.RecursiveShapeIterator(layout, design, index, area.extents(), False))
    return region


results = []
changes = {}
for info, source in fill_layers:
    target = design.shapes(layout.layer(info))
    skipped = shape_keys(released_design, released.find_layer(info)) if released.find_layer(info) is not None else set()
    name = by_number.get(info.layer)
    entry = settings["layers"].get(name)
    dropped = pya.Region()
    new_pieces = pya.Region()
    if name in metal_names and info.datatype == entry["fill_datatype"] and not added[name].is_empty():
        space_to_other = to_dbu(entry["space_to_non_fill"])
        keepout = added[name].sized(space_to_other)
        pieces = pya.Region(filled_design.shapes(source))
        pieces.merged_semantics = False
        dropped = pieces.overlapping(keepout)
        skipped |= set(dropped.each())
        blocked = nearby(layout, design, entry, dropped.sized(space_to_other)).sized(space_to_other)
        new_pieces = clean(dropped - blocked, entry)

    # kept pieces
    if skipped:
        kept = 0
        for shape in filled_design.shapes(source).each():
            if shape.polygon not in skipped:
                target.insert(shape)
                kept += 1
    else:
        target.insert(filled_design.shapes(source))
        kept = filled_design.shapes(source).size()
    target.insert(new_pieces)
    results.append((info, name, kept, dropped.count(), new_pieces.count()))
    if name in metal_names:
        changes[name] = (dropped, new_pieces)


# SPACING OF THE CHANGED FILL
# Euclidean checks, looser than the square keep-out above, on every piece near a change.
for name, (dropped, new_pieces) in changes.items():
    if dropped.is_empty() and added[name].is_empty():
        continue
    entry = settings["layers"][name]
    space_to_other = to_dbu(entry["space_to_non_fill"])
    space_to_fill = to_dbu(entry["space_to_fill"])
    area = (added[name] + dropped).sized(space_to_other + space_to_fill)
    fill_index = layout.find_layer(entry["layer"], entry["fill_datatype"])
    fill = pya.Region(pya.RecursiveShapeIterator(layout, design, fill_index, area.extents(), False))
    others = nearby(layout, design, entry, area)
    least_width = to_dbu(entry["least_width"])
    violations = (fill.separation_check(others, space_to_other).count() + (fill & others).count()
                  + fill.space_check(space_to_fill).count() + new_pieces.width_check(least_width).count())
    if violations:
        stop(f"{name}, {violations} fill spacing or width errors near the changed wires", "FAILED:")


# DENSITY AS THE FILL STAGE COUNTS IT
def layer_tiles(entry, die):
    outline = to_dbu(entry["space_to_outline"])
    fill_region = die.enlarged(-outline, -outline)
    pitch = to_dbu(entry["largest_width"] + entry["space_to_fill"])
    tile_size = pitch * max(1, round(settings["tile"] / (pitch * dbu)))
    tiles = []
    for y in range(fill_region.bottom, fill_region.top, tile_size):
        for x in range(fill_region.left, fill_region.right, tile_size):
            tiles.append(pya.Box(x, y, min(x + tile_size, fill_region.right), min(y + tile_size, fill_region.top)))
    return fill_region, tile_size, tiles


def deck_windows(chip, size, step):
    count_x = max(1 + (chip.width() - size) // step, 1)
    count_y = max(1 + (chip.height() - size) // step, 1)
    starts_x = [chip.left + i * step for i in range(count_x)]
    starts_y = [chip.bottom + j * step for j in range(count_y)]
    if chip.width() > size + (count_x - 1) * step:
        starts_x.append(chip.right - size)
    if chip.height() > size + (count_y - 1) * step:
        starts_y.append(chip.top - size)
    return [pya.Box(x, y, x + size, y + size) & chip for x in starts_x for y in starts_y]


def overlap(first, second):
    common = first & second
    return 0 if common.empty() else common.area()


class TileAreas(pya.TileOutputReceiver):
    def __init__(self):
        self.areas = {}

    def put(self, ix, iy, tile, area, unit, clip):
        self.areas[(tile.left, tile.bottom)] = area


# Metal and fill of one layer in each tile, as the fill stage adds them up. A macro that draws the layer
# counts with its own density, found once for both layouts. The tiling processor reads its inputs while it
# runs, so they are held in a list until it has finished (a released region crashed it).
macro_shares = {}


def tile_metal(layout, design, macros, entry, die):
    fill_region, tile_size, tiles = layer_tiles(entry, die)
    drawing = indexes_of(layout, entry["layer"], skipped=entry["fill_datatype"])
    counted = indexes_of(layout, entry["layer"], entry["counted_datatypes"])
    fill_index = layout.find_layer(entry["layer"], entry["fill_datatype"])
    avoided = sorted({macro.cell_index for macro in macros
                      if any(not layout.cell(macro.cell_index).bbox_per_layer(index).empty() for index in drawing)})
    shares = {}
    for cell_index in avoided:
        cell = layout.cell(cell_index)
        key = (cell.name, entry["layer"])
        if key not in macro_shares:
            shapes = pya.Region()
            for index in counted:
                shapes += pya.Region(cell.begin_shapes_rec(index))
            macro_shares[key] = shapes.area() / cell.bbox().area()
        shares[cell_index] = macro_shares[key]
    boxes = pya.Region()
    for macro in macros:
        if macro.cell_index in avoided:
            boxes.insert(macro.bbox())

    processor = pya.TilingProcessor()
    inputs = []
    for index in counted:
        shapes = design.begin_shapes_rec(index)
        shapes.unselect_cells(avoided)
        inputs.append(shapes)
    if fill_index is not None:
        shapes = design.begin_shapes_rec(fill_index)
        shapes.max_depth = 0
        inputs.append(shapes)
    names = [f"shapes{i}" for i in range(len(inputs))]
    for input_name, shapes in zip(names, inputs):
        processor.input(input_name, shapes)
    processor.input("boxes", boxes)
    inputs.append(boxes)
    receiver = TileAreas()
    processor.output("areas", receiver)
    processor.dbu = dbu
    processor.frame = pya.DBox(fill_region.left * dbu, fill_region.bottom * dbu,
                               fill_region.right * dbu, fill_region.top * dbu)
    processor.tile_origin(fill_region.left * dbu, fill_region.bottom * dbu)
    processor.tile_size(tile_size * dbu, tile_size * dbu)
    processor.threads = os.cpu_count() or 1
    processor.queue(f"_output(areas, (({' + '.join(names)} - boxes) & _tile & _frame).area)")
    processor.execute(f"{entry['layer']} density")

    values = []
    for tile in tiles:
        if (tile.left, tile.bottom) not in receiver.areas:
            stop(f"no density for the tile at {tile.left}, {tile.bottom}")
        value = receiver.areas[(tile.left, tile.bottom)]
        for macro in macros:
            if macro.cell_index in avoided:
                value += overlap(macro.bbox(), tile) * shares[macro.cell_index]
        values.append(value)
    return tiles, values


def densities(entry, chip, tiles, values):
    areas = [chip]
    if "kit_window" in entry:
        size = to_dbu(kit_rules[entry["kit_window"]])
        areas += deck_windows(chip, size, size // 2)
    found = []
    for area in areas:
        total = sum(value * overlap(area, tile) / tile.area() for tile, value in zip(tiles, values))
        found.append(total / area.area())
    return found


def percent(value):
    return f"{100 * value:.2f}%"


# REPORT
for info, name, kept, dropped_count, added_count in results:
    label = f"{info.layer}/{info.datatype}"
    if name and info.datatype == settings["layers"][name]["fill_datatype"]:
        label = name
    line = f"eco fill: {label}, {kept} pieces kept, {dropped_count} dropped, {added_count} added"
    if name in changes and not (added[name].is_empty() and removed[name].is_empty()):
        entry = settings["layers"][name]
        tiles, before = tile_metal(filled, filled_design, filled_macros, entry, released_chip)
        after_tiles, after = tile_metal(layout, design, macros, entry, chip)
        old = densities(entry, released_chip, tiles, before)
        new = densities(entry, chip, after_tiles, after)
        line += (f", {added[name].count()} new and {removed[name].count()} removed wire shapes, "
                 f"global {percent(new[0])} (from {percent(old[0])})")
        if len(new) > 1:
            line += f", lowest window {percent(min(new[1:]))} (from {percent(min(old[1:]))})"
    print(line, flush=True)

try:
    layout.write(gds_file)
except RuntimeError as error:
    stop(f"{gds_file}: {error}")


# BASE LAYERS
# Every layer outside the metal stack, and its fill, must match the released GDS. Metal layers, their vias
# and the via cells are taken out of both layouts, and the rest is compared cell by cell.
wiring_layers = {settings["layers"][name]["layer"] for name in metal_names}
wiring_layers |= {19, 29, 49, 66, 125, 126}  # Via1 to Via4, TopVia1, TopMetal1
written, written_design = read(gds_file)
compared = set()
for check, check_design in ((filled, filled_design), (written, written_design)):
    for index in list(check.layer_indexes()):
        info = check.get_info(index)
        if info.layer in wiring_layers or check_design.bbox_per_layer(index).empty():
            check.delete_layer(index)
        else:
            compared.add((info.layer, info.datatype))
    check.delete_cells([cell.cell_index() for cell in check.each_cell() if cell.bbox().empty()])

differences = {}
comparison = pya.LayoutDiff()
current = ["cells and instances"]


def note(*args):
    differences[current[0]] = differences.get(current[0], 0) + 1


def begin_layer(info, index_a, index_b):
    current[0] = f"{info.layer}/{info.datatype}"


def end_layer():
    current[0] = "cells and instances"


comparison.on_begin_layer = begin_layer
comparison.on_end_layer = end_layer
for event in ("polygon", "box", "path", "text", "edge", "edge_pair", "instance", "cell", "layer"):
    for side in ("a", "b"):
        setattr(comparison, f"on_{event}_in_{side}_only", note)
comparison.on_cell_name_differs = note
comparison.on_dbu_differs = note
# The comparison reports each difference only in verbose mode.
flags = (pya.LayoutDiff.Verbose | pya.LayoutDiff.BoxesAsPolygons | pya.LayoutDiff.PathsAsPolygons
         | pya.LayoutDiff.FlattenArrayInsts | pya.LayoutDiff.NoLayerNames)
same = comparison.compare(filled, written, flags)
layer_list = " ".join(f"{number}/{datatype}" for number, datatype in sorted(compared))
if not same or differences:
    found = ", ".join(f"{where}: {count}" for where, count in sorted(differences.items()))
    os.replace(gds_file, gds_file + ".failed")
    stop(f"base layers differ from {base} ({found or 'no detail'}), output moved to {gds_file}.failed", "FAILED:")
print(f"eco fill: base layers identical to {base}: {layer_list}")

print(f"eco fill: {gds_file}, {time.time() - started:.0f} s")
