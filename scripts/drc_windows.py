#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# drc_windows.py  Windows of the die that the sign-off command's DRC draws
# -----------------------------------------------------------------------------
# Usage: $PYTHON_EXE scripts/drc_windows.py NX NY DRC_FOLDER...
#
# Each DRC folder of a sign-off run holds one GDS a window. A window's place
# is taken as the grid cell (NX by NY over the die's outline, layer 235/0)
# of the centre of its well layer's extent (1/0). The script prints, for
# each folder in turn, how many windows it holds, how many of them no
# earlier folder held, and the running total of distinct windows. Windows
# that lie near a cell edge can fall into a neighbour, so the count is an
# estimate. A folder with no window, or a window without outline or well,
# fails the run.

import glob
import sys

import klayout.db as db


def place(path, nx, ny):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    outline = layout.find_layer(235, 0)
    well = layout.find_layer(1, 0)
    if outline is None or well is None:
        raise ValueError(f'{path}: no outline or well layer')
    die = top.dbbox_per_layer(outline)
    box = top.dbbox_per_layer(well)
    if die.empty() or box.empty():
        raise ValueError(f'{path}: empty outline or well')
    x = (box.left + box.right) / 2 - die.left
    y = (box.bottom + box.top) / 2 - die.bottom
    return int(x / (die.width() / nx)), int(y / (die.height() / ny))


def main(argv):
    if len(argv) < 3:
        print('usage: drc_windows.py NX NY DRC_FOLDER...')
        return 2
    nx, ny = int(argv[0]), int(argv[1])
    seen = set()
    for folder in argv[2:]:
        files = sorted(glob.glob(f'{folder}/window*.gds'))
        if not files:
            print(f'FAIL  {folder}: no window')
            return 1
        try:
            cells = {place(path, nx, ny) for path in files}
        except (ValueError, RuntimeError) as error:
            print(f'FAIL  {error}')
            return 1
        new = len(cells - seen)
        seen |= cells
        print(f'{folder}: {len(files)} windows, {len(cells)} places, '
              f'{new} new, {len(seen)} of {nx * ny} in all')
    return 0


if __name__ == '__main__':
    sys.exit(main(sys.argv[1:]))
