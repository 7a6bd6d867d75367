#!/usr/bin/env python3

import argparse
import json
import re
import sys

# TARGETS
KEEPOUT_SHARES = (0.2, 0.25)       # of the width and the height, in the north-east corner
KEEPOUT_ROUNDING = 1.0             # um; the floorplan rounds the keep-out's edges outwards to the site and grid
SUPPLY_LAYER = 'TopMetal1'
FILL_LAYER = 'TopMetal2'
# Chip wires may cross the keep-out on these layers; the fuse bank takes every layer below them.
UPPER_LAYERS = {'TopMetal1', 'TopVia2', 'TopMetal2'}
MAX_LISTED = 3


class Unparsed(Exception):
    pass


def read_lef(path):
    """Size, pins and obstructions of the one macro of an abstract LEF, in database units."""
    macro = {'pins': {}, 'obstructions': [], 'dbu': None}
    context = ['top']
    pin = layer = None
    statements = [
        ('top', r'(VERSION \S+|BUSBITCHARS "\S+"|DIVIDERCHAR "\S+"|NAMESCASESENSITIVE \w+) ;', None),
        ('top', r'UNITS', 'units'),
        ('units', r'DATABASE MICRONS (\d+) ;', 'dbu'),
        ('units', r'END UNITS', 'up'),
        ('top', r'MACRO (\S+)', 'macro'),
        ('top', r'END LIBRARY', None),
        ('macro', r'(FOREIGN \S+( \S+ \S+)?|CLASS .+|SYMMETRY .+|SITE \S+) ;', None),
        ('macro', r'ORIGIN (\S+) (\S+) ;', 'origin'),
        ('macro', r'SIZE (\S+) BY (\S+) ;', 'size'),
        ('macro', r'PIN (\S+)', 'pin'),
        ('macro', r'OBS', 'obs'),
        ('macro', r'END (\S+)', 'up'),
        ('pin', r'(DIRECTION \w+|SHAPE \w+|ANTENNA\w+ .+) ;', None),
        ('pin', r'USE (\w+) ;', 'use'),
        ('pin', r'PORT', 'port'),
        ('pin', r'END (\S+)', 'up'),
        ('port', r'LAYER (\S+) ;', 'layer'),
        ('port', r'RECT (\S+) (\S+) (\S+) (\S+) ;', 'pin_rect'),
        ('port', r'END', 'up'),
        ('obs', r'LAYER (\S+) ;', 'layer'),
        ('obs', r'RECT (\S+) (\S+) (\S+) (\S+) ;', 'obs_rect'),
        ('obs', r'END', 'up'),
    ]
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            text = ' '.join(line.split('#')[0].split())
            if not text:
                continue
            for where, pattern, action in statements:
                match = re.fullmatch(pattern, text) if where == context[-1] else None
                if match:
                    break
            else:
                raise Unparsed('%s line %d: %s' % (path, number, line.strip()))
            if action in ('units', 'macro', 'obs', 'port'):
                context.append(action)
                if action == 'macro':
                    macro['name'] = match.group(1)
            elif action == 'up':
                context.pop()
            elif action == 'dbu':
                macro['dbu'] = int(match.group(1))
            elif action in ('origin', 'size', 'pin_rect', 'obs_rect'):
                if not macro['dbu']:
                    raise Unparsed('%s line %d: coordinates before the database units' % (path, number))
                values = [round(float(value) * macro['dbu']) for value in match.groups()]
                if action == 'pin_rect':
                    macro['pins'][pin]['shapes'].append((layer, tuple(values)))
                elif action == 'obs_rect':
                    macro['obstructions'].append((layer, tuple(values)))
                else:
                    macro[action] = tuple(values)
            elif action == 'pin':
                pin = match.group(1)
                macro['pins'][pin] = {'use': 'SIGNAL', 'shapes': []}
                context.append('pin')
            elif action == 'use':
                macro['pins'][pin]['use'] = match.group(1)
            elif action == 'layer':
                layer = match.group(1)
    if context != ['top'] or 'size' not in macro:
        raise Unparsed('%s ends inside a %s, or has no macro size' % (path, context[-1]))
    return macro


def spans_at(boxes, low, high):
    """The x spans of the boxes that reach across the band from low to high, merged."""
    spans = []
    for x0, y0, x1, y1 in sorted(boxes):
        if y0 <= low and y1 >= high:
            if spans and x0 <= spans[-1][1]:
                spans[-1] = (spans[-1][0], max(spans[-1][1], x1))
            else:
                spans.append((x0, x1))
    return spans


def area(boxes, within=None):
    """Area of the union of the boxes, inside a box if one is given."""
    if within:
        boxes = [(max(box[0], within[0]), max(box[1], within[1]), min(box[2], within[2]), min(box[3], within[3]))
                 for box in boxes]
        boxes = [b for b in boxes if b[0] < b[2] and b[1] < b[3]]
    edges = sorted({y for box in boxes for y in (box[1], box[3])})
    return sum((high - low) * sum(x1 - x0 for x0, x1 in spans_at(boxes, low, high))
               for low, high in zip(edges, edges[1:]))


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def main():
    parser = argparse.ArgumentParser(description='Read back the block abstract and check that the keep-out is free.')
    parser.add_argument('--lef', required=True)
    parser.add_argument('--rules', required=True, help='fill rules with the TopMetal2 landing bands')
    arguments = parser.parse_args()

    with open(arguments.rules) as text:
        bands = json.load(text)['layers'][FILL_LAYER]['landing_bands']
    macro = read_lef(arguments.lef)
    dbu = macro['dbu']
    faults = []

    def check(condition, text):
        print(('ok     ' if condition else 'FAILED ') + text)
        if not condition:
            faults.append(text)

    def um(value):
        return '%g' % (value / dbu)

    def listed(items):
        shown = ['%s %s' % (layer, ' '.join(um(value) for value in box)) for layer, box in items[:MAX_LISTED]]
        return ': ' + ', '.join(shown) + (' and %d more' % (len(items) - MAX_LISTED) if len(items) > MAX_LISTED else '')

    # OUTLINE
    width, height = macro['size']
    outline = (0, 0, width, height)
    check(macro.get('origin', (0, 0)) == (0, 0),
          'macro %s of %s x %s um at the origin' % (macro['name'], um(width), um(height)))

    # Shapes are in the macro's own coordinates, so the outline moves by the origin.
    origin = macro.get('origin', (0, 0))
    bounds = (-origin[0], -origin[1], width - origin[0], height - origin[1])
    labelled = [('pin %s %s' % (name, layer), box) for name, pin in macro['pins'].items()
                for layer, box in pin['shapes']]
    labelled += [('obstruction ' + layer, box) for layer, box in macro['obstructions']]
    beyond = []
    for label, (x0, y0, x1, y1) in labelled:
        box = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
        if box[0] < bounds[0] or box[1] < bounds[1] or box[2] > bounds[2] or box[3] > bounds[3]:
            beyond.append((label, box))
    extent = ''
    if beyond:
        extent = ', within %s %s %s %s um' % (um(min(box[0] for label, box in beyond)),
                                              um(min(box[1] for label, box in beyond)),
                                              um(max(box[2] for label, box in beyond)),
                                              um(max(box[3] for label, box in beyond)))
    check(not beyond, 'every pin and obstruction shape lies inside the outline (%s um)%s' % (
        ' '.join(um(value) for value in bounds), listed(beyond) + extent if beyond else ''))

    # KEEP-OUT
    # OVERLAP must cover the outline less exactly one rectangle in its north-east corner.
    overlap = [box for layer, box in macro['obstructions'] if layer == 'OVERLAP']
    inside = all(box[0] >= 0 and box[1] >= 0 and box[2] <= width and box[3] <= height for box in overlap)
    top = spans_at(overlap, height - 1, height)
    east = spans_at([(box[1], box[0], box[3], box[2]) for box in overlap], width - 1, width)
    corner = (top[-1][1] if top else 0, east[-1][1] if east else 0, width, height)
    notch = area([corner]) if corner[0] < width and corner[1] < height else 0
    l_shape = overlap and inside and notch and area(overlap) == width * height - notch and not area(overlap, corner)
    check(l_shape, 'OVERLAP is the outline less one north-east rectangle%s' % (
        ' of %s x %s um' % (um(width - corner[0]), um(height - corner[1])) if l_shape else ''))
    nominal = (width * (1 - KEEPOUT_SHARES[0]), height * (1 - KEEPOUT_SHARES[1]))
    rounding = KEEPOUT_ROUNDING * dbu
    check(l_shape and all(0 <= wanted - edge <= rounding for edge, wanted in zip(corner, nominal)),
          'that rectangle is the keep-out, %g of the width by %g of the height' % KEEPOUT_SHARES)

    # The later checks take the nominal keep-out where OVERLAP shows none.
    if not l_shape:
        corner = (round(nominal[0]), round(nominal[1]), width, height)
        notch = area([corner])

    # Below TopMetal1 nothing may reach over the keep-out, nor past the outline beyond it.
    reach = (corner[0], corner[1], float('inf'), float('inf'))
    shapes = [(layer, box) for pin in macro['pins'].values() for layer, box in pin['shapes']]
    lower = [(layer, box) for layer, box in macro['obstructions'] + shapes if layer not in UPPER_LAYERS | {'OVERLAP'}]
    found = [(layer, box) for layer, box in lower if overlaps(box, reach)]
    check(not found, 'no obstruction or pin shape below %s over the keep-out%s' % (
        SUPPLY_LAYER, listed(found) if found else ''))

    # Every layer below TopMetal1 that the block uses is closed over the rest of the outline.
    open_layers = []
    for layer in sorted({layer for layer, box in lower}):
        closed = [box for name, box in lower if name == layer]
        if area(closed, outline) - area(closed, corner) < width * height - notch:
            open_layers.append(layer)
    check(not open_layers, 'every layer below %s that the block uses is obstructed over the rest of the '
          'outline%s' % (SUPPLY_LAYER, ': not ' + ', '.join(open_layers) if open_layers else ''))

    # FILL
    west = round(bands['west'] * dbu)
    east_edge = width - round(bands['east'] * dbu)
    fill_region = [(west, 0, east_edge, corner[1]), (west, corner[1], corner[0], height)]
    fill = [box for layer, box in macro['obstructions'] if layer == FILL_LAYER]
    outside = [(FILL_LAYER, box) for box in fill
               if area([box]) != area([box], fill_region[0]) + area([box], fill_region[1])]
    check(fill and not outside and area(fill) == area(fill_region),
          '%s obstruction is the outline less the keep-out and the landing bands (west %s um, east %s um)%s' % (
              FILL_LAYER, bands['west'], bands['east'], listed(outside) if outside else ''))

    # SUPPLY PINS
    supplies = {name: pin for name, pin in macro['pins'].items() if pin['use'] in ('POWER', 'GROUND')}
    uses = sorted(pin['use'] for pin in supplies.values())
    astray = [(layer, box) for pin in supplies.values() for layer, box in pin['shapes'] if layer != SUPPLY_LAYER]
    check('POWER' in uses and 'GROUND' in uses and all(pin['shapes'] for pin in supplies.values()) and not astray,
          'supply pins %s on %s alone%s' % (', '.join(sorted(supplies)) or 'none', SUPPLY_LAYER,
                                            listed(astray) if astray else ''))
    for side, band in (('west', (0, 0, west, height)), ('east', (east_edge, 0, width, height))):
        missing = [name for name, pin in supplies.items()
                   if not any(layer == SUPPLY_LAYER and overlaps(box, band) for layer, box in pin['shapes'])]
        check(supplies and not missing, 'every supply pin has a %s shape in the %s landing band%s' % (
            SUPPLY_LAYER, side, ': not ' + ', '.join(missing) if missing else ''))

    # PIN ACCESS
    covered = [(layer, box) for layer, box in shapes
               if any(name == layer and overlaps(box, other) for name, other in macro['obstructions'])]
    check(not covered, 'no pin shape lies under an obstruction of its layer%s' % (listed(covered) if covered else ''))

    print('abstract check: %s' % ('%d faults' % len(faults) if faults else 'passed'))
    return 1 if faults else 0


if __name__ == '__main__':
    try:
        sys.exit(main())
    except Exception as error:
        print('abstract check: could not run: %s: %s' % (type(error).__name__, error))
        sys.exit(2)
