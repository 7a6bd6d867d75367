#!/usr/bin/env python3
import argparse
import functools
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import bench_probe

# Probe group, name in the tables, the unit whose clock it runs on
GROUPS = [
    ('first', 'first pair', 'bank'),
    ('second', 'second pair', 'bank'),
    ('pending', 'pending sum', 'bank'),
    ('read', 'memory read register', 'bank'),
    ('bist', 'BIST registers', 'bank'),
    ('lane_weight', 'lane weight products', 'scatter'),
    ('lane_tap', 'lane taps', 'scatter'),
    ('xbar_tap', 'crossbar taps', 'scatter'),
]
CLOCKS = {'bank': 'bank_clock', 'scatter': 'scatter_clock'}
BANKS = 9
SINGLE = {'lane_weight': '.u_scatter.', 'lane_tap': '.u_scatter.', 'xbar_tap': '.u_xbar.'}
BANK_PATH = re.compile(r'\.u_accum\.g_bank\[(\d+)\]\.u_bank\.(u_mem\.)?u_load_[a-z_]+$')


def count(load_log, start, end):
    """States by slot in the window, the states of every cycle of the run, the slots' lines and the window's
    cycles."""
    window = None
    cycles_in_window = 0
    lines = []
    probes = {}
    ended = None
    with open(load_log) as text:
        for number, line in enumerate(text, 1):
            words = line.split()
            if not words:
                raise ValueError('empty line %d' % number)
            if words[0] == 'C' and len(words) == 3:
                time, states = float(words[1]), words[2]
                if window is None:
                    window = [{} for _ in states]
                if len(states) != len(window):
                    raise ValueError('line %d holds %d slots, not %d' % (number, len(states), len(window)))
                lines.append(states)
                if start < time <= end:
                    cycles_in_window += 1
                    for slot, state in enumerate(states):
                        window[slot][state] = window[slot].get(state, 0) + 1
            elif words[0] == 'P' and len(words) == 5:
                probes[int(words[1])] = (words[2], int(words[3]), words[4])
            elif words[0] == 'E' and len(words) == 3:
                ended = (int(words[1]), int(words[2]))
            else:
                raise ValueError('unparsed line %d: %s' % (number, line.strip()))
    if ended is None:
        raise ValueError('no closing line: the run ended before the monitor wrote its slots')
    if window is None:
        raise ValueError('no cycle line')
    if ended[1] != len(window) or sorted(probes) != list(range(len(window))):
        raise ValueError('%d slots in the cycle lines, %d named and %d in the closing line'
                         % (len(window), len(probes), ended[1]))
    return window, lines, probes, cycles_in_window


def place(probes):
    """Slots of each group by bank (0 to 8), for the scatter and crossbar (None), and outside the unit."""
    where = {group: {} for group, _, _ in GROUPS}
    clocks = {}
    outside = []
    for slot, (group, bits, path) in sorted(probes.items()):
        if group in CLOCKS.values():
            clocks.setdefault(group, []).append(slot)
            continue
        if group not in where:
            outside.append(slot)
            continue
        bank = BANK_PATH.search(path)
        if bank:
            where[group].setdefault(int(bank.group(1)), []).append(slot)
        elif group in SINGLE and SINGLE[group] in path:
            where[group].setdefault(None, []).append(slot)
        else:
            outside.append(slot)
    return where, clocks, outside


def main():
    parser = argparse.ArgumentParser(description="Edges of the workload's peak window at which each register "
                                                 "group of the accumulation unit must load.")
    parser.add_argument('--design', nargs='+', help='RTL files in order')
    parser.add_argument('--models', nargs='*', default=[], help='cell and memory models')
    parser.add_argument('--bench')
    parser.add_argument('--probe', help='tests/power/load_shares.sv')
    parser.add_argument('--unit-clocks', action='store_true',
                        help="the sources are release 2.0's, whose units have only their gated clocks; the simulator command "
                             "then defines LOAD_SHARES_UNIT_CLOCKS for the probe")
    parser.add_argument('--run', default='+test=workload +case=tremor4', help="the bench run's plusargs")
    parser.add_argument('--cwd', default='.', help='the folder that the bench runs in (it reads tests/cases)')
    parser.add_argument('--work', help='work folder of a run, and of its tables')
    parser.add_argument('--simulator', default=os.environ.get('SIMULATOR', ''))
    parser.add_argument('--timeout', type=int, default=600)
    parser.add_argument('--sim-log', help='read this bench log instead of running the bench')
    parser.add_argument('--load-log', help='with --sim-log: the probes\' log of that run')
    args = parser.parse_args()

    problems = []
    give_up = functools.partial(bench_probe.give_up, 'load shares')

    if args.sim_log:
        if not args.load_log:
            give_up('--sim-log needs --load-log')
        log_path, load_log = Path(args.sim_log), Path(args.load_log)
        for path in (log_path, load_log):
            if not path.is_file():
                give_up('missing input %s' % path)
        work = Path(args.work).resolve() if args.work else None
        status = 0
    else:
        if not (args.design and args.bench and args.probe and args.work):
            give_up('a run needs --design, --bench, --probe and --work')
        sources = [*args.design, *args.models, args.bench, args.probe]
        work, log_path, load_log, status = bench_probe.run_bench(give_up, args, sources, 'load_log',
                                                                 'load_shares.log')

    start, end = bench_probe.read_window(give_up, args.run, log_path, status, load_log)
    try:
        window, lines, probes, cycles = count(load_log, start, end)
    except ValueError as error:
        give_up('%s: %s' % (load_log, error))
    if cycles == 0:
        give_up('no core cycle of the log lies in the window %.1f to %.1f ns' % (start, end))

    # PROBES
    where, clocks, outside = place(probes)
    for unit, group in CLOCKS.items():
        if len(clocks.get(group, [])) != 1:
            give_up('%d probes of the %s clock, not 1' % (len(clocks.get(group, [])), unit))
    for group, name, unit in GROUPS:
        expected = list(range(BANKS)) if unit == 'bank' else [None]
        if not where[group]:
            problems.append('no probe of the %s (0 instances)' % name)
            continue
        for bank in expected:
            found = len(where[group].get(bank, []))
            if found != 1:
                problems.append('%d probes of the %s%s, not 1'
                                % (found, name, '' if bank is None else ' in bank %d' % bank))
        for bank in where[group]:
            if bank not in expected:
                problems.append('a probe of the %s in bank %d, which does not exist' % (name, bank))
    if problems:
        for problem in problems:
            print('FAILED %s' % problem)
        print('load shares: FAILED')
        sys.exit(1)

    # STATES IN THE WINDOW
    def edges(slot):
        return sum(number for state, number in window[slot].items() if state in '01')

    def loads(slot):
        return window[slot].get('1', 0)

    for slot in range(len(window)):
        odd = {state: number for state, number in window[slot].items() if state in 'x+'}
        if odd:
            problems.append('%s: %s in the window' % (probes[slot][2], ', '.join(
                '%d edges %s' % (number, 'with an unknown condition' if state == 'x' else 'twice in one cycle')
                for state, number in sorted(odd.items()))))
    unit_edges = {}
    for unit, group in CLOCKS.items():
        clock = clocks[group][0]
        unit_edges[unit] = loads(clock)
        if edges(clock) != cycles:
            problems.append('the %s clock probe saw %d edges of the %d cycles' % (unit, edges(clock), cycles))
    # A group's edges are those of its unit's clock in every cycle of the run, not only in the window, where
    # the units may run throughout.
    for group, name, unit in GROUPS:
        clock = clocks[CLOCKS[unit]][0]
        for bank, slots in where[group].items():
            slot = slots[0]
            apart = sum(1 for states in lines if (states[slot] in '01') != (states[clock] == '1'))
            if apart:
                problems.append('%s: edges in %d cycles of the run differ from those of the %s clock'
                                % (probes[slot][2], apart, unit))

    # TABLES
    print('load shares of the run %s (%s), window %.1f to %.1f ns (%.1f ns, %d core cycles)'
          % (args.run, "release 2.0's unit clocks" if args.unit_clocks else 'free clock and unit enables', start,
             end, end - start, cycles))
    print('bank clock %d edges (%.1f%% of the cycles), scatter clock %d edges (%.1f%%)'
          % (unit_edges['bank'], 100.0 * unit_edges['bank'] / cycles, unit_edges['scatter'],
             100.0 * unit_edges['scatter'] / cycles))
    print()
    header = ('group', 'bits', 'inst', 'unit edges', 'loads', 'of cycles', 'of unit edges')
    print('%-22s %5s %4s %10s %8s %9s %13s' % header)
    rows = []
    for group, name, unit in GROUPS:
        slots = [slots[0] for slots in where[group].values()]
        bits = probes[slots[0]][1]
        seen = sum(edges(slot) for slot in slots)
        loaded = sum(loads(slot) for slot in slots)
        rows.append((name, bits, len(slots), seen, loaded, 100.0 * loaded / (len(slots) * cycles),
                     100.0 * loaded / seen if seen else 0.0))
        print('%-22s %5d %4d %10d %8d %8.1f%% %12.1f%%' % rows[-1])
    print('(bits: per instance; unit edges and loads: edges of the window summed over the instances; of cycles:'
          ' loads over instances times cycles; pending sum: counted at the unit edge after the load)')
    print()
    bank_groups = [(group, name) for group, name, unit in GROUPS if unit == 'bank']
    print('%-6s %10s %s' % ('bank', 'unit edges', ' '.join('%16s' % name for _, name in bank_groups)))
    bank_rows = []
    for bank in range(BANKS):
        slots = [where[group][bank][0] for group, _ in bank_groups]
        seen = edges(slots[0])
        bank_rows.append((bank, seen, [loads(slot) for slot in slots]))
        print('%-6d %10d %s' % (bank, seen, ' '.join('%7d (%5.1f%%)' % (number, 100.0 * number / cycles)
                                                    for number in bank_rows[-1][2])))
    print('(loads in the window, and their share of the window\'s %d cycles)' % cycles)
    for slot in outside:
        group, bits, path = probes[slot]
        print('outside the accumulation unit: %s %s (%d bits), %d unit edges, %d loads (%.1f%%)'
              % (path.rsplit('.', 1)[0], group, bits, edges(slot), loads(slot), 100.0 * loads(slot) / cycles))

    if work is not None:
        work.mkdir(parents=True, exist_ok=True)
        with open(work / 'shares.tsv', 'w') as out:
            out.write('group\tbits\tinstances\tunit_edges\tloads\tcycles\tshare_of_cycles\twindow_start_ns'
                      '\twindow_end_ns\n')
            for row in rows:
                out.write('%s\t%d\t%d\t%d\t%d\t%d\t%.4f\t%.1f\t%.1f\n' % (*row[:5], cycles, row[5] / 100.0, start,
                                                                          end))
        with open(work / 'banks.tsv', 'w') as out:
            out.write('bank\tunit_edges\t%s\tcycles\n' % '\t'.join(group for group, _ in bank_groups))
            for bank, seen, numbers in bank_rows:
                out.write('%d\t%d\t%s\t%d\n' % (bank, seen, '\t'.join(str(number) for number in numbers), cycles))
        print('written %s and %s' % (work / 'shares.tsv', work / 'banks.tsv'))
    for problem in problems:
        print('FAILED %s' % problem)
    print('load shares: %s' % ('FAILED' if problems else 'passed, %d groups in %d probe slots'
                                % (len(GROUPS), len(window))))
    sys.exit(1 if problems else 0)


if __name__ == '__main__':
    main()
