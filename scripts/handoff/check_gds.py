#!/usr/bin/env python3
"""Macro layouts inside the block's GDS"""

import argparse
import sys
from pathlib import Path

import klayout.db as kdb


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('gds', type=Path)
    parser.add_argument('--top', required=True)
    parser.add_argument('--macros', nargs='+', required=True, help='master names that must carry their own layout')
    args = parser.parse_args()

    if not args.gds.is_file():
        print(f'check_gds: FAIL, missing {args.gds}')
        return 1
    layout = kdb.Layout()
    layout.read(str(args.gds))
    faults = []
    tops = [cell.name for cell in layout.top_cells()]
    print(f'check_gds: {args.gds.name}, top cells {tops}, {layout.cells()} cells, {layout.dbu} um a unit')
    if tops != [args.top]:
        faults.append(f'top cells {tops}, expected {args.top}')
    top = layout.cell(args.top)

    # Count each macro's placements and the shapes of its own layout tree
    placements = {}
    if top is not None:
        for instance in top.each_inst():
            index = instance.cell_index
            placements[index] = placements.get(index, 0) + instance.size()
    for name in args.macros:
        cell = layout.cell(name)
        if cell is None:
            faults.append(f'{name} is not in the file')
            continue
        shapes = 0
        for index in [cell.cell_index()] + list(cell.called_cells()):
            for layer in layout.layer_indexes():
                shapes += layout.cell(index).shapes(layer).size()
        placed = placements.get(cell.cell_index(), 0)
        print(f'check_gds: {name}: {placed} placed, {shapes} shapes, {len(list(cell.called_cells()))} cells below')
        if not shapes:
            faults.append(f'{name} is an empty reference')
        if not placed:
            faults.append(f'{name} is not placed under {args.top}')

    for fault in faults:
        print(f'check_gds: {fault}')
    print(f'check_gds: {"FAIL" if faults else "PASS"}, {len(faults)} faults')
    return 1 if faults else 0


if __name__ == '__main__':
    sys.exit(main())
