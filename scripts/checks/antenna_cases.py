#!/usr/bin/env python3
"""Antenna test layouts"""

import argparse
import os
import sys
from pathlib import Path

import klayout.db as kdb

TOP = 'antenna_case'
GATE_CELL = 'sg13g2_inv_1'
DIODE_CELL = 'sg13g2_antennanp'
ACTIV = (1, 0)
GATPOLY = (5, 0)
METAL1 = (8, 0)
VIA1 = (19, 0)
METAL2 = (10, 0)

# Wire on the inverter's input pin A, in database units of 1 nm
WIRE_BOTTOM = 1600
WIRE_TOP = 1800
WIRE_END = 400
LONG_WIRE = 1000000

# Diode pin A spans x 380 to 630 and y 1130 to 2410 in the cell
DIODE_PIN_X = 505
DIODE_BELOW = 5000


def kit_cells():
    root = Path(os.environ.get('PDK_ROOT', '/opt/pdk'))
    return root / 'ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds'


def cell_region(layout, cell, spec):
    return kdb.Region(cell.begin_shapes_rec(layout.layer(*spec)))


def build(kit, wire_length, diode):
    layout = kdb.Layout()
    layout.read(str(kit))
    gate_cell = layout.cell(GATE_CELL)
    diode_cell = layout.cell(DIODE_CELL)
    if gate_cell is None or diode_cell is None:
        raise SystemExit(f'antenna_cases: {kit} lacks {GATE_CELL} or {DIODE_CELL}')
    top = layout.create_cell(TOP)
    metal1 = layout.layer(*METAL1)

    # Place the inverter and draw the wire on its input
    top.insert(kdb.CellInstArray(gate_cell.cell_index(), kdb.Trans(0, 0)))
    wire_start = WIRE_END - wire_length
    top.shapes(metal1).insert(kdb.Box(wire_start, WIRE_BOTTOM, WIRE_END, WIRE_TOP))

    # Join a diode on Metal1 at the far end of the wire
    if diode == 'metal1':
        top.insert(kdb.CellInstArray(diode_cell.cell_index(), kdb.Trans(wire_start - DIODE_PIN_X, 0)))

    # Join a diode below the wire through Via1 and Metal2 alone
    if diode == 'metal2':
        via_x = wire_start + 200
        top.insert(kdb.CellInstArray(diode_cell.cell_index(), kdb.Trans(via_x - DIODE_PIN_X, -DIODE_BELOW)))
        diode_via_y = 1770 - DIODE_BELOW
        top.shapes(layout.layer(*VIA1)).insert(kdb.Box(via_x - 95, WIRE_BOTTOM + 5, via_x + 95, WIRE_TOP - 5))
        top.shapes(layout.layer(*VIA1)).insert(kdb.Box(via_x - 95, diode_via_y - 95, via_x + 95, diode_via_y + 95))
        top.shapes(layout.layer(*METAL2)).insert(kdb.Box(via_x - 100, diode_via_y - 145, via_x + 100, WIRE_TOP + 50))

    # Drop the kit cells that the case does not use
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            layout.prune_cell(cell.cell_index(), -1)
    return layout, top


def gate_ratio(layout, top):
    """Metal1 area joined to the inverter's input over its gate area"""
    gate_cell = layout.cell(GATE_CELL)
    gate = cell_region(layout, gate_cell, GATPOLY) & cell_region(layout, gate_cell, ACTIV)
    wire = kdb.Region(top.shapes(layout.layer(*METAL1)))
    net = (cell_region(layout, top, METAL1).interacting(wire) + wire).merged()
    return net.area() / gate.area(), gate.area() * layout.dbu ** 2


def wire_for_ratio(kit, ratio):
    layout, top = build(kit, LONG_WIRE, None)
    long_ratio, gate_area = gate_ratio(layout, top)
    fixed_area = long_ratio * gate_area - LONG_WIRE * (WIRE_TOP - WIRE_BOTTOM) * layout.dbu ** 2
    length_um = (ratio * gate_area - fixed_area) / ((WIRE_TOP - WIRE_BOTTOM) * layout.dbu)
    return round(length_um / layout.dbu)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('out', type=Path)
    parser.add_argument('--kit-cells', type=Path, default=kit_cells())
    args = parser.parse_args()
    if not args.kit_cells.is_file():
        print(f'antenna_cases: no kit cell library {args.kit_cells}')
        return 1
    args.out.mkdir(parents=True, exist_ok=True)

    cases = [
        ('bare', LONG_WIRE, None),
        ('diode_metal1', LONG_WIRE, 'metal1'),
        ('diode_metal2', LONG_WIRE, 'metal2'),
        ('ratio_210', wire_for_ratio(args.kit_cells, 210.0), None),
        ('ratio_230', wire_for_ratio(args.kit_cells, 230.0), None),
    ]
    lines = []
    for name, wire_length, diode in cases:
        layout, top = build(args.kit_cells, wire_length, diode)
        path = args.out / f'{name}.gds'
        layout.write(str(path))
        ratio, gate_area = gate_ratio(layout, top)
        lines.append(f'{name} {ratio:.3f}')
        print(f'antenna_cases: {path}, {GATE_CELL} with a {wire_length * layout.dbu:.2f} um Metal1 wire, '
              f'diode {diode or "none"}, gate {gate_area:.4f} um2, Metal1 ratio {ratio:.1f}', flush=True)
    (args.out / 'cases.txt').write_text('\n'.join(lines) + '\n')
    return 0


if __name__ == '__main__':
    sys.exit(main())
