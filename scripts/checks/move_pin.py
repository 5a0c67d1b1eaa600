#!/usr/bin/env python3
# Copy of a layout with one pin moved

import argparse
import re
import sys
from decimal import Decimal
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_floorplan as floorplan  # noqa: E402


def def_geometry(path):
    """Units, outline and the track steps by direction and layer, from the DEF header."""
    units, die, steps = None, None, {}
    with open(path, errors="replace") as stream:
        for line in stream:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[:1] == ["DIEAREA"]:
                die = tuple(int(value) for value in re.findall(r"-?\d+", line))
            elif words[:1] == ["TRACKS"]:
                steps[(words[1], words[-2])] = int(words[words.index("STEP") + 1])
            elif words[:1] in (["COMPONENTS"], ["PINS"]):
                break
    if units is None or die is None or len(die) != 4 or not steps:
        raise ValueError(f"{path}: no UNITS, rectangular DIEAREA or TRACKS before the pins")
    return units, die, steps


def move_in_def(source, target, name, units, die, steps):
    """Copy the DEF, moving the pin's placement by one track along its edge."""
    lines = source.read_text(errors="replace").splitlines(keepends=True)
    first = next((index for index, line in enumerate(lines) if line.split()[:1] == ["PINS"]), len(lines))
    last = next((index for index in range(first, len(lines)) if lines[index].split() == ["END", "PINS"]), len(lines))
    start = next((index for index in range(first, last) if lines[index].split()[:2] == ["-", name]), None)
    if start is None:
        raise ValueError(f"{source}: no pin {name}")
    end = next(index for index in range(start, len(lines)) if lines[index].rstrip().endswith(";"))
    text = "".join(lines[start:end + 1])
    layers = re.findall(r"\+\s*LAYER\s+(\S+)", text)
    places = list(re.finditer(r"(\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*)(-?\d+)(\s+)(-?\d+)", text))
    if len(places) != 1 or len(set(layers)) != 1:
        raise ValueError(f"{source}: {name} has {len(places)} placements on {sorted(set(layers))}, expected one on one layer")
    place = places[0]
    x, y = int(place[2]), int(place[4])
    side = floorplan.side_of((x, y), die)

    # Step along the edge, by the tracks that run across it
    direction = "X" if side in ("north", "south") else "Y"
    step = steps.get((direction, layers[0]))
    if step is None:
        raise ValueError(f"{source}: no {direction} tracks on {layers[0]}")
    if direction == "X":
        x += step
    else:
        y += step
    moved = text[:place.start()] + f"{place[1]}{x}{place[3]}{y}" + text[place.end():]
    with open(target, "w") as stream:
        stream.writelines(lines[:start])
        stream.write(moved)
        stream.writelines(lines[end + 1:])
    return side, direction, Decimal(step) / units, layers[0]


def move_in_lef(source, target, name, direction, distance):
    """Copy the abstract, moving every port shape of the pin by the same distance."""
    lines = source.read_text(errors="replace").splitlines(keepends=True)
    inside, moved = False, 0
    for index, line in enumerate(lines):
        words = line.split()
        if words[:2] == ["PIN", name]:
            inside = True
        elif inside and words[:2] == ["END", name]:
            break
        elif inside and words[:1] == ["RECT"]:
            values = [Decimal(word) for word in words[1:5]]
            shift = 0 if direction == "X" else 1
            values[shift] += distance
            values[shift + 2] += distance
            indent = line[:len(line) - len(line.lstrip())]
            lines[index] = f"{indent}RECT  {' '.join(format(value.normalize(), 'f') for value in values)} ;\n"
            moved += 1
    if not moved:
        raise ValueError(f"{source}: no shape of pin {name}")
    target.write_text("".join(lines))
    return moved


def main():
    parser = argparse.ArgumentParser(description="Copy a DEF and its abstract with one pin moved by one track along its edge.")
    parser.add_argument("def_file", type=Path)
    parser.add_argument("lef", type=Path)
    parser.add_argument("--pin", required=True, help="signal pin to move")
    parser.add_argument("--out", required=True, type=Path, help="folder of the copies, which keep their file names")
    args = parser.parse_args()

    try:
        units, die, steps = def_geometry(args.def_file)
        args.out.mkdir(parents=True, exist_ok=True)
        side, direction, distance, layer = move_in_def(args.def_file, args.out / args.def_file.name, args.pin, units, die, steps)
        shapes = move_in_lef(args.lef, args.out / args.lef.name, args.pin, direction, distance)
    except (OSError, ValueError, StopIteration) as error:
        print(f"move_pin: FAIL, {error}")
        return 1
    print(f"move_pin: {args.pin} on {layer} at the {side} edge moved by {distance} um in {direction}, "
          f"{shapes} abstract shape(s), copies in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
