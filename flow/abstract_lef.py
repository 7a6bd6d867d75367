#!/usr/bin/env python3
import argparse
import json
import sys

FILL_LAYER = 'TopMetal2'


def subtract_spans(spans, holes):
    """Parts of the sorted, disjoint spans that no hole covers."""
    left = []
    for low, high in spans:
        for hole_low, hole_high in holes:
            if hole_high <= low or hole_low >= high:
                continue
            if hole_low > low:
                left.append((low, hole_low))
            low = max(low, hole_high)
            if low >= high:
                break
        if low < high:
            left.append((low, high))
    return left


def merge_spans(spans):
    merged = []
    for low, high in sorted(spans):
        if merged and low <= merged[-1][1]:
            merged[-1] = (merged[-1][0], max(merged[-1][1], high))
        else:
            merged.append((low, high))
    return merged


def cover(bases, holes):
    """Rectangles that cover the bases less the holes: horizontal bands, each span joined with the same span above."""
    edges = sorted({y for box in bases + holes for y in (box[1], box[3])})
    rectangles, open_spans = [], {}
    for low, high in zip(edges, edges[1:]):
        spans = merge_spans([(box[0], box[2]) for box in bases if box[1] <= low and box[3] >= high])
        cuts = merge_spans([(box[0], box[2]) for box in holes if box[1] <= low and box[3] >= high])
        spans = subtract_spans(spans, cuts)
        for span in [span for span in open_spans if span not in spans]:
            rectangles.append((span[0], open_spans.pop(span), span[1], low))
        for span in spans:
            open_spans.setdefault(span, low)
    rectangles += [(span[0], start, span[1], edges[-1]) for span, start in open_spans.items()]
    return sorted(rectangles, key=lambda box: (box[1], box[0]))


def read_abstract(path, dbu):
    """The tool's abstract up to its obstructions, its pin shapes and the layers that it obstructs."""
    head, pin_shapes, occupied, tail = [], [], [], []
    part = 'head'
    use = layer = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if words[:1] == ['OBS']:
                part = 'obstructions'
                continue
            if part == 'obstructions' and words == ['END']:
                part = 'tail'
                continue
            if part == 'head':
                head.append(line)
                if words[:1] == ['PIN']:
                    use = None
                elif words[:1] == ['USE']:
                    use = words[1]
                elif words[:1] == ['LAYER']:
                    layer = words[1]
                elif words[:1] == ['RECT']:
                    box = tuple(round(float(value) * dbu) for value in words[1:5])
                    pin_shapes.append((use, layer, box))
                elif words[:1] in (['POLYGON'], ['VIA']):
                    raise ValueError('%s draws a pin as %s, which is not cut from the obstructions' % (path, words[0]))
            elif part == 'obstructions':
                if words[:1] == ['LAYER']:
                    occupied.append(words[1])
            else:
                tail.append(line)
    if part != 'tail' or not occupied:
        raise ValueError('%s has no obstructions to rewrite' % path)
    return head, pin_shapes, occupied, tail


def main():
    parser = argparse.ArgumentParser(description='Rewrite the obstructions of the block abstract.')
    parser.add_argument('--abstract', required=True, help='LEF of write_abstract_lef -bloat_occupied_layers')
    parser.add_argument('--shapes', required=True, help='outline, extent and keep-out from the database')
    parser.add_argument('--rules', required=True, help='fill rules with the TopMetal2 landing bands')
    parser.add_argument('--out', required=True)
    arguments = parser.parse_args()

    with open(arguments.shapes) as text:
        shapes = json.load(text)
    with open(arguments.rules) as text:
        bands = json.load(text)['layers'].get(FILL_LAYER, {}).get('landing_bands')
    if not bands or 'west' not in bands or 'east' not in bands:
        raise ValueError('%s gives no west and east landing bands for %s' % (arguments.rules, FILL_LAYER))
    dbu = shapes['dbu']
    digits = len(str(dbu)) - 1
    outline, extent, keepout = shapes['outline'], shapes['extent'], shapes['keepout']
    levels = shapes['routing_levels']
    head, pin_shapes, occupied, tail = read_abstract(arguments.abstract, dbu)

    # SUPPLY PINS
    supply_layers = {layer for use, layer, box in pin_shapes if use in ('POWER', 'GROUND')}
    if len(supply_layers) != 1:
        found = ', '.join(sorted(supply_layers)) or 'no layer'
        raise ValueError('supply pins on %s, where one layer was expected' % found)
    supply_layer = supply_layers.pop()

    # The keep-out reaches the outline's north and east edges. Below the supply layer it is opened out to the
    # block's extent there, which runs past the outline where the supply straps end.
    corner = [keepout[0], keepout[1],
              extent[2] if keepout[2] >= outline[2] else keepout[2],
              extent[3] if keepout[3] >= outline[3] else keepout[3]]
    west_band = [outline[0], outline[1], outline[0] + round(bands['west'] * dbu), outline[3]]
    east_band = [outline[2] - round(bands['east'] * dbu), outline[1], outline[2], outline[3]]

    # OBSTRUCTIONS
    obstructions = {'OVERLAP': cover([outline], [keepout])}
    for layer in occupied:
        pins = [box for use, pin_layer, box in pin_shapes if pin_layer == layer]
        if levels[layer] < levels[supply_layer]:
            obstructions[layer] = cover([extent], [corner] + pins)
        elif layer == supply_layer:
            obstructions[layer] = cover([extent], pins)
        else:
            raise ValueError('the block occupies %s, above its supply pins' % layer)
    # The GDS holds TopMetal2 fill everywhere but in the keep-out and the landing bands of the chip's supply.
    obstructions[FILL_LAYER] = cover([outline], [keepout, west_band, east_band])

    def microns(value):
        return '%.*f' % (digits, value / dbu)

    def rectangle(box, indent):
        return '%sRECT  %s ;\n' % (indent, ' '.join(microns(value) for value in box))

    lines = list(head)
    lines.insert(1 if head[:1] and head[0].startswith('#') else 0, '# obstructions rewritten by flow/abstract_lef.py\n')
    lines.append('  OBS\n')
    for layer, boxes in obstructions.items():
        lines.append('    LAYER %s ;\n' % layer)
        lines += [rectangle(box, '     ') for box in boxes]
    lines.append('  END\n')
    lines += tail
    with open(arguments.out, 'w') as lef:
        lef.writelines(lines)

    width = microns(keepout[2] - keepout[0])
    height = microns(keepout[3] - keepout[1])
    supplies = sum(1 for use, layer, box in pin_shapes if use in ('POWER', 'GROUND'))
    print('abstract: keep-out %s x %s um open below %s, landing bands %s and %s um, %d supply pin shapes on %s' % (
        width, height, supply_layer, bands['west'], bands['east'], supplies, supply_layer))
    for layer, boxes in obstructions.items():
        print('abstract: %s obstructed by %d rectangles' % (layer, len(boxes)))
    return 0


if __name__ == '__main__':
    try:
        sys.exit(main())
    except (OSError, KeyError, ValueError) as error:
        print('abstract: %s: %s' % (type(error).__name__, error))
        sys.exit(1)
