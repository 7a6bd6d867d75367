#!/usr/bin/env python3

import argparse
import os
import re
import subprocess
import sys

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHECK = os.path.join(REPOSITORY, 'scripts', 'check_layout.py')
CASES = os.path.join(REPOSITORY, 'tests', 'cases')
SCENES = r'(func|bist|shift) at (slow|fast)'


def run(command, log):
    result = subprocess.run(command, cwd=REPOSITORY, capture_output=True, text=True, timeout=3600)
    with open(log, 'w') as text:
        text.write(result.stdout + result.stderr)
    return result.returncode, result.stdout.splitlines()


def judge(name, code, lines, status, failing=(), allowed=(), message=None):
    """The case holds when the check ends with the status, its FAILED lines are the named ones (pattern and
    count), any others among the allowed patterns, and the could-not-run message, if named, is printed."""
    problems = []
    if code != status:
        problems.append('ended with %d, not %d' % (code, status))
    faults = [line[len('FAILED '):] for line in lines if line.startswith('FAILED ')]
    for pattern, count in failing:
        found = sum(1 for fault in faults if re.match(pattern, fault))
        if found != count:
            problems.append('%d FAILED lines match "%s", not %d' % (found, pattern, count))
    for fault in faults:
        if not any(re.match(pattern, fault) for pattern, count in failing) \
                and not any(re.match(pattern, fault) for pattern in allowed):
            problems.append('unexpected FAILED %s' % fault)
    if message and not any(re.search(message, line) for line in lines):
        problems.append('no line matches "%s"' % message)
    verdict = 'fails as it must' if status else 'passes as it must'
    print('layout case %s: %s' % (name, '; '.join(problems) if problems else verdict))
    return not problems


def main():
    parser = argparse.ArgumentParser(description='Run the layout checks on inputs that each must fail for a named '
                                                 'reason, or pass where the input is sound.')
    parser.add_argument('--out', required=True, help='folder for the generated inputs and the logs')
    parser.add_argument('--netlist', help='final netlist; with --spef, adds a tight clock slew limit on the design')
    parser.add_argument('--spef', action='append', default=[], help='CORNER=FILE, for each corner')
    parser.add_argument('--jobs', type=int, default=2)
    arguments = parser.parse_args()
    out = os.path.abspath(arguments.out)
    os.makedirs(out, exist_ok=True)
    python = sys.executable
    held = []

    def case(name, check_arguments, status, **expected):
        code, lines = run([python, CHECK] + check_arguments, os.path.join(out, name + '.log'))
        held.append(judge(name, code, lines, status, **expected))

    # SPARE CELLS AND DECAP
    cells = os.path.join(out, 'cells')
    subprocess.run([python, os.path.join(CASES, 'layout_cells', 'make_layouts.py'), '--out', cells,
                    '--settings', os.path.join(REPOSITORY, 'flow', 'backend_settings.tcl')], check=True)
    case('cells_base', ['cells', '--def', os.path.join(cells, 'base.def')], 0)
    for variant, reason in (('spare_share', 'spare share'), ('spare_mix', 'spare mix'),
                            ('spare_reach', 'spare reach'), ('decap_share', 'decap share')):
        case('cells_' + variant, ['cells', '--def', os.path.join(cells, variant + '.def')], 1,
             failing=[(reason, 1)])
    case('cells_unparsed', ['cells', '--def', os.path.join(cells, 'unparsed.def')], 2,
         message='could not run: .*unparsed component statement')
    case('cells_spare_used', ['cells', '--def', os.path.join(cells, 'spare_used.def')], 0,
         message=r'^ok     spare share 3\.23%: 17 unused spare cells of 526 instances \(3 used by changes\)')
    case('cells_spare_share_used', ['cells', '--def', os.path.join(cells, 'spare_share_used.def')], 1,
         failing=[(r'spare share 1\.90%: 10 unused spare cells of 526 instances \(10 used by changes\)', 1)])
    case('cells_spare_reach_used', ['cells', '--def', os.path.join(cells, 'spare_reach_used.def')], 1,
         failing=[(r'spare reach: 201 flops, .* still has its flop \(1 of 2 groups\) .*; 102 beyond', 1)])
    case('cells_no_nets', ['cells', '--def', os.path.join(cells, 'no_nets.def')], 2,
         message='could not run: .*has no NETS section')
    case('cells_missing', ['cells', '--def', os.path.join(cells, 'missing.def')], 2,
         message='could not run: .*DEF .* is missing')

    # GDS
    gds = os.path.join(out, 'gds')
    subprocess.run([python, os.path.join(CASES, 'layout_gds', 'make_gds.py'), '--out', gds,
                    '--rules', os.path.join(REPOSITORY, 'flow', 'fill_rules.json')], check=True)
    case('gds_clean', ['gds', '--gds', os.path.join(gds, 'clean.gds')], 0)
    case('gds_topmetal2', ['gds', '--gds', os.path.join(gds, 'topmetal2.gds')], 1,
         failing=[(r'no TopMetal2 .* but fill .*: 1 shapes, 1 on 134/0,', 1)])
    case('gds_landing_band', ['gds', '--gds', os.path.join(gds, 'landing_band.gds')], 1,
         failing=[(r'no TopMetal2 in the keep-out .*: 1 in the keep-out, .*; 1 in the west landing band, .*; '
                   r'1 in the east landing band,', 1)])
    case('gds_wide_pair', ['gds', '--gds', os.path.join(gds, 'wide_pair.gds')], 1,
         failing=[(r'TM2\.bR: .*: 2 places,', 1)])
    case('gds_keepout', ['gds', '--gds', os.path.join(gds, 'keepout.gds')], 1,
         failing=[(r'no shape below TopMetal1 .*: 1 on 1/22, 1 on 10/0, 1 on 5/0, 1 on 67/22,', 1)])
    case('gds_outside', ['gds', '--gds', os.path.join(gds, 'outside.gds')], 1,
         failing=[(r'every Metal2 10/0 shape lies inside the die .*: 1 shapes outside, reaching 0\.000 um west, '
                   r'0\.000 um south, 2\.000 um east and 0\.000 um north', 1)])
    case('gds_no_bands', ['gds', '--gds', os.path.join(gds, 'clean.gds'), '--rules', os.path.join(gds, 'no_bands.json')],
         2, message="could not run: KeyError: 'landing_bands'")
    case('gds_missing', ['gds', '--gds', os.path.join(gds, 'missing.gds')], 2,
         message='could not run: .*GDS .* is missing')

    # CLOCK NETWORK
    constraints = os.path.join(CASES, 'layout_clock_tree')
    for variant in ('balanced', 'skew', 'slew'):
        subprocess.run([python, os.path.join(constraints, 'make_case.py'), '--variant', variant,
                        '--out', os.path.join(out, 'clock_' + variant)], check=True)

    def clocks(variant, netlist=None, spef=None):
        folder = os.path.join(out, 'clock_' + variant)
        netlist = netlist or os.path.join(folder, 'netlist.v')
        spef = spef or os.path.join(folder, 'parasitics.spef')
        return ['clocks', '--netlist', netlist, '--spef', 'slow=' + spef, '--spef', 'fast=' + spef, '--top', 'clock_case',
                '--constraints', constraints, '--jobs', str(arguments.jobs)]

    case('clock_balanced', clocks('balanced'), 0)
    case('clock_skew', clocks('skew'), 1,
         failing=[(r'clk in %s: skew' % SCENES.replace('(slow|fast)', 'slow'), 3),
                  (r'ring_clk in %s: skew' % SCENES.replace('(slow|fast)', 'slow'), 3)])
    case('clock_slew', clocks('slew'), 1, failing=[(SCENES + ': clock slew', 6)])
    case('clock_missing_spef', clocks('balanced', spef=os.path.join(out, 'clock_balanced', 'missing.spef')), 2,
         message='could not run: .*SPEF of the slow corner .* is missing')
    broken = os.path.join(out, 'clock_balanced', 'unknown_cell.v')
    with open(os.path.join(out, 'clock_balanced', 'netlist.v')) as netlist, open(broken, 'w') as copy:
        copy.write(netlist.read().replace('sg13g2_tiehi ', 'sg13g2_tiehigh ', 1))
    case('clock_unknown_cell', clocks('balanced', netlist=broken), 2, message='could not run: .*sg13g2_tiehigh not found')

    # TIGHT CLOCK SLEW LIMIT ON THE DESIGN
    if arguments.netlist:
        design = ['clocks', '--netlist', arguments.netlist, '--jobs', str(arguments.jobs),
                  '--extra-sdc', os.path.join(CASES, 'layout_clock_slew', 'tight_limit.sdc')]
        for item in arguments.spef:
            design += ['--spef', item]
        case('clock_design_tight_slew', design, 1, failing=[(SCENES + ': clock slew .*pins over', 6)],
             allowed=[r'(clk|ring_clk) in %s: skew' % SCENES])

    print('layout cases: %d of %d as they must be' % (sum(held), len(held)))
    return 0 if all(held) else 1


if __name__ == '__main__':
    try:
        sys.exit(main())
    except Exception as error:
        print('layout cases: could not run: %s: %s' % (type(error).__name__, error))
        sys.exit(2)
