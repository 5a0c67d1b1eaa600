#!/usr/bin/env python3
# Picture of a metal-only ECO

import argparse
import re
import sys
import time
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

METALS = [8, 19, 10, 29, 30, 49, 50, 66, 67, 125, 126]


def main():
    parser = argparse.ArgumentParser(description="Draw the metal that an ECO changed over the outline, the macros "
                                                 "and the spare cells that it used.")
    parser.add_argument("start", help="GDS before the ECO")
    parser.add_argument("final", help="GDS after the ECO")
    parser.add_argument("top")
    parser.add_argument("--used", required=True, help="names of the spare cells used, one a line")
    parser.add_argument("--def-file", required=True, help="DEF after the ECO, for the places of the spare cells")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1600)
    args = parser.parse_args()

    start = time.time()
    layouts = []
    for path in (args.start, args.final):
        layout = db.Layout()
        layout.read(path)
        if layout.cell(args.top) is None:
            sys.exit(f"eco_picture: {path} has no cell {args.top}")
        layouts.append(layout)
    before, after = layouts
    top_before, top_after = before.cell(args.top), after.cell(args.top)

    # Collect the changed metal, layer by layer, in deep mode, where the cells
    # that both files share cancel without being flattened
    store = db.DeepShapeStore()
    store.threads = 4
    changed = db.Region()
    for number in METALS:
        regions = []
        for layout, top in ((before, top_before), (after, top_after)):
            index = layout.find_layer(number, 0)
            regions.append(db.Region(top.begin_shapes_rec(index), store) if index is not None else db.Region())
        changed += (regions[0] ^ regions[1]).flatten()
    print(f"eco_picture: {changed.count()} changed metal shapes ({time.time() - start:.0f} s)")

    # Macros of the final layout and the spare cells used, from the DEF
    macros = db.Region()
    for instance in top_after.each_inst():
        if instance.cell.name.startswith("RM_"):
            macros.insert(instance.bbox())
    used = set(Path(args.used).read_text().split())
    spares = db.Region()
    text = Path(args.def_file).read_text()
    for name, x, y in re.findall(r"^\s*- (spare_\d+_\d+) \S+ \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", text, re.M):
        if name in used:
            spares.insert(db.Box(int(x) - 4000, int(y) - 4000, int(x) + 8000, int(y) + 8000))
    if not spares.count():
        sys.exit("eco_picture: no spare cell of the list is in the DEF")

    # Draw them into a layout of their own
    picture = db.Layout()
    picture.dbu = after.dbu
    cell = picture.create_cell(args.top)
    die = top_after.bbox()
    layers = {}
    for name, region in (("die", db.Region(die)), ("macros", macros), ("spares", spares), ("metal", changed)):
        layers[name] = picture.layer(len(layers) + 1, 0)
        cell.shapes(layers[name]).insert(region)
    path = Path(args.out).with_suffix(".gds")
    picture.write(str(path))

    view = lay.LayoutView()
    view.load_layout(str(path), True)
    styles = {"die": (0x202020, 0x606060, 0), "macros": (0x505050, 0x909090, 0),
              "spares": (0x00c0ff, 0x00c0ff, 0), "metal": (0xffd000, 0xffd000, 0)}
    view.clear_layers()
    for name, (fill, frame, pattern) in styles.items():
        properties = lay.LayerPropertiesNode()
        properties.source = f"{list(layers).index(name) + 1}/0@1"
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = pattern
        properties.width = 2 if name == "metal" else 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    height = round(args.width * die.height() / die.width())
    view.save_image(args.out, args.width, height)
    path.unlink()
    print(f"picture: {args.out}, {args.width} x {height} pixels, {len(used)} spare cells, {time.time() - start:.0f} s")


if __name__ == "__main__":
    main()
