#!/usr/bin/env python3
# Porlock-SLD drop-in check

import argparse
import sys
import tomllib
from collections import Counter
from fractions import Fraction
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_floorplan as floorplan  # noqa: E402

ROOT = floorplan.ROOT
REFERENCE_DEF = ROOT / "build" / "porlock-12" / "eco" / "porlock.def"
REFERENCE_LEF = ROOT / "build" / "porlock-12" / "handoff" / "porlock.lef"
REFERENCE_SIGNOFF = ROOT / "signoff" / "porlock_12.toml"
GRADE_DEF = ROOT / "build" / "porlock-135" / "eco" / "porlock.def"
GRADE_LEF = ROOT / "build" / "porlock-135" / "handoff" / "porlock.lef"
GRADE_SIGNOFF = ROOT / "signoff" / "porlock_135.toml"
reference_name = "1.2"

SUPPLY_NETS = ("VDD", "VSS")
SUPPLY_USES = ("POWER", "GROUND")
SUPPLY_LAYER = "TopMetal1"

# DEF sections that hold nothing of the block's interface
SKIPPED_SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "NONDEFAULTRULES", "REGIONS", "COMPONENTMASKSHIFT",
                    "COMPONENTS", "BLOCKAGES", "SLOTS", "FILLS", "NETS", "SCANCHAINS", "GROUPS", "STYLES",
                    "PINPROPERTIES", "BEGINEXT"}
SKIPPED_STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "HISTORY",
                      "ROW", "TRACKS", "GCELLGRID", "NAMESCASESENSITIVE"}
PLACEMENTS = ("PLACED", "FIXED", "COVER")


class Report(floorplan.Report):
    def broken(self, name, reason):
        self.failed.append(name)
        print(f"FAIL {name}: cannot run, {reason}")


def um(value):
    return f"{float(value):.3f}"


def box_text(layer, box):
    return f"{layer} ({' '.join(um(value) for value in box)})"


# DEF

def statements(lines, path, section):
    """Yield each statement of a DEF section as tokens, up to its END line."""
    tokens, start = [], None
    for number, raw in lines:
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        if not tokens and line.split()[:2] == ["END", section]:
            return
        if not tokens:
            if not line.startswith("-"):
                raise ValueError(f"{path}:{number}: unparsed line in {section}: {line}")
            start = number
        tokens += line.replace("(", " ( ").replace(")", " ) ").split()
        if tokens[-1] == ";":
            yield start, tokens[:-1]
            tokens = []
        elif tokens[-1].endswith(";"):
            tokens[-1] = tokens[-1][:-1]
            yield start, tokens
            tokens = []
    raise ValueError(f"{path}: {section} has no END line")


def point(tokens, index, units, where):
    if tokens[index] != "(" or tokens[index + 3] != ")":
        raise ValueError(f"{where}: expected a point at '{' '.join(tokens[index:index + 4])}'")
    return Fraction(int(tokens[index + 1]), units), Fraction(int(tokens[index + 2]), units)


def parse_pin(tokens, units, where):
    pin = {"net": None, "special": False, "direction": None, "use": "SIGNAL", "ports": []}
    port = None
    index = 2
    while index < len(tokens):
        if tokens[index] != "+" or index + 1 >= len(tokens):
            raise ValueError(f"{where}: unparsed pin text at '{' '.join(tokens[index:index + 4])}'")
        key = tokens[index + 1]
        if key == "NET":
            pin["net"] = tokens[index + 2].replace("\\", "")
            index += 3
        elif key == "SPECIAL":
            pin["special"] = True
            index += 2
        elif key in ("DIRECTION", "USE"):
            pin[key.lower()] = tokens[index + 2]
            index += 3
        elif key == "PORT":
            port = {"shapes": [], "place": None}
            pin["ports"].append(port)
            index += 2
        elif key == "LAYER":
            if port is None:
                port = {"shapes": [], "place": None}
                pin["ports"].append(port)
            low = point(tokens, index + 3, units, where)
            high = point(tokens, index + 7, units, where)
            port["shapes"].append((tokens[index + 2], *low, *high))
            index += 11
        elif key in PLACEMENTS:
            if port is None:
                port = {"shapes": [], "place": None}
                pin["ports"].append(port)
            x, y = point(tokens, index + 2, units, where)
            port["place"] = (key, x, y, tokens[index + 6])
            index += 7
        else:
            raise ValueError(f"{where}: unparsed pin text at '+ {key}'")
    for port in pin["ports"]:
        if port["place"] is None or not port["shapes"]:
            raise ValueError(f"{where}: a port of {tokens[1]} has no placement or no shape")
    return pin


def parse_special_net(tokens, units, where):
    """The wires of a special net, as (layer, width, shape, points) with two or more points."""
    index = 2
    while index < len(tokens) and tokens[index] == "(":
        index = tokens.index(")", index) + 1
    wires = []
    while index < len(tokens):
        if tokens[index] == "+" and tokens[index + 1] == "USE":
            index += 3
            continue
        if tokens[index] == "+" and tokens[index + 1] in ("ROUTED", "FIXED", "COVER"):
            index += 2
        elif tokens[index] == "NEW":
            index += 1
        else:
            raise ValueError(f"{where}: unparsed special wiring at '{' '.join(tokens[index:index + 4])}'")
        layer, width = tokens[index], int(tokens[index + 1])
        index += 2
        shape = None
        if tokens[index:index + 2] == ["+", "SHAPE"]:
            shape = tokens[index + 2]
            index += 3
        points, last = [], None
        while index < len(tokens) and tokens[index] not in ("NEW", "+"):
            if tokens[index] == "(":
                end = tokens.index(")", index)
                values = tokens[index + 1:end]
                if len(values) not in (2, 3):
                    raise ValueError(f"{where}: unparsed point '{' '.join(tokens[index:end + 1])}'")
                x = last[0] if values[0] == "*" else Fraction(int(values[0]), units)
                y = last[1] if values[1] == "*" else Fraction(int(values[1]), units)
                last = (x, y)
                points.append(last)
                index = end + 1
            elif tokens[index][0].isalpha():
                index += 1
            else:
                raise ValueError(f"{where}: unparsed special wiring at '{tokens[index]}'")
        if not points:
            raise ValueError(f"{where}: a {layer} wire has no point")
        if len(points) > 1:
            wires.append((layer, Fraction(width, units), shape, tuple(points)))
    return wires


def read_def(path):
    """Units, outline, pins and supply wires of a DEF, with every coordinate in um."""
    design = {"units": None, "die": None, "pins": {}, "wires": {}}
    ended = False
    with open(path, errors="replace") as stream:
        lines = enumerate(stream, 1)
        pending = []
        for number, raw in lines:
            line = raw.split("#", 1)[0].strip()
            if not line:
                continue
            if ended:
                raise ValueError(f"{path}:{number}: text after END DESIGN: {line}")
            words = line.split()
            if pending or words[0] in ("UNITS", "DIEAREA"):
                pending += line.replace("(", " ( ").replace(")", " ) ").replace(";", " ; ").split()
                if pending[-1] != ";":
                    continue
                statement, pending = pending[:-1], []
                if statement[:3] == ["UNITS", "DISTANCE", "MICRONS"] and len(statement) == 4:
                    design["units"] = int(statement[3])
                elif statement[0] == "DIEAREA" and design["units"]:
                    corners = [point(statement, index, design["units"], f"{path}:{number}")
                               for index in range(1, len(statement), 4)]
                    if len(corners) != 2:
                        raise ValueError(f"{path}:{number}: the outline is not a rectangle")
                    design["die"] = (*corners[0], *corners[1])
                else:
                    raise ValueError(f"{path}:{number}: unparsed statement: {' '.join(statement)}")
            elif words[0] in SKIPPED_STATEMENTS:
                while not line.endswith(";"):
                    number, raw = next(lines)
                    line = raw.split("#", 1)[0].strip()
            elif words[0] in SKIPPED_SECTIONS:
                for number, raw in lines:
                    if raw.split()[:2] == ["END", words[0]]:
                        break
                else:
                    raise ValueError(f"{path}: {words[0]} has no END line")
            elif words[0] == "PINS":
                if design["units"] is None:
                    raise ValueError(f"{path}:{number}: PINS before UNITS")
                for start, tokens in statements(lines, path, "PINS"):
                    name = tokens[1].replace("\\", "")
                    design["pins"][name] = parse_pin(tokens, design["units"], f"{path}:{start}")
                if len(design["pins"]) != int(words[1]):
                    raise ValueError(f"{path}: PINS announces {words[1]} pins and holds {len(design['pins'])}")
            elif words[0] == "SPECIALNETS":
                if design["units"] is None:
                    raise ValueError(f"{path}:{number}: SPECIALNETS before UNITS")
                for start, tokens in statements(lines, path, "SPECIALNETS"):
                    design["wires"][tokens[1]] = parse_special_net(tokens, design["units"], f"{path}:{start}")
            elif words[:2] == ["END", "DESIGN"]:
                ended = True
            else:
                raise ValueError(f"{path}:{number}: unparsed line: {line}")
    if not ended:
        raise ValueError(f"{path}: no END DESIGN, the file is cut short")
    if design["units"] is None or design["die"] is None:
        raise ValueError(f"{path}: no UNITS or no DIEAREA")
    return design


# LEF

def read_lef(path):
    """Units, macro header, pins and obstructions of a one-macro abstract, in um."""
    lef = {"units": None, "macro": None, "header": {"ORIGIN": ("0", "0")}, "pins": {}, "obstructions": {}}
    state, name, pin, port, layer = "library", None, None, None, None
    with open(path, errors="replace") as stream:
        for number, raw in enumerate(stream, 1):
            line = raw.split("#", 1)[0].strip()
            if not line:
                continue
            words = line.replace(";", " ").split()
            where = f"{path}:{number}"
            keyword = words[0]
            if state == "library" and keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
                continue
            if state == "library" and keyword == "UNITS":
                state = "units"
            elif state == "units" and words[:2] == ["DATABASE", "MICRONS"]:
                lef["units"] = int(words[2])
            elif state == "units" and words == ["END", "UNITS"]:
                state = "library"
            elif state == "library" and keyword == "MACRO" and lef["macro"] is None:
                lef["macro"] = words[1]
                state = "macro"
            elif state == "library" and words == ["END", "LIBRARY"]:
                state = "ended"
            elif state == "macro" and keyword in ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE"):
                lef["header"][keyword] = tuple(words[1:])
            elif state == "macro" and keyword == "PIN" and len(words) == 2 and words[1] not in lef["pins"]:
                name = words[1]
                pin = {"direction": None, "use": "SIGNAL", "shape": None, "ports": [], "antenna": []}
                lef["pins"][name] = pin
                state = "pin"
            elif state == "macro" and keyword == "OBS":
                state = "obs"
            elif state == "macro" and words == ["END", lef["macro"]]:
                state = "library"
            elif state == "pin" and keyword in ("DIRECTION", "USE", "SHAPE"):
                pin[keyword.lower()] = words[1]
            elif state == "pin" and keyword.startswith("ANTENNA"):
                pin["antenna"].append(" ".join(words))
            elif state == "pin" and words == ["PORT"]:
                port, layer = [], None
                pin["ports"].append(port)
                state = "port"
            elif state == "pin" and words == ["END", name]:
                state = "macro"
            elif state in ("port", "obs") and keyword == "LAYER" and len(words) == 2:
                layer = words[1]
            elif state in ("port", "obs") and keyword == "RECT" and len(words) == 5 and layer:
                box = tuple(Fraction(word) for word in words[1:])
                if state == "port":
                    port.append((layer, *box))
                else:
                    lef["obstructions"].setdefault(layer, []).append(box)
            elif state == "port" and words == ["END"]:
                state = "pin"
            elif state == "obs" and words == ["END"]:
                state = "macro"
            else:
                raise ValueError(f"{where}: unparsed line: {line}")
    if state != "ended":
        raise ValueError(f"{path}: no END LIBRARY, the file is cut short")
    if lef["macro"] is None or "SIZE" not in lef["header"]:
        raise ValueError(f"{path}: no macro with a size")
    return lef


# Comparison

def port_text(port):
    status, x, y, orient = port["place"]
    boxes = [box_text(layer, floorplan.transform(corners, orient, x, y)) for layer, *corners in port["shapes"]]
    return f"{', '.join(boxes)} {status} {orient}"


def def_port_key(port):
    return (port["place"], tuple(sorted(port["shapes"])))


def mismatch(ours, theirs):
    return [] if ours == theirs else [f"{ours} in {reference_name}, {theirs} in the grade"]


def compare_fields(name, reference, grade, fields):
    return [f"{name}: {field} {reference[field]} in {reference_name}, {grade[field]} in the grade"
            for field in fields if reference[field] != grade[field]]


def compare_ports(name, reference, grade, key, text):
    """The ports that only one side holds, described from each side."""
    ours = Counter(key(port) for port in reference)
    theirs = Counter(key(port) for port in grade)
    shown = {key(port): text(port) for port in reference + grade}
    lost = [shown[item] for item in sorted((ours - theirs).elements())]
    added = [shown[item] for item in sorted((theirs - ours).elements())]
    if not lost and not added:
        return []
    return [f"{name}: {'; '.join(lost) or 'nothing'} in {reference_name}, {'; '.join(added) or 'nothing'} in the grade"]


def compare_pin_sets(reference, grade, names, compare):
    problems, differing = [], set()
    for name in sorted(names):
        if name not in grade:
            problems.append(f"{name}: only in {reference_name}")
        elif name not in reference:
            problems.append(f"{name}: only in the grade")
        else:
            found = compare(name, reference[name], grade[name])
            problems += found
            if not found:
                continue
        differing.add(name)
    return problems, differing


def check_def_units(report, reference, grade):
    problems = mismatch(reference["units"], grade["units"])
    report.result("def_units", problems, f"{grade['units']} database units per um")


def check_def_outline(report, reference, grade):
    problems = mismatch(box_text("die", reference["die"]), box_text("die", grade["die"]))
    x1, y1, x2, y2 = grade["die"]
    report.result("def_outline", problems, f"die {um(x2 - x1)} x {um(y2 - y1)} um at ({um(x1)}, {um(y1)})")


def compare_def_pin(name, reference, grade):
    problems = compare_fields(name, reference, grade, ("net", "special", "direction", "use"))
    return problems + compare_ports(name, reference["ports"], grade["ports"], def_port_key, port_text)


def check_def_pins(report, reference, grade, supply):
    names = {name for pins in (reference["pins"], grade["pins"]) for name, pin in pins.items()
             if (pin["use"] in SUPPLY_USES) == supply}
    problems, differing = compare_pin_sets(reference["pins"], grade["pins"], names, compare_def_pin)
    item = "def_supply_pins" if supply else "def_pins"
    if not names:
        return report.result(item, ["neither DEF has such pins"], "no pins")
    shapes = {}
    for name in names & set(grade["pins"]):
        for port in grade["pins"][name]["ports"]:
            for layer, *_ in port["shapes"]:
                shapes[layer] = shapes.get(layer, 0) + 1
    layers = ", ".join(f"{count} on {layer}" for layer, count in sorted(shapes.items()))
    kind = "supply" if supply else "signal"
    summary = f"{len(differing)} of {len(names)} {kind} pins differ" if differing else f"{len(names)} {kind} pins match, shapes {layers}"
    report.result(item, problems, summary)


def edge_straps(design):
    """The supply nets' wires on the supply layer that reach the north or south edge."""
    bottom, top = design["die"][1], design["die"][3]
    straps = {}
    for net in SUPPLY_NETS:
        for layer, width, shape, points in design["wires"].get(net, []):
            if layer == SUPPLY_LAYER and any(y in (bottom, top) for _, y in points):
                straps.setdefault(net, set()).add((width, shape, points))
    return straps


def strap_text(net, strap):
    width, shape, points = strap
    return f"{net} {shape} {um(width)} wide from ({um(points[0][0])}, {um(points[0][1])}) to ({um(points[-1][0])}, {um(points[-1][1])})"


def check_supply_straps(report, reference, grade):
    ours, theirs = edge_straps(reference), edge_straps(grade)
    problems = []
    for net in SUPPLY_NETS:
        mine, other = ours.get(net, set()), theirs.get(net, set())
        if not mine and not other:
            problems.append(f"{net} has no {SUPPLY_LAYER} strap at the north or south edge in either DEF")
        problems += [f"{strap_text(net, strap)}: only in {reference_name}" for strap in sorted(mine - other)]
        problems += [f"{strap_text(net, strap)}: only in the grade" for strap in sorted(other - mine)]
    counts = ", ".join(f"{len(theirs.get(net, ()))} {net}" for net in SUPPLY_NETS)
    report.result("def_supply_straps", problems, f"{SUPPLY_LAYER} straps at the north and south edges: {counts}")


def check_lef_units(report, reference, grade):
    problems = mismatch(reference["units"], grade["units"])
    report.result("lef_units", problems, f"{grade['units']} database units per um")


def check_lef_macro(report, reference, grade):
    problems = mismatch(f"macro {reference['macro']}", f"macro {grade['macro']}")
    for key in sorted(set(reference["header"]) | set(grade["header"])):
        ours = reference["header"].get(key)
        theirs = grade["header"].get(key)
        if key in ("ORIGIN", "SIZE") and ours and theirs:
            same = [Fraction(word) if word != "BY" else word for word in ours] == [Fraction(word) if word != "BY" else word for word in theirs]
        else:
            same = ours == theirs
        if not same:
            problems.append(f"{key} {' '.join(ours or ['none'])} in {reference_name}, {' '.join(theirs or ['none'])} in the grade")
    header = grade["header"]
    size = " ".join(header["SIZE"])
    report.result("lef_macro", problems, f"macro {grade['macro']}, class {' '.join(header.get('CLASS', ['none']))}, "
                  f"size {size}, origin {' '.join(header['ORIGIN'])}")


def lef_port_text(port):
    return ", ".join(box_text(layer, box) for layer, *box in port)


def compare_lef_pin(name, reference, grade):
    problems = compare_fields(name, reference, grade, ("direction", "use", "shape"))
    return problems + compare_ports(name, reference["ports"], grade["ports"], lambda port: tuple(sorted(port)), lef_port_text)


def check_lef_pins(report, reference, grade, supply):
    names = {name for pins in (reference["pins"], grade["pins"]) for name, pin in pins.items()
             if (pin["use"] in SUPPLY_USES) == supply}
    problems, differing = compare_pin_sets(reference["pins"], grade["pins"], names, compare_lef_pin)
    item = "lef_supply_pins" if supply else "lef_pins"
    if not names:
        return report.result(item, ["neither abstract has such pins"], "no pins")
    kind = "supply" if supply else "signal"
    if differing:
        return report.result(item, problems, f"{len(differing)} of {len(names)} {kind} pins differ")

    # Antenna figures describe the wiring inside, which any new layout changes
    antenna = sum(reference["pins"][name]["antenna"] != grade["pins"][name]["antenna"] for name in names)
    note = f", antenna figures differ on {antenna}" if antenna else ""
    report.result(item, problems, f"{len(names)} {kind} pins match in direction, use and shapes{note}")


def uncovered(boxes, cover):
    """Parts of the boxes that no box of the cover overlaps, as boxes."""
    found = []
    for x1, y1, x2, y2 in boxes:
        near = [box for box in cover if box[0] < x2 and x1 < box[2] and box[1] < y2 and y1 < box[3]]
        xs = sorted({x1, x2} | {value for box in near for value in (box[0], box[2]) if x1 < value < x2})
        for left, right in zip(xs, xs[1:]):
            spans = sorted((box[1], box[3]) for box in near if box[0] <= left and right <= box[2])
            bottom = y1
            for low, high in spans + [(y2, y2)]:
                if low > bottom:
                    found.append((left, bottom, right, min(low, y2)))
                bottom = max(bottom, high)
                if bottom >= y2:
                    break
    return found


def check_lef_obstructions(report, reference, grade):
    """The grade may leave free what the reference blocks, never block what it leaves free."""
    problems, freed = [], []
    for layer in sorted(set(reference["obstructions"]) | set(grade["obstructions"])):
        ours = reference["obstructions"].get(layer, [])
        theirs = grade["obstructions"].get(layer, [])
        blocked = uncovered(theirs, ours)
        problems += [f"{box_text(layer, box)} is blocked in the grade and free in {reference_name}" for box in blocked[:5]]
        if len(blocked) > 5:
            problems.append(f"{layer}: and {len(blocked) - 5} more such areas")
        if uncovered(ours, theirs):
            freed.append(layer)
    layers = " ".join(sorted(grade["obstructions"])) or "no layer"
    note = f", and leaves parts of {' '.join(freed)} free that {reference_name} blocks" if freed else ""
    report.result("lef_obstructions", problems, f"obstructions on {layers}, none where {reference_name} leaves room{note}")


def check_power_sources(report, configurations, design):
    """The sign-off power sources, the same in both configurations and each on a supply pin of the grade."""
    (first, reference), (second, grade) = configurations
    problems = []
    if not reference or not grade:
        problems.append("a sign-off configuration gives no power sources")
    elif reference != grade:
        for net in sorted(set(reference) | set(grade)):
            ours, theirs = reference.get(net, []), grade.get(net, [])
            problems += [f"{net} source {source} only in {first}" for source in ours if source not in theirs]
            problems += [f"{net} source {source} only in {second}" for source in theirs if source not in ours]
    for net, sources in (grade or {}).items():
        pin = design["pins"].get(net)
        boxes = [floorplan.transform(corners, port["place"][3], port["place"][1], port["place"][2]) + (layer,)
                 for port in (pin["ports"] if pin else []) for layer, *corners in port["shapes"]]
        for source in sources:
            if len(source) != 3:
                problems.append(f"{net} source {source} is not a layer and a point")
                continue
            layer, x, y = source[0], Fraction(str(source[1])), Fraction(str(source[2]))
            if not any(box[4] == layer and box[0] <= x <= box[2] and box[1] <= y <= box[3] for box in boxes):
                problems.append(f"{net} source ({layer}, {um(x)}, {um(y)}) lies on no {net} pin of the grade")
    count = sum(len(sources) for sources in (grade or {}).values())
    report.result("power_sources", problems, f"{count} sign-off power sources, the same in {first} and {second}, "
                  "each on a supply pin of the grade")


def read_sources(path):
    return tomllib.loads(Path(path).read_text()).get("power", {}).get("sources")


def main():
    global reference_name
    parser = argparse.ArgumentParser(description="Compare the outline, pins and supply taps of a grade with release 1.2.")
    parser.add_argument("--reference-def", default=str(REFERENCE_DEF), help="final DEF of release 1.2")
    parser.add_argument("--reference-lef", default=str(REFERENCE_LEF), help="abstract of release 1.2")
    parser.add_argument("--reference-signoff", default=str(REFERENCE_SIGNOFF), help="sign-off configuration of release 1.2")
    parser.add_argument("--def", dest="def_file", default=str(GRADE_DEF), help="final DEF of the grade")
    parser.add_argument("--lef", default=str(GRADE_LEF), help="abstract of the grade")
    parser.add_argument("--signoff", default=str(GRADE_SIGNOFF), help="sign-off configuration of the grade")
    parser.add_argument("--reference-name", default=reference_name, help="name of the reference in the messages")
    args = parser.parse_args()
    report = Report()
    reference_name = args.reference_name

    # Compare the DEFs
    designs = []
    for path in (args.reference_def, args.def_file):
        print(f"reading {path}")
        try:
            designs.append(read_def(path))
        except (OSError, ValueError, IndexError, StopIteration) as error:
            print(f"     {error or 'the file is cut short'}")
            designs.append(None)
    if None in designs:
        for name in ("def_units", "def_outline", "def_pins", "def_supply_pins", "def_supply_straps"):
            report.broken(name, "a DEF could not be read")
    else:
        reference, grade = designs
        check_def_units(report, reference, grade)
        check_def_outline(report, reference, grade)
        check_def_pins(report, reference, grade, supply=False)
        check_def_pins(report, reference, grade, supply=True)
        check_supply_straps(report, reference, grade)

    # Compare the abstracts
    abstracts = []
    for path in (args.reference_lef, args.lef):
        print(f"reading {path}")
        try:
            abstracts.append(read_lef(path))
        except (OSError, ValueError, IndexError, ArithmeticError) as error:
            print(f"     {error}")
            abstracts.append(None)
    if None in abstracts:
        for name in ("lef_units", "lef_macro", "lef_pins", "lef_supply_pins", "lef_obstructions"):
            report.broken(name, "an abstract could not be read")
    else:
        reference, grade = abstracts
        check_lef_units(report, reference, grade)
        check_lef_macro(report, reference, grade)
        check_lef_pins(report, reference, grade, supply=False)
        check_lef_pins(report, reference, grade, supply=True)
        check_lef_obstructions(report, reference, grade)

    # Compare the supply taps of sign-off
    print(f"reading {args.reference_signoff} and {args.signoff}")
    try:
        configurations = [(Path(path).name, read_sources(path)) for path in (args.reference_signoff, args.signoff)]
    except (OSError, tomllib.TOMLDecodeError, AttributeError) as error:
        report.broken("power_sources", str(error))
    else:
        if designs[1] is None:
            report.broken("power_sources", "the grade's DEF could not be read")
        else:
            check_power_sources(report, configurations, designs[1])

    print(f"drop_in: {len(report.passed)} passed, {len(report.failed)} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
