#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

STATE_COLUMNS = ['men%d_wen%d_ren%d' % tuple(int(bit) for bit in format(code, '03b')) for code in range(8)]


class Failed(Exception):
    pass


def block_after(text, start):
    """The text between the brace that opens at or after start and its closing brace."""
    open_at = text.index('{', start)
    depth = 0
    for at in range(open_at, len(text)):
        if text[at] == '{':
            depth += 1
        elif text[at] == '}':
            depth -= 1
            if depth == 0:
                return text[open_at + 1:at]
    raise Failed('unbalanced braces')


def scalar(group, which):
    match = re.search(which + r'\s*\([^)]*\)\s*\{', group)
    if not match:
        return 0.0
    values = re.search(r'values\s*\(\s*"?\s*([-0-9.eE+]+)', block_after(group, match.start()))
    if not values:
        raise Failed('%s without a value' % which)
    return float(values.group(1))


def clock_energies(path):
    """{cell: {clock pin: [(literals, rise pJ, fall pJ)]}}; literals maps a pin to 1 or 0."""
    text = re.sub(r'/\*.*?\*/', '', Path(path).read_text(), flags=re.S)
    cells = {}
    for cell_match in re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)', text):
        cell_text = block_after(text, cell_match.end())
        pins = {}
        for pin_match in re.finditer(r'\bpin\s*\(\s*"?([AB]_CLK)"?\s*\)', cell_text):
            pin_text = block_after(cell_text, pin_match.end())
            groups = []
            for power_match in re.finditer(r'\binternal_power\s*\(\s*\)', pin_text):
                group = block_after(pin_text, power_match.end())
                when = re.search(r'when\s*:\s*"([^"]*)"', group)
                if not when:
                    raise Failed('%s %s/%s: an internal_power group without `when`' % (path, cell_match.group(1),
                                                                                     pin_match.group(1)))
                literals = {}
                for term in when.group(1).split('&'):
                    term = term.strip()
                    if not re.fullmatch(r'!?\s*\w+', term):
                        raise Failed('%s: when "%s" is not a conjunction of pins' % (path, when.group(1)))
                    literals[term.lstrip('!').strip()] = 0 if term.startswith('!') else 1
                groups.append((literals, scalar(group, 'rise_power'), scalar(group, 'fall_power')))
            if groups:
                pins[pin_match.group(1)] = groups
        if pins:
            cells[cell_match.group(1)] = pins
    if not cells:
        raise Failed('%s gives no clock pin energies' % path)
    return cells


def read_activity(path):
    activity = {}
    pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    for line in Path(path).read_text().splitlines():
        match = pattern.fullmatch(line.strip())
        if match:
            activity[match.group(1).replace('\\', '')] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        raise Failed('%s holds no activity line' % path)
    return activity


def read_rows(path, first):
    lines = Path(path).read_text().splitlines()
    header = lines[0].split('\t')
    if header[0] != first:
        raise Failed('unparsed header in %s' % path)
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split('\t')
        if len(fields) != len(header):
            raise Failed('unparsed line %d of %s' % (number, path))
        rows.append(dict(zip(header, fields)))
    return rows


def main():
    parser = argparse.ArgumentParser(description="The memory macros' clock-pin power in a window, two ways: as the static power analysis takes it, and from")
    parser.add_argument('--liberty', nargs='+', required=True, help="the macros' Liberty files")
    parser.add_argument('--activity', required=True, help="the power check's activity.tcl")
    parser.add_argument('--states', required=True, help='states.tsv of scripts/access_counts.py')
    parser.add_argument('--instances', help="the power check's instances.tsv")
    parser.add_argument('--prefix', default='microburst_tb.dut.', help="the bench's path of the block, taken off")
    args = parser.parse_args()

    try:
        cells = {}
        for path in args.liberty:
            cells.update(clock_energies(path))
        activity = read_activity(args.activity)
        states = read_rows(args.states, 'memory')
        instances = {}
        if args.instances:
            for row in read_rows(args.instances, 'instance'):
                instances[row['instance']] = row
        print('clock-pin power of the memory macros: the static analysis (pins independent) against the access'
              ' counts')
        print('%-18s %4s %9s %9s %9s %9s %9s %9s' % ('memory', 'port', 'MEN', 'WEN', 'REN', 'as tool', 'counted',
                                                      'diff'))
        totals = {}
        for row in states:
            instance = row['path'][len(args.prefix):] if row['path'].startswith(args.prefix) else row['path']
            port = row['port']
            clock = '%s_CLK' % port
            start, end = float(row['window_start_ns']), float(row['window_end_ns'])
            key = '%s.%s' % (instance, clock)
            if key not in activity:
                raise Failed('the activity file does not name %s' % key)
            if instance in instances:
                cell = instances[instance]['cell']
            else:
                # Without the table, a memory with a port B row is the two-port macro.
                two_port = any(other['path'] == row['path'] and other['port'] == 'B' for other in states)
                cell = next((name for name in cells if ('B_CLK' in cells[name]) == two_port), None)
            if cell not in cells or clock not in cells[cell]:
                raise Failed('no Liberty gives the clock energies of %s (%s)' % (key, cell))
            groups = cells[cell][clock]
            density = activity[key][0]
            duties = {}
            for literals, _, _ in groups:
                for pin in literals:
                    pin_key = '%s.%s' % (instance, pin)
                    if pin_key not in activity:
                        raise Failed('the activity file does not name %s' % pin_key)
                    duties[pin] = activity[pin_key][1]
            tool = 0.0
            counted_pj = 0.0
            for literals, rise, fall in groups:
                probability = 1.0
                for pin, value in literals.items():
                    probability *= duties[pin] if value else 1.0 - duties[pin]
                tool += (rise + fall) / 2.0 * probability * density * 1e-12
                code = 0
                for index, suffix in enumerate(('MEN', 'WEN', 'REN')):
                    code |= literals.get('%s_%s' % (port, suffix), 0) << (2 - index)
                counted_pj += int(row[STATE_COLUMNS[code]]) * (rise + fall)
            counted = counted_pj * 1e-12 / ((end - start) * 1e-9)
            names = ['%s_%s' % (port, suffix) for suffix in ('MEN', 'WEN', 'REN')]
            print('%-18s %4s %9.4f %9.4f %9.4f %9.3f %9.3f %+9.3f'
                  % (row['memory'], port, *[duties[name] for name in names], tool * 1e3, counted * 1e3,
                     (counted - tool) * 1e3))
            entry = totals.setdefault(instance, {'memory': row['memory'], 'tool': 0.0, 'counted': 0.0})
            entry['tool'] += tool
            entry['counted'] += counted
        print('(MEN, WEN, REN: duties in the activity file; mW of the clock pins in the window)')
        print()
        if instances:
            print('%-18s %11s %11s %11s %11s' % ('memory', 'tool total', 'clock pins', 'other pins', 'with counts'))
            sums = [0.0, 0.0, 0.0, 0.0]
            for instance, entry in totals.items():
                if instance not in instances:
                    raise Failed('instances.tsv does not list %s' % instance)
                total = float(instances[instance]['total_w'])
                values = [total, entry['tool'], total - entry['tool'], total - entry['tool'] + entry['counted']]
                sums = [a + b for a, b in zip(sums, values)]
                print('%-18s %11.3f %11.3f %11.3f %11.3f' % (entry['memory'], *[value * 1e3 for value in values]))
            print('%-18s %11.3f %11.3f %11.3f %11.3f' % ('all', *[value * 1e3 for value in sums]))
            print('(mW: the table\'s total of each macro, its clock pins as the tool takes them, the rest, and the'
                  ' total with the clock pins from the counts)')
    except (Failed, OSError, KeyError, ValueError) as error:
        print('FAILED %s' % error)
        print('macro power: FAILED')
        sys.exit(1)
    print('macro power: done')


if __name__ == '__main__':
    main()
