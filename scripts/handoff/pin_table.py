#!/usr/bin/env python3
# Pin table of the routed block

import argparse
import hashlib
import re
import sys
from pathlib import Path

EDGES = ("West", "East", "South", "North")
DIRECTIONS = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout", "FEEDTHRU": "feedthrough"}
SUPPLY_USES = ("POWER", "GROUND")
ORIENTS = {"N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "E": (0, 1, -1, 0), "W": (0, -1, 1, 0),
           "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FE": (0, 1, 1, 0), "FW": (0, -1, -1, 0)}
TOKEN = re.compile(r"\(|\)|;|[^\s();]+")


class Unparsed(Exception):
    pass


def log(message):
    print(f"pin_table: {message}", flush=True)


# DEF reading

def read_sections(path):
    """Units, die area and the statements of the PINS section."""
    units = None
    die_text = None
    pins_text = None
    pins_count = None
    collecting = None
    with open(path, errors="replace") as lines:
        for line in lines:
            line = line.split("#", 1)[0]
            words = line.split()
            if collecting is not None:
                if words[:2] == ["END", "PINS"]:
                    pins_text = "".join(collecting)
                    break
                collecting.append(line)
                continue
            if not words:
                continue
            if words[0] == "UNITS":
                found = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", line)
                if not found:
                    raise Unparsed(f"UNITS line not understood: {line.strip()}")
                units = int(found[1])
            elif words[0] == "DIEAREA":
                die_text = line
                while ";" not in die_text:
                    die_text += next(lines, ";")
            elif words[0] == "PINS":
                found = re.match(r"\s*PINS\s+(\d+)\s*;\s*$", line)
                if not found:
                    raise Unparsed(f"PINS line not understood: {line.strip()}")
                pins_count = int(found[1])
                collecting = []

    if units is None:
        raise Unparsed("no UNITS DISTANCE MICRONS line")
    if die_text is None:
        raise Unparsed("no DIEAREA")
    if pins_count is None:
        raise Unparsed("no PINS section")
    if pins_text is None:
        raise Unparsed("the PINS section has no END PINS")
    return units, read_die(die_text), pins_count, pins_text


def read_die(text):
    numbers = [int(value) for value in re.findall(r"-?\d+", text)]
    if len(numbers) != 4:
        raise Unparsed(f"DIEAREA is not a rectangle of two points: {text.strip()}")
    x1, y1, x2, y2 = numbers
    return min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)


def points_of(tokens, start, name):
    """Coordinate pairs in parentheses from tokens[start], with * for a repeated value."""
    points = []
    index = start
    while index < len(tokens) and tokens[index] == "(":
        if index + 3 >= len(tokens) or tokens[index + 3] != ")":
            raise Unparsed(f"pin {name}: unclosed point")
        pair = []
        for position, value in enumerate(tokens[index + 1:index + 3]):
            if value == "*" and points:
                pair.append(points[-1][position])
            elif re.fullmatch(r"-?\d+", value):
                pair.append(int(value))
            else:
                raise Unparsed(f"pin {name}: coordinate {value} not understood")
        points.append(tuple(pair))
        index += 4
    return points, index


def read_shape(words, name):
    """Layer and corner points of one LAYER or POLYGON group."""
    if len(words) < 2 or words[1] == "(":
        raise Unparsed(f"pin {name}: {words[0]} without a layer name")
    layer = words[1]
    index = 2
    while index < len(words) and words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
        index += 2
    points, index = points_of(words, index, name)
    wanted = 2 if words[0] == "LAYER" else 3
    if len(points) < wanted or index != len(words):
        raise Unparsed(f"pin {name}: {' '.join(words)} not understood")
    return layer, points


def read_pin(tokens):
    """One PINS statement as a pin with its ports, each with shapes and a placement."""
    if len(tokens) < 2 or tokens[0] != "-":
        raise Unparsed(f"statement does not start with '- name': {' '.join(tokens[:6])}")
    name = tokens[1].replace("\\", "")
    pin = {"name": name, "direction": None, "use": "SIGNAL", "special": False, "ports": []}
    port = None

    groups = []
    for token in tokens[2:]:
        if token == "+":
            groups.append([])
        elif not groups:
            raise Unparsed(f"pin {name}: {token} before the first +")
        else:
            groups[-1].append(token)

    for words in groups:
        if not words:
            raise Unparsed(f"pin {name}: empty + group")
        keyword = words[0]
        if keyword == "NET" and len(words) == 2:
            pin["net"] = words[1]
        elif keyword == "SPECIAL" and len(words) == 1:
            pin["special"] = True
        elif keyword == "DIRECTION" and len(words) == 2 and words[1] in DIRECTIONS:
            pin["direction"] = DIRECTIONS[words[1]]
        elif keyword == "USE" and len(words) == 2:
            pin["use"] = words[1]
        elif keyword in ("NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY") or keyword.startswith("ANTENNA"):
            continue
        elif keyword == "PORT" and len(words) == 1:
            port = {"shapes": [], "place": None}
            pin["ports"].append(port)
        elif keyword in ("LAYER", "POLYGON"):
            if port is None:
                port = {"shapes": [], "place": None}
                pin["ports"].append(port)
            port["shapes"].append(read_shape(words, name))
        elif keyword == "VIA":
            raise Unparsed(f"pin {name}: via shape {' '.join(words[1:2])}, which this table does not read")
        elif keyword in ("PLACED", "FIXED", "COVER"):
            points, index = points_of(words, 1, name)
            if len(points) != 1 or index != len(words) - 1 or words[-1] not in ORIENTS:
                raise Unparsed(f"pin {name}: {' '.join(words)} not understood")
            if port is None:
                port = {"shapes": [], "place": None}
                pin["ports"].append(port)
            port["place"] = (points[0], words[-1])
        else:
            raise Unparsed(f"pin {name}: + {' '.join(words)} not understood")
    return pin


def read_pins(text, stated):
    tokens = TOKEN.findall(text)
    statements = []
    current = []
    for token in tokens:
        if token == ";":
            statements.append(current)
            current = []
        else:
            current.append(token)
    if current:
        raise Unparsed(f"PINS section ends without ';' after: {' '.join(current[:6])}")
    pins = [read_pin(statement) for statement in statements]
    if len(pins) != stated:
        raise Unparsed(f"PINS states {stated} pins, the section holds {len(pins)}")
    return pins


# Geometry

def place_shape(points, place):
    """Bounding box of a shape in die coordinates."""
    (x, y), orient = place
    a, b, c, d = ORIENTS[orient]
    moved = [(x + a * px + b * py, y + c * px + d * py) for px, py in points]
    xs = [point[0] for point in moved]
    ys = [point[1] for point in moved]
    return min(xs), min(ys), max(xs), max(ys)


def edges_of(box, die):
    left, bottom, right, top = box
    touched = []
    if left == die[0]:
        touched.append("West")
    if right == die[2]:
        touched.append("East")
    if bottom == die[1]:
        touched.append("South")
    if top == die[3]:
        touched.append("North")
    return touched


def rows_of(pins, die, units, barred):
    """One row per pin shape, and the problems found."""
    rows = []
    problems = []
    for pin in pins:
        name = pin["name"]
        supply = pin["use"] in SUPPLY_USES
        shapes = [(shape, port["place"]) for port in pin["ports"] for shape in port["shapes"]]
        if not shapes:
            problems.append(f"pin {name} has no shape on a layer")
            continue
        if pin["direction"] is None:
            problems.append(f"pin {name} has no direction")
        for (layer, points), place in shapes:
            if place is None:
                problems.append(f"pin {name} on {layer} is not placed")
                continue
            if layer in barred:
                kind = "supply" if supply else "signal"
                problems.append(f"{kind} pin {name} is on {layer}, which belongs to the chip grid")
            box = place_shape(points, place)
            if box[0] < die[0] or box[1] < die[1] or box[2] > die[2] or box[3] > die[3]:
                problems.append(f"pin {name} on {layer} reaches outside the die")
                continue
            touched = edges_of(box, die)
            if not touched:
                problems.append(f"pin {name} on {layer} at ({box[0] / units:.3f}, {box[1] / units:.3f}) is off every edge")
                continue
            if len(touched) > 1:
                problems.append(f"pin {name} on {layer} touches the {' and '.join(touched)} edges")
                continue
            edge = touched[0]
            if edge in ("West", "East"):
                centre = (box[1] + box[3]) / 2 - die[1]
                width = box[3] - box[1]
            else:
                centre = (box[0] + box[2]) / 2 - die[0]
                width = box[2] - box[0]
            rows.append({"name": name, "direction": pin["direction"], "edge": edge, "layer": layer,
                         "centre": centre / units, "width": width / units, "supply": supply})
    return rows, problems


# Table writing

def microns(value):
    text = f"{value:.3f}"
    return text[:-1] if text.endswith("0") else text


def list_table(title, header, body, widths):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", f"   :widths: {' '.join(str(w) for w in widths)}", ""]
    for cells in [header] + body:
        lines.append(f"   * - {cells[0]}")
        lines.extend(f"     - {cell}".rstrip() for cell in cells[1:])
    lines.append("")
    return lines


def write_table(path, rows, run, def_path, digest):
    lines = [
        f".. Generated by scripts/handoff/pin_table.py from the routed DEF of run {run}.",
        f"   {Path(def_path).name}, SHA-256 {digest}.",
        "   Run the script again rather than edit this file.",
        "",
    ]

    # Summarize each edge
    summary = []
    for edge in EDGES:
        on_edge = [row for row in rows if row["edge"] == edge]
        if not on_edge:
            summary.append([edge, "0", "", "", ""])
            continue
        signals = [row for row in on_edge if not row["supply"]]
        supplies = [row for row in on_edge if row["supply"]]
        layers = ", ".join(sorted({row["layer"] for row in on_edge}))
        span = [row["centre"] for row in signals]
        summary.append([edge, str(len(signals)), str(len(supplies)), layers,
                        f"{microns(min(span))} to {microns(max(span))}" if span else ""])
    lines += list_table(f"Pins by edge, run {run}",
                        ["Edge", "Signal pins", "Supply pins", "Layers", "Signal pin centres (um)"],
                        summary, (10, 10, 10, 20, 20))

    # List every pin shape by edge
    for edge in EDGES:
        on_edge = sorted((row for row in rows if row["edge"] == edge), key=lambda row: (row["centre"], row["name"]))
        if not on_edge:
            continue
        axis = "y" if edge in ("West", "East") else "x"
        body = [[f"``{row['name']}``", row["direction"], edge, row["layer"], microns(row["centre"]), microns(row["width"])]
                for row in on_edge]
        lines += list_table(f"{edge} edge, run {run}",
                            ["Pin", "Direction", "Edge", "Layer", f"Centre {axis} (um)", "Width (um)"],
                            body, (30, 10, 10, 14, 14, 12))

    Path(path).parent.mkdir(parents=True, exist_ok=True)
    Path(path).write_text("\n".join(lines).rstrip("\n") + "\n")


def main():
    parser = argparse.ArgumentParser(description="Write the pin table of a routed DEF as reStructuredText.")
    parser.add_argument("def_file", help="routed DEF, such as build/porlock/eco/porlock.def")
    parser.add_argument("--run", required=True, help="run that wrote the DEF, named in the table, such as r06")
    parser.add_argument("--out", required=True, help="reStructuredText file to write")
    parser.add_argument("--barred-layers", nargs="+", default=["TopMetal2"],
                        help="layers that no pin of the block may use (default: TopMetal2)")
    args = parser.parse_args()

    source = Path(args.def_file)
    if not source.is_file():
        log(f"FAIL: no DEF at {source}")
        return 1

    log(f"reading {source}")
    try:
        units, die, stated, text = read_sections(source)
        pins = read_pins(text, stated)
    except Unparsed as problem:
        log(f"FAIL: PINS section of {source} not parsed: {problem}")
        return 1
    log(f"{len(pins)} pins, die {microns((die[2] - die[0]) / units)} x {microns((die[3] - die[1]) / units)} um")

    rows, problems = rows_of(pins, die, units, set(args.barred_layers))
    for problem in problems:
        log(f"FAIL: {problem}")
    if problems:
        noun = "problem" if len(problems) == 1 else "problems"
        log(f"FAIL: {len(problems)} {noun}, {args.out} not written")
        return 1

    counts = ", ".join(f"{edge.lower()} {sum(row['edge'] == edge for row in rows)}" for edge in EDGES)
    log(f"{len(rows)} pin shapes: {counts}")
    digest = hashlib.sha256(source.read_bytes()).hexdigest()
    write_table(args.out, rows, args.run, source, digest)
    log(f"wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
