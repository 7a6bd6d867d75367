import json
import os
import re
import sys
import time

import pya


# KLayout ends with status 0 on sys.exit with a message, so the message is printed and the status given.
def stop(message):
    print(message, flush=True)
    sys.exit(1)


started = time.time()
with open(rules) as stream:
    settings = json.load(stream)

# KIT DENSITY LIMITS
# The limits are the ones that the kit's density deck reads: its default values, overridden by the
# technology file.
kit_rules = {}
for name in settings["kit_rule_files"]:
    with open(os.path.join(os.environ["PDK_ROOT"], name)) as stream:
        kit_rules.update(json.load(stream)["drc_rules"])

# DIE AND BLOCKAGES FROM THE DEF
# Layer blockages hold a layer's fill out of their rectangles. A hard placement blockage is the keep-out,
# which holds the fill of every layer out.
def_units = 1000
die = None
layer_blockages = {}
keepouts = []
statement = ""
in_blockages = False
with open(def_file) as stream:
    for line in stream:
        if line.startswith("UNITS DISTANCE MICRONS"):
            def_units = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
        elif line.startswith("BLOCKAGES"):
            in_blockages = True
        elif line.startswith("END BLOCKAGES"):
            break
        elif in_blockages:
            statement += " " + line.strip()
            if statement.endswith(";"):
                words = statement.split()
                if "RECT" in words:
                    numbers = [int(value) for value in re.findall(r"-?\d+", statement.split("RECT", 1)[1])]
                    if len(words) > 2 and words[1] == "LAYER":
                        layer_blockages.setdefault(words[2], []).append(tuple(numbers[:4]))
                    elif words[1] == "PLACEMENT" and "+" not in words:
                        keepouts.append(tuple(numbers[:4]))
                statement = ""
if die is None:
    stop(f"fill: no DIEAREA in {def_file}")

layout = pya.Layout()
layout.read(input_gds)
design = layout.cell(top)
if design is None:
    stop(f"fill: no cell {top} in {input_gds}")
dbu = layout.dbu


def from_def(box):
    scale = 1.0 / (def_units * dbu)
    return pya.Box(round(box[0] * scale), round(box[1] * scale), round(box[2] * scale), round(box[3] * scale))


def to_dbu(microns):
    return round(microns / dbu)


die_box = from_def(die)
manufacturing_grid = to_dbu(settings["manufacturing_grid"])
# The deck takes the layout's extent as the chip when it has no boundary shape.
chip = design.bbox()
chip_area = chip.area()

# CELLS AND MACROS
# Placed cells are those that draw devices, unlike the cells of vias. One taller than two rows is a
# macro. Fill of a layer stays off a macro that draws that layer, and the macro's share of the layer is
# counted from its own density.
device_layers = settings["device_layers"]
device_cells = set()
for index in layout.layer_indexes():
    if layout.get_info(index).layer in device_layers:
        for cell in layout.each_cell():
            if not cell.bbox_per_layer(index).empty():
                device_cells.add(cell.cell_index())
placed = [instance for instance in design.each_inst() if instance.cell_index in device_cells]
heights = sorted(layout.cell(instance.cell_index).bbox().height() for instance in placed)
row_height = heights[len(heights) // 2]
macros = [instance for instance in placed if layout.cell(instance.cell_index).bbox().height() > 2 * row_height]
macro_cells = sorted({instance.cell_index for instance in macros})


def layer_indexes(number, datatypes=None):
    found = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer == number and (datatypes is None or info.datatype in datatypes):
            found.append(index)
    return found


def macro_density(cell_index, indexes):
    cell = layout.cell(cell_index)
    shapes = pya.Region()
    for index in indexes:
        shapes += pya.Region(cell.begin_shapes_rec(index))
    return shapes.area() / cell.bbox().area()


# DECK WINDOWS
# The same grid as the deck's local density rules, with the windows that it adds along the top and
# right edges.
def deck_windows(size, step):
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


# PIECES OF ONE TILE
# Fill is cut from the room that other shapes leave, by a grid of squares of the largest fill width, so
# that pieces of neighbouring squares keep the fill space. Parts narrower than the least fill width are
# taken off. A tile holds whole squares of the grid.
def tile_pieces(layer, tile, fill_region):
    space_to_fill = to_dbu(layer["space_to_fill"])
    space_to_other = to_dbu(layer["space_to_non_fill"])
    search = tile.enlarged(space_to_other, space_to_other)
    avoided_boxes = pya.Region()
    for macro in macros:
        if macro.cell_index in layer["avoided"]:
            avoided_boxes.insert(macro.bbox())
    shapes = pya.Region()
    counted = pya.Region()
    for index in layer["indexes"]:
        shapes_in = design.begin_shapes_rec_touching(index, search)
        shapes_in.unselect_cells(layer["avoided"])
        region = pya.Region(shapes_in)
        shapes += region
        if index in layer["counted"]:
            counted += region
    existing = ((counted - avoided_boxes) & pya.Region(tile)).area()
    for macro in macros:
        existing += overlap(macro.bbox(), tile) * layer["macro_density"].get(macro.cell_index, 0.0)

    blocked = shapes.sized(space_to_other) + avoided_boxes.sized(space_to_other)
    for box in layer["blockages"]:
        blocked.insert(box)

    # Fill of a device layer stays off every cell and keeps the kit's space to each of the cell's device
    # layers, and to those of a macro along its outline.
    if "space_to_cell_layers" in layer:
        reach = to_dbu(max(space for number, space in layer["space_to_cell_layers"]))
        near = search.enlarged(reach, reach)
        for instance in design.each_overlapping_inst(near):
            if instance.cell_index in device_cells:
                blocked.insert(instance.bbox())
        for number, space in layer["space_to_cell_layers"]:
            for index in layer_indexes(number):
                cell_shapes = design.begin_shapes_rec_touching(index, near)
                cell_shapes.unselect_cells(macro_cells)
                blocked += pya.Region(cell_shapes).sized(to_dbu(space))
        for macro in macros:
            if macro.bbox().overlaps(near):
                blocked += layer["macro_margins"][macro.cell_index].transformed(macro.cplx_trans)
    allowed = pya.Region(tile & fill_region) - blocked

    size = to_dbu(layer["largest_width"])
    pitch = size + space_to_fill
    grid = pya.Region()
    for y in range(tile.bottom, tile.top, pitch):
        for x in range(tile.left, tile.right, pitch):
            grid.insert(pya.Box(x, y, x + size, y + size))
    # Sizing leaves parts that overlap where a narrow neck was cut, so the pieces are merged again. A piece
    # with a neck or a notch below the least width or the fill space is cut there, by a box on the
    # manufacturing grid, and trimmed once more. What still has one is dropped, as is any piece off the grid.
    least_width = to_dbu(layer["least_width"])
    trim = (least_width - 1) // 2
    pieces = (allowed & grid).sized(-trim).sized(trim).merged()
    for attempt in range(2):
        flaws = pieces.width_check(least_width).polygons(1) + pieces.space_check(space_to_fill).polygons(1)
        if flaws.is_empty():
            break
        flawed = pieces.interacting(flaws)
        pieces = pieces.not_interacting(flaws)
        if attempt == 0:
            cuts = flaws.extents().sized(space_to_fill + manufacturing_grid).snapped(manufacturing_grid, manufacturing_grid)
            flawed = (flawed - cuts).sized(-trim).sized(trim).merged()
            pieces += flawed
    pieces = pieces.not_interacting(pieces.grid_check(manufacturing_grid, manufacturing_grid).polygons(1))
    ordered = sorted(pieces.each(), key=lambda piece: (piece.bbox().bottom, piece.bbox().left))
    return existing, ordered


# LAYERS TO FILL
layers = []
for name, entry in settings["layers"].items():
    layer = dict(entry)
    layer["name"] = name
    fill_datatype = layer["fill_datatype"]
    layer["indexes"] = [index for index in layer_indexes(layer["layer"]) if layout.get_info(index).datatype != fill_datatype]
    layer["counted"] = layer_indexes(layer["layer"], layer["counted_datatypes"])
    layer["avoided"] = [cell for cell in macro_cells
                        if any(not layout.cell(cell).bbox_per_layer(index).empty() for index in layer["indexes"])]
    layer["macro_density"] = {cell: macro_density(cell, layer["counted"]) for cell in layer["avoided"]}
    margin = to_dbu(layer["space_to_non_fill"])
    layer["blockages"] = [from_def(box).enlarged(margin, margin) for box in layer_blockages.get(name, []) + keepouts]

    # The chip's TopMetal2 comes down on the feed points in a band along the west and the east edge.
    bands = layer.get("landing_bands", {})
    if "west" in bands:
        layer["blockages"].append(pya.Box(die_box.left, die_box.bottom, die_box.left + to_dbu(bands["west"]), die_box.top))
    if "east" in bands:
        layer["blockages"].append(pya.Box(die_box.right - to_dbu(bands["east"]), die_box.bottom, die_box.right, die_box.top))

    # Device shapes of each macro along its outline, widened by the kit's spacing, in the macro's own
    # coordinates. Searching a macro's shapes in every tile instead took fifteen minutes.
    if "space_to_cell_layers" in layer:
        depth = 2 * to_dbu(max(space for number, space in layer["space_to_cell_layers"]))
        layer["macro_margins"] = {}
        for cell_index in macro_cells:
            cell = layout.cell(cell_index)
            outline = cell.bbox()
            strips = [pya.Box(outline.left, outline.bottom, outline.right, outline.bottom + depth),
                      pya.Box(outline.left, outline.top - depth, outline.right, outline.top),
                      pya.Box(outline.left, outline.bottom, outline.left + depth, outline.top),
                      pya.Box(outline.right - depth, outline.bottom, outline.right, outline.top)]
            margins = pya.Region()
            for number, space in layer["space_to_cell_layers"]:
                for index in layer_indexes(number):
                    for strip in strips:
                        margins += pya.Region(cell.begin_shapes_rec_touching(index, strip)).sized(to_dbu(space))
            layer["macro_margins"][cell_index] = margins.merged()

    layer["target_index"] = layout.layer(layer["layer"], fill_datatype)
    limits = {key: kit_rules[value] for key, value in layer["kit_limits"].items()}
    layer["limits"] = limits
    layers.append(layer)

for layer in layers:
    layer_started = time.time()
    outline = to_dbu(layer["space_to_outline"])
    fill_region = die_box.enlarged(-outline, -outline)

    # TILES
    pitch = to_dbu(layer["largest_width"] + layer["space_to_fill"])
    tile_size = pitch * max(1, round(settings["tile"] / (pitch * dbu)))
    tiles = []
    for y in range(fill_region.bottom, fill_region.top, tile_size):
        for x in range(fill_region.left, fill_region.right, tile_size):
            tiles.append(pya.Box(x, y, min(x + tile_size, fill_region.right), min(y + tile_size, fill_region.top)))

    # EXISTING DENSITY AND ROOM FOR FILL
    existing = []
    candidates = []
    for tile in tiles:
        area, pieces = tile_pieces(layer, tile, fill_region)
        existing.append(area)
        candidates.append(pieces)
    room = [sum(piece.area() for piece in pieces) for pieces in candidates]
    tile_areas = [tile.area() for tile in tiles]

    # PLANNED FILL
    # Every tile is filled up to the layer's target. Where the deck's global density or one of its windows
    # would still stay below its minimum and margin, the tiles of that area are raised together, each by
    # its share of what room is left, up to the layer's ceiling.
    limits = layer["limits"]
    margin = layer["margin"]
    ceiling = [max(0.0, min(room[i], layer["ceiling"] * tile_areas[i] - existing[i])) for i in range(len(tiles))]
    planned = [max(0.0, min(ceiling[i], layer["target"] * tile_areas[i] - existing[i])) for i in range(len(tiles))]
    areas = [(chip, limits["global_min"])]
    if "window_min" in limits:
        window_size = to_dbu(kit_rules[layer["kit_window"]])
        areas += [(window, limits["window_min"]) for window in deck_windows(window_size, window_size // 2)]
    shares = []
    for area, minimum in areas:
        parts = []
        for i, tile in enumerate(tiles):
            common = overlap(area, tile)
            if common:
                parts.append((i, common / tile_areas[i]))
        shares.append(parts)
    for attempt in range(20):
        raised = False
        for (area, minimum), parts in zip(areas, shares):
            total = sum(fraction * (existing[i] + planned[i]) for i, fraction in parts)
            short = (minimum + margin) * area.area() - total
            spare = sum(fraction * (ceiling[i] - planned[i]) for i, fraction in parts)
            if short <= 0 or spare <= 0:
                continue
            scale = min(1.0, short / spare)
            for i, fraction in parts:
                planned[i] += scale * (ceiling[i] - planned[i])
            raised = True
        if not raised:
            break

    # DRAWN FILL
    # A tile that needs less than its room keeps an even share of its pieces, taken row by row.
    shapes = design.shapes(layer["target_index"])
    drawn = 0
    filled = []
    for i, pieces in enumerate(candidates):
        share = planned[i] / room[i] if room[i] > 0 else 0.0
        carried = 0.0
        tile_fill = 0
        for piece in pieces:
            carried += share * piece.area()
            if carried >= piece.area() / 2:
                shapes.insert(piece)
                carried -= piece.area()
                tile_fill += piece.area()
                drawn += 1
        filled.append(tile_fill)

    densities = []
    for (area, minimum), parts in zip(areas, shares):
        total = sum(fraction * (existing[i] + filled[i]) for i, fraction in parts)
        densities.append(total / area.area())
    windows = (f", lowest window {100 * min(densities[1:]):.1f}%, highest window {100 * max(densities[1:]):.1f}%"
               if len(densities) > 1 else "")
    print(f"fill: {layer['name']}, {drawn} pieces, global {100 * densities[0]:.1f}% "
          f"(from {100 * sum(existing) / chip_area:.1f}%){windows}, {time.time() - layer_started:.0f} s", flush=True)

    # The lowest window must keep the layer's stated margin over the kit's minimum, or no GDS is written.
    if "window_least_margin" in layer:
        floor = limits["window_min"] + layer["window_least_margin"]
        if min(densities[1:]) < floor:
            stop(f"fill: {layer['name']}, lowest window {100 * min(densities[1:]):.2f}% is below {100 * floor:.1f}%")

layout.write(gds_file)
print(f"fill: {gds_file}, {time.time() - started:.0f} s")
