#!/usr/bin/env python3
import argparse
import math
import re
import sys
from collections import defaultdict

HEADER = ['instance', 'cell', 'internal_w', 'switching_w', 'leakage_w', 'total_w']
ROW_TOLERANCE = 1e-5          # relative; the timer keeps single-precision sums
ROW_FLOOR_W = 1e-15

CLOCK_TREE = re.compile(r'(clkbuf_|skew_delay)')
HOLD = re.compile(r'hold\d+$')
REPAIR = re.compile(r'(rebuffer|fanout|load_slew|max_cap|input|output|scan_out_buffer)_?\d+$')
SPARE_TIE = re.compile(r'spare_tie_')
SPARE = re.compile(r'spare_\d+_\d+$')
SEQUENTIAL_CELL = re.compile(r'sg13g2_(s?df|dl[hl]|sdl)')
SCAN_CELL = re.compile(r'sg13g2_sdf')
GATE_CELL = re.compile(r'sg13g2_(slgcp|lgcp)')
FILL_CELL = re.compile(r'sg13g2_(fill|decap|tiehi|tielo|antennanp)')
PHYSICAL_CELL = re.compile(r'sg13g2_(fill|decap)')
# Output pins of the kit's cells and macros; every other pin is an input.
OUTPUT_PINS = {'Y', 'X', 'Q', 'Q_N', 'Z', 'GCLK', 'L_HI', 'L_LO', 'A_DOUT', 'B_DOUT'}

ROLES = [
    ('root', re.compile(r'clkbuf_0_')),
    ('fan-out copy', re.compile(r'clkbuf_\d+_\d+__f_')),
    ('leaf', re.compile(r'clkbuf_leaf_')),
    ('branch', re.compile(r'clkbuf_\d+_\d+_\d+_')),
    ('skew delay', re.compile(r'skew_delay')),
]


class Failed(Exception):
    pass


# TABLE
def read_table(path):
    rows = []
    seen = set()
    with open(path) as table:
        lines = table.read().split('\n')
    if lines and lines[-1] == '':
        lines.pop()
    if not lines or lines[0].split('\t') != HEADER:
        raise Failed('unparsed header in %s: %r (want %s)' % (path, lines[0] if lines else '', ' '.join(HEADER)))
    for number, line in enumerate(lines[1:], 2):
        fields = line.split('\t')
        try:
            if len(fields) != 6 or not fields[0] or not fields[1]:
                raise ValueError
            values = [float(field) for field in fields[2:]]
            if not all(math.isfinite(value) for value in values):
                raise ValueError
        except ValueError:
            raise Failed('unparsed line %d of %s: %r' % (number, path, line))
        internal, switching, leakage, total = values
        parts = internal + switching + leakage
        if abs(total - parts) > ROW_TOLERANCE * max(abs(total), abs(parts)) + ROW_FLOOR_W:
            raise Failed('line %d of %s: %s total %.6g W is not the sum of its parts %.6g W'
                         % (number, path, fields[0], total, parts))
        if fields[0] in seen:
            raise Failed('line %d of %s: %s a second time' % (number, path, fields[0]))
        seen.add(fields[0])
        rows.append((fields[0], fields[1], internal, switching, leakage, total))
    if not rows:
        raise Failed('%s holds no instance' % path)
    return rows


# NETLIST
TOKEN = re.compile(r'\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+\'[bBhHdDoO][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)')


def tokens(text):
    for match in TOKEN.finditer(text):
        escaped, word, constant, number, symbol = match.groups()
        if escaped is not None:
            yield ('name', escaped)
        elif word is not None:
            yield ('name', word)
        elif constant is not None:
            yield ('const', constant)
        elif number is not None:
            yield ('number', number)
        else:
            yield ('symbol', symbol)


class Netlist:
    """Leaf instances of one flat module: cell, and for each pin its nets (a constant is None)."""

    def __init__(self, path):
        text = open(path).read()
        text = re.sub(r'//[^\n]*', '', text)
        text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
        self.path = path
        self.cells = {}
        self.pins = {}
        self.inputs = set()
        self.outputs = set()
        self._parse(list(tokens(text)))

    def _fail(self, what):
        raise Failed('unparsed netlist %s: %s' % (self.path, what))

    def _parse(self, words):
        at = 0
        modules = 0

        def take(kind=None, value=None):
            nonlocal at
            if at >= len(words):
                self._fail('ends early')
            word = words[at]
            if (kind and word[0] != kind) or (value and word[1] != value):
                self._fail('%s where %s was expected (token %d)' % (word[1], value or kind, at))
            at += 1
            return word[1]

        def peek():
            return words[at] if at < len(words) else ('end', '')

        def net_list():
            """One connection: a net, a bit of a bus, a constant or a concatenation."""
            kind, value = peek()
            if kind == 'symbol' and value == '{':
                take()
                nets = []
                while True:
                    nets.extend(net_list())
                    if peek()[1] == ',':
                        take()
                        continue
                    take('symbol', '}')
                    return nets
            if kind == 'const':
                take()
                return [None]
            name = take('name')
            if peek()[1] == '[':
                take()
                index = take('number')
                take('symbol', ']')
                name = '%s[%s]' % (name, index)
            return [name]

        while at < len(words):
            take('name', 'module')
            modules += 1
            if modules > 1:
                self._fail('more than one module; the table is of a flat netlist')
            take('name')
            while peek()[1] != ';':
                take()
            take()
            while True:
                kind, value = peek()
                if value == 'endmodule':
                    take()
                    break
                if value in ('input', 'output', 'inout', 'wire'):
                    take()
                    width = None
                    if peek()[1] == '[':
                        take()
                        msb = int(take('number'))
                        take('symbol', ':')
                        lsb = int(take('number'))
                        take('symbol', ']')
                        width = (msb, lsb)
                    names = [take('name')]
                    while peek()[1] == ',':
                        take()
                        names.append(take('name'))
                    take('symbol', ';')
                    if value in ('input', 'output'):
                        ports = self.inputs if value == 'input' else self.outputs
                        for name in names:
                            if width:
                                low, high = min(width), max(width)
                                ports.update('%s[%d]' % (name, bit) for bit in range(low, high + 1))
                            else:
                                ports.add(name)
                    continue
                if value == 'assign':
                    self._fail('an assign statement (token %d); this reads structural netlists only' % at)
                cell = take('name')
                name = take('name')
                take('symbol', '(')
                pins = {}
                while peek()[1] != ')':
                    take('symbol', '.')
                    pin = take('name')
                    take('symbol', '(')
                    pins[pin] = [] if peek()[1] == ')' else net_list()
                    take('symbol', ')')
                    if peek()[1] == ',':
                        take()
                take('symbol', ')')
                take('symbol', ';')
                if name in self.cells:
                    self._fail('instance %s twice' % name)
                self.cells[name] = cell
                self.pins[name] = pins
        if not modules:
            self._fail('no module')

    def connections(self):
        """(drivers, loads): net -> instance driving it; net -> [instance] that it feeds."""
        drivers = {}
        loads = defaultdict(list)
        for name, pins in self.pins.items():
            for pin, nets in pins.items():
                for net in nets:
                    if net is None:
                        continue
                    if pin in OUTPUT_PINS:
                        drivers[net] = name
                    else:
                        loads[net].append(name)
        return drivers, loads


# KINDS AND UNITS
def is_wired_output(netlist, name):
    if name not in netlist.pins:
        return False
    return any(pin in OUTPUT_PINS and any(net is not None for net in nets)
               for pin, nets in netlist.pins[name].items())


def kind_of(name, cell, netlist):
    """(group, row) of the kind table."""
    if cell.startswith('RM_'):
        return ('macros', 'macro %s' % cell)
    if SPARE_TIE.match(name):
        return ('spare cells', 'spare cells, unused (ties of the groups)')
    used_spare = False
    if SPARE.match(name):
        if netlist is None or not is_wired_output(netlist, name):
            kind = 'flops' if SEQUENTIAL_CELL.match(cell) else 'gates'
            return ('spare cells', 'spare cells, unused (%s)' % kind)
        used_spare = True
    if CLOCK_TREE.match(name):
        for role, pattern in ROLES:
            if pattern.match(name):
                return ('clock tree buffers', 'clock tree: %s' % role)
        return ('clock tree buffers', 'clock tree: other')
    if GATE_CELL.match(cell):
        return ('clock gates', 'clock gate %s' % cell)
    if FILL_CELL.match(cell):
        return ('decap, fill, tie', 'decap, fill and tie cells')
    if SEQUENTIAL_CELL.match(cell):
        what = 'scan flop' if SCAN_CELL.match(cell) else 'flop'
        return ('sequential', '%s %s%s' % (what, cell, ' (used spare)' if used_spare else ''))
    if HOLD.match(name):
        return ('hold buffers', 'hold buffers')
    if REPAIR.match(name):
        return ('combinational', 'combinational: repair buffers')
    return ('combinational', 'combinational: logic%s' % (' (used spares)' if used_spare else ''))


def unit_of_name(name, group):
    """The unit that the name gives, or None where the name gives none."""
    if group in ('clock tree buffers', 'clock gates'):
        return 'clock tree'
    if group == 'spare cells':
        return 'spare cells'
    if name.startswith('u_accum.g_bank['):
        return 'u_accum banks'
    if name.startswith('u_') and '.' in name:
        prefix = name.split('.', 1)[0]
        return 'u_accum other' if prefix == 'u_accum' else prefix
    if group == 'decap, fill, tie':
        return 'other'
    return None


def unit_of_net(net):
    """The unit that a net's name gives (synthesis keeps the RTL's names on many nets), or None."""
    if net and net.startswith('u_') and '.' in net:
        return unit_of_name(net, None)
    return None


def attribute(netlist, units):
    """Units for the instances without one: by the name of a net that they drive, else by their fan-out, else by
    what drives them."""
    drivers, loads = netlist.connections()
    units = dict(units)
    result = {}
    for name, unit in list(units.items()):
        if unit is None and name in netlist.pins:
            named = sorted({unit_of_net(net) for pin, nets in netlist.pins[name].items() if pin in OUTPUT_PINS
                            for net in nets} - {None})
            if named:
                result[name] = units[name] = named[0]
    open_cells = [name for name, unit in units.items() if unit is None]
    waiting = set(open_cells)
    # Fan-out: each open cell takes the mean of its loads' votes, an anchored load voting for its unit.
    fanout = {name: [load for pin, nets in netlist.pins[name].items() if pin in OUTPUT_PINS
                     for net in nets if net is not None for load in loads.get(net, [])]
              for name in open_cells}
    pending = {name: sum(1 for load in fanout[name] if load in waiting) for name in open_cells}
    fanin_of = defaultdict(list)
    for name in open_cells:
        for load in fanout[name]:
            if load in waiting:
                fanin_of[load].append(name)
    votes = {}
    ready = [name for name in open_cells if pending[name] == 0]

    def vote(name):
        total = defaultdict(float)
        counted = 0
        for load in fanout[name]:
            if load in waiting:
                share = votes.get(load, {})
            else:
                share = {units[load]: 1.0} if units[load] not in (None, 'clock tree', 'spare cells', 'other') else {}
            if share:
                counted += 1
                for unit, weight in share.items():
                    total[unit] += weight
        return {unit: weight / counted for unit, weight in total.items()} if counted else {}

    while ready:
        name = ready.pop()
        votes[name] = vote(name)
        for driver in fanin_of[name]:
            pending[driver] -= 1
            if pending[driver] == 0:
                ready.append(driver)
    for name in open_cells:      # cells on a loop through other open cells: what is known so far
        if name not in votes:
            votes[name] = vote(name)

    # Fan-in for the cells whose fan-out reaches no unit (output ports, floating outputs).
    def driven_by(name, seen):
        for pin, nets in netlist.pins[name].items():
            if pin in OUTPUT_PINS:
                continue
            for net in nets:
                driver = drivers.get(net)
                if driver is None or driver in seen:
                    continue
                seen.add(driver)
                if driver not in waiting:
                    if units[driver] not in (None, 'clock tree', 'spare cells', 'other'):
                        return units[driver]
                    continue
                if votes.get(driver):
                    return best(votes[driver])
                found = driven_by(driver, seen)
                if found:
                    return found
        return None

    for name in open_cells:
        result[name] = best(votes[name]) if votes[name] else (driven_by(name, {name}) or 'other')
    return result


def best(shares):
    return sorted(shares.items(), key=lambda item: (-item[1], item[0]))[0][0]


def clock_of(netlist, name, drivers, cache):
    """The clock that a clock tree cell or clock gate carries: a port, or a port through a clock gate."""
    if name in cache:
        return cache[name]
    cache[name] = 'unknown'
    clock = 'unknown'
    for pin in ('A', 'CLK'):
        for net in netlist.pins[name].get(pin, []):
            if net in netlist.inputs:
                clock = net
            elif net in drivers:
                driver = drivers[net]
                upstream = clock_of(netlist, driver, drivers, cache)
                if GATE_CELL.match(netlist.cells[driver]):
                    clock = '%s gated by %s' % (upstream, driver.rsplit('.', 1)[0])
                else:
                    clock = upstream
    cache[name] = clock
    return clock


# ACTIVITY
ACTIVITY_LINE = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    """Name of a net, port or pin (INSTANCE.PIN) -> (toggles per second, duty)."""
    activity = {}
    block = []
    depth = 0
    with open(path) as source:
        lines = source.read().split('\n')
    for number, line in enumerate(lines, 1):
        # The file ends with the loop that hands the array to the power analysis. It holds no values.
        if depth or line.startswith('foreach '):
            block.append(line)
            depth += line.count('{') - line.count('}')
            if depth <= 0:
                if not any('::so::activity(' in text for text in block):
                    raise Failed('unparsed line %d of %s: a foreach block that does not read the activity'
                                 % (number, path))
                block, depth = [], 0
            continue
        if not line.strip():
            continue
        match = ACTIVITY_LINE.match(line)
        try:
            if not match:
                raise ValueError
            toggles, duty = float(match.group(2)), float(match.group(3))
            if not (math.isfinite(toggles) and math.isfinite(duty)) or toggles < 0 or not 0 <= duty <= 1:
                raise ValueError
        except ValueError:
            raise Failed('unparsed line %d of %s: %r' % (number, path, line))
        name = re.sub(r'\\(.)', r'\1', match.group(1))
        if name in activity:
            raise Failed('line %d of %s: %s a second time' % (number, path, name))
        activity[name] = (toggles, duty)
    if depth:
        raise Failed('%s ends inside the block that begins with foreach' % path)
    if not activity:
        raise Failed('%s holds no activity' % path)
    return activity


# CLOCK GATES
BUFFER_CELL = re.compile(r'sg13g2_(buf|inv|dlygate)')
BANK = re.compile(r'g_bank\[\d+\]')


def clock_pins(name, cell, netlist):
    if cell.startswith('RM_'):
        return [pin for pin in netlist.pins[name] if pin.endswith('CLK')]
    if re.match(r'sg13g2_s?dll', cell):
        return ['GATE_N']
    if re.match(r'sg13g2_s?dl', cell):
        return ['GATE']
    return ['CLK']


def trace_clocks(netlist, ports):
    """Walk each clock port, and each gate that it reaches, through buffers and inverters. Returns the source of
    every tree cell and of every clock pin reached, the gates in the order found, and the logic pins on clock nets
    that the walk does not pass."""
    sinks = defaultdict(list)
    for name, pins in netlist.pins.items():
        for pin, nets in pins.items():
            if pin not in OUTPUT_PINS:
                for net in nets:
                    if net is not None:
                        sinks[net].append((name, pin))
    tree = {}
    reached = {}
    logic = []
    gates = []
    sources = [(port, port) for port in ports]
    while sources:
        source, net = sources.pop(0)
        stack = [net]
        while stack:
            for name, pin in sinks[stack.pop()]:
                cell = netlist.cells[name]
                if BUFFER_CELL.match(cell) and pin == 'A':
                    if name in tree:
                        continue
                    tree[name] = source
                    stack.extend(net for pin, nets in netlist.pins[name].items() if pin in OUTPUT_PINS
                                 for net in nets if net is not None)
                elif (GATE_CELL.match(cell) or SEQUENTIAL_CELL.match(cell) or cell.startswith('RM_')) \
                        and pin in clock_pins(name, cell, netlist):
                    reached[(name, pin)] = source
                    if GATE_CELL.match(cell) and name not in gates:
                        gates.append(name)
                        sources.extend((name, net) for net in netlist.pins[name].get('GCLK', []) if net is not None)
                else:
                    logic.append('%s.%s' % (name, pin))
    return tree, reached, gates, logic


def gate_label(name):
    return name.rsplit('.', 1)[0] if '.' in name else name


def clock_gate_table(netlist, rows, kinds, activity, ports):
    """(rows of the table, sums by kind for the check, problems, notes)."""
    for port in ports:
        if port not in netlist.inputs:
            raise Failed('clock %s is not an input of the netlist' % port)
        if port not in activity:
            raise Failed('no activity for the clock port %s' % port)
    free_toggles = activity[ports[0]][0]
    if free_toggles <= 0:
        raise Failed('the clock port %s does not toggle in the activity' % ports[0])

    tree, reached, gates, logic = trace_clocks(netlist, ports)
    power = {row[0]: row[5] for row in rows}
    problems = []
    notes = []

    # enable and clock of each gate
    rates = {}
    for gate in gates:
        for pin in ('GATE', 'GCLK'):
            if '%s.%s' % (gate, pin) not in activity:
                raise Failed('no activity for the %s pin of %s' % (pin, gate))
        rates[gate] = (activity[gate + '.GATE'][1], activity[gate + '.GCLK'][0] / free_toggles)

    # every clock pin on a clock
    unclocked = []
    source_of = {}
    split = []
    for name, cell, *_ in rows:
        if name not in netlist.pins:
            continue
        group = kinds[name][0]
        if not (GATE_CELL.match(cell) or SEQUENTIAL_CELL.match(cell) or group == 'macros'):
            continue
        pins = clock_pins(name, cell, netlist)
        found = [reached.get((name, pin)) for pin in pins]
        unclocked.extend('%s.%s' % (name, pin) for pin, source in zip(pins, found) if source is None)
        if not pins:
            unclocked.append('%s (no clock pin)' % name)
        if len({source for source in found if source is not None}) > 1:
            split.append(name)
        if found and found[0] is not None:
            source_of[name] = found[0]
    if unclocked:
        problems.append('%d clock %s reached by no clock (%s)'
                        % (len(unclocked), 'pin is' if len(unclocked) == 1 else 'pins are',
                           ' '.join(unclocked[:5]) + (' ...' if len(unclocked) > 5 else '')))
    if split:
        notes.append('%d macros have clock pins on more than one clock and count with the clock of their first pin'
                     ' (%s)' % (len(split), split[0]))
    if logic:
        notes.append('%d logic pins on clock nets are not followed (%s)' % (len(logic), logic[0]))

    # sums per gate or port
    slots = {'sequential': 0, 'macros': 2, 'spare cells': 4}
    entries = {source: [0, 0.0, 0, 0.0, 0, 0.0, 0, 0.0] for source in list(ports) + gates}
    for name, source in source_of.items():
        slot = slots.get(kinds[name][0])
        if slot is not None:
            entries[source][slot] += 1
            entries[source][slot + 1] += power[name]
    for name, source in tree.items():
        entries[source][6] += 1
        entries[source][7] += power[name]

    # bank gates of one name share a row
    members = defaultdict(list)
    for gate in gates:
        members[BANK.sub('g_bank[*]', gate_label(gate))].append(gate)
    table = []
    for label, group in members.items():
        if len(group) == 1:
            label = gate_label(group[0])
        columns = [sum(entries[gate][index] for gate in group) for index in range(8)]
        own = sum(power[gate] for gate in group)
        duty = sum(rates[gate][0] for gate in group) / len(group)
        rate = sum(rates[gate][1] for gate in group) / len(group)
        table.append((label, [len(group), '%.3f' % duty, '%.3f' % rate, *columns, own], sum(columns[1::2]) + own))
    table.sort(key=lambda row: (-row[2], row[0]))
    for port in ports:
        columns = entries[port]
        rate = activity[port][0] / free_toggles
        table.append(('%s, no gate' % port, ['', '', '%.3f' % rate, *columns, 0.0], sum(columns[1::2])))

    # count and watts of each kind, for the check against BY KIND
    sums = {}
    for index, what in enumerate(['registers', 'macros', 'spare flops', 'tree cells']):
        sums[what] = (sum(row[1][3 + 2 * index] for row in table), sum(row[1][4 + 2 * index] for row in table))
    sums['gates'] = (sum(row[1][0] for row in table if row[1][0] != ''), sum(row[1][11] for row in table))
    return table, sums, problems, notes


# REPORT
def print_table(title, header, rows, total_w):
    width = max([len(header[0])] + [len(row[0]) for row in rows] + [5])
    print(title)
    extra = header[1:-2]
    line = ('  %-*s' % (width, header[0]) + ''.join('%12s' % column for column in extra)
            + '%12s%9s' % tuple(header[-2:]))
    print(line)
    print('  ' + '-' * (len(line) - 2))
    sums = [('' if isinstance(value, str) else 0 if isinstance(value, int) else 0.0)
            for value in (rows[0][1] if rows else [0.0] * len(extra))]
    for label, columns, watts in rows:
        print('  %-*s' % (width, label) + ''.join(format_cell(value) for value in columns)
              + '%12.3f%8.1f%%' % (watts * 1e3, 100.0 * watts / total_w if total_w else 0.0))
        sums = [total + value if not isinstance(total, str) and isinstance(value, (int, float)) else total
                for total, value in zip(sums, columns)]
    print('  ' + '-' * (len(line) - 2))
    print('  %-*s' % (width, 'total') + ''.join(format_cell(value) for value in sums)
          + '%12.3f%8.1f%%' % (sum(row[2] for row in rows) * 1e3, 100.0 * sum(row[2] for row in rows) / total_w))
    print()


def format_cell(value):
    if isinstance(value, int):
        return '%12d' % value
    if isinstance(value, float):
        return '%12.3f' % (value * 1e3)
    return '%12s' % value


UNIT_ORDER = ['u_accum banks', 'u_accum other', 'u_ingest', 'u_project', 'u_register', 'u_seq', 'u_readout',
              'u_ring', 'u_bist', 'clock tree', 'spare cells', 'other']
SHORT = {'clock tree buffers': 'clock tree', 'combinational': 'comb.', 'hold buffers': 'hold',
         'spare cells': 'spare', 'decap, fill, tie': 'fill/tie', 'clock gates': 'gates'}
KIND_ORDER = ['macros', 'sequential', 'clock tree buffers', 'clock gates', 'combinational', 'hold buffers',
              'spare cells', 'decap, fill, tie']


def order(key, known):
    """The known rows in their order, others by name before the last known row ('other')."""
    if key in known[:-1]:
        return (known.index(key), '')
    return (len(known) - 1.5, key) if key != known[-1] else (len(known), '')


def main():
    parser = argparse.ArgumentParser(description='Where the power of a sign-off power table goes: by unit and by kind of cell.')
    parser.add_argument('--instances', required=True, help="the power run's instances.tsv")
    parser.add_argument('--netlist', help='the final netlist of the same layout')
    parser.add_argument('--expect-mw', type=float, help='the total that the run reports, in mW')
    parser.add_argument('--tolerance', type=float, default=0.5, help='percent allowed against --expect-mw')
    parser.add_argument('--tables', help='also write the tables as tab-separated lines to this file')
    parser.add_argument('--activity', help="the activity that the power run took (activity.tcl); adds BY CLOCK GATE")
    parser.add_argument('--clocks', nargs='+', default=['clk', 'ring_clk'],
                        help='clock ports, the free clock first (default: clk ring_clk)')
    parser.add_argument('--gate-tolerance', type=float, default=0.5,
                        help='percent allowed between BY CLOCK GATE and BY KIND')
    args = parser.parse_args()
    if args.activity and not args.netlist:
        parser.error('--activity needs --netlist')

    try:
        rows = read_table(args.instances)
        netlist = Netlist(args.netlist) if args.netlist else None
        if netlist is not None:
            # A netlist written from the layout may leave out the fill and decap cells, which have no pins.
            missing = [row[0] for row in rows if row[0] not in netlist.cells and not PHYSICAL_CELL.match(row[1])]
            if missing:
                raise Failed('%d instances of the table are not in the netlist, e.g. %s' % (len(missing), missing[0]))
            differ = [row for row in rows if netlist.cells.get(row[0], row[1]) != row[1]]
            if differ:
                raise Failed('%d instances have another cell in the netlist, e.g. %s: %s in the table, %s there'
                             % (len(differ), differ[0][0], differ[0][1], netlist.cells[differ[0][0]]))
            listed = {row[0] for row in rows}
            extra = sum(1 for name in netlist.cells if name not in listed)
            if extra:
                raise Failed('the netlist holds %d instances that the table does not list' % extra)
        activity = read_activity(args.activity) if args.activity else None
    except Failed as error:
        print('FAILED %s' % error)
        print('power breakdown: FAILED')
        sys.exit(1)
    except OSError as error:
        print('FAILED cannot read %s' % error)
        print('power breakdown: FAILED')
        sys.exit(1)

    total_w = sum(row[5] for row in rows)
    kinds = {}
    units = {}
    for name, cell, *_ in rows:
        kinds[name] = kind_of(name, cell, netlist)
        units[name] = unit_of_name(name, kinds[name][0])
    attributed = {}
    if netlist is not None:
        attributed = attribute(netlist, units)
    else:
        attributed = {name: 'other' for name, unit in units.items() if unit is None}

    by_unit = defaultdict(lambda: [0, 0.0, 0.0])
    by_kind = defaultdict(lambda: [0, 0.0])
    cross = {}
    parts = [0.0, 0.0, 0.0]
    for name, cell, internal, switching, leakage, total in rows:
        unit = units[name] or attributed[name]
        entry = by_unit[unit]
        entry[0] += 1
        entry[2 if units[name] is None else 1] += total
        group, row = kinds[name]
        cross[(unit, group)] = cross.get((unit, group), 0.0) + total
        by_kind[(group, row)][0] += 1
        by_kind[(group, row)][1] += total
        parts[0] += internal
        parts[1] += switching
        parts[2] += leakage

    print('power breakdown of %s: %d instances, %.3f mW (internal %.3f, switching %.3f, leakage %.4f mW)'
          % (args.instances, len(rows), total_w * 1e3, parts[0] * 1e3, parts[1] * 1e3, parts[2] * 1e3))
    if netlist is None:
        print('note: no netlist: every spare cell counts as unused, and cells without a unit in their name go to'
              ' other')
    print()

    unit_rows = []
    for unit in sorted(by_unit, key=lambda key: order(key, UNIT_ORDER)):
        count, named, by_netlist = by_unit[unit]
        unit_rows.append((unit, [count, named, by_netlist], named + by_netlist))
    print_table('BY UNIT (named: by the instance name; netlist: by the name of a net that the cell drives, else by'
                ' its fan-out, else by its driver)',
                ['unit', 'instances', 'named mW', 'netlist mW', 'mW', 'share'], unit_rows, total_w)

    groups = [group for group in KIND_ORDER if any(key[0] == group for key in by_kind)]
    cross_rows = []
    for unit in sorted(by_unit, key=lambda key: order(key, UNIT_ORDER)):
        cells = [cross.get((unit, group), 0.0) for group in groups]
        cross_rows.append((unit, cells, sum(cells)))
    print_table('BY UNIT AND KIND (mW)', ['unit', *[SHORT.get(group, group) for group in groups], 'mW', 'share'],
                cross_rows, total_w)

    kind_rows = []
    for key in sorted(by_kind, key=lambda key: (order(key[0], KIND_ORDER), -by_kind[key][1], key[1])):
        count, watts = by_kind[key]
        kind_rows.append((key[1], [count], watts))
    print_table('BY KIND', ['kind', 'instances', 'mW', 'share'], kind_rows, total_w)

    clock_rows = []
    if netlist is not None:
        drivers, _ = netlist.connections()
        cache = {}
        by_clock = defaultdict(lambda: [0, 0.0])
        for name, cell, *_, total in rows:
            group = kinds[name][0]
            if group not in ('clock tree buffers', 'clock gates'):
                continue
            clock = clock_of(netlist, name, drivers, cache)
            label = ('%s: clock gate' % clock) if group == 'clock gates' else clock
            by_clock[label][0] += 1
            by_clock[label][1] += total
        clock_total = sum(watts for _, watts in by_clock.values())
        for label in sorted(by_clock, key=lambda key: -by_clock[key][1]):
            clock_rows.append((label, [by_clock[label][0]], by_clock[label][1]))
        print_table('CLOCK TREE BY CLOCK (share of the clock tree)', ['clock', 'cells', 'mW', 'share'], clock_rows,
                    clock_total)

    problems = []
    gate_rows = []
    if activity is not None:
        try:
            gate_rows, gate_sums, gate_problems, notes = clock_gate_table(netlist, rows, kinds, activity, args.clocks)
        except Failed as error:
            print('FAILED %s' % error)
            print('power breakdown: FAILED')
            sys.exit(1)
        print_table('BY CLOCK GATE (enable: duty of the GATE pin; clock: GCLK toggles over those of %s; both the'
                    ' mean over the gates of a row)' % args.clocks[0],
                    ['gate', 'gates', 'enable', 'clock', 'registers', 'reg. mW', 'macros', 'macro mW', 'spare flops',
                     'spare mW', 'tree cells', 'tree mW', 'gate mW', 'mW', 'share'], gate_rows, total_w)
        for note in notes:
            print('note: %s' % note)
        problems.extend(gate_problems)

        # against BY KIND
        kind_sums = {
            'registers': ('sequential cells', lambda key: key[0] == 'sequential'),
            'macros': ('macros', lambda key: key[0] == 'macros'),
            'spare flops': ('unused spare flops', lambda key: key[1] == 'spare cells, unused (flops)'),
            'tree cells': ('clock tree buffers', lambda key: key[0] == 'clock tree buffers'),
            'gates': ('clock gates', lambda key: key[0] == 'clock gates'),
        }
        for what, (kind, chosen) in kind_sums.items():
            count, watts = gate_sums[what]
            kind_count = sum(by_kind[key][0] for key in by_kind if chosen(key))
            kind_watts = sum(by_kind[key][1] for key in by_kind if chosen(key))
            differs = watts - kind_watts
            if abs(differs) > args.gate_tolerance / 100.0 * abs(kind_watts) + 1e-15:
                percent = 100.0 * abs(differs) / abs(kind_watts) if kind_watts else 100.0
                problems.append('BY CLOCK GATE holds %.3f mW of %s (%d) and BY KIND %.3f mW of %s (%d): the clock gate'
                                ' table is %s by %.2f%%' % (watts * 1e3, what, count, kind_watts * 1e3, kind,
                                                            kind_count, 'high' if differs > 0 else 'low', percent))
            else:
                print('%s: %.3f mW (%d) within %g%% of BY KIND %s %.3f mW (%d)'
                      % (what, watts * 1e3, count, args.gate_tolerance, kind, kind_watts * 1e3, kind_count))
        print()

    if args.tables:
        with open(args.tables, 'w') as out:
            out.write('table\trow\tinstances\tmw\tshare\n')
            for table, table_rows, base in (('unit', unit_rows, total_w), ('kind', kind_rows, total_w),
                                           ('clock', clock_rows, sum(row[2] for row in clock_rows) or 1.0)):
                for label, columns, watts in table_rows:
                    out.write('%s\t%s\t%d\t%.6f\t%.6f\n' % (table, label, columns[0], watts * 1e3, watts / base))
            for label, columns, watts in gate_rows:
                cells = sum(value for value in columns[3:11:2]) + (columns[0] or 0)
                out.write('gate\t%s\t%d\t%.6f\t%.6f\n' % (label, cells, watts * 1e3, watts / total_w))

    for table, table_rows in (('unit', unit_rows), ('kind', kind_rows)):
        summed = sum(row[2] for row in table_rows)
        if abs(summed - total_w) > 1e-9 * abs(total_w) + 1e-15:
            problems.append('the %s table sums to %.6f mW, not %.6f' % (table, summed * 1e3, total_w * 1e3))
    if args.expect_mw is not None:
        differs = abs(total_w * 1e3 - args.expect_mw)
        if differs > args.tolerance / 100.0 * abs(args.expect_mw):
            problems.append('total %.3f mW differs from the expected %.3f mW by %.2f%% (more than %g%%)'
                            % (total_w * 1e3, args.expect_mw, 100.0 * differs / abs(args.expect_mw), args.tolerance))
        else:
            print('total %.3f mW within %g%% of the expected %.3f mW'
                  % (total_w * 1e3, args.tolerance, args.expect_mw))
    for problem in problems:
        print('FAILED %s' % problem)
    print('power breakdown: %s' % ('FAILED' if problems else 'passed'))
    sys.exit(1 if problems else 0)


if __name__ == '__main__':
    main()
