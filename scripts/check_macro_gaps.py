import argparse
import collections
import concurrent.futures
import math
import os
import subprocess
import sys
from pathlib import Path

import klayout.db as db
import klayout.rdb as rdb

DECK = 'ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py'
MACRO_PREFIX = 'RM_IHPSG13'
OUTLINE = (189, 4)


class CannotRun(Exception):
    pass


def outline(cell, layout):
    """Box of a cell's own outline shapes, in its coordinates."""
    layer = layout.find_layer(*OUTLINE)
    if layer is None:
        return None
    box = db.Box()
    for shape in cell.shapes(layer).each():
        box += shape.bbox()
    return None if box.empty() else box


def span(low_a, high_a, low_b, high_b):
    """Interval between or shared by two intervals, and the distance across it (0 when they overlap)."""
    if high_a <= low_b:
        return (high_a, low_b), low_b - high_a
    if high_b <= low_a:
        return (high_b, low_a), low_a - high_b
    return (max(low_a, low_b), min(high_a, high_b)), 0


def facing_pairs(memories, reach):
    """Every two memories whose outlines come within the reach of each other, with the box between them."""
    pairs = []
    names = sorted(memories)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            a, b = memories[first], memories[second]
            (x0, x1), across_x = span(a.left, a.right, b.left, b.right)
            (y0, y1), across_y = span(a.bottom, a.top, b.bottom, b.top)
            distance = math.hypot(across_x, across_y)
            if distance <= reach:
                pairs.append((first, second, db.Box(x0, y0, x1, y1), distance))
    return pairs


def run_deck(cut_gds, run_dir, parts, deck):
    """The kit's main and extra rules without density, which the whole layout's run judges.

    A hierarchical run lists a marker in a repeated cell with only a few of its placements, so the small
    cut is run flat."""
    run_dir.mkdir(parents=True, exist_ok=True)
    command = [sys.executable, str(deck), f'--path={cut_gds}', f'--run_dir={run_dir}', f'--mp={parts}',
               f'--density_thr={parts}', '--no_density', '--run_mode=flat']
    with open(run_dir / 'deck.log', 'w') as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    reports = sorted(run_dir.glob('*_full.lyrdb')) or sorted(run_dir.glob('*.lyrdb'))
    extra_logs = list(run_dir.glob('*_sg13g2_maximal.log'))
    finished = 'Total DRC Run time' in (run_dir / 'deck.log').read_text(errors='replace')
    if status not in (0, 1) or not finished:
        raise CannotRun(f'the deck ended with status {status} on {cut_gds.name}, see {run_dir}/deck.log')
    if len(reports) != 1:
        raise CannotRun(f'{len(reports)} result databases in {run_dir}')
    if not extra_logs or 'completed in' not in extra_logs[0].read_text(errors='replace'):
        raise CannotRun(f'the extra rules did not finish in {run_dir}')
    return reports[0]


def markers(report, top):
    """Each marker of a flat run's result database as its rule and its box, in um."""
    database = rdb.ReportDatabase('')
    database.load(str(report))
    found = []
    for item in database.each_item():
        rule = database.category_by_id(item.category_id()).name()
        cell = database.cell_by_id(item.cell_id()).name()
        if cell != top:
            raise CannotRun(f'a marker of {rule} in {report.name} lies in cell {cell}, not in {top}')
        for value in item.each_value():
            for kind in ('box', 'polygon', 'edge_pair', 'edge', 'path'):
                if getattr(value, 'is_' + kind)():
                    found.append((rule, getattr(value, kind)().bbox()))
                    break
            else:
                raise CannotRun(f'a marker of {rule} in {report.name} has no shape')
    return found


def main():
    parser = argparse.ArgumentParser(
        description="the gaps between facing memories, cut out of the GDS and run through the kit's DRC decks")
    parser.add_argument('--gds', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--reach', type=float, default=10.0, help='um between memories that count as facing')
    parser.add_argument('--window', type=float, default=10.0, help='um of layout kept round each gap')
    parser.add_argument('--jobs', type=int, default=4)
    parser.add_argument('--parts', type=int, default=2, help='cores of each deck run')
    args = parser.parse_args()

    try:
        deck = Path(os.environ.get('PDK_ROOT', '/opt/pdk')) / DECK
        if not deck.is_file():
            raise CannotRun(f'no DRC deck at {deck}')
        if not Path(args.gds).is_file():
            raise CannotRun(f'no GDS at {args.gds}')
        layout = db.Layout()
        layout.read(args.gds)
        if len(layout.top_cells()) != 1:
            raise CannotRun(f'{len(layout.top_cells())} top cells in {args.gds}')
        top = layout.top_cells()[0]
        die = outline(top, layout)
        if die is None:
            raise CannotRun(f'no outline shape on layer {OUTLINE[0]}/{OUTLINE[1]} in {top.name}')

        # MEMORIES AND THEIR GAPS
        memories = {}
        for instance in top.each_inst():
            cell = instance.cell
            if not cell.name.startswith(MACRO_PREFIX):
                continue
            box = outline(cell, layout)
            if box is None:
                raise CannotRun(f'memory {cell.name} has no outline shape')
            origin = instance.trans.disp.to_dtype(layout.dbu)
            name = f'{cell.name} at ({origin.x:.2f}, {origin.y:.2f})'
            memories[name] = box.transformed(instance.trans)
        if not memories:
            raise CannotRun(f'no memory in {top.name}')
        pairs = facing_pairs(memories, round(args.reach / layout.dbu))
        if not pairs:
            raise CannotRun(f'no two of the {len(memories)} memories lie within {args.reach} um of each other')
        print(f'macro gap check: {len(pairs)} gaps within {args.reach:.1f} um between {len(memories)} memories, '
              f'the kit\'s main and extra rules without density, {args.window:.1f} um of layout round each')

        # CUTS
        out = Path(args.out)
        out.mkdir(parents=True, exist_ok=True)
        margin = round(args.window / layout.dbu)
        tolerance = round(0.1 / layout.dbu)
        cuts = []
        for index, (first, second, gap, distance) in enumerate(pairs):
            window = gap.enlarged(margin, margin) & die
            clipped = layout.clip(top.cell_index(), window)
            cut = db.Layout()
            cut.dbu = layout.dbu
            cut.create_cell(f'gap_{index}').copy_tree(layout.cell(clipped))
            path = out / f'gap_{index}.gds'
            cut.write(str(path))
            cuts.append((index, first, second, gap, distance, path))

        # DECK RUNS
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            runs = {index: pool.submit(run_deck, path, out / f'gap_{index}', args.parts, deck)
                    for index, _, _, _, _, path in cuts}
            reports = {index: run.result() for index, run in runs.items()}

        # MARKERS ON EACH GAP
        # A marker counts when it reaches into the gap. The cut's own edges, 10 um away, give markers of
        # their own, and so do the kit's memories inside their outlines; those are listed and not counted.
        failed = 0
        for index, first, second, gap, distance, path in cuts:
            zone = gap.enlarged(tolerance, tolerance).to_dtype(layout.dbu)
            on_gap = collections.Counter()
            places = collections.defaultdict(list)
            away = collections.Counter()
            for rule, box in markers(reports[index], f'gap_{index}'):
                if box.overlaps(zone) or zone.contains(box.center()):
                    on_gap[rule] += 1
                    places[rule].append(box)
                else:
                    away[rule] += 1
            across = distance * layout.dbu
            length = max(gap.width(), gap.height()) * layout.dbu
            label = f'gap {index} between {first} and {second}: {across:.2f} um across, {length:.2f} um long'
            if on_gap:
                failed += 1
                rules = ', '.join(f'{rule} {count} (at {places[rule][0].center().x:.3f}, '
                                  f'{places[rule][0].center().y:.3f})' for rule, count in sorted(on_gap.items()))
                print(f'FAILED {label}: {rules}')
            else:
                print(f'ok     {label}: no marker')
            if away:
                print(f'info   gap {index}: {sum(away.values())} markers away from the gap, not counted: '
                      + ', '.join(f'{rule} {count}' for rule, count in sorted(away.items())))
    except CannotRun as error:
        print(f'macro gap check: could not run: {error}')
        return 2
    except Exception as error:
        print(f'macro gap check: could not run: {type(error).__name__}: {error}')
        return 2

    if failed:
        print(f'macro gap check: {failed} of {len(cuts)} gaps break the kit\'s rules')
        return 1
    print('macro gap check: passed')
    return 0


if __name__ == '__main__':
    sys.exit(main())
