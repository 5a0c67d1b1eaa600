#!/usr/bin/env python3
# Spare cell pin access check

import argparse
import math
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
ROUTED_DEF = ROOT / "build" / "porlock-135" / "eco" / "porlock.def"

# Spare gates, flops and lockup latches, not their tie cells
SPARE = re.compile(r"spare_(\d+)_(\d+|lockup)$")

PIN_LAYER = "Metal1"
CUT_LAYER = "Via1"
LANDING_LAYER = "Metal2"
LAYERS = (PIN_LAYER, CUT_LAYER, LANDING_LAYER)

# Wider than a landing with its stub and the widest spacing of the table
MARGIN_UM = 2.0
BIN_UM = 20.0


def default_lefs():
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2" / "lef"
    return [platform / "sg13g2_tech.lef", platform / "sg13g2_stdcell.lef"]


def macro_lefs(names):
    sram = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "lef"
    return [sram / f"{name}.lef" for name in sorted(names) if (sram / f"{name}.lef").is_file()]


# Geometry

def gap(one, other):
    """Edge distance and parallel run length of two rectangles."""
    dx = max(other[0] - one[2], one[0] - other[2], 0)
    dy = max(other[1] - one[3], one[1] - other[3], 0)
    if dx and dy:
        return math.hypot(dx, dy), 0
    if dx:
        return dx, min(one[3], other[3]) - max(one[1], other[1])
    return dy, min(one[2], other[2]) - max(one[0], other[0])


def touches(one, other):
    return one[0] <= other[2] and other[0] <= one[2] and one[1] <= other[3] and other[1] <= one[3]


def overlaps(one, other):
    return one[0] < other[2] and other[0] < one[2] and one[1] < other[3] and other[1] < one[3]


def shifted(box, x, y):
    return (box[0] + x, box[1] + y, box[2] + x, box[3] + y)


def covered(box, pieces):
    """True when the union of pieces covers box."""
    left = [box]
    for px0, py0, px1, py1 in pieces:
        rest = []
        for x0, y0, x1, y1 in left:
            if px0 >= x1 or px1 <= x0 or py0 >= y1 or py1 <= y0:
                rest.append((x0, y0, x1, y1))
                continue
            if y0 < py0:
                rest.append((x0, y0, x1, py0))
            if py1 < y1:
                rest.append((x0, py1, x1, y1))
            low, high = max(y0, py0), min(y1, py1)
            if x0 < px0:
                rest.append((x0, low, px0, high))
            if px1 < x1:
                rest.append((px1, low, x1, high))
        left = rest
        if not left:
            return True
    return False


def placed_box(box, orient, size, at):
    """A rectangle of a master, placed at a DEF location and orientation."""
    x0, y0, x1, y1 = box
    width, height = size
    corners = {
        "N": (x0, y0, x1, y1),
        "S": (width - x1, height - y1, width - x0, height - y0),
        "FN": (width - x1, y0, width - x0, y1),
        "FS": (x0, height - y1, x1, height - y0),
        "W": (height - y1, x0, height - y0, x1),
        "E": (y0, width - x1, y1, width - x0),
        "FW": (y0, x0, y1, x1),
        "FE": (height - y1, width - x1, height - y0, width - x0),
    }
    if orient not in corners:
        raise ValueError(f"unknown orientation {orient}")
    return shifted(corners[orient], *at)


def normal(numbers):
    x0, y0, x1, y1 = numbers
    return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


# LEF

class Layer:
    def __init__(self, name, kind):
        self.name = name
        self.kind = kind
        self.width = 0
        self.area = 0.0
        self.spacing = 0
        self.lengths = []
        self.table = []

    def spacing_for(self, width, length):
        """Spacing from the table by the wider shape and the run length."""
        if not self.table:
            return self.spacing
        row = self.table[0][1]
        for low, values in self.table:
            if width >= low:
                row = values
        value = row[0]
        for low, step in zip(self.lengths, row):
            if length > low:
                value = step
        return value


def lef_blocks(words):
    """Top-level blocks of a LEF as (keyword, name, body words)."""
    named = {"LAYER", "VIA", "VIARULE", "SITE", "MACRO", "NONDEFAULTRULE"}
    unnamed = {"PROPERTYDEFINITIONS", "UNITS", "SPACING", "BEGINEXT"}
    i = 0
    while i < len(words):
        keyword = words[i].upper()
        if keyword in named and i + 1 < len(words):
            name = words[i + 1]
            end = i + 2
            while end + 1 < len(words) and not (words[end] == "END" and words[end + 1] == name):
                end += 1
            if end + 1 >= len(words):
                raise ValueError(f"LEF {keyword} {name} has no END")
            yield keyword, name, words[i + 2:end]
            i = end + 2
        elif keyword in unnamed:
            end = i + 1
            while end + 1 < len(words) and not (words[end] == "END" and words[end + 1].upper() == keyword):
                end += 1
            i = end + 2
        else:
            i += 1


def read_layer(name, body, units):
    statements = [part.split() for part in " ".join(body).split(";")]
    kind = next((fields[1] for fields in statements if fields[:1] == ["TYPE"]), "")
    layer = Layer(name, kind)
    for fields in statements:
        if fields[:1] == ["WIDTH"] and len(fields) == 2:
            layer.width = units(fields[1])
        elif fields[:1] == ["AREA"] and len(fields) == 2:
            layer.area = float(fields[1])
        elif fields[:1] == ["SPACING"] and len(fields) == 2:
            layer.spacing = units(fields[1])
        elif fields[:1] == ["SPACINGTABLE"] and "PARALLELRUNLENGTH" in fields:
            rest = fields[fields.index("PARALLELRUNLENGTH") + 1:]
            first = rest.index("WIDTH")
            layer.lengths = [units(value) for value in rest[:first]]
            step = len(layer.lengths) + 2
            for k in range(first, len(rest), step):
                layer.table.append((units(rest[k + 1]), [units(value) for value in rest[k + 2:k + step]]))
            layer.spacing = layer.table[0][1][0]
    return layer


def read_via(body, units):
    shapes, layer = [], None
    k = 0
    while k < len(body):
        if body[k] == "LAYER":
            layer = body[k + 1]
            k += 3
        elif body[k] == "RECT":
            shapes.append((layer, normal([units(value) for value in body[k + 1:k + 5]])))
            k += 6
        else:
            k += 1
    return shapes


def read_macro(name, body, units):
    master = {"size": None, "pins": {}, "obs": []}
    k, pin, layer = 0, None, None
    while k < len(body):
        token = body[k]
        if token == "SIZE":
            master["size"] = (units(body[k + 1]), units(body[k + 3]))
            k += 5
        elif token == "PIN":
            pin = {"name": body[k + 1], "direction": "", "use": "SIGNAL", "shapes": []}
            master["pins"][pin["name"]] = pin
            k += 2
        elif token == "OBS":
            pin = None
            k += 1
        elif token == "DIRECTION" and pin is not None:
            pin["direction"] = body[k + 1]
            k += 3
        elif token == "USE" and pin is not None:
            pin["use"] = body[k + 1]
            k += 3
        elif token == "LAYER" and k + 2 < len(body) and body[k + 2] == ";":
            layer = body[k + 1]
            k += 3
        elif token == "RECT":
            box = normal([units(value) for value in body[k + 1:k + 5]])
            (pin["shapes"] if pin is not None else master["obs"]).append((layer, box))
            k += 6
        elif token == "POLYGON":
            raise ValueError(f"{name} has a polygon, which this check does not read")
        else:
            k += 1
    if master["size"] is None:
        raise ValueError(f"{name} has no SIZE")
    return master


def read_lefs(paths, dbu):
    layers, vias, masters = {}, {}, {}

    def units(word):
        return round(float(word) * dbu)

    for path in paths:
        words = re.sub(r"#[^\n]*", "", Path(path).read_text(errors="replace")).split()
        for keyword, name, body in lef_blocks(words):
            if keyword == "LAYER":
                layers[name] = read_layer(name, body, units)
            elif keyword == "VIA":
                vias[name] = read_via(body, units)
            elif keyword == "MACRO":
                masters[name] = read_macro(name, body, units)
    return layers, vias, masters


# DEF

def read_def(path):
    text = Path(path).read_text(errors="replace")
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if not units:
        raise ValueError("no UNITS DISTANCE MICRONS line")
    layout = {"units": int(units[1]), "tracks": []}
    for match in re.finditer(r"^\s*TRACKS\s+([XY])\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)\s+LAYER\s+([^;]+);", text, re.M):
        axis, start, count, step, names = match.groups()
        for name in names.split():
            layout["tracks"].append((name, axis, int(start), int(count), int(step)))
    for name in ("VIAS", "COMPONENTS", "SPECIALNETS", "NETS", "BLOCKAGES"):
        match = re.search(rf"^\s*{name}\s+\d+\s*;(.*?)^\s*END\s+{name}\b", text, re.M | re.S)
        layout[name] = match[1] if match else ""
    if not layout["COMPONENTS"] or not layout["NETS"]:
        raise ValueError("no COMPONENTS or NETS section")
    return layout


def statements(section):
    for entry in section.split(";"):
        entry = entry.strip()
        if entry.startswith("-"):
            yield entry


def rule_vias(section, vias):
    """Vias that the DEF makes from a rule: a cut array with enclosures."""
    for entry in statements(section):
        name = entry.split()[1]
        fields = {}
        for part in entry.split("+")[1:]:
            words = part.split()
            if words:
                fields[words[0]] = words[1:]
        if "VIARULE" not in fields:
            shapes = []
            for layer, *numbers in re.findall(r"\+\s*RECT\s+(\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry):
                shapes.append((layer, normal([int(value) for value in numbers])))
            if "POLYGON" in entry or not shapes:
                raise ValueError(f"via {name} has no shape that this check reads")
            vias[name] = shapes
            continue
        bottom, cut, top = fields["LAYERS"]
        cut_x, cut_y = (int(value) for value in fields["CUTSIZE"])
        space_x, space_y = (int(value) for value in fields["CUTSPACING"])
        below_x, below_y, above_x, above_y = (int(value) for value in fields["ENCLOSURE"])
        rows, columns = (int(value) for value in fields.get("ROWCOL", ["1", "1"]))
        origin = [int(value) for value in fields.get("ORIGIN", ["0", "0"])]
        offset = [int(value) for value in fields.get("OFFSET", ["0", "0", "0", "0"])]
        width = columns * cut_x + (columns - 1) * space_x
        height = rows * cut_y + (rows - 1) * space_y
        shapes = []
        for row in range(rows):
            for column in range(columns):
                x0 = -width // 2 + column * (cut_x + space_x)
                y0 = -height // 2 + row * (cut_y + space_y)
                shapes.append((cut, (x0, y0, x0 + cut_x, y0 + cut_y)))
        shapes.append((bottom, shifted((-width // 2 - below_x, -height // 2 - below_y,
                                        width // 2 + below_x, height // 2 + below_y), offset[0], offset[1])))
        shapes.append((top, shifted((-width // 2 - above_x, -height // 2 - above_y,
                                     width // 2 + above_x, height // 2 + above_y), offset[2], offset[3])))
        vias[name] = [(layer, shifted(box, *origin)) for layer, box in shapes]


def components(section):
    found = {}
    for entry in statements(section):
        words = entry.split()
        place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", entry)
        if place:
            found[words[1]] = (words[2], (int(place[1]), int(place[2])), place[3])
    return found


def blockages(section):
    found = []
    for entry in statements(section):
        layer = re.match(r"-\s*LAYER\s+(\S+)", entry)
        if not layer:
            continue
        if "POLYGON" in entry:
            raise ValueError(f"a {layer[1]} blockage is a polygon, which this check does not read")
        for numbers in re.findall(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry):
            found.append((layer[1], normal([int(value) for value in numbers])))
    return found


POINT = re.compile(r"\(\s*(\*|-?\d+)\s+(\*|-?\d+)(?:\s+(-?\d+))?\s*\)")
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


def wiring(entry, special, widths, vias):
    """Rectangles of one net's routing, as (layer, box)."""
    shapes = []
    if special:
        if re.search(r"\+\s*POLYGON\b", entry):
            raise ValueError("a polygon of special wiring, which this check does not read")
        for layer, *numbers in re.findall(r"\+\s*RECT\s+(\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry):
            shapes.append((layer, normal([int(value) for value in numbers])))
        entry = re.sub(r"\+\s*RECT\s+\S+\s*\([^)]*\)\s*\([^)]*\)", " ", entry)
    for piece in re.split(r"\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)\b|\bNEW\b", entry)[1:]:
        piece = re.split(r"\+\s*(?:USE|SHIELDNET|SOURCE|WEIGHT|PROPERTY|NONDEFAULTRULE|ORIGINAL|PATTERN"
                         r"|ESTCAP|FIXEDBUMP|FREQUENCY|VOLTAGE|ROUTED|FIXED|COVER)\b", piece)[0]
        words = piece.split(None, 1)
        if not words:
            continue
        layer, rest = words[0], words[1] if len(words) > 1 else ""
        width = widths.get(layer, 0)
        if special:
            found = re.match(r"\s*(\d+)", rest)
            if found:
                width = int(found[1])
                rest = rest[found.end():]
            rest = re.sub(r"\+\s*(?:SHAPE|STYLE|MASK)\s+\S+", " ", rest)

        # Points of the path, where regular wires extend by half their width
        rect = re.search(r"\bRECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)", rest)
        rest = re.sub(r"\b(?:RECT|VIRTUAL)\s*\([^)]*\)", " ", rest)
        points, last = [], None
        for match in POINT.finditer(rest):
            x = last[0] if match[1] == "*" else int(match[1])
            y = last[1] if match[2] == "*" else int(match[2])
            extension = int(match[3]) if match[3] is not None else (0 if special else width // 2)
            points.append((x, y, extension))
            last = (x, y)
        if not points:
            continue
        if rect:
            shapes.append((layer, shifted(normal([int(value) for value in rect.groups()]), *points[0][:2])))
        half = width // 2
        for (x0, y0, e0), (x1, y1, e1) in zip(points, points[1:]):
            if (x0, y0) > (x1, y1):
                x0, y0, e0, x1, y1, e1 = x1, y1, e1, x0, y0, e0
            if x0 == x1:
                shapes.append((layer, (x0 - half, y0 - e0, x0 + half, y1 + e1)))
            elif y0 == y1:
                shapes.append((layer, (x0 - e0, y0 - half, x1 + e1, y0 + half)))
            else:
                raise ValueError(f"diagonal {layer} wire at ({x0} {y0})")

        # A via sits on the last point, alone or as the first of an array
        words = POINT.sub(" ", rest).split()
        for k, word in enumerate(words):
            if word in vias:
                x, y, _ = points[-1]
                columns, rows, step_x, step_y = 1, 1, 0, 0
                if words[k + 1:k + 2] == ["DO"]:
                    columns, rows, step_x, step_y = (int(value) for value in words[k + 2:k + 8:2] + words[k + 7:k + 8])
                for column in range(columns):
                    for row in range(rows):
                        shapes.extend((via_layer, shifted(box, x + column * step_x, y + row * step_y)) for via_layer, box in vias[word])
            elif word not in ORIENTS and word not in ("MASK", "TAPER", "DO", "BY", "STEP") \
                    and not word.isdigit() and not word.startswith("TAPERRULE"):
                raise ValueError(f"unknown via {word}")
    return shapes


class Windows:
    """Areas around the spare cells, found through a coarse grid of bins."""

    def __init__(self, boxes, bin_size):
        self.boxes = boxes
        self.bin = bin_size
        self.grid = defaultdict(list)
        for index, box in enumerate(boxes):
            for bx in range(box[0] // bin_size, box[2] // bin_size + 1):
                for by in range(box[1] // bin_size, box[3] // bin_size + 1):
                    self.grid[(bx, by)].append(index)

    def hits(self, box):
        bx0, bx1 = box[0] // self.bin, box[2] // self.bin
        by0, by1 = box[1] // self.bin, box[3] // self.bin
        if (bx1 - bx0 + 1) * (by1 - by0 + 1) > len(self.boxes):
            found = range(len(self.boxes))
        else:
            found = {index for bx in range(bx0, bx1 + 1) for by in range(by0, by1 + 1) for index in self.grid.get((bx, by), ())}
        return [index for index in found if touches(box, self.boxes[index])]


# Access

def landing_vias(vias):
    """Single-cut vias from the pin layer to the landing layer."""
    found = {}
    for name, shapes in vias.items():
        on = defaultdict(list)
        for layer, box in shapes:
            on[layer].append(box)
        if set(on) == set(LAYERS) and all(len(boxes) == 1 for boxes in on.values()):
            found[name] = {layer: boxes[0] for layer, boxes in on.items()}
    return found


def too_close(box, layer, rule, shapes):
    """The first shape that box comes closer to than the layer's spacing."""
    own = min(box[2] - box[0], box[3] - box[1])
    for other, owner in shapes:
        distance, length = gap(box, other)
        if rule.kind == "CUT":
            needed = rule.spacing
        else:
            needed = rule.spacing_for(max(own, min(other[2] - other[0], other[3] - other[1])), length)
        if distance < needed:
            return owner
    return None


def stub_blocker(pad, x, rule, shapes, length, grid):
    """What stops every Metal2 stub of minimum area that holds the pad."""
    half = rule.width // 2
    low = min(pad[3] - length, pad[1])
    owner = None
    for bottom in range(low, pad[1] + 1, grid):
        stub = (min(x - half, pad[0]), bottom, max(x + half, pad[2]), max(bottom + length, pad[3]))
        owner = too_close(stub, LANDING_LAYER, rule, shapes)
        if owner is None:
            return None
    return owner


def find_landing(pin_shapes, tracks_x, tracks_y, vias, near, rules, stub, grid):
    """A free via landing on a pin, or the count of landings and their blockers."""
    metal = [box for layer, box in pin_shapes if layer == PIN_LAYER]
    if not metal:
        return None, 0, {}
    outline = (min(b[0] for b in metal), min(b[1] for b in metal), max(b[2] for b in metal), max(b[3] for b in metal))
    blockers = defaultdict(int)
    landings = set()
    for name, via in vias.items():

        # Try the tracks, the centre lines of the pin rectangles and the
        # places where the Metal1 pad is flush with one of their edges
        pad = via[PIN_LAYER]
        xs = {x for x in tracks_x if outline[0] <= x <= outline[2]}
        ys = {y for y in tracks_y if outline[1] <= y <= outline[3]}
        for box in metal:
            xs |= {(box[0] + box[2]) // 2 // grid * grid, box[0] - pad[0], box[2] - pad[2]}
            ys |= {(box[1] + box[3]) // 2 // grid * grid, box[1] - pad[1], box[3] - pad[3]}
        for x in sorted(xs):
            for y in sorted(ys):
                if not covered(shifted(via[CUT_LAYER], x, y), metal):
                    continue
                landings.add((x, y))
                owner = None
                for layer in LAYERS:
                    owner = too_close(shifted(via[layer], x, y), layer, rules[layer], near[layer])
                    if owner:
                        blockers[(layer,) + owner] += 1
                        break
                if owner is None:
                    owner = stub_blocker(shifted(via[LANDING_LAYER], x, y), x, rules[LANDING_LAYER], near[LANDING_LAYER], stub, grid)
                    if owner:
                        blockers[("stub",) + owner] += 1
                        continue
                    return (x, y, name), len(landings), blockers
    return None, len(landings), blockers


def describe(blocker):
    layer, kind, name, *rest = blocker
    where = f"{LANDING_LAYER} stub of minimum area" if layer == "stub" else layer
    if kind == "net":
        return f"net {name} ({where})"
    if kind == "pin":
        return f"pin {name}/{rest[0]} ({where})"
    if kind == "obs":
        return f"an obstruction of {name} ({where})"
    return f"a {name} routing blockage ({where})"


def main():
    parser = argparse.ArgumentParser(description="List every spare cell pin that the routed wiring leaves without a via landing.")
    parser.add_argument("def_file", nargs="?", default=str(ROUTED_DEF), help="routed DEF (default: the grade's final layout)")
    parser.add_argument("--lef", action="append", help="LEF files, technology first (default: the kit's technology, cell and memory LEFs)")
    args = parser.parse_args()

    # Read the layout and the rules
    print(f"reading {args.def_file}", flush=True)
    try:
        layout = read_def(args.def_file)
        dbu = layout["units"]
        layers, vias, masters = read_lefs(args.lef or default_lefs(), dbu)
        rule_vias(layout["VIAS"], vias)
        placed = components(layout["COMPONENTS"])

        # Add the kit's views of the macros unless the LEFs are given
        if not args.lef:
            unread = {master for master, _, _ in placed.values() if master not in masters}
            masters.update(read_lefs(macro_lefs(unread), dbu)[2])
    except (OSError, ValueError, IndexError, KeyError) as error:
        print(f"FAIL spare_access: cannot run, {error}")
        return 1
    problems = [f"no {name} layer in the LEF" for name in LAYERS if name not in layers]
    tracks_x = sorted({start + k * step for name, axis, start, count, step in layout["tracks"]
                       if name == LANDING_LAYER and axis == "X" for k in range(count)})
    tracks_y = sorted({start + k * step for name, axis, start, count, step in layout["tracks"]
                       if name == PIN_LAYER and axis == "Y" for k in range(count)})
    if len(tracks_x) < 2 or len(tracks_y) < 2:
        problems.append(f"no {LANDING_LAYER} X or {PIN_LAYER} Y tracks in the DEF")
    landing = landing_vias(vias)
    if not landing:
        problems.append(f"no single-cut via from {PIN_LAYER} to {LANDING_LAYER} in the LEF")
    if not problems and not (layers[LANDING_LAYER].width and layers[CUT_LAYER].spacing):
        problems.append(f"no {LANDING_LAYER} width or {CUT_LAYER} spacing in the LEF")
    spares = sorted((name for name in placed if SPARE.match(name)),
                    key=lambda name: (int(SPARE.match(name)[1]), SPARE.match(name)[2].rjust(8)))
    if not spares:
        problems.append("no spare cell in the DEF")
    unknown = sorted({placed[name][0] for name in spares if placed[name][0] not in masters})
    if unknown:
        problems.append(f"no LEF for {', '.join(unknown)}")
    if problems:
        print(f"FAIL spare_access: cannot run, {', '.join(problems)}")
        return 1
    grid = max(1, round(0.005 * dbu))
    metal2 = layers[LANDING_LAYER]
    stub = math.ceil(metal2.area * dbu * dbu / metal2.width / grid) * grid
    print(f"rules: {len(landing)} {CUT_LAYER} vias, cut {CUT_LAYER} spacing {layers[CUT_LAYER].spacing / dbu:.2f} um, "
          f"{PIN_LAYER} spacing {layers[PIN_LAYER].spacing / dbu:.2f} um, {LANDING_LAYER} spacing {metal2.spacing / dbu:.2f} um, "
          f"{LANDING_LAYER} stub {stub / dbu:.2f} um long for {metal2.area} um2, "
          f"{LANDING_LAYER} tracks every {(tracks_x[1] - tracks_x[0]) / dbu:.2f} um from {tracks_x[0] / dbu:.2f} um", flush=True)

    # Gather the shapes around every spare cell
    outlines = {}
    for name in spares:
        master, at, orient = placed[name]
        size = masters[master]["size"]
        outlines[name] = placed_box((0, 0) + size, orient, size, at)
    margin = round(MARGIN_UM * dbu)
    windows = Windows([(b[0] - margin, b[1] - margin, b[2] + margin, b[3] + margin) for b in outlines.values()], round(BIN_UM * dbu))
    near = [defaultdict(list) for _ in spares]

    def keep(layer, box, owner):
        if layer in LAYERS:
            for index in windows.hits(box):
                near[index][layer].append((box, owner))

    # Take the pins and obstructions of every cell beside a spare
    strangers = set()
    try:
        for name, (master, at, orient) in placed.items():
            cell = masters.get(master)
            if cell is None:
                if windows.hits(at + at):
                    strangers.add(master)
                continue
            size = cell["size"]
            if not windows.hits(placed_box((0, 0) + size, orient, size, at)):
                continue
            for pin in cell["pins"].values():
                for layer, box in pin["shapes"]:
                    keep(layer, placed_box(box, orient, size, at), ("pin", name, pin["name"]))
            for layer, box in cell["obs"]:
                keep(layer, placed_box(box, orient, size, at), ("obs", name))
    except ValueError as error:
        print(f"FAIL spare_access: cannot run, {error}")
        return 1
    if strangers:
        print(f"FAIL spare_access: cannot run, no LEF for {', '.join(sorted(strangers))} beside a spare cell")
        return 1

    # Take the wiring of the supply and signal nets
    widths = {name: layer.width for name, layer in layers.items()}
    nets = defaultdict(set)
    try:
        for special, section in ((True, layout["SPECIALNETS"]), (False, layout["NETS"])):
            for entry in statements(section):
                head = entry.split("+", 1)[0]
                net = head.split()[1]
                if not special:
                    for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                        if SPARE.match(inst):
                            nets[inst].add(net)
                for layer, box in wiring(entry, special, widths, vias):
                    keep(layer, box, ("net", net))

        # A routing blockage over a spare cell reserves room for a fix, which
        # lifts it before routing, so only other blockages count
        reserved = 0
        for layer, box in blockages(layout["BLOCKAGES"]):
            if any(overlaps(box, outlines[spares[index]]) for index in windows.hits(box)):
                reserved += 1
            else:
                keep(layer, box, ("blockage", layer))
    except (ValueError, IndexError) as error:
        print(f"FAIL spare_access: cannot run, {error}")
        return 1
    layout = None
    print(f"{len(spares)} spare cells, {reserved} routing blockages over them taken as reservations", flush=True)

    # Check every signal pin of every spare, cluster by cluster
    clusters = defaultdict(list)
    for index, name in enumerate(spares):
        clusters[int(SPARE.match(name)[1])].append(index)
    pins = 0
    lacking = []
    failed_clusters = 0
    for cluster, members in sorted(clusters.items()):
        lines = []
        cells = set()
        cluster_pins = 0
        for index in members:
            name = spares[index]
            master, at, orient = placed[name]
            cell = masters[master]

            # A fix that uses the cell reconnects its pins, so the router
            # reroutes the nets on them, and their wiring is no obstacle
            ignored = {("net", net) for net in nets[name]}
            shapes = {layer: [item for item in near[index][layer] if item[1] not in ignored] for layer in LAYERS}
            for pin in cell["pins"].values():
                if pin["use"] not in ("SIGNAL", "CLOCK"):
                    continue
                cluster_pins += 1
                pin_shapes = [(layer, placed_box(box, orient, cell["size"], at)) for layer, box in pin["shapes"]]
                own = ("pin", name, pin["name"])
                own_shapes = {layer: [item for item in shapes[layer] if item[1] != own] for layer in LAYERS}
                found, landings, blockers = find_landing(pin_shapes, tracks_x, tracks_y, landing, own_shapes, layers, stub, grid)
                if found:
                    continue
                cells.add(name)
                lacking.append((name, pin["name"]))
                if landings:
                    causes = sorted(blockers.items(), key=lambda item: -item[1])
                    reason = f"{landings} landings, blocked by " + ", ".join(describe(blocker) for blocker, _ in causes)
                else:
                    reason = f"no {CUT_LAYER} cut fits on the pin"
                lines.append(f"{name} {pin['name']} {master} cluster {cluster}: {reason}")
        pins += cluster_pins
        if lines:
            failed_clusters += 1
            print(f"FAIL cluster {cluster}: {len(cells)} of {len(members)} spare cells without access")
            for line in lines:
                print(f"     {line}")
        else:
            print(f"PASS cluster {cluster}: {len(members)} spare cells, {cluster_pins} signal pins with access")

    cells = len({name for name, _ in lacking})
    print(f"spare_access: {len(clusters) - failed_clusters} of {len(clusters)} clusters passed, "
          f"{len(spares) - cells} of {len(spares)} spare cells with access to every signal pin, "
          f"{len(lacking)} of {pins} pins without access")
    return 1 if lacking else 0


if __name__ == "__main__":
    sys.exit(main())
