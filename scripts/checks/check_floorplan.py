#!/usr/bin/env python3
# Porlock-SLD floorplan check

import argparse
import os
import re
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]

# Utilization target of the specification, counted as the sign-off counts it
TARGET_UTILIZATION = 56.0

# A placement has no clock tree or repair buffers yet. Its cell area is
# therefore projected by the growth measured from the scan-inserted netlist to
# the first routed layout of the frozen RTL (679,972 to 702,862 um2), and the
# projection must land within one point of the target.
GROWTH_TO_ROUTED = 1.034
TRIAL_TOLERANCE = 1.0

# The back-to-back pair sits at mid-height, its centre within this share of the
# core height from the core's centre.
MID_HEIGHT_SHARE = 0.15

# Spare cells stand outside the scan chains
SPARE_PREFIX = "spare_"

TOP_SIGNAL_LAYER = "TopMetal1"
GRID_BARRED_LAYER = "TopMetal2"
TAPS_PER_EDGE = 4

MACROS = {
    "lb": "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "drb": "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "vb": "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "cb": "RM_IHPSG13_1P_512x64_c2_bm_bist",
}

# Macro rows from north to south, west to east within a row. R0 is N and MX is
# FS in DEF.
ROWS = [
    ("row 1", ["lb0", "lb1", "lb2", "lb3"], "N", "north"),
    ("row 2", ["drb0", "drb1", "vb0"], "FS", "pair top"),
    ("row 3", ["drb2", "drb3", "vb1"], "N", "pair bottom"),
    ("row 4", ["cb0", "cb1"], "FS", "south"),
]

PIN_SIDES = [
    (r"pix_", "west"),
    (r"dot_", "east"),
    (r"apb_|tap_|scan_|test_mode$|clk$|rst_n$|pclk$|presetn$|tck$|trst_n$", "south"),
]

SCAN_CHAINS = 8


def default_lefs():
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2" / "lef"
    sram = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "lef"
    return [platform / "sg13g2_tech.lef", platform / "sg13g2_stdcell.lef"] + [sram / f"{name}.lef" for name in sorted(set(MACROS.values()))]


# LEF

def read_lefs(paths):
    layers, sites, masters = [], {}, {}
    for path in paths:
        master = site = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and master is None and len(words) == 2:
                layer = words[1]
            elif words[:2] == ["TYPE", "ROUTING"] and master is None:
                layers.append(layer)
            elif words[0] == "SITE" and master is None and len(words) == 2:
                site = words[1]
            elif words[0] == "SIZE" and master is None and site:
                sites[site] = (float(words[1]), float(words[3]))
            elif words[0] == "MACRO" and len(words) == 2:
                master = {"name": words[1], "class": "", "size": (0.0, 0.0), "pins": {}}
                masters[words[1]] = master
                pin = None
            elif master is not None and words[0] == "END" and words[1:] == [master["name"]]:
                master = None
            elif master is not None and words[0] == "CLASS" and pin is None:
                master["class"] = " ".join(words[1:]).rstrip(" ;")
            elif master is not None and words[0] == "SIZE":
                master["size"] = (float(words[1]), float(words[3]))
            elif master is not None and words[0] == "PIN":
                pin = words[1]
                master["pins"][pin] = ""
            elif master is not None and pin and words[0] == "DIRECTION":
                master["pins"][pin] = words[1]
            elif master is not None and pin and words[0] == "END" and words[1:] == [pin]:
                pin = None
    return layers, sites, masters


# DEF

def sections(text):
    found = {}
    for match in re.finditer(r"^\s*(COMPONENTS|PINS|NETS|SPECIALNETS)\s+\d+\s*;(.*?)^\s*END\s+\1", text, re.M | re.S):
        found[match[1]] = [entry.strip() for entry in match[2].split(";") if entry.strip().startswith("-")]
    return found


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = Path(path).read_text(errors="replace")
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)[1])
    die = [float(value) / units for value in re.findall(r"-?\d+", re.search(r"DIEAREA(.*?);", text, re.S)[1])]
    xs, ys = die[0::2], die[1::2]
    design = {"die": (min(xs), min(ys), max(xs), max(ys)), "rows": [], "components": {}, "pins": [], "nets": {}, "special_layers": {}}

    for match in re.finditer(r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = match.groups()
        design["rows"].append((site, float(x) / units, float(y) / units, int(count_x), int(count_y), float(step_x) / units, float(step_y) / units))

    parts = sections(text)
    for entry in parts.get("COMPONENTS", []):
        words = entry.split()
        place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", entry)
        design["components"][unescape(words[1])] = {
            "master": words[2],
            "at": (float(place[2]) / units, float(place[3]) / units) if place else None,
            "orient": place[4] if place else None,
        }

    for entry in parts.get("PINS", []):
        name = unescape(entry.split()[1])
        net = re.search(r"\+\s*NET\s+(\S+)", entry)
        use = re.search(r"\+\s*USE\s+(\S+)", entry)
        for port in re.split(r"\+\s*PORT\b", entry):
            place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", port)
            if not place:
                continue
            x, y = float(place[2]) / units, float(place[3]) / units
            shapes = re.findall(r"\+\s*LAYER\s+(\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
            for layer, *corners in shapes or [(None,)]:
                box = transform([float(value) / units for value in corners], place[4], x, y) if corners else None
                design["pins"].append({
                    "name": name,
                    "net": unescape(net[1]) if net else name,
                    "use": use[1] if use else "SIGNAL",
                    "layer": layer,
                    "at": ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2) if box else (x, y),
                    "box": box,
                })

    for entry in parts.get("NETS", []):
        head, _, routing = entry.partition("+")
        name = unescape(head.split()[1])
        links = [(unescape(inst), unescape(pin)) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        layers = set(re.findall(r"\b(?:ROUTED|FIXED|COVER|NEW)\s+([A-Za-z]\w*)", "+" + routing)) if routing else set()
        design["nets"][name] = {"links": links, "layers": layers}

    for entry in parts.get("SPECIALNETS", []):
        name = unescape(entry.split()[1])
        layers = set(re.findall(r"\b(?:ROUTED|FIXED|COVER|NEW|RECT|POLYGON)\s+([A-Za-z]\w*)", entry))
        design["special_layers"][name] = layers
    return design


def transform(corners, orient, x, y):
    """A pin shape, given around its placement point, in die coordinates."""
    x1, y1, x2, y2 = corners
    turns = {"N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "E": (0, 1, -1, 0), "W": (0, -1, 1, 0),
             "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FE": (0, 1, 1, 0), "FW": (0, -1, -1, 0)}
    a, b, c, d = turns.get(orient, turns["N"])
    points = [(a * px + b * py, c * px + d * py) for px, py in ((x1, y1), (x2, y2))]
    return (x + min(p[0] for p in points), y + min(p[1] for p in points), x + max(p[0] for p in points), y + max(p[1] for p in points))


def box_of(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["at"]
    return (x, y, x + width, y + height)


def overlaps(one, other):
    # Compare in DEF units, since boxes that only abut can overlap by a
    # rounding step in micrometres
    one, other = ([round(value * 1000) for value in box] for box in (one, other))
    return one[0] < other[2] and other[0] < one[2] and one[1] < other[3] and other[1] < one[3]


# Flow settings

def read_settings(paths):
    values = {}
    lines = []
    for path in paths:
        lines += Path(path).read_text(errors="replace").replace("\\\n", " ").splitlines()
    for line in lines:
        line = line.split("#", 1)[0]
        match = re.match(r"\s*(?:export\s+)?([A-Za-z_]\w*)\s*(\?=|:=|\+=|=)\s*(.*)$", line)
        if not match:
            continue
        name, operator, value = match[1], match[2], expand(match[3].strip(), values)
        if operator == "?=" and name in values:
            continue
        values[name] = f"{values.get(name, '')} {value}".strip() if operator == "+=" else value
    return values


def expand(value, values):
    return re.sub(r"\$[({](\w+)[)}]", lambda match: values.get(match[1], os.environ.get(match[1], "")), value)


# Checks

def read_pending(path):
    rows = {}
    if not Path(path).exists():
        return rows
    for line in Path(path).read_text().splitlines():
        fields = line.split(None, 1)
        if fields and not fields[0].startswith("#"):
            rows[fields[0]] = fields[1].strip() if len(fields) > 1 else ""
    return rows


class Report:
    def __init__(self, pending=None, prefix="floorplan_", configuration=None):
        self.passed, self.failed, self.skipped, self.open = [], [], [], []
        self.pending = pending or {}
        self.prefix = prefix
        self.suffix = f"_{configuration}" if configuration else ""

    def result(self, name, problems, summary):
        key = f"{self.prefix}{name}{self.suffix}"
        if problems and key in self.pending:
            self.open.append(name)
            print(f"OPEN {name}: {summary} (pending: {self.pending[key]})")
            for problem in problems[:20]:
                print(f"     {problem}")
        elif key in self.pending:
            self.failed.append(name)
            print(f"FAIL {name}: {summary}, but signoff/pending still lists {key}; remove the row")
        elif problems:
            self.failed.append(name)
            print(f"FAIL {name}: {summary}")
            for problem in problems[:20]:
                print(f"     {problem}")
            if len(problems) > 20:
                print(f"     and {len(problems) - 20} more")
        else:
            self.passed.append(name)
            print(f"PASS {name}: {summary}")

    def skip(self, name, reason):
        self.skipped.append(name)
        print(f"SKIP {name}: {reason}")


def core_of(design, sites):
    boxes = []
    for site, x, y, count_x, count_y, step_x, step_y in design["rows"]:
        width, height = sites.get(site, (step_x, step_y))
        boxes.append((x, y, x + max(step_x, width) * count_x if count_x > 1 else x + width, y + max(step_y, height) * count_y if count_y > 1 else y + height))
    if not boxes:
        return None
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


def row_height(design, sites):
    return max((sites[row[0]][1] for row in design["rows"] if row[0] in sites), default=0.0)


def macros_of(design, masters):
    return {name: part for name, part in design["components"].items() if masters.get(part["master"], {}).get("class", "").startswith("BLOCK")}


def check_utilization(report, design, masters, core):
    macro_area, cell_area, missing = 0.0, 0.0, set()
    for part in design["components"].values():
        master = masters.get(part["master"])
        if master is None:
            missing.add(part["master"])
            continue
        area = master["size"][0] * master["size"][1]
        if master["class"].startswith("BLOCK"):
            macro_area += area
        elif "SPACER" not in master["class"]:
            cell_area += area
    if missing:
        return report.result("utilization", [f"no LEF for {name}" for name in sorted(missing)], "cell sizes unknown")
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    measured = 100 * (macro_area + cell_area) / core_area
    projected = 100 * (macro_area + GROWTH_TO_ROUTED * cell_area) / core_area
    summary = (f"{measured:.1f}% placed, {projected:.1f}% projected after the tree and repair "
               f"(target {TARGET_UTILIZATION:g} +/- {TRIAL_TOLERANCE:g}; cells {cell_area:.0f} um2, macros {macro_area:.0f} um2, core {core_area:.0f} um2)")
    problems = [] if abs(projected - TARGET_UTILIZATION) <= TRIAL_TOLERANCE else [f"projected utilization {projected:.1f}% is outside {TARGET_UTILIZATION:g} +/- {TRIAL_TOLERANCE:g}%"]
    report.result("utilization", problems, summary)


def check_keepouts(report, design, masters, settings):
    names = ("MACRO_HALO_X", "MACRO_HALO_Y")
    try:
        halo_x, halo_y = (float(settings[name]) for name in names)
    except (KeyError, ValueError):
        return report.result("keepouts", [f"{' and '.join(names)} must each be one number in the flow settings"], "no halo to hold the placement to")
    zones = []
    for name, part in macros_of(design, masters).items():
        if part["at"] is None:
            continue
        x1, y1, x2, y2 = box_of(part, masters)
        zones.append((name, (x1 - halo_x, y1 - halo_y, x2 + halo_x, y2 + halo_y)))
    problems = []
    for name, part in design["components"].items():
        master = masters.get(part["master"], {})
        if part["at"] is None or master.get("class", "").startswith("BLOCK") or "SPACER" in master.get("class", ""):
            continue
        cell = box_of(part, masters)
        for macro, zone in zones:
            if overlaps(cell, zone):
                problems.append(f"{name} ({part['master']}) at ({cell[0]:.2f}, {cell[1]:.2f}) lies in the halo of {macro}")
                break
    report.result("keepouts", problems, f"no standard cell within {halo_x:g} um beside a macro or {halo_y:g} um above and below it")


def side_of(point, die):
    x, y = point
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def check_pin_sides(report, design):
    problems, count = [], 0
    for pin in design["pins"]:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        count += 1
        wanted = next((side for pattern, side in PIN_SIDES if re.match(pattern, pin["name"])), None)
        found = side_of(pin["at"], design["die"])
        if wanted is None:
            problems.append(f"{pin['name']} has no side in the floorplan")
        elif found != wanted:
            problems.append(f"{pin['name']} is on the {found} edge, not the {wanted}")
    if not count:
        problems.append("the DEF has no signal pins")
    report.result("pin_sides", problems, f"{count} signal pins: pix_* west, dot_* east, the rest south")


def check_macro_rows(report, design, masters, sites, core):
    macros = macros_of(design, masters)
    problems, found = [], {}
    for wrapper in [name for _, names, _, _ in ROWS for name in names]:
        owned = [name for name in macros if re.match(rf"{wrapper}[./]", name)]
        kind = re.match(r"[a-z]+", wrapper)[0]
        if len(owned) != 1:
            problems.append(f"{wrapper} holds {len(owned)} macros, not one")
            continue
        part = macros[owned[0]]
        if part["master"] != MACROS[kind]:
            problems.append(f"{owned[0]} is a {part['master']}, not a {MACROS[kind]}")
        if part["at"] is None:
            problems.append(f"{owned[0]} is not placed")
            continue
        found[wrapper] = (owned[0], part, box_of(part, masters))
    stray = set(macros) - {name for name, _, _ in found.values()}
    problems += [f"{name} belongs to no macro row" for name in sorted(stray)]

    tolerance = row_height(design, sites)
    for row, names, orient, place in ROWS:
        placed = [found[name] for name in names if name in found]
        for name, part, box in placed:
            if part["orient"] != orient:
                problems.append(f"{name} is placed {part['orient']}, {row} wants {orient}")
            if box[0] < core[0] - 1e-3 or box[2] > core[2] + 1e-3 or box[1] < core[1] - 1e-3 or box[3] > core[3] + 1e-3:
                problems.append(f"{name} reaches outside the core")
        xs = [box[0] for _, _, box in placed]
        if xs != sorted(xs):
            problems.append(f"{row} is not in the order {', '.join(names)} from west to east")
        if place in ("north", "pair bottom"):
            edges = [box[3] for _, _, box in placed]
        else:
            edges = [box[1] for _, _, box in placed]
        if edges and max(edges) - min(edges) > 1e-3:
            problems.append(f"{row} macros are not aligned on their shared edge")
        if place == "north" and edges and core[3] - max(edges) > tolerance:
            problems.append(f"{row} is {core[3] - max(edges):.2f} um below the north core edge, not flush")
        if place == "south" and edges and min(edges) - core[1] > tolerance:
            problems.append(f"{row} is {min(edges) - core[1]:.2f} um above the south core edge, not flush")

    upper = [found[name][2] for name in ROWS[1][1] if name in found]
    lower = [found[name][2] for name in ROWS[2][1] if name in found]
    if upper and lower:
        bottom, top = min(box[1] for box in upper), max(box[3] for box in lower)
        if bottom < top - 1e-3:
            problems.append("row 2 does not lie above row 3")
        centre = (bottom + top) / 2
        middle = (core[1] + core[3]) / 2
        if abs(centre - middle) > MID_HEIGHT_SHARE * (core[3] - core[1]):
            problems.append(f"the row 2 and 3 pair is centred at y = {centre:.1f} um, more than {MID_HEIGHT_SHARE:.0%} of the core height from {middle:.1f}")
    report.result("macro_rows", problems, f"{len(found)} of 12 macros in their rows and orientations")


def check_supply_taps(report, design, sources):
    problems = []
    supplies = sorted({pin["net"] for pin in design["pins"] if pin["use"] in ("POWER", "GROUND")})
    if not supplies:
        problems.append("the DEF has no supply pins")
    for net in supplies:
        pins = [pin for pin in design["pins"] if pin["net"] == net and pin["use"] in ("POWER", "GROUND")]
        for side in ("north", "south"):
            count = sum(side_of(pin["at"], design["die"]) == side for pin in pins)
            if count != TAPS_PER_EDGE:
                problems.append(f"{net} has {count} pins on the {side} edge, not {TAPS_PER_EDGE}")
        elsewhere = [pin for pin in pins if side_of(pin["at"], design["die"]) not in ("north", "south")]
        problems += [f"{net} has a pin on the {side_of(pin['at'], design['die'])} edge" for pin in elsewhere]
        problems += [f"{net} has a pin on {pin['layer']}, not {TOP_SIGNAL_LAYER}" for pin in pins if pin["layer"] != TOP_SIGNAL_LAYER]
    if sources is None:
        problems.append("the sign-off configuration gives no power sources")
    else:
        for net, points in sources.items():
            shapes = [pin for pin in design["pins"] if pin["net"] == net and pin["box"]]
            for layer, x, y in points:
                if not any(pin["layer"] == layer and pin["box"][0] - 1e-3 <= x <= pin["box"][2] + 1e-3 and pin["box"][1] - 1e-3 <= y <= pin["box"][3] + 1e-3 for pin in shapes):
                    problems.append(f"power source {net} ({layer}, {x:g}, {y:g}) lies on no {net} pin")
        problems += [f"{net} has pins but no power sources" for net in supplies if net not in sources]
    report.result("supply_taps", problems, f"{TAPS_PER_EDGE} taps per rail on the north and south edges, matching power.sources")


def check_routing_layers(report, design, layers, settings):
    problems = []
    if TOP_SIGNAL_LAYER not in layers:
        return report.result("routing_layers", [f"the technology LEF has no {TOP_SIGNAL_LAYER}"], "layers unknown")
    ceiling = layers.index(TOP_SIGNAL_LAYER)
    top = settings.get("MAX_ROUTING_LAYER")
    if not top:
        problems.append("MAX_ROUTING_LAYER is not set in the flow settings")
    elif top not in layers:
        problems.append(f"MAX_ROUTING_LAYER {top} is no routing layer")
    elif layers.index(top) > ceiling:
        problems.append(f"MAX_ROUTING_LAYER {top} is above {TOP_SIGNAL_LAYER}")
    for pin in design["pins"]:
        if pin["layer"] in layers and layers.index(pin["layer"]) > ceiling:
            problems.append(f"pin {pin['name']} is on {pin['layer']}")
    for name, net in design["nets"].items():
        high = [layer for layer in net["layers"] if layer in layers and layers.index(layer) > ceiling]
        if high:
            problems.append(f"net {name} is routed on {', '.join(sorted(high))}")
    for name, used in design["special_layers"].items():
        if GRID_BARRED_LAYER in used:
            problems.append(f"supply net {name} uses {GRID_BARRED_LAYER}")
    report.result("routing_layers", problems, f"signals up to {TOP_SIGNAL_LAYER}, no {GRID_BARRED_LAYER} in the grid")


def is_flop(master):
    return "CLK" in master["pins"] and "D" in master["pins"] and "GCLK" not in master["pins"]


def is_latch(master):
    return ("GATE" in master["pins"] or "GATE_N" in master["pins"]) and "D" in master["pins"] and "CLK" not in master["pins"]


def is_repeater(master):
    inputs = [pin for pin, way in master["pins"].items() if way == "INPUT"]
    outputs = [pin for pin, way in master["pins"].items() if way == "OUTPUT"]
    return len(inputs) == 1 and len(outputs) == 1 and not is_flop(master) and not is_latch(master)


def trace_chains(design, masters):
    """Each scan_in port's chain as (kind, name) pairs in shift order, and the faults found on the way."""
    parts = design["components"]
    drivers = {}
    loads = {}
    for name, net in design["nets"].items():
        for inst, pin in net["links"]:
            loads.setdefault(name, []).append((inst, pin))
            if inst == "PIN":
                continue
            master = masters.get(parts.get(inst, {}).get("master"), {"pins": {}})
            if master["pins"].get(pin) == "OUTPUT":
                drivers[(inst, pin)] = name

    def next_elements(net, seen):
        """Scan inputs of flops, lockup latches and scan outputs reached from a net, through buffers and inverters."""
        found = []
        for inst, pin in loads.get(net, []):
            if inst == "PIN":
                if pin.startswith("scan_out"):
                    found.append(("port", pin))
                continue
            master = masters.get(parts.get(inst, {}).get("master"))
            if master is None:
                continue
            if is_flop(master) and pin == "SCD":
                found.append(("flop", inst))
            elif is_latch(master) and pin == "D":
                found.append(("latch", inst))
            elif is_repeater(master) and inst not in seen:
                seen.add(inst)
                output = next(p for p, way in master["pins"].items() if way == "OUTPUT")
                if (inst, output) in drivers:
                    found += next_elements(drivers[(inst, output)], seen)
        return found

    ports = {pin: name for name, net in design["nets"].items() for inst, pin in net["links"] if inst == "PIN" and pin.startswith("scan_in")}
    chains, problems = {}, []
    for port in sorted(ports):
        elements, net, seen = [], ports[port], set()
        while True:
            following = next_elements(net, seen)
            if not following:
                if elements:
                    problems.append(f"the chain from {port} ends at {elements[-1][1]} without reaching a scan_out")
                break
            if len(following) > 1:
                problems.append(f"the chain from {port} forks after {elements[-1][1] if elements else port}")
                break
            kind, name = following[0]
            if kind == "port":
                elements.append(following[0])
                break
            if name in seen:
                problems.append(f"the chain from {port} loops at {name}")
                break
            seen.add(name)
            elements.append(following[0])
            output = "Q" if (name, "Q") in drivers else next((pin for (inst, pin) in drivers if inst == name), None)
            if output is None:
                problems.append(f"{name} drives nothing")
                break
            net = drivers[(name, output)]
        chains[port] = elements
    return chains, problems


def check_scan_chains(report, design, masters):
    parts = design["components"]
    chains, problems = trace_chains(design, masters)
    if not chains:
        return report.skip("scan_chains", "no scan_in port drives a net yet; the chains are not stitched")
    if not any(chains.values()):
        return report.skip("scan_chains", "no scan_in reaches a scan flop yet; the chains are not stitched")
    lengths = {port: sum(kind == "flop" for kind, _ in elements) for port, elements in chains.items()}
    stitched = [port for port, length in lengths.items() if length]
    if len(stitched) != SCAN_CHAINS:
        problems.append(f"{len(stitched)} chains, not {SCAN_CHAINS}")
    if stitched and max(lengths[p] for p in stitched) - min(lengths[p] for p in stitched) > 1:
        problems.append("lengths differ by more than one flop: " + ", ".join(f"{port} {lengths[port]}" for port in stitched))
    chained = {name for elements in chains.values() for kind, name in elements if kind == "flop"}
    loose = sorted(name for name, part in parts.items() if is_flop(masters.get(part["master"], {"pins": {}}))
                   and name not in chained and not name.startswith(SPARE_PREFIX))
    if loose:
        problems.append(f"{len(loose)} flops are in no chain, such as {', '.join(loose[:3])}")
    summary = f"{len(stitched)} chains of {min(lengths[p] for p in stitched)} to {max(lengths[p] for p in stitched)} flops" if stitched else "no chains"
    report.result("scan_chains", problems, summary)


def main():
    parser = argparse.ArgumentParser(description="Hold a placed DEF and the flow settings to the floorplan and scan targets.")
    parser.add_argument("def_file", help="placed or routed DEF")
    parser.add_argument("--settings", action="append",
                        help="flow settings (make syntax), later files over earlier ones (default: flow/config.mk)")
    parser.add_argument("--signoff", default=str(ROOT / "signoff" / "porlock.toml"), help="sign-off configuration with power.sources")
    parser.add_argument("--lef", action="append", help="LEF files, technology first (default: the kit's)")
    parser.add_argument("--pending", default=str(ROOT / "signoff" / "pending"), help="open items, one key and reason a row")
    parser.add_argument("--configuration", help="sign-off name that ends the keys of its open items, such as porlock-12")
    args = parser.parse_args()

    report = Report(read_pending(args.pending), configuration=args.configuration)
    try:
        print(f"reading {args.def_file}")
        layers, sites, masters = read_lefs(args.lef or default_lefs())
        design = read_def(args.def_file)
        settings = read_settings(args.settings or [str(ROOT / "flow" / "config.mk")])
        power = tomllib.loads(Path(args.signoff).read_text()).get("power", {})
        sources = power.get("sources")
    except (OSError, ValueError, TypeError, IndexError, KeyError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL inputs: {error}")
        print("floorplan: 0 passed, 1 failed")
        return 1

    core = core_of(design, sites)
    if core is None:
        print("FAIL inputs: the DEF has no rows, so the core is unknown")
        print("floorplan: 0 passed, 1 failed")
        return 1
    print(f"die {design['die'][2] - design['die'][0]:.1f} x {design['die'][3] - design['die'][1]:.1f} um, "
          f"core {core[2] - core[0]:.1f} x {core[3] - core[1]:.1f} um, {len(design['components'])} instances")

    check_utilization(report, design, masters, core)
    check_keepouts(report, design, masters, settings)
    check_pin_sides(report, design)
    check_macro_rows(report, design, masters, sites, core)
    check_supply_taps(report, design, sources)
    check_routing_layers(report, design, layers, settings)
    check_scan_chains(report, design, masters)

    skipped = f", {len(report.skipped)} skipped" if report.skipped else ""
    still_open = f", {len(report.open)} open" if report.open else ""
    print(f"floorplan: {len(report.passed)} passed, {len(report.failed)} failed{still_open}{skipped}")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
