#!/usr/bin/env python3
"""Spoiled layout copy for the mask comparison"""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as kdb

PHYSICAL = re.compile(r'sg13g2_(fill|decap|antenna)')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('gds', type=Path)
    parser.add_argument('out', type=Path)
    parser.add_argument('--top', default='porlock')
    parser.add_argument('--master', help='move an instance of this master, else the first logic cell')
    parser.add_argument('--dx', type=float, default=0.48, help='shift in um, one placement site by default')
    parser.add_argument('--add-rect', nargs=5, metavar=('LAYER/DATATYPE', 'X1', 'Y1', 'X2', 'Y2'),
                        help='add this rectangle (um) to the top cell instead of moving a cell')
    args = parser.parse_args()

    if not args.gds.is_file():
        print(f'move_cell: FAIL, missing {args.gds}')
        return 1
    layout = kdb.Layout()
    layout.read(str(args.gds))
    top = layout.cell(args.top)
    if top is None:
        print(f'move_cell: FAIL, no cell {args.top} in {args.gds}')
        return 1
    print(f'move_cell: read {args.gds}, {layout.cells()} cells')

    # Add a rectangle where no shape of that layer lies
    if args.add_rect:
        layer, datatype = (int(number) for number in args.add_rect[0].split('/'))
        box = kdb.DBox(*(float(number) for number in args.add_rect[1:])).to_itype(layout.dbu)
        index = layout.layer(layer, datatype)
        touched = kdb.Region(top.begin_shapes_rec_touching(index, box))
        if not touched.is_empty():
            print(f'move_cell: FAIL, {box} touches {touched.count()} shapes of {layer}/{datatype}')
            return 1
        top.shapes(index).insert(box)
        print(f'move_cell: added {box.to_dtype(layout.dbu)} um on {layer}/{datatype}')

    # Move one standard cell instance of the top by dx
    else:
        chosen = None
        for instance in top.each_inst():
            name = instance.cell.name
            if not name.startswith('sg13g2_') or PHYSICAL.match(name) or instance.size() != 1:
                continue
            if args.master is None or name == args.master:
                chosen = instance
                break
        if chosen is None:
            print(f'move_cell: FAIL, no instance of {args.master or "a logic cell"} under {args.top}')
            return 1
        label = chosen.property(1) if chosen.has_prop_id() else 'unnamed'
        before = chosen.dcplx_trans
        chosen.dcplx_trans = kdb.DCplxTrans(args.dx, 0) * before
        print(f'move_cell: moved {chosen.cell.name} {label} from {before} to {chosen.dcplx_trans}')

    # Write the copy
    layout.write(str(args.out))
    print(f'move_cell: wrote {args.out}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
