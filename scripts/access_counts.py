#!/usr/bin/env python3
import argparse
import functools
import os
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import bench_probe

MEMORY_NAMES = ['bank %d' % bank for bank in range(9)] + ['frame buffer', 'projection memory', 'transform memory']
STATES = ['%d' % code for code in range(8)]


def name_of(slot):
    memory, port = divmod(slot, 2)
    name = MEMORY_NAMES[memory] if memory < len(MEMORY_NAMES) else 'memory %d' % memory
    return name, 'AB'[port]


def count(access_log, start, end):
    """Edges by state in the window and in the whole run, the probes and the models' totals."""
    window = {}
    whole = {}
    probes = {}
    totals = {}
    cycles_in_window = 0
    ended = None
    slots = None
    with open(access_log) as lines:
        for number, line in enumerate(lines, 1):
            words = line.split()
            if not words:
                raise ValueError('empty line %d' % number)
            if words[0] == 'C' and len(words) == 3:
                time, states = float(words[1]), words[2]
                if slots is None:
                    slots = len(states)
                    for table in (window, whole):
                        for slot in range(slots):
                            table[slot] = {}
                if len(states) != slots:
                    raise ValueError('line %d holds %d ports, not %d' % (number, len(states), slots))
                inside = start < time <= end
                cycles_in_window += inside
                for slot, state in enumerate(states):
                    whole[slot][state] = whole[slot].get(state, 0) + 1
                    if inside:
                        window[slot][state] = window[slot].get(state, 0) + 1
            elif words[0] == 'P' and len(words) == 4:
                probes[int(words[1])] = (int(words[2]), words[3])
            elif words[0] == 'T' and len(words) == 4:
                totals[int(words[1])] = (int(words[2]), int(words[3]))
            elif words[0] == 'E' and len(words) == 3:
                ended = (int(words[1]), int(words[2]))
            else:
                raise ValueError('unparsed line %d: %s' % (number, line.strip()))
    if ended is None:
        raise ValueError('no closing line: the run ended before the monitor wrote its totals')
    return window, whole, probes, totals, cycles_in_window, ended


def reads_writes(states):
    reads = states.get('5', 0)
    writes = states.get('6', 0) + states.get('7', 0)
    return reads, writes


def main():
    parser = argparse.ArgumentParser(description="Reads and writes of every memory port in the bench's peak window.")
    parser.add_argument('--design', nargs='+', required=True, help='RTL files in order')
    parser.add_argument('--models', nargs='*', default=[], help='cell and memory models')
    parser.add_argument('--bench', required=True)
    parser.add_argument('--monitor', required=True, help='tests/power/access_counts.sv')
    parser.add_argument('--run', default='+test=workload +case=tremor4', help="the bench run's plusargs")
    parser.add_argument('--cwd', default='.', help='the folder that the bench runs in (it reads tests/cases)')
    parser.add_argument('--work', required=True)
    parser.add_argument('--simulator', default=os.environ.get('SIMULATOR', ''))
    parser.add_argument('--memories', type=int, default=12, help='memories that must each have a probe')
    parser.add_argument('--timeout', type=int, default=600)
    args = parser.parse_args()

    problems = []
    give_up = functools.partial(bench_probe.give_up, 'access counts')

    sources = [*args.design, *args.models, args.bench, args.monitor]
    work, log_path, access_log, status = bench_probe.run_bench(give_up, args, sources, 'access_log',
                                                               'access_counts.log')
    start, end = bench_probe.read_window(give_up, args.run, log_path, status, access_log)
    try:
        window, whole, probes, totals, cycles, (run_cycles, unnamed) = count(access_log, start, end)
    except ValueError as error:
        give_up('%s: %s' % (access_log, error))

    if unnamed:
        problems.append('%d memory instances whose path names no memory of BIST_FLAGS' % unnamed)
    for memory in range(args.memories):
        if 2 * memory not in probes:
            problems.append('no probe on %s' % name_of(2 * memory)[0])
    for slot, (number, path) in sorted(probes.items()):
        if number != 1:
            problems.append('%d probes on %s port %s' % (number, *name_of(slot)))
    ports = sorted(probes)
    for slot in ports:
        odd = {state: number for state, number in window[slot].items() if state in 'x+'}
        if odd:
            problems.append('%s port %s: %s in the window' % (*name_of(slot), ', '.join(
                '%d edges %s' % (number, 'with an unknown enable' if state == 'x' else 'twice in one cycle')
                for state, number in sorted(odd.items()))))
        if whole[slot].get('b', 0) == 0 and whole[slot].get('+', 0) == 0:
            if reads_writes(whole[slot]) != totals.get(slot, (0, 0)):
                problems.append('%s port %s: the whole run counts %d reads and %d writes, the model %d and %d'
                                % (*name_of(slot), *reads_writes(whole[slot]), *totals.get(slot, (0, 0))))

    print('access counts of the run %s, window %.1f to %.1f ns (%.1f ns, %d core cycles)'
          % (args.run, start, end, end - start, cycles))
    header = ('memory', 'port', 'edges', 'reads', 'writes', 'MEN low', 'gated', 'R+W', 'MEN only')
    print('%-18s %4s %7s %7s %7s %8s %7s %5s %8s' % header)
    rows = []
    for slot in ports:
        states = window[slot]
        reads, writes = reads_writes(states)
        edges = sum(number for state, number in states.items() if state != '.')
        men_low = sum(states.get(state, 0) for state in '0123')
        rows.append((*name_of(slot), edges, reads, writes, men_low, states.get('.', 0), states.get('7', 0),
                     states.get('4', 0)))
        print('%-18s %4s %7d %7d %7d %8d %7d %5d %8d' % rows[-1])
    banks = [row for row in rows if row[0].startswith('bank ')]
    if banks:
        print('%-18s %4s %7d %7d %7d %8d %7d %5d %8d' % ('nine banks', 'A', *[sum(row[index] for row in banks)
                                                                          for index in range(2, 9)]))
    print('(edges: rising edges of the port clock; MEN low: edges with MEN low; gated: cycles without an edge;'
          ' R+W: writes with REN high too; MEN only: MEN high, WEN and REN low)')

    with open(work / 'counts.tsv', 'w') as out:
        out.write('memory\tport\tpath\tedges\treads\twrites\tmen_low\tgated\tcycles\twindow_start_ns'
                  '\twindow_end_ns\n')
        for slot, row in zip(ports, rows):
            out.write('%s\t%s\t%s\t%d\t%d\t%d\t%d\t%d\t%d\t%.1f\t%.1f\n'
                      % (row[0], row[1], probes[slot][1].rsplit('.', 1)[0], row[2], row[3], row[4], row[5], row[6],
                         cycles, start, end))
    with open(work / 'states.tsv', 'w') as out:
        out.write('memory\tport\tpath\t%s\tgated\tother\twindow_start_ns\twindow_end_ns\n' % '\t'.join(
            'men%s_wen%s_ren%s' % tuple(format(code, '03b')) for code in range(8)))
        for slot in ports:
            states = window[slot]
            other = sum(number for state, number in states.items() if state in 'xb+')
            out.write('%s\t%s\t%s\t%s\t%d\t%d\t%.1f\t%.1f\n'
                      % (*name_of(slot), probes[slot][1].rsplit('.', 1)[0],
                         '\t'.join(str(states.get(state, 0)) for state in STATES), states.get('.', 0), other,
                         start, end))
    print('written %s and %s' % (work / 'counts.tsv', work / 'states.tsv'))
    for problem in problems:
        print('FAILED %s' % problem)
    print('access counts: %s' % ('FAILED' if problems else 'passed, %d ports of %d memories' % (
        len(ports), len({slot // 2 for slot in ports}))))
    sys.exit(1 if problems else 0)


if __name__ == '__main__':
    main()
