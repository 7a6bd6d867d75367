import argparse
import os
from pathlib import Path

import klayout.db as db

MEMORY = 'RM_IHPSG13_2P_256x32_c2_bm_bist'
OUTLINE = (189, 4)
MARGIN = 20.0


def write_case(path, gap, count):
    layout = db.Layout()
    library = Path(os.environ.get('PDK_ROOT', '/opt/pdk')) / 'ihp-sg13g2/libs.ref/sg13g2_sram/gds'
    layout.read(str(library / f'{MEMORY}.gds'))
    memory = layout.cell(MEMORY)
    for cell in list(layout.top_cells()):
        if cell.cell_index() != memory.cell_index():
            layout.delete_cell_rec(cell.cell_index())
    outline = db.Box()
    for shape in memory.shapes(layout.layer(*OUTLINE)).each():
        outline += shape.bbox()
    size = outline.to_dtype(layout.dbu)
    top = layout.create_cell('case')

    # The lower memory faces south and the upper one north, with their outer edges back to back.
    lower = db.DCplxTrans(1, 0, False, MARGIN, MARGIN)
    upper = db.DCplxTrans(1, 0, True, MARGIN, MARGIN + 2 * size.height() + gap)
    for placement in [lower, upper][:count]:
        top.insert(db.DCellInstArray(memory.cell_index(), placement))
    height = MARGIN * 2 + (2 * size.height() + gap if count == 2 else size.height())
    top.shapes(layout.layer(*OUTLINE)).insert(db.DBox(0, 0, size.width() + 2 * MARGIN, height))
    layout.write(str(path))


parser = argparse.ArgumentParser(
    description="the kit's two-port memory twice, back to back, abutted and 2.52 um apart, and once alone")
parser.add_argument('--out', required=True)
args = parser.parse_args()
out = Path(args.out)
out.mkdir(parents=True, exist_ok=True)
write_case(out / 'abutted.gds', 0.0, 2)
write_case(out / 'apart.gds', 2.52, 2)
write_case(out / 'single.gds', 0.0, 1)
print(f'macro gap cases: abutted, apart by 2.52 um and single in {out}')
