#!/usr/bin/env python3
# Power sources of the supply taps

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(
        description="Print the sign-off power sources, one point at the centre of each supply pin of a DEF")
    parser.add_argument("def_file", help="a placed DEF with its supply pins")
    args = parser.parse_args()

    text = Path(args.def_file).read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+) ;", text)
    section = re.search(r"\nPINS \d+ ;(.*?)\nEND PINS", text, re.S)
    if not units or not section:
        sys.exit(f"power_sources: no units or PINS section in {args.def_file}")
    scale = int(units[1])

    # Read the ports of each supply pin
    lines = []
    for net in ("VDD", "VSS"):
        entry = re.search(rf"\n\s*- {net} \+ NET {net} \+ SPECIAL(.*?);", section[1], re.S)
        if not entry:
            sys.exit(f"power_sources: no {net} pin in {args.def_file}")
        ports = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ \w+ \( (-?\d+) (-?\d+) \)",
                           entry[1])
        if not ports:
            sys.exit(f"power_sources: the {net} pin has no ports")
        points = sorted((layer, (int(x) + (int(x0) + int(x1)) / 2) / scale, (int(y) + (int(y0) + int(y1)) / 2) / scale)
                        for layer, x0, y0, x1, y1, x, y in ports)
        points.sort(key=lambda point: (point[2], point[1]))
        words = [f'["{layer}", {x:g}, {y:g}]' for layer, x, y in points]
        lines.append(f"sources.{net} = [{', '.join(words)}]")
        print(f"power_sources: {net} has {len(points)} taps", file=sys.stderr)
    print("\n".join(lines))


if __name__ == "__main__":
    main()
