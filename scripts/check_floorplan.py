#!/usr/bin/env python3

import argparse
import collections
import math
import os
import re
import sys

# TARGETS
UTILIZATION = 0.52
ASPECT_RATIO = 1.4
KEEPOUT_SHARES = (0.2, 0.25)
SIGNAL_LAYERS = ['Metal1', 'Metal2', 'Metal3', 'Metal4', 'Metal5']
SCAN_CHAINS = 8
CORE_CHAINS = 7
TOLERANCE = 0.0025  # utilization, as a fraction of the free area

# Row, column and orientation of each macro: row 1 is the southern row, column 1 the western one.
ARRANGEMENT = {
    'g_bank[0]': (1, 1, 'FS'), 'g_bank[1]': (1, 2, 'FS'), 'g_bank[2]': (1, 3, 'FS'),
    'u_fbmem': (2, 1, 'N'), 'g_bank[3]': (2, 2, 'N'), 'g_bank[4]': (2, 3, 'N'),
    'u_fftmem': (3, 1, 'FS'), 'u_projmem': (3, 1, 'N'), 'g_bank[5]': (3, 2, 'FS'), 'g_bank[6]': (3, 3, 'FS'),
    'g_bank[7]': (4, 1, 'N'), 'g_bank[8]': (4, 2, 'N'),
}
SCAN_TWINS = {'sg13g2_dfrbp_1': 'sg13g2_sdfrbp_1', 'sg13g2_dfrbp_2': 'sg13g2_sdfrbp_2',
              'sg13g2_dfrbpq_1': 'sg13g2_sdfrbpq_1', 'sg13g2_dfrbpq_2': 'sg13g2_sdfrbpq_2'}
NOT_CELLS = re.compile(r'sg13g2_(fill|decap|antennanp)')
SPARE = re.compile(r'spare_\d+_\d+$')


def read_lef(paths):
    """Size and pin directions of each macro of the LEF files."""
    sizes, directions = {}, collections.defaultdict(dict)
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == 'MACRO':
                    macro = words[1]
                elif words[0] == 'SIZE' and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == 'PIN' and macro:
                    pin = words[1]
                elif words[0] == 'DIRECTION' and macro and pin:
                    directions[macro][pin] = words[1]
    return sizes, directions


def read_settings(path):
    """Plain 'set name value' lines of the flow's settings."""
    settings = {}
    with open(path) as text:
        for line in text:
            match = re.match(r'\s*set\s+(\w+)\s+([^\s;\[\]{}$]+)\s*(;#.*)?$', line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def unescape(name):
    return name.replace('\\', '')


def read_def(path):
    """Die, components, pins, nets, special shapes and blockages of a DEF file."""
    with open(path) as text:
        content = text.read()
    layout = {'components': {}, 'pins': {}, 'nets': {}, 'shapes': [], 'blockages': [], 'vias': {}, 'rows': {}}
    layout['dbu'] = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', content).group(1))
    die = re.search(r'DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', content).groups()
    layout['die'] = [int(value) for value in die]

    def section(name):
        match = re.search(r'^%s \d+ ;(.*?)^END %s' % (name, name), content, re.S | re.M)
        return match.group(1) if match else ''

    site = re.search(r'^\s*SITE CoreSite (\d+) (\d+)', content, re.M)
    for row in re.finditer(r'^ROW (\S+) \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)', content, re.M):
        x, y, count, step = int(row.group(2)), int(row.group(3)), int(row.group(4)), int(row.group(6))
        layout['rows'][row.group(1)] = (x, y, x + count * step, y + round(3.78 * layout['dbu']))
    for via in re.finditer(r'- (\S+)(.*?);', section('VIAS'), re.S):
        fields = via.group(2)
        cut = re.search(r'CUTSIZE (\d+) (\d+)', fields)
        if not cut:
            continue
        layers = re.search(r'LAYERS (\S+) \S+ (\S+)', fields).groups()
        spacing = [int(value) for value in re.search(r'CUTSPACING (\d+) (\d+)', fields).groups()]
        enclosure = [int(value) for value in re.search(r'ENCLOSURE (\d+) (\d+) (\d+) (\d+)', fields).groups()]
        rows, columns = [int(value) for value in re.search(r'ROWCOL (\d+) (\d+)', fields).groups()]
        width = columns * int(cut.group(1)) + (columns - 1) * spacing[0]
        height = rows * int(cut.group(2)) + (rows - 1) * spacing[1]
        layout['vias'][via.group(1)] = [(layers[0], width + 2 * enclosure[0], height + 2 * enclosure[1]),
                                        (layers[1], width + 2 * enclosure[2], height + 2 * enclosure[3])]
    for item in re.finditer(r'^\s*- (\S+) (\S+)(.*?);', section('COMPONENTS'), re.S | re.M):
        place = re.search(r'\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)', item.group(3))
        if place:
            layout['components'][unescape(item.group(1))] = (item.group(2), int(place.group(1)),
                                                             int(place.group(2)), place.group(3))
    for item in re.finditer(r'^\s*- (\S+) \+ NET (\S+)(.*?);', section('PINS'), re.S | re.M):
        fields = item.group(3)
        layer = re.search(r'LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', fields)
        place = re.search(r'\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)', fields)
        layers = re.findall(r'LAYER (\S+)', fields)
        if place and layer:
            x, y = int(place.group(1)), int(place.group(2))
            box = (x + int(layer.group(2)), y + int(layer.group(3)), x + int(layer.group(4)), y + int(layer.group(5)))
            layout['pins'][unescape(item.group(1))] = (layers, box, unescape(item.group(2)))
    for item in re.finditer(r'^\s*- (\S+)((?:\s+\(\s*\S+\s+\S+\s*\))*)(.*?);', section('NETS'), re.S | re.M):
        connections = [(unescape(a), b) for a, b in re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', item.group(2))]
        layout['nets'][unescape(item.group(1))] = connections
        for layer, points in re.findall(r'(?:ROUTED|NEW) (\S+)((?: \( [^)]*\))+)', item.group(3)):
            layout['shapes'].append((layer, 'signal', points))
    for layer, width, points in re.findall(r'(?:ROUTED|NEW) (\S+) (\d+)[^()]*?((?: \( [^)]*\)| \S*via\S*)+)',
                                           section('SPECIALNETS')):
        layout['shapes'].append((layer, int(width), points))
    for kind, fields in re.findall(r'- (LAYER \S+|PLACEMENT)(.*?);', section('BLOCKAGES'), re.S):
        box = [int(value) for value in re.search(r'RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', fields).groups()]
        layout['blockages'].append((kind.replace('LAYER ', ''), '+ SOFT' in fields, box))
    return layout


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def shape_boxes(layout, layer, width, points, special=False):
    """Boxes on each layer of a routed segment or via of the DEF. A special wire ends flush with its
    points; a signal wire extends half its width beyond them."""
    coordinates = re.findall(r'\( (\S+) (\S+)(?: \S+)? \)', points)
    boxes = []
    x, y = None, None
    for cx, cy in coordinates:
        x = int(cx) if cx != '*' else x
        y = int(cy) if cy != '*' else y
        boxes.append((x, y))
    result = []
    half = width // 2 if isinstance(width, int) else 0
    if len(boxes) >= 2:
        (x1, y1), (x2, y2) = boxes[0], boxes[-1]
        along_x = 0 if special and y1 == y2 else half
        along_y = 0 if special and x1 == x2 else half
        result.append((layer, (min(x1, x2) - along_x, min(y1, y2) - along_y, max(x1, x2) + along_x,
                               max(y1, y2) + along_y)))
    via = re.search(r'\)\s+(\S+)\s*$', points)
    if via and boxes:
        x, y = boxes[-1]
        for via_layer, via_width, via_height in layout['vias'].get(via.group(1), [(layer, 1000, 1000)]):
            result.append((via_layer, (x - via_width // 2, y - via_height // 2, x + via_width // 2, y + via_height // 2)))
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--netlist', required=True, help='the synthesized netlist, which sets the outline')
    parser.add_argument('--settings', required=True)
    parser.add_argument('--added-outside-chains', metavar='NET[,NET...]', default='',
                        help='output nets of the spare flops that a change has used as registers')
    arguments = parser.parse_args()

    kit = os.path.join(os.environ['PDK_ROOT'], 'ihp-sg13g2', 'libs.ref')
    sizes, directions = read_lef([
        os.path.join(kit, 'sg13g2_stdcell', 'lef', 'sg13g2_stdcell.lef'),
        os.path.join(kit, 'sg13g2_sram', 'lef', 'RM_IHPSG13_1P_1024x64_c2_bm_bist.lef'),
        os.path.join(kit, 'sg13g2_sram', 'lef', 'RM_IHPSG13_2P_256x32_c2_bm_bist.lef')])
    settings = read_settings(arguments.settings)
    layout = read_def(arguments.def_file)
    dbu = layout['dbu']
    faults = []

    def check(condition, text):
        print(('ok     ' if condition else 'FAILED ') + text)
        if not condition:
            faults.append(text)

    # SETTINGS
    wanted = {'utilization': UTILIZATION, 'aspect_ratio': ASPECT_RATIO, 'keepout_width_share': KEEPOUT_SHARES[0],
              'keepout_height_share': KEEPOUT_SHARES[1], 'scan_chains': SCAN_CHAINS, 'core_chains': CORE_CHAINS}
    for name, value in wanted.items():
        check(name in settings and math.isclose(float(settings[name]), value), 'setting %s is %s' % (name, value))
    check(settings.get('top_signal_layer') == SIGNAL_LAYERS[-1], 'setting top_signal_layer is %s' % SIGNAL_LAYERS[-1])

    # OUTLINE AND UTILIZATION
    # The outline is sized at 52% for the cell area of the first RTL freeze and held since; the present
    # netlist's utilization of it and of the core follows and is reported.
    x0, y0, x1, y1 = layout['die']
    width, height = (x1 - x0) / dbu, (y1 - y0) / dbu
    check(abs(width / height - ASPECT_RATIO) < 0.005, 'outline %.2f x %.2f um is %.3f:1, long side east-west'
          % (width, height, width / height))
    macros = {name: item for name, item in layout['components'].items() if item[0].startswith('RM_IHPSG13')}
    macro_area = sum(sizes[item[0]][0] * sizes[item[0]][1] for item in macros.values())
    cell_area = 0.0
    with open(arguments.netlist) as netlist:
        for master in re.findall(r'^\s*(sg13g2_\w+)\s', netlist.read(), re.M):
            master = SCAN_TWINS.get(master, master)
            if not NOT_CELLS.match(master):
                cell_area += sizes[master][0] * sizes[master][1]
    hard = [box for kind, soft, box in layout['blockages'] if kind == 'PLACEMENT' and not soft]
    check(len(hard) == 1, 'one hard placement blockage, the keep-out')
    keepout = hard[0] if hard else [x1, y1, x1, y1]
    keepout_area = (keepout[2] - keepout[0]) * (keepout[3] - keepout[1]) / dbu ** 2
    row_height, site_width = 3.78, 0.48
    frozen_cells = float(settings.get('outline_cell_area', 'nan'))
    sized = (frozen_cells / UTILIZATION + macro_area) / (1.0 - KEEPOUT_SHARES[0] * KEEPOUT_SHARES[1])
    sized_height = round(math.sqrt(sized / ASPECT_RATIO) / row_height) * row_height
    sized_width = round(sized / sized_height / site_width) * site_width
    frozen_utilization = frozen_cells / (width * height - macro_area - keepout_area)
    check(math.isclose(width, sized_width, abs_tol=0.001) and math.isclose(height, sized_height, abs_tol=0.001)
          and abs(frozen_utilization - UTILIZATION) <= TOLERANCE,
          'outline sized at %.2f%% for the %.0f um2 of cells of the first RTL freeze' % (100 * frozen_utilization,
                                                                                         frozen_cells))
    utilization = cell_area / (width * height - macro_area - keepout_area)
    print('info   utilization %.2f%% of the outline less macros and keep-out (synthesized cells, flops at scan size)'
          % (100 * utilization))

    # CORE MARGIN
    # Every row and macro keeps the margin of the settings from the outline.
    margin_x = round(float(settings.get('core_margin_x', 'nan')) * dbu)
    margin_y = round(float(settings.get('core_margin_y', 'nan')) * dbu)
    inner = (x0 + margin_x, y0 + margin_y, x1 - margin_x, y1 - margin_y)
    outside = [name for name, box in layout['rows'].items()
               if box[0] < inner[0] or box[1] < inner[1] or box[2] > inner[2] or box[3] > inner[3]]
    for name, (master, x, y, orient) in macros.items():
        w, h = sizes[master]
        if x < inner[0] or y < inner[1] or x + w * dbu > inner[2] or y + h * dbu > inner[3]:
            outside.append(name)
    check(layout['rows'] and not outside, 'rows and macros keep %.2f x %.2f um from the outline%s'
          % (margin_x / dbu, margin_y / dbu, ': ' + ', '.join(outside[:5]) if outside else ''))
    core_free = ((inner[2] - inner[0]) * (inner[3] - inner[1]) / dbu ** 2 - macro_area
                 - max(0, inner[2] - keepout[0]) * max(0, inner[3] - keepout[1]) / dbu ** 2)
    print('info   utilization %.2f%% of the core inside the margin, less macros and keep-out' % (100 * cell_area / core_free))

    # KEEP-OUT
    check(keepout[2] == x1 and keepout[3] == y1, 'keep-out in the northeast corner')
    # At least the reserved corner, and no more than a site or a grid step beyond it
    width_share = (keepout[2] - keepout[0]) / (x1 - x0)
    height_share = (keepout[3] - keepout[1]) / (y1 - y0)
    check(KEEPOUT_SHARES[0] <= width_share < KEEPOUT_SHARES[0] + 0.002
          and KEEPOUT_SHARES[1] <= height_share < KEEPOUT_SHARES[1] + 0.002,
          'keep-out is %.5f of the width and %.5f of the height' % (width_share, height_share))
    blocked = {kind for kind, soft, box in layout['blockages'] if kind in SIGNAL_LAYERS and box == keepout}
    check(blocked == set(SIGNAL_LAYERS), 'routing blockages over the keep-out on %s' % ', '.join(sorted(blocked)))
    inside = []
    for name, (master, x, y, orient) in layout['components'].items():
        w, h = sizes[master]
        if orient in ('W', 'E', 'FW', 'FE'):
            w, h = h, w
        if overlaps((x, y, x + w * dbu, y + h * dbu), keepout):
            inside.append(name)
    check(not inside, 'no instance in the keep-out%s' % (': ' + ', '.join(inside[:5]) if inside else ''))
    intruding = collections.Counter()
    for layer, width_or_kind, points in layout['shapes']:
        width_value = width_or_kind if isinstance(width_or_kind, int) else 200
        for shape_layer, box in shape_boxes(layout, layer, width_value, points, isinstance(width_or_kind, int)):
            if shape_layer in SIGNAL_LAYERS and overlaps(box, keepout):
                intruding[shape_layer] += 1
    check(not intruding, 'no Metal1 to Metal5 shape in the keep-out%s' % (': %s' % dict(intruding) if intruding else ''))

    # PINS
    wrong_side, high = [], []
    for name, (layers, box, net) in layout['pins'].items():
        if net in ('VDD', 'VSS'):
            continue
        side = ('west' if box[0] == x0 else 'east' if box[2] == x1 else 'south' if box[1] == y0
                else 'north' if box[3] == y1 else 'inside')
        wanted_side = 'west' if name.startswith('pix_in_') else 'east' if name.startswith('pix_out_') else 'south'
        if side != wanted_side:
            wrong_side.append('%s %s' % (name, side))
        if any(layer not in SIGNAL_LAYERS for layer in layers):
            high.append(name)
    check(not wrong_side, 'pixel inputs west, outputs east, all other ports south%s'
          % (': ' + ', '.join(wrong_side[:5]) if wrong_side else ''))

    # MACROS
    found = {}
    for name, (master, x, y, orient) in macros.items():
        keys = [key for key in ARRANGEMENT if key in name]
        check(len(keys) == 1, 'macro %s has a place in the arrangement' % name)
        if len(keys) == 1:
            found[keys[0]] = (x, y, orient, sizes[master])
    check(set(found) == set(ARRANGEMENT), 'all %d macros of the arrangement are placed' % len(ARRANGEMENT))
    if set(found) == set(ARRANGEMENT):
        bank_height = found['g_bank[0]'][3][1] * dbu
        row_bottoms = sorted({found[key][1] for key in found if key.startswith('g_bank')})
        column_lefts = sorted({found[key][0] for key in found})
        for key, (row, column, orient) in ARRANGEMENT.items():
            x, y, placed_orient, size = found[key]
            row_bottom = row_bottoms[row - 1] if len(row_bottoms) == 4 else None
            in_row = row_bottom is not None and row_bottom <= y and y + size[1] * dbu <= row_bottom + bank_height
            in_column = len(column_lefts) == 3 and x == column_lefts[column - 1]
            check(in_row and in_column and placed_orient == orient,
                  'macro %s in row %d, column %d, %s' % (key, row, column, orient))

    # SCAN CHAINS
    loads = collections.defaultdict(list)
    driver_of = {}
    for net, connections in layout['nets'].items():
        for component, pin in connections:
            if component == 'PIN':
                continue
            master = layout['components'][component][0] if component in layout['components'] else None
            direction = directions.get(master, {}).get(pin, 'INPUT')
            if direction == 'OUTPUT':
                driver_of[net] = (component, pin)
            else:
                loads[net].append((component, pin))
    net_of = {}
    for net, connections in layout['nets'].items():
        for component, pin in connections:
            net_of[(component, pin)] = net
    port_net = {name: net for name, (layers, box, net) in layout['pins'].items()}
    masters = {name: item[0] for name, item in layout['components'].items()}
    scan_flops = {name for name, master in masters.items() if master in SCAN_TWINS.values()}

    def reached(net, pin_name):
        """Pins of that name, and output ports, behind a net through buffers, delay cells and inverter pairs."""
        found_pins, ports, queue, seen = [], [], [net], set()
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            ports += [name for name, item in layout['pins'].items() if item[2] == current and name.startswith('scan_out')]
            for component, pin in loads[current]:
                master = masters.get(component, '')
                if component in scan_flops and pin == pin_name:
                    found_pins.append(component)
                elif re.match(r'sg13g2_(buf|inv|dlygate4sd[0-9])_', master):
                    output = next((p for p, d in directions[master].items() if d == 'OUTPUT'), None)
                    if (component, output) in net_of:
                        queue.append(net_of[(component, output)])
        return found_pins, ports

    def clock_port(flop):
        net = net_of.get((flop, 'CLK'))
        for step in range(64):
            for name, item in layout['pins'].items():
                if item[2] == net and name in ('clk', 'ring_clk'):
                    return name
            if net not in driver_of:
                return None
            component, pin = driver_of[net]
            master = masters[component]
            inputs = [p for p, d in directions[master].items() if d == 'INPUT' and (component, p) in net_of]
            net = net_of[(component, 'CLK')] if 'CLK' in inputs else net_of[(component, inputs[0])] if len(inputs) == 1 else None
        return None

    chained = collections.Counter()
    for index in range(SCAN_CHAINS):
        start = port_net.get('scan_in[%d]' % index)
        chain, ends, problem = [], [], None
        flops, ports = reached(start, 'SCD') if start else ([], [])
        while len(flops) == 1 and len(chain) <= len(scan_flops):
            chain.append(flops[0])
            flops, ends = reached(net_of.get((flops[0], 'Q')), 'SCD')
        if len(flops) > 1:
            problem = 'forks to %d flops' % len(flops)
        elif ends != ['scan_out[%d]' % index]:
            problem = 'ends at %s' % (ends or 'no port')
        clocks = {clock_port(flop) for flop in chain}
        wanted_clock = 'clk' if index < CORE_CHAINS else 'ring_clk'
        last_readers = []
        if chain:
            last_readers = [item for item in loads[net_of.get((chain[-1], 'Q'))] if not item[1] == 'SCD']
        first_stage = len(last_readers) == 1 and last_readers[0][1] == 'D' and last_readers[0][0] in scan_flops
        check(chain and problem is None and clocks == {wanted_clock} and not first_stage,
              'scan chain %d: %d flops on %s%s' % (index, len(chain), ', '.join(sorted(map(str, clocks))),
                                                 ', ' + problem if problem else ', ends on a synchronizer' if first_stage else ''))
        chained.update(chain)
    check(set(chained) == scan_flops and max(chained.values() or [0]) == 1,
          'every one of %d scan flops is on exactly one chain' % len(scan_flops))
    # A spare flop has its inputs tied and its output open until a change uses it. It has no scan input,
    # so a used one stays outside the chains and must be named as a register that the change adds.
    unscanned = [name for name, master in masters.items() if master in SCAN_TWINS and not SPARE.match(name)]
    check(not unscanned, 'no flop without scan%s' % (': ' + ', '.join(unscanned[:5]) if unscanned else ''))
    added = {}
    for name, master in masters.items():
        if master in SCAN_TWINS and SPARE.match(name):
            nets = [net_of[(name, pin)] for pin, direction in sorted(directions[master].items())
                    if direction == 'OUTPUT' and (name, pin) in net_of]
            if nets:
                added[name] = nets[0]
    named = [net for net in arguments.added_outside_chains.split(',') if net]
    if added or named:
        unnamed = sorted(name for name, net in added.items() if net not in named)
        absent = [net for net in named if net not in added.values()]
        rank = {net: index for index, net in enumerate(named)}
        listed = sorted(added, key=lambda name: (rank.get(added[name], len(named)), name))
        summary = '%d register%s added by the change outside the chains' % (len(added), '' if len(added) == 1 else 's')
        summary += ': ' + ', '.join('%s (%s)' % (name, added[name]) for name in listed) if added else ''
        summary += '; not named by --added-outside-chains: ' + ', '.join(unnamed) if unnamed else ''
        summary += '; named and not found on a used spare flop: ' + ', '.join(absent) if absent else ''
        check(not unnamed and not absent, summary)

    # ROUTING LAYERS
    routed_high = sorted({layer for layer, kind, points in layout['shapes'] if kind == 'signal' and layer not in SIGNAL_LAYERS})
    check(not high and not routed_high, 'no signal pin or wire above %s' % SIGNAL_LAYERS[-1])

    print('floorplan check: %s' % ('%d faults' % len(faults) if faults else 'passed'))
    return 1 if faults else 0


if __name__ == '__main__':
    try:
        sys.exit(main())
    except Exception as error:
        print('floorplan check: could not run: %s: %s' % (type(error).__name__, error))
        sys.exit(2)
