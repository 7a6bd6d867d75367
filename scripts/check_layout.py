#!/usr/bin/env python3

import argparse
import collections
import concurrent.futures
import json
import math
import os
import re
import shutil
import subprocess
import sys
import xml.etree.ElementTree

# TARGETS
SPARE_SHARE = 0.02           # of the placed instances but filler and decap cells, which are physical only
SPARE_REACH = 150.0          # um from a flop's centre to the bounding box of a group
DECAP_SHARE = 0.04           # of the standard-cell area
CLOCK_MAX_SKEW = 0.29        # ns for each clock, slow corner
CLOCK_MAX_INSERTION = {'clk': 2.95, 'ring_clk': 2.95}     # ns, slow corner
KEEPOUT_SHARES = (0.2, 0.25)  # of the die width and height, northeast corner
TOP_LAYERS = ['TopMetal1', 'TopVia2', 'TopMetal2', 'Passiv']   # from TopMetal1 up; the rest stays out of the keep-out
FILL_DATATYPE = 22           # the only TopMetal2 of the block is fill

MODES = ['func', 'bist', 'shift']
CORNERS = ['slow', 'fast']
JUDGED_CORNER = 'slow'
REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

FILLER = re.compile(r'sg13g2_fill_\d+$')
DECAP = re.compile(r'sg13g2_decap_\d+$')
SPARE_MEMBER = re.compile(r'spare_(\d+)_(\d+)$')
SPARE_TIE = re.compile(r'spare_tie_(low_\d+_\d+|high_\d+)$')


class CannotRun(Exception):
    pass


def kit_path(*parts):
    return os.path.join(os.environ['PDK_ROOT'], 'ihp-sg13g2', *parts)


def need_file(path, what):
    if not os.path.isfile(path):
        raise CannotRun('%s %s is missing' % (what, path))
    return path


def report(faults, condition, text):
    print(('ok     ' if condition else 'FAILED ') + text)
    if not condition:
        faults.append(text)


def note(text):
    print('info   ' + text)


# LIBRARY VIEWS
def read_lef(paths):
    """Size, class and output pins of every macro of the LEF files."""
    sizes, classes, outputs = {}, {}, collections.defaultdict(set)
    for path in paths:
        macro = pin = None
        with open(need_file(path, 'LEF')) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == 'MACRO':
                    macro = words[1]
                elif words[0] == 'CLASS' and macro and macro not in classes:
                    classes[macro] = words[1]
                elif words[0] == 'SIZE' and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == 'PIN' and macro and len(words) > 1:
                    pin = words[1]
                elif words[0] == 'DIRECTION' and macro and pin and words[1:2] == ['OUTPUT']:
                    outputs[macro].add(pin)
                elif words[0] == 'END' and len(words) > 1 and words[1] == macro:
                    macro = pin = None
    return sizes, classes, outputs


def sequential_cells(path):
    """Cells with a flip-flop or latch, clock gates left out."""
    found, cell, flags = set(), None, set()

    def close():
        if cell and flags & {'ff', 'latch'} and 'clock_gating_integrated_cell' not in flags:
            found.add(cell)

    with open(need_file(path, 'Liberty')) as liberty:
        for line in liberty:
            match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
            if match:
                close()
                cell, flags = match.group(1), set()
                continue
            match = re.match(r'\s*(ff|latch|clock_gating_integrated_cell)\b', line)
            if match:
                flags.add(match.group(1))
    close()
    if not found:
        raise CannotRun('no sequential cell in %s' % path)
    return found


def read_spare_mix(path):
    with open(need_file(path, 'settings')) as text:
        match = re.search(r'^set spare_mix \{([^}]*)\}', text.read(), re.M)
    if not match or not match.group(1).split():
        raise CannotRun('no spare_mix in %s' % path)
    return sorted(match.group(1).split())


# DEF
def read_def(path):
    """Units, die and placed components of a DEF file, and the spare member pins on its nets. A statement
    that does not parse stops the check."""
    with open(need_file(path, 'DEF')) as text:
        content = text.read()
    units = re.search(r'^\s*UNITS DISTANCE MICRONS (\d+) ;', content, re.M)
    die = re.search(r'^\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;', content, re.M)
    section = re.search(r'^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS', content, re.S | re.M)
    if not units or not die or not section:
        raise CannotRun('%s has no UNITS, DIEAREA or COMPONENTS section' % path)
    components, unplaced = {}, []
    for statement in section.group(2).split(';')[:-1]:
        words = statement.split()
        place = re.search(r'\+ (PLACED|FIXED|COVER|FIRM) \( (-?\d+) (-?\d+) \) (N|S|E|W|FN|FS|FE|FW)\s*(\+|$)',
                          statement.strip())
        if len(words) < 3 or words[0] != '-':
            raise CannotRun('unparsed component statement in %s: %s' % (path, statement.strip()[:120]))
        name = words[1].replace('\\', '')
        if place:
            components[name] = (words[2], int(place.group(2)), int(place.group(3)), place.group(4))
        elif '+ UNPLACED' in statement or '+' not in statement:
            unplaced.append(name)
        else:
            raise CannotRun('unparsed component statement in %s: %s' % (path, statement.strip()[:120]))
    if len(components) + len(unplaced) != int(section.group(1)):
        raise CannotRun('%s declares %s components and holds %d' % (path, section.group(1),
                                                                  len(components) + len(unplaced)))

    # SPARE PINS ON NETS
    # The nets take most of the file, so only their statement ends and the spare member pins are searched.
    nets = re.search(r'^NETS (\d+) ;\n', content, re.M)
    end = content.find('\nEND NETS', nets.end()) if nets else -1
    if end < 0:
        raise CannotRun('%s has no NETS section' % path)
    statements = content.count(';', nets.end(), end)
    if statements != int(nets.group(1)):
        raise CannotRun('%s declares %s nets and holds %d' % (path, nets.group(1), statements))
    connected = set(re.compile(r'\( (spare_\d+_\d+) (\w+) \)').findall(content, nets.end(), end))
    return int(units.group(1)), [int(value) for value in die.groups()], components, unplaced, connected


def check_cells(arguments):
    platform = os.path.join(os.environ['FLOW_HOME'], 'platforms', 'ihp-sg13g2')
    sizes, classes, outputs = read_lef([
        os.path.join(platform, 'lef', 'sg13g2_stdcell.lef'),
        kit_path('libs.ref', 'sg13g2_sram', 'lef', 'RM_IHPSG13_1P_1024x64_c2_bm_bist.lef'),
        kit_path('libs.ref', 'sg13g2_sram', 'lef', 'RM_IHPSG13_2P_256x32_c2_bm_bist.lef')])
    sequential = sequential_cells(kit_path('libs.ref', 'sg13g2_stdcell', 'lib', 'sg13g2_stdcell_slow_1p08V_125C.lib'))
    mix = read_spare_mix(arguments.settings)
    dbu, _, components, unplaced, connected = read_def(arguments.def_file)
    unknown = sorted({master for master, x, y, orient in components.values() if master not in sizes})
    if unknown:
        raise CannotRun('masters without a LEF view: %s' % ', '.join(unknown[:5]))
    faults = []
    report(faults, not unplaced, 'every instance is placed%s' % (': ' + ', '.join(unplaced[:5]) if unplaced else ''))

    def box(name):
        master, x, y, orient = components[name]
        width, height = sizes[master]
        if orient in ('E', 'W', 'FE', 'FW'):
            width, height = height, width
        return (x / dbu, y / dbu, x / dbu + width, y / dbu + height)

    # SPARE SHARE
    # Spare cells are the members of the groups, named spare_GROUP_INDEX. The tie cells that hold their
    # inputs are named spare_tie_* and count as instances, not as spares. A member whose output is on a net
    # has been used by a change and counts as an instance only.
    groups = collections.defaultdict(list)
    ties, strangers, used = 0, [], set()
    for name, (master, x, y, orient) in components.items():
        member = SPARE_MEMBER.match(name)
        if member:
            groups[int(member.group(1))].append(name)
            if not outputs[master]:
                raise CannotRun('spare cell %s has a master without an output pin: %s' % (name, master))
            if any((name, pin) in connected for pin in outputs[master]):
                used.add(name)
        elif SPARE_TIE.match(name):
            ties += 1
        elif name.startswith('spare_'):
            strangers.append(name)
    spares = sum(len(members) for members in groups.values()) - len(used)
    placed = [master for master, x, y, orient in components.values() if not FILLER.match(master)]
    decaps = sum(1 for master in placed if DECAP.match(master))
    counted = [master for master in placed if not DECAP.match(master)]
    macros = sum(1 for master in counted if classes.get(master) == 'BLOCK')
    share = spares / len(counted) if counted else 0.0
    report(faults, share >= SPARE_SHARE,
           'spare share %.2f%%: %d unused spare cells of %d instances (%d used by changes), at least %.0f%% '
           '(instances are all placed cells but filler and decap cells, %d macros and %d tie cells of the groups '
           'among them; %d decap cells)'
           % (100 * share, spares, len(counted), len(used), 100 * SPARE_SHARE, macros, ties, decaps))

    # SPARE MIX
    mixes = collections.Counter(tuple(sorted(components[name][0] for name in members)) for members in groups.values())
    odd = [index for index, members in sorted(groups.items())
           if sorted(components[name][0] for name in members) != mix]
    report(faults, groups and not odd and len(mixes) == 1,
           'spare mix: %d groups in %d mixes, each group the spare_mix of the settings (%s)%s'
           % (len(groups), len(mixes), ' '.join(mix), '; groups %s differ from it' % ', '.join(map(str, odd[:10]))
              if odd else ''))
    report(faults, not strangers, 'every spare_* instance is a group member or a tie%s'
           % (': ' + ', '.join(sorted(strangers)[:5]) if strangers else ''))

    # SPARE REACH
    # Only a group that still has an unused flop can take a register of a later change. A used spare flop
    # is a register of the design and needs a group within reach like any other.
    extents, reachable = [], []
    for index, members in sorted(groups.items()):
        boxes = [box(name) for name in members]
        extents.append((min(b[0] for b in boxes), min(b[1] for b in boxes),
                        max(b[2] for b in boxes), max(b[3] for b in boxes)))
        if any(components[name][0] in sequential and name not in used for name in members):
            reachable.append(extents[-1])
    flops = [name for name, (master, x, y, orient) in components.items()
             if master in sequential and (not name.startswith('spare_') or name in used)]
    worst, worst_flop, beyond = 0.0, None, []
    for name in flops:
        x0, y0, x1, y1 = box(name)
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        nearest = min((math.hypot(max(b[0] - x, 0.0, x - b[2]), max(b[1] - y, 0.0, y - b[3])) for b in reachable),
                      default=math.inf)
        if nearest > SPARE_REACH:
            beyond.append(name)
        if nearest >= worst:
            worst, worst_flop = nearest, name
    report(faults, flops and reachable and not beyond,
           'spare reach: %d flops, the farthest %.1f um from a group that still has its flop (%d of %d groups) '
           'at %s, at most %.0f um%s'
           % (len(flops), worst, len(reachable), len(groups), worst_flop, SPARE_REACH,
              '; %d beyond, such as %s' % (len(beyond), ', '.join(beyond[:5])) if beyond else ''))
    if extents:
        widest = max(math.hypot(b[2] - b[0], b[3] - b[1]) for b in extents)
        note('spare groups span at most %.1f um corner to corner' % widest)

    # DECAP SHARE
    # The same definition as the flow's own figure: standard cells are the placed cells other than
    # filler, decap and macros.
    def area(master):
        return sizes[master][0] * sizes[master][1]

    decap_area = sum(area(master) for master in placed if DECAP.match(master))
    cell_area = sum(area(master) for master in placed
                    if not DECAP.match(master) and classes.get(master) != 'BLOCK')
    decap_share = decap_area / cell_area if cell_area else 0.0
    report(faults, decap_share >= DECAP_SHARE,
           'decap share %.2f%%: %d decap cells, %.0f um2 of %.0f um2 of standard cells, at least %.0f%% '
           '(standard cells are all placed cells but filler, decap and macros)'
           % (100 * decap_share, decaps, decap_area, cell_area, 100 * DECAP_SHARE))
    return faults


# CLOCK NETWORK
def clock_session(arguments, mode, corner, spef):
    environment = dict(os.environ, CLOCK_MODE=mode, CLOCK_CORNER=corner, CLOCK_SPEF=spef,
                       CLOCK_NETLIST=arguments.netlist, CLOCK_TOP=arguments.top,
                       CLOCK_CONSTRAINTS=arguments.constraints)
    if arguments.extra_sdc:
        environment['CLOCK_EXTRA_SDC'] = arguments.extra_sdc
    command = ['sta', '-no_init', '-no_splash', '-exit', os.path.join(REPOSITORY, 'scripts', 'clock_network.tcl')]
    try:
        result = subprocess.run(command, cwd=REPOSITORY, env=environment, capture_output=True, text=True,
                                timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        raise CannotRun('timing of %s at %s ran past %d s' % (mode, corner, arguments.timeout))
    lines = (result.stdout + result.stderr).splitlines()
    if result.returncode != 0 or 'clock network: done' not in lines:
        tail = '; '.join(line for line in lines[-5:] if line.strip())
        raise CannotRun('timing of %s at %s ended with %d: %s' % (mode, corner, result.returncode, tail))
    measured = {'limits': {}, 'sinks': collections.defaultdict(list), 'slews': collections.defaultdict(list),
                'unannotated': [], 'falling': [], 'shifted': []}
    # Every line is one of the script's own, so that a warning of the timer stops the check.
    for line in lines:
        words = line.split() if line.startswith('clock network: ') else []
        kind = (words[2], len(words)) if len(words) > 2 else None
        if kind in (('done', 3), ('netlist', 5)):
            continue
        elif kind == ('limit', 5):
            measured['limits'][words[3]] = float(words[4])
        elif kind in (('sink', 6), ('slew', 6)):
            measured[words[2] + 's'][words[3]].append((float(words[4]), words[5]))
        elif kind in (('unannotated', 4), ('shifted', 4)):
            measured[words[2]].append(words[3])
        elif kind == ('falling', 5):
            measured['falling'].append(' '.join(words[3:]))
        else:
            raise CannotRun('timing of %s at %s printed a line this check does not read: %s' % (mode, corner, line))
    return measured


def check_clocks(arguments):
    spefs = dict(item.split('=', 1) for item in arguments.spef)
    if sorted(spefs) != sorted(CORNERS):
        raise CannotRun('give --spef CORNER=FILE for each of %s' % ', '.join(CORNERS))
    for corner in CORNERS:
        spefs[corner] = os.path.abspath(need_file(spefs[corner], 'SPEF of the %s corner' % corner))
    arguments.netlist = os.path.abspath(need_file(arguments.netlist, 'netlist'))
    arguments.constraints = os.path.abspath(arguments.constraints)
    for name in MODES + ['scan']:
        need_file(os.path.join(arguments.constraints, name + '.sdc'), 'constraints')
    if arguments.extra_sdc:
        arguments.extra_sdc = os.path.abspath(need_file(arguments.extra_sdc, 'constraints'))
    if shutil.which('sta') is None:
        raise CannotRun('no sta on the path')

    scenes = [(mode, corner) for mode in MODES for corner in CORNERS]
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = {scene: pool.submit(clock_session, arguments, scene[0], scene[1], spefs[scene[1]])
                   for scene in scenes}
        results = {scene: future.result() for scene, future in futures.items()}

    faults = []
    expected = sorted(CLOCK_MAX_INSERTION)

    # SKEW AND INSERTION DELAY
    # Skew is the spread of the late arrival of the rising edge over the register and macro clock pins of
    # a clock, and the insertion delay the latest of them. The fast corner is printed and not judged.
    for mode, corner in scenes:
        measured = results[(mode, corner)]
        report(faults, not measured['unannotated'], '%s at %s: every driver of the clock network has extracted '
               'parasitics%s' % (mode, corner, ': not ' + ', '.join(measured['unannotated'][:5])
                                 if measured['unannotated'] else ''))
        report(faults, not measured['falling'] and not measured['shifted'],
               '%s at %s: every register takes the rising edge of its clock at time zero%s'
               % (mode, corner, ': not ' + ', '.join((measured['falling'] + measured['shifted'])[:5])
                  if measured['falling'] or measured['shifted'] else ''))
        clocks = sorted(set(measured['sinks']) | set(measured['slews']))
        report(faults, clocks == expected, '%s at %s: clocks %s' % (mode, corner, ' '.join(clocks)))
        for clock in expected:
            sinks = measured['sinks'].get(clock, [])
            if not sinks:
                report(faults, False, '%s at %s: %s reaches register or macro clock pins' % (mode, corner, clock))
                continue
            earliest, latest = min(sinks), max(sinks)
            skew = latest[0] - earliest[0]
            text = ('%s in %s at %s: skew %.3f ns from %s to %s, insertion delay %.3f ns, %d register and macro '
                    'clock pins' % (clock, mode, corner, skew, earliest[1], latest[1], latest[0], len(sinks)))
            if corner == JUDGED_CORNER:
                report(faults, skew <= CLOCK_MAX_SKEW and latest[0] <= CLOCK_MAX_INSERTION[clock],
                       text + ', at most %.2f ns and %.2f ns' % (CLOCK_MAX_SKEW, CLOCK_MAX_INSERTION[clock]))
            else:
                note(text + ', not judged at this corner')

    # SLEW
    # Each mode's constraints give the clock-path limit. A mode whose constraints set none is held to the
    # tightest limit that another mode sets on the same clock, since every mode runs the same tree.
    limits = {mode: results[(mode, CORNERS[0])]['limits'] for mode in MODES}
    for mode in MODES:
        for corner in CORNERS:
            if results[(mode, corner)]['limits'] != limits[mode]:
                raise CannotRun('%s reads different slew limits at %s and %s' % (mode, CORNERS[0], corner))
    for mode in MODES:
        mode_limits = {}
        for clock in expected:
            if clock in limits[mode]:
                mode_limits[clock] = limits[mode][clock]
                continue
            others = [(limits[other][clock], other) for other in MODES if clock in limits[other]]
            report(faults, bool(others), '%s: a clock-path slew limit for %s in the constraints of some mode'
                   % (mode, clock))
            if others:
                mode_limits[clock] = min(others)[0]
                note('%s: its constraints set no clock-path slew limit on %s, which is held to %.3f ns from %s'
                     % (mode, clock, min(others)[0], min(others)[1]))
        for corner in CORNERS:
            measured = results[(mode, corner)]
            over, worst = [], None
            for clock, found in sorted(measured['slews'].items()):
                if clock not in mode_limits:
                    continue
                for slew, pin in found:
                    if slew > mode_limits[clock]:
                        over.append((slew, pin, clock))
                    if worst is None or slew - mode_limits[clock] > worst[0] - worst[3]:
                        worst = (slew, pin, clock, mode_limits[clock])
            pins = sum(len(pins) for pins in measured['slews'].values())
            if worst is None:
                slowest = max(((slew, pin, clock) for clock, found in measured['slews'].items() for slew, pin in found),
                              default=(0.0, 'no pin', 'no clock'))
                report(faults, False, '%s at %s: clock slew at %d pins, worst %.3f ns at %s on %s, with no limit'
                       % (mode, corner, pins, *slowest))
                continue
            report(faults, not over, '%s at %s: clock slew at %d pins, worst %.3f ns at %s on %s, limit %.3f ns%s'
                   % (mode, corner, pins, worst[0], worst[1], worst[2], worst[3],
                      '; %d pins over' % len(over) if over else ''))
            for slew, pin, clock in sorted(over, reverse=True)[:10]:
                print('       over %.3f ns at %s on %s' % (slew, pin, clock))
    return faults


# GDS
def kit_layers(path):
    """GDS layer numbers of each layer name in the kit's layer properties."""
    numbers = collections.defaultdict(set)
    for properties in xml.etree.ElementTree.parse(need_file(path, 'layer properties')).getroot().iter('properties'):
        name, source = properties.findtext('name'), properties.findtext('source')
        if not name or not source or '.' not in name:
            continue
        match = re.match(r'(\d+)/(\d+)', source)
        if match:
            numbers[name.split('.')[0]].add(int(match.group(1)))
    return numbers


def kit_rules(names):
    """Values of the kit's DRC rules, from its default rule file and the technology file that overrides it."""
    rules = {}
    for path in (kit_path('libs.tech', 'klayout', 'tech', 'drc', 'rule_decks', 'sg13g2_tech_default.json'),
                 kit_path('libs.tech', 'klayout', 'python', 'sg13g2_pycell_lib', 'sg13g2_tech_mod.json')):
        with open(need_file(path, 'kit rule file')) as text:
            rules.update(json.load(text)['drc_rules'])
    return {name: float(rules[name]) for name in names}


def where(region, dbu, count=3):
    return ', '.join('(%.2f, %.2f)' % (box.center().x * dbu, box.center().y * dbu)
                     for box in [polygon.bbox() for polygon in region.each()][:count])


def check_gds(arguments):
    try:
        import klayout.db as db
    except ImportError as error:
        raise CannotRun('no klayout module in %s: %s' % (sys.executable, error))
    numbers = kit_layers(kit_path('libs.tech', 'klayout', 'tech', 'sg13g2.lyp'))
    wanted = {}
    for name in TOP_LAYERS + ['prBoundary']:
        if len(numbers.get(name, ())) != 1:
            raise CannotRun('the kit layer properties give %s no single layer number' % name)
        wanted[name] = next(iter(numbers[name]))
    top_metal2 = wanted['TopMetal2']
    rules = kit_rules(['TM2_bR', 'TM2_bR_w', 'TM2_bR_cr'])
    with open(need_file(arguments.rules, 'fill rules')) as text:
        bands = json.load(text)['layers']['TopMetal2']['landing_bands']
    west_band, east_band = float(bands['west']), float(bands['east'])
    layout = db.Layout()
    layout.read(need_file(arguments.gds, 'GDS'))
    top = layout.cell(arguments.top)
    if top is None:
        raise CannotRun('no cell %s in %s' % (arguments.top, arguments.gds))
    dbu = layout.dbu
    faults = []

    # DIE, KEEP-OUT AND LANDING BANDS
    if arguments.def_file:
        units, die = read_die(arguments.def_file)
        die = db.DBox(die[0] / units, die[1] / units, die[2] / units, die[3] / units)
        source = 'the DEF die area'
    else:
        die = db.DBox()
        for layer_index in layout.layer_indexes():
            if layout.get_info(layer_index).layer == wanted['prBoundary']:
                die += top.dbbox_per_layer(layer_index)
        if die.empty():
            raise CannotRun('no --def and no prBoundary shape in %s' % arguments.top)
        source = 'the prBoundary of %s' % arguments.top
    keepout = db.DBox(die.right - KEEPOUT_SHARES[0] * die.width(), die.top - KEEPOUT_SHARES[1] * die.height(),
                      die.right, die.top)
    keepout_region = db.Region(keepout.to_itype(dbu))
    band_boxes = {'west': db.DBox(die.left, die.bottom, die.left + west_band, die.top),
                  'east': db.DBox(die.right - east_band, die.bottom, die.right, die.top)}

    # TOPMETAL2 ONLY AS FILL
    drawn = collections.Counter()
    cells = set()
    top_metal2_indexes = []
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        if info.layer != top_metal2:
            continue
        top_metal2_indexes.append(layer_index)
        if info.datatype == FILL_DATATYPE:
            continue
        for cell in layout.each_cell():
            found = cell.shapes(layer_index).size()
            if found:
                drawn['%d/%d' % (info.layer, info.datatype)] += found
                cells.add(cell.name)
    report(faults, not drawn,
           'no TopMetal2 (GDS layer %d) but fill (datatype %d)%s'
           % (top_metal2, FILL_DATATYPE, ': %d shapes, %s, in %s' % (
               sum(drawn.values()), ', '.join('%d on %s' % (count, layer) for layer, count in sorted(drawn.items())),
               ', '.join(sorted(cells)[:5])) if drawn else ''))

    top_metal2_region = db.Region()
    for layer_index in top_metal2_indexes:
        top_metal2_region += db.Region(top.begin_shapes_rec(layer_index))
    top_metal2_region.merge()
    note('TopMetal2 covers %.1f%% of the die in %d polygons'
         % (100.0 * top_metal2_region.area() * dbu * dbu / (die.width() * die.height()), top_metal2_region.count()))

    # TOPMETAL2 OUT OF THE KEEP-OUT AND THE LANDING BANDS
    places = [('keep-out', keepout)] + [(side + ' landing band', box) for side, box in band_boxes.items()]
    inside = []
    for place, box in places:
        found = top_metal2_region & db.Region(box.to_itype(dbu))
        if not found.is_empty():
            inside.append('%d in the %s, such as at %s' % (found.count(), place, where(found, dbu)))
    report(faults, not inside,
           'no TopMetal2 in the keep-out (%.2f %.2f %.2f %.2f um) or the landing bands (west %.2f um, east %.2f um, '
           'from %s)%s' % (keepout.left, keepout.bottom, keepout.right, keepout.top, west_band, east_band, source,
                           ': ' + '; '.join(inside) if inside else ''))

    # TM2.bR
    # Parts wider than the rule's width are found by sizing down and up by half of it; every TopMetal2 shape
    # then keeps the rule's space to them where the two run side by side for more than the rule's length.
    # Shielding is off: a wide part's own edge lies on the edge of the shape that it came from and would
    # otherwise hide the next wide line.
    half = int(round(rules['TM2_bR_w'] / 2 / dbu))
    wide = top_metal2_region.sized(-half).sized(half)
    pairs = top_metal2_region.separation_check(
        wide, int(round(rules['TM2_bR'] / dbu)), False, db.Region.Euclidian, None,
        int(round(rules['TM2_bR_cr'] / dbu)) + 1, None, False).polygons().merged()
    report(faults, pairs.is_empty(),
           'TM2.bR: TopMetal2 keeps %.2f um from every part wider than %.2f um where they run side by side for over '
           '%.2f um (%d wide parts)%s' % (rules['TM2_bR'], rules['TM2_bR_w'], rules['TM2_bR_cr'], wide.count(),
                                         ': %d places, such as at %s' % (pairs.count(), where(pairs, dbu))
                                         if not pairs.is_empty() else ''))

    # NOTHING BELOW TOPMETAL1 IN THE KEEP-OUT
    # The die outline is a marker, not a mask layer.
    allowed = {wanted[name] for name in TOP_LAYERS} | {wanted['prBoundary']}
    intruding = collections.Counter()
    examples = []
    reach = db.DBox()
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        if info.layer in allowed:
            continue
        shapes = top.begin_shapes_rec_overlapping(layer_index, keepout)
        while not shapes.at_end():
            shape = shapes.shape()
            polygon = shape.polygon if not shape.is_text() else None
            overlap = db.Region(polygon.transformed(shapes.trans())) & keepout_region if polygon else db.Region()
            if not overlap.is_empty():
                intruding['%d/%d' % (info.layer, info.datatype)] += 1
                reach += overlap.bbox().to_dtype(dbu)
                if len(examples) < 5:
                    examples.append('%d/%d in %s' % (info.layer, info.datatype, layout.cell(shapes.cell_index()).name))
            shapes.next()
    report(faults, not intruding,
           'no shape below TopMetal1 of %s or its instances overlaps the keep-out (%.2f %.2f %.2f %.2f um, from %s)%s'
           % (arguments.top, keepout.left, keepout.bottom, keepout.right, keepout.top, source,
              ': %s, within %.2f %.2f %.2f %.2f um, such as %s'
              % (', '.join('%d on %s' % (count, layer) for layer, count in sorted(intruding.items())),
                 reach.left, reach.bottom, reach.right, reach.top, ', '.join(examples)) if intruding else ''))

    # EVERY SHAPE INSIDE THE DIE
    # Only the shapes that touch the area around the die are visited, which keeps the walk through the
    # instances short. The die is a rectangle, so a shape lies inside it exactly when its bounding box does.
    names = {number: name for name, found in numbers.items() for number in found}
    die_box = die.to_itype(dbu)
    around = db.Region(top.bbox().enlarged(1, 1)) - db.Region(die_box)
    outline = '(%.2f %.2f %.2f %.2f um, from %s)' % (die.left, die.bottom, die.right, die.top, source)

    def within(box):
        return die_box.contains(box.p1) and die_box.contains(box.p2)

    outside = {}
    layers = 0
    for layer_index in layout.layer_indexes():
        extent = top.bbox_per_layer(layer_index)
        if extent.empty():
            continue
        layers += 1
        if within(extent):
            continue
        count, reach = 0, db.Box()
        shapes = db.RecursiveShapeIterator(layout, top, layer_index, around, False)
        while not shapes.at_end():
            box = shapes.shape().bbox().transformed(shapes.trans())
            if not within(box):
                count += 1
                reach += box
            shapes.next()
        if count:
            info = layout.get_info(layer_index)
            outside[(info.layer, info.datatype)] = (count, reach.to_dtype(dbu))
    for (layer, datatype), (count, reach) in sorted(outside.items()):
        label = '%s %d/%d' % (names[layer], layer, datatype) if layer in names else '%d/%d' % (layer, datatype)
        report(faults, False,
               'every %s shape lies inside the die %s: %d shapes outside, reaching %.3f um west, %.3f um south, '
               '%.3f um east and %.3f um north of it'
               % (label, outline, count, max(0.0, die.left - reach.left), max(0.0, die.bottom - reach.bottom),
                  max(0.0, reach.right - die.right), max(0.0, reach.top - die.top)))
    if not outside:
        report(faults, True, 'every shape of %s and its instances, fill included, lies inside the die %s on all %d '
               'layers' % (arguments.top, outline, layers))
    return faults


def read_die(path):
    """Units and die area from the head of a DEF file, which come before its components."""
    units = die = None
    with open(need_file(path, 'DEF')) as text:
        for line in text:
            match = re.match(r'\s*UNITS DISTANCE MICRONS (\d+) ;', line)
            units = int(match.group(1)) if match else units
            match = re.match(r'\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;', line)
            die = [int(value) for value in match.groups()] if match else die
            if line.startswith('COMPONENTS') or (units and die):
                break
    if not units or not die:
        raise CannotRun('%s has no UNITS or rectangular DIEAREA ahead of its components' % path)
    return units, die


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest='command', required=True)
    cells = commands.add_parser('cells', help='spare cells and decap on the final DEF')
    cells.add_argument('--def', dest='def_file', required=True)
    cells.add_argument('--settings', default=os.path.join(REPOSITORY, 'flow', 'backend_settings.tcl'))
    clocks = commands.add_parser('clocks', help='skew, insertion delay and slew of the clock network')
    clocks.add_argument('--netlist', required=True)
    clocks.add_argument('--spef', action='append', default=[], help='CORNER=FILE, for each corner')
    clocks.add_argument('--top', default='microburst')
    clocks.add_argument('--constraints', default=os.path.join(REPOSITORY, 'constraints'),
                        help='folder with MODE.sdc for each mode and scan.sdc')
    clocks.add_argument('--extra-sdc', help='read after the constraints of every mode')
    clocks.add_argument('--jobs', type=int, default=2)
    clocks.add_argument('--timeout', type=int, default=1800, help='s for each mode and corner')
    gds = commands.add_parser('gds', help='TopMetal2 fill, TM2.bR, the keep-out and the die outline in the final GDS')
    gds.add_argument('--gds', required=True)
    gds.add_argument('--rules', default=os.path.join(REPOSITORY, 'flow', 'fill_rules.json'),
                     help='fill rules with the TopMetal2 landing bands')
    gds.add_argument('--def', dest='def_file', help='takes the die from its DIEAREA; else the top cell\'s prBoundary')
    gds.add_argument('--top', default='microburst')
    arguments = parser.parse_args()

    name = 'layout check (%s)' % arguments.command
    try:
        faults = {'cells': check_cells, 'clocks': check_clocks, 'gds': check_gds}[arguments.command](arguments)
    except (CannotRun, OSError, KeyError, ValueError) as error:
        print('%s: could not run: %s: %s' % (name, type(error).__name__, error))
        return 2
    print('%s: %s' % (name, '%d faults' % len(faults) if faults else 'passed'))
    return 1 if faults else 0


if __name__ == '__main__':
    try:
        sys.exit(main())
    except Exception as error:
        print('layout check: could not run: %s: %s' % (type(error).__name__, error))
        sys.exit(2)
