#!/usr/bin/env python3
# Layout picture

import argparse
import sys
import time

import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser(description="Draw a GDS with the kit's layer colours into a PNG.")
    parser.add_argument("gds")
    parser.add_argument("--layers", required=True, help="layer properties (.lyp) of the kit")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1600)
    args = parser.parse_args()

    # Load and fit the whole hierarchy
    start = time.time()
    view = lay.LayoutView()
    view.load_layout(args.gds, True)
    view.load_layer_props(args.layers)
    view.max_hier()
    view.zoom_fit()

    # Keep the die's aspect ratio
    box = view.cellview(0).cell.dbbox()
    if box.width() <= 0 or box.height() <= 0:
        sys.exit(f"layout_picture: {args.gds} has nothing to draw")
    height = round(args.width * box.height() / box.width())
    view.save_image(args.out, args.width, height)
    print(f"picture: {args.out}, {args.width} x {height} pixels, {time.time() - start:.0f} s")


if __name__ == "__main__":
    main()
