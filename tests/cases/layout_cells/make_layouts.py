#!/usr/bin/env python3
import argparse
import os
import re

# BASE LAYOUT
# A 600 x 400 um die with a field of flops and gates, two spare groups of the flow's mix with their tie
# cells, a row of decap and filler cells. It passes every cell check: 20 spare cells of 526 instances, and
# the 400 filler and 80 decap cells, which do not count, would take the share below 2% if they did.
DIE = (600.0, 400.0)
FLOP = 'sg13g2_sdfrbpq_1'
GATE = 'sg13g2_nand2_1'
GROUP_SITES = [(150.0, 200.0), (450.0, 200.0)]
FLOP_COLUMNS, FLOP_ROWS = 20, 10
GATES = 300
DECAPS = 80
FILLERS = 400

# VARIANTS
# Each breaks one target: too many gates for the spares, one group with another cell, one flop far from
# both groups, too little decap, and a component statement without its orientation. The used variants
# wire spare outputs to gates of the field. Three gates of group 0 leave the checks passing. The nine
# gates of group 0 and one of group 1 leave 10 unused spare cells of 526 instances (1.90%). The flop of
# group 0 leaves the flops on its side out of reach of group 1. The last variant has no NETS section.
VARIANTS = ['base', 'spare_share', 'spare_mix', 'spare_reach', 'decap_share', 'unparsed',
            'spare_used', 'spare_share_used', 'spare_reach_used', 'no_nets']
SPARE_FLOP = 'sg13g2_dfrbpq_1'
OUTPUTS = {'sg13g2_mux2_1': 'X', 'sg13g2_xor2_1': 'X', 'sg13g2_buf_2': 'X', 'sg13g2_dfrbpq_1': 'Q'}


def read_mix(path):
    with open(path) as text:
        return re.search(r'^set spare_mix \{([^}]*)\}', text.read(), re.M).group(1).split()


def components(variant, mix):
    """Name, master and lower left corner in um of every component."""
    placed = []
    for row in range(FLOP_ROWS):
        for column in range(FLOP_COLUMNS):
            placed.append(('flop_%d_%d' % (row, column), FLOP, 60.0 + 24.0 * column, 120.0 + 17.01 * row))
    gates = GATES + (800 if variant == 'spare_share' else 0)
    for index in range(gates):
        placed.append(('gate_%d' % index, GATE, 40.0 + 1.92 * (index % 250), 300.0 + 3.78 * (index // 250)))
    for group, (x, y) in enumerate(GROUP_SITES):
        members = ['spare_tie_low_%d_0' % group, 'spare_tie_low_%d_1' % group, 'spare_tie_high_%d' % group]
        masters = ['sg13g2_tielo', 'sg13g2_tielo', 'sg13g2_tiehi']
        for index, master in enumerate(mix):
            members.append('spare_%d_%d' % (group, index))
            masters.append('sg13g2_inv_4' if variant == 'spare_mix' and group == 1 and master.startswith('sg13g2_inv')
                           else master)
        for offset, (name, master) in enumerate(zip(members, masters)):
            placed.append((name, master, x - 30.0 + 6.0 * offset, y))
    for index in range(DECAPS if variant != 'decap_share' else 30):
        placed.append(('decap_%d' % index, 'sg13g2_decap_8', 40.0 + 3.36 * index, 60.0))
    for index in range(FILLERS):
        placed.append(('FILLER_%d' % index, 'sg13g2_fill_8', 40.0 + 3.84 * (index % 100), 20.0 + 3.78 * (index // 100)))
    if variant == 'spare_reach':
        placed = [item if item[0] != 'flop_9_19' else ('flop_9_19', FLOP, 570.0, 390.0) for item in placed]
    return placed


def used(variant, mix):
    """Group and index of each spare cell that the variant uses."""
    gates = [index for index, master in enumerate(mix) if master != SPARE_FLOP]
    return {'spare_used': [(0, index) for index in gates[:3]],
            'spare_share_used': [(0, index) for index in gates] + [(1, gates[0])],
            'spare_reach_used': [(0, mix.index(SPARE_FLOP))]}.get(variant, [])


def nets(variant, mix):
    """Tie nets on the spare flops' inputs, and a net from each used spare output to a gate."""
    statements = []
    for group in range(len(GROUP_SITES)):
        flop = 'spare_%d_%d' % (group, mix.index(SPARE_FLOP))
        statements.append('spare_tie_high_%d_net ( spare_tie_high_%d L_HI ) ( %s D ) ( %s RESET_B )'
                          % (group, group, flop, flop))
    for number, (group, index) in enumerate(used(variant, mix)):
        statements.append('change_%d ( spare_%d_%d %s ) ( gate_%d A )'
                          % (number, group, index, OUTPUTS.get(mix[index], 'Y'), number))
    return statements


def write_def(path, variant, mix):
    placed = components(variant, mix)
    with open(path, 'w') as layout:
        layout.write('VERSION 5.8 ;\nDIVIDERCHAR "/" ;\nBUSBITCHARS "[]" ;\nDESIGN microburst ;\n'
                     'UNITS DISTANCE MICRONS 1000 ;\nDIEAREA ( 0 0 ) ( %d %d ) ;\n' % (DIE[0] * 1000, DIE[1] * 1000))
        layout.write('COMPONENTS %d ;\n' % len(placed))
        for index, (name, master, x, y) in enumerate(placed):
            orient = '' if variant == 'unparsed' and index == 0 else ' N'
            layout.write('    - %s %s + PLACED ( %d %d )%s ;\n' % (name, master, round(x * 1000), round(y * 1000), orient))
        layout.write('END COMPONENTS\n')
        if variant != 'no_nets':
            statements = nets(variant, mix)
            layout.write('NETS %d ;\n' % len(statements))
            for statement in statements:
                layout.write('    - %s + USE SIGNAL ;\n' % statement)
            layout.write('END NETS\n')
        layout.write('END DESIGN\n')


def main():
    parser = argparse.ArgumentParser(description='Write the small layouts of the cell check cases.')
    parser.add_argument('--settings', required=True, help='the flow settings that hold spare_mix')
    parser.add_argument('--out', required=True)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    mix = read_mix(arguments.settings)
    for variant in VARIANTS:
        write_def(os.path.join(arguments.out, variant + '.def'), variant, mix)


if __name__ == '__main__':
    main()
