#!/usr/bin/env python3
import argparse
import json
import os

import klayout.db as db

# LAYERS
# GDS numbers of the kit's layer table, typed in for this case only.
BOUNDARY = (189, 0)
ACTIV_FILL = (1, 22)
GATPOLY = (5, 0)
METAL1 = (8, 0)
METAL2 = (10, 0)
METAL3 = (30, 0)
METAL5_FILL = (67, 22)
TOP_METAL1 = (126, 0)
TOP_METAL2 = (134, 0)
TOP_METAL2_FILL = (134, 22)

# The die is 1000 x 700 um, so the keep-out is x 800 to 1000 and y 525 to 700 um. The landing bands are
# those of the fill rules, each wider than 15 um.
DIE = db.DBox(0, 0, 1000, 700)
VARIANTS = ('clean', 'topmetal2', 'landing_band', 'wide_pair', 'keepout', 'outside')


def write(path, variant):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell('microburst')
    probe = layout.create_cell('probe')

    def shape(cell, layer, box):
        cell.shapes(layout.layer(*layer)).insert(db.DBox(*box))

    shape(top, BOUNDARY, (DIE.left, DIE.bottom, DIE.right, DIE.top))
    # Allowed: Metal3 away from the keep-out, Metal1 that only touches its west edge, TopMetal1 over it
    shape(top, METAL3, (100, 100, 200, 110))
    shape(top, METAL1, (790, 600, 800, 610))
    shape(top, TOP_METAL1, (850, 500, 860, 700))
    shape(probe, METAL2, (0, 0, 5, 5))
    top.insert(db.DCellInstArray(probe.cell_index(), db.DTrans(db.DVector(700, 600))))

    # TopMetal2 fill: 5 um squares 3 um apart, and two pairs of wide lines that hold TM2.bR, one 5 um apart
    # over 100 um and one 3 um apart over only 40 um.
    for column in range(20):
        for row in range(20):
            x, y = 200 + 8 * column, 200 + 8 * row
            shape(top, TOP_METAL2_FILL, (x, y, x + 5, y + 5))
    shape(top, TOP_METAL2_FILL, (500, 100, 510, 200))
    shape(top, TOP_METAL2_FILL, (515, 100, 525, 200))
    shape(top, TOP_METAL2_FILL, (600, 100, 610, 140))
    shape(top, TOP_METAL2_FILL, (613, 100, 623, 140))
    # Narrow lines 3 um apart over 100 um, which TM2.bR leaves alone
    shape(top, TOP_METAL2_FILL, (650, 100, 653, 200))
    shape(top, TOP_METAL2_FILL, (656, 100, 659, 200))

    if variant == 'topmetal2':
        shape(top, TOP_METAL2, (100, 300, 130, 400))
    if variant == 'landing_band':
        # One square in each band and one in the keep-out
        shape(top, TOP_METAL2_FILL, (10, 300, 15, 305))
        shape(top, TOP_METAL2_FILL, (990, 300, 995, 305))
        shape(top, TOP_METAL2_FILL, (900, 600, 905, 605))
    if variant == 'wide_pair':
        # Two wide lines 4 um apart over 60 um, and a narrow line 4 um from a wide one over 60 um
        shape(top, TOP_METAL2_FILL, (500, 400, 510, 460))
        shape(top, TOP_METAL2_FILL, (514, 400, 524, 460))
        shape(top, TOP_METAL2_FILL, (600, 400, 610, 460))
        shape(top, TOP_METAL2_FILL, (614, 400, 617, 460))
    if variant == 'keepout':
        # Metal2 through an instance, Metal5 fill, Activ fill and GatPoly of the top cell
        top.insert(db.DCellInstArray(probe.cell_index(), db.DTrans(db.DVector(900, 600))))
        shape(top, METAL5_FILL, (950, 650, 960, 660))
        shape(top, ACTIV_FILL, (820, 540, 825, 545))
        shape(top, GATPOLY, (830, 540, 831, 545))
    if variant == 'outside':
        # Metal2 of an instance 2 um past the east edge, below the keep-out
        top.insert(db.DCellInstArray(probe.cell_index(), db.DTrans(db.DVector(997, 300))))
    layout.write(path)


def main():
    parser = argparse.ArgumentParser(description='Write the small layouts of the GDS check cases.')
    parser.add_argument('--out', required=True)
    parser.add_argument('--rules', required=True, help='fill rules, copied without the TopMetal2 landing bands')
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    for variant in VARIANTS:
        write(os.path.join(arguments.out, variant + '.gds'), variant)
    with open(arguments.rules) as text:
        rules = json.load(text)
    del rules['layers']['TopMetal2']['landing_bands']
    with open(os.path.join(arguments.out, 'no_bands.json'), 'w') as text:
        json.dump(rules, text, indent=2)


if __name__ == '__main__':
    main()
