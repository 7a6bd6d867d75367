#!/usr/bin/env python3

import argparse
import collections
import concurrent.futures
import hashlib
import math
import multiprocessing
import os
import re
import shlex
import sys
import time
import xml.etree.ElementTree

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
MASK = 2 ** 64 - 1
TASK_SHAPES = 2000000         # flattened shapes of one layer that a worker takes at a time, estimated
BOX_POINTS = '(%d,%d;%d,%d;%d,%d;%d,%d)'   # a box as klayout prints the polygon of it
KINDS = ('shapes', 'texts')

LINES = [
    ('top', re.compile(r'top (\S+)')),
    ('dbu', re.compile(r'dbu ([0-9.eE+-]+)')),
    ('bbox', re.compile(r'bbox (-?\d+) (-?\d+) (-?\d+) (-?\d+)')),
    ('instances', re.compile(r'instances (\d+) ([0-9a-f]{16})')),
    ('shapes', re.compile(r'shapes (\d+)/(\d+) (\d+) ([0-9a-f]{16})')),
    ('texts', re.compile(r'texts (\d+)/(\d+) (\d+) ([0-9a-f]{16})')),
]

WORKER = {}


class CannotRun(Exception):
    pass


def hash64(text):
    return int.from_bytes(hashlib.blake2b(text.encode(), digest_size=8).digest(), 'little')


# LAYOUT
def read_layout(path, top_name):
    try:
        import klayout.db as db
    except ImportError as error:
        raise CannotRun('no klayout module in %s: %s' % (sys.executable, error))
    if not os.path.isfile(path):
        raise CannotRun('GDS %s is missing' % path)
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CannotRun('cannot read GDS %s: %s' % (path, error))
    if not layout.has_cell(top_name):
        raise CannotRun('GDS %s has no cell %s' % (path, top_name))
    return db, layout, layout.cell(top_name)


def open_worker(path, top_name):
    WORKER['db'], WORKER['layout'], WORKER['top'] = read_layout(path, top_name)


def digest_part(layer, datatype, band):
    """Count and hash sum of the flattened shapes and texts of one layer whose lowest y lies in the band."""
    db, layout, top = WORKER['db'], WORKER['layout'], WORKER['top']
    index = layout.find_layer(layer, datatype)
    if band is None:
        shapes = top.begin_shapes_rec(index)
    else:
        extent = top.bbox()
        shapes = db.RecursiveShapeIterator(layout, top, index, db.Box(extent.left, band[0], extent.right, band[1]),
                                           False)
    counts, sums = [0, 0], [0, 0]
    while not shapes.at_end():
        shape, trans = shapes.shape(), shapes.trans()
        if shape.is_text():
            text = shape.text.transformed(trans)
            kind, low, canonical = 1, text.trans.disp.y, '%s\n%s' % (text.string, text.trans)
        elif shape.is_box() and not trans.is_complex():
            box = shape.box.transformed(trans)
            left, bottom, right, top_edge = box.left, box.bottom, box.right, box.top
            canonical = BOX_POINTS % (left, bottom, left, top_edge, right, top_edge, right, bottom)
            kind, low = 0, bottom
        else:
            polygon = shape.polygon
            if polygon is None:
                raise CannotRun('shape %s on layer %d/%d is no box, polygon, path or text' % (shape, layer, datatype))
            polygon = polygon.transformed(trans)
            kind, low, canonical = 0, polygon.bbox().bottom, polygon.to_s()
        # A shape that reaches into the next band is counted only in the band where it starts
        if band is None or band[0] <= low < band[1]:
            counts[kind] += 1
            sums[kind] += hash64(canonical)
        shapes.next()
    return layer, datatype, counts, [total & MASK for total in sums]


def plan(layout, top):
    """Tasks for the workers, largest first, each a layer or a horizontal band of a crowded one."""
    placements = collections.Counter({top.cell_index(): 1})
    for cell_index in layout.each_cell_top_down():
        if placements[cell_index]:
            for instance in layout.cell(cell_index).each_inst():
                placements[instance.cell_index] += placements[cell_index] * instance.size()
    tasks = []
    extent = top.bbox()
    for index in layout.layer_indexes():
        estimate = sum(layout.cell(cell_index).shapes(index).size() * count for cell_index, count in placements.items())
        if not estimate:
            continue
        info = layout.get_info(index)
        bands = math.ceil(estimate / TASK_SHAPES)
        if bands == 1:
            tasks.append((estimate, info.layer, info.datatype, None))
            continue
        edges = [extent.bottom + (extent.height() + 1) * part // bands for part in range(bands + 1)]
        for low, high in zip(edges, edges[1:]):
            tasks.append((estimate / bands, info.layer, info.datatype, (low, high)))
    return sorted(tasks, key=lambda task: -task[0])


def instance_digest(top):
    count, total = 0, 0
    for instance in top.each_inst():
        placement = '%s %s' % (instance.cell.name,
                               instance.cplx_trans if instance.is_complex() else instance.trans)
        if instance.is_regular_array():
            placement += ' array %s %s %d %d' % (instance.a, instance.b, instance.na, instance.nb)
        count += 1
        total += hash64(placement)
    return count, '%016x' % (total & MASK)


def digest(path, top_name, jobs):
    _, layout, top = read_layout(path, top_name)
    tasks = plan(layout, top)
    entries = {('top',): top_name, ('dbu',): '%.12g' % layout.dbu,
               ('bbox',): tuple(getattr(top.bbox(), side) for side in ('left', 'bottom', 'right', 'top'))}

    # FLATTENED SHAPES
    # Workers are started fresh and read the GDS each, which avoids forking a process that holds klayout.
    counts, sums = collections.Counter(), collections.Counter()
    workers = min(jobs, len(tasks))
    spawn = multiprocessing.get_context('spawn')
    with concurrent.futures.ProcessPoolExecutor(max_workers=max(workers, 1), mp_context=spawn, initializer=open_worker,
                                                initargs=(path, top_name)) as pool:
        futures = [pool.submit(digest_part, layer, datatype, band) for _, layer, datatype, band in tasks]
        entries[('instances',)] = instance_digest(top)
        for future in concurrent.futures.as_completed(futures):
            layer, datatype, part_counts, part_sums = future.result()
            for kind, part_count, part_sum in zip(KINDS, part_counts, part_sums):
                counts[(kind, layer, datatype)] += part_count
                sums[(kind, layer, datatype)] += part_sum
    for key in counts:
        if counts[key]:
            entries[key] = (counts[key], '%016x' % (sums[key] & MASK))
    return entries


# DIGEST FILE
def order(key):
    return (0, ['top', 'dbu', 'bbox', 'instances'].index(key[0])) if len(key) == 1 else (1, key[1], key[2], key[0])


def line(key, value):
    if key[0] == 'bbox':
        return 'bbox %d %d %d %d' % value
    if key[0] in KINDS:
        return '%s %d/%d %d %s' % (key[0], key[1], key[2], value[0], value[1])
    if key[0] == 'instances':
        return 'instances %d %s' % value
    return '%s %s' % (key[0], value)


def read_digest(path):
    if not os.path.isfile(path):
        raise CannotRun('digest %s is missing' % path)
    entries = {}
    with open(path) as text:
        for number, row in enumerate(text, 1):
            row = row.rstrip('\n')
            if row.startswith('#') or not row.strip():
                continue
            for name, pattern in LINES:
                match = pattern.fullmatch(row)
                if match:
                    break
            else:
                raise CannotRun('unparsed line %d of %s: %s' % (number, path, row))
            fields = match.groups()
            if name in KINDS:
                key, value = (name, int(fields[0]), int(fields[1])), (int(fields[2]), fields[3])
            elif name == 'bbox':
                key, value = (name,), tuple(int(field) for field in fields)
            elif name == 'instances':
                key, value = (name,), (int(fields[0]), fields[1])
            else:
                key, value = (name,), fields[0]
            if key in entries:
                raise CannotRun('line %d of %s repeats %s' % (number, path, ' '.join(map(str, key))))
            entries[key] = value
    for name in ('top', 'dbu', 'bbox', 'instances'):
        if (name,) not in entries:
            raise CannotRun('digest %s has no %s line' % (path, name))
    return entries


def layer_names():
    """Names of the kit's layer properties by GDS layer and datatype, purpose drawing left out."""
    path = os.path.join(os.environ.get('PDK_ROOT', ''), 'ihp-sg13g2', 'libs.tech', 'klayout', 'tech', 'sg13g2.lyp')
    if not os.path.isfile(path):
        return {}
    names = {}
    for properties in xml.etree.ElementTree.parse(path).getroot().iter('properties'):
        name, source = properties.findtext('name'), properties.findtext('source')
        match = re.fullmatch(r'(\d+)/(\d+)', (source or '').strip())
        if name and match:
            names[(int(match.group(1)), int(match.group(2)))] = re.sub(r'\.drawing$', '', name)
    return names


# MODES
def write(arguments):
    started = time.time()
    entries = digest(arguments.gds, arguments.top, arguments.jobs)
    script = os.path.relpath(os.path.abspath(__file__), REPOSITORY)
    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    with open(arguments.out, 'w') as text:
        text.write('# Generated by %s %s, do not edit.\n' % (script, shlex.join(sys.argv[1:])))
        for key in sorted(entries, key=order):
            text.write(line(key, entries[key]) + '\n')
    layers = {key[1:] for key in entries if key[0] in KINDS}
    print('gds digest: wrote %s, %d layers, %d shapes and %d texts of %s in %.0f s'
          % (arguments.out, len(layers), sum(value[0] for key, value in entries.items() if key[0] == 'shapes'),
             sum(value[0] for key, value in entries.items() if key[0] == 'texts'), arguments.top,
             time.time() - started))
    return 0


def compare(arguments):
    expected = read_digest(arguments.digest)
    found = digest(arguments.gds, arguments.top, arguments.jobs)
    names = layer_names()
    faults = []
    for key in sorted(set(expected) | set(found), key=order):
        have, want = found.get(key), expected.get(key)
        if have == want:
            continue
        if key[0] in KINDS:
            label = 'layer %d/%d%s' % (key[1], key[2], ' ' + names[key[1:]] if key[1:] in names else '')
            noun = 'shapes' if key[0] == 'shapes' else 'texts'
            if want is None:
                faults.append('%s: %d %s in the GDS, none in the digest' % (label, have[0], noun))
            elif have is None:
                faults.append('%s: no %s in the GDS, %d in the digest' % (label, noun, want[0]))
            else:
                faults.append('%s: %scount %d against %d, hash %s'
                              % (label, 'text ' if key[0] == 'texts' else '', have[0], want[0],
                                 'differs' if have[1] != want[1] else 'equal'))
        elif key[0] == 'instances':
            faults.append('instances of %s: count %d against %d, hash %s'
                          % (arguments.top, have[0], want[0], 'differs' if have[1] != want[1] else 'equal'))
        elif key[0] == 'bbox':
            faults.append('bounding box of %s: (%d %d %d %d) against (%d %d %d %d)' % (arguments.top, *have, *want))
        else:
            faults.append('%s: %s against %s' % (key[0], have, want))
    for fault in faults:
        print('FAILED ' + fault)
    layers = {key[1:] for key in set(expected) | set(found) if key[0] in KINDS}
    if faults:
        print('gds digest: %d difference%s from %s, %d layers compared'
              % (len(faults), '' if len(faults) == 1 else 's', arguments.digest, len(layers)))
        return 1
    print('gds digest: equal to %s on %d layers' % (arguments.digest, len(layers)))
    return 0


def main():
    parser = argparse.ArgumentParser(description='Write or compare a digest of every layer of a GDS layout, '
                                                 'flattened into its top cell.')
    modes = parser.add_subparsers(dest='mode', required=True)
    for mode, target in (('write', '--out'), ('compare', '--digest')):
        command = modes.add_parser(mode)
        command.add_argument('--gds', required=True)
        command.add_argument('--top', required=True)
        command.add_argument(target, required=True, help='digest file')
        command.add_argument('--jobs', type=int, default=min(15, os.cpu_count() or 1))
    arguments = parser.parse_args()
    return write(arguments) if arguments.mode == 'write' else compare(arguments)


if __name__ == '__main__':
    try:
        sys.exit(main())
    except Exception as error:
        print('gds digest: could not run: %s: %s' % (type(error).__name__, error))
        sys.exit(2)
