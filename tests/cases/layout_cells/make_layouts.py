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
# both groups, too little decap, and a component statement without its orientation.
VARIANTS = ['base', 'spare_share', 'spare_mix', 'spare_reach', 'decap_share', 'unparsed']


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


def write_def(path, variant, mix):
    placed = components(variant, mix)
    with open(path, 'w') as layout:
        layout.write('VERSION 5.8 ;\nDIVIDERCHAR "/" ;\nBUSBITCHARS "[]" ;\nDESIGN microburst ;\n'
                     'UNITS DISTANCE MICRONS 1000 ;\nDIEAREA ( 0 0 ) ( %d %d ) ;\n' % (DIE[0] * 1000, DIE[1] * 1000))
        layout.write('COMPONENTS %d ;\n' % len(placed))
        for index, (name, master, x, y) in enumerate(placed):
            orient = '' if variant == 'unparsed' and index == 0 else ' N'
            layout.write('    - %s %s + PLACED ( %d %d )%s ;\n' % (name, master, round(x * 1000), round(y * 1000), orient))
        layout.write('END COMPONENTS\nEND DESIGN\n')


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
