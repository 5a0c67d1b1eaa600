#!/usr/bin/env python3
# Wires held for an ECO route
#
# The detailed router moves routed neighbours out of the way of new wires.
# To keep every net outside the change as it is, the nets to hold become
# special nets in a scratch DEF, whose wires the router only avoids. The
# routes of the changed nets are then spliced back into the edited DEF.

import argparse
import re
import sys
from pathlib import Path

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+(\S+))?\s*\)")


def section(text, name):
    match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}\n", text, re.S | re.M)
    if not match:
        raise ValueError(f"no {name} section")
    return match


def entries(body):
    """Entries of a NETS or SPECIALNETS section, in order, by name."""
    result = {}
    for part in re.split(r"(?m)^(?=\s*- )", body):
        if part.strip():
            result[part.split()[1]] = part
    return result


def layer_widths(lef_text):
    widths = {}
    for name, body in re.findall(r"^LAYER (\S+)\s*\n(.*?)^END \1", lef_text, re.S | re.M):
        if re.search(r"TYPE\s+ROUTING", body):
            width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
            widths[name] = float(width.group(1))
    return widths


def rule_widths(def_text):
    rules = {}
    match = re.search(r"^NONDEFAULTRULES \d+ ;\n(.*?)^END NONDEFAULTRULES", def_text, re.S | re.M)
    if match:
        for name, body in re.findall(r"-\s+(\S+)(.*?);", match.group(1), re.S):
            rules[name] = {layer: int(width) for layer, width in re.findall(r"\+ LAYER (\S+) WIDTH (\d+)", body)}
    return rules


def split_properties(entry):
    """Head (name and pins), the routing text and the other properties of a net entry."""
    body = entry.strip().rstrip(";").strip()
    parts = re.split(r"\s\+\s(?=[A-Z])", " " + body)
    head = parts[0].strip()
    routing = None
    others = []
    for part in parts[1:]:
        if part.startswith("ROUTED"):
            routing = part[len("ROUTED"):].strip()
        else:
            others.append(part.strip())
    return head, routing, others


def special_wiring(routing, default_widths, rule, dbu):
    """Special wiring with the shapes of a regular net's routing."""
    statements = []
    for segment in re.split(r"\s+NEW\s+", routing):
        tokens = segment.replace("(", " ( ").replace(")", " ) ").split()
        layer = tokens.pop(0)
        taper = False
        while tokens and tokens[0] in ("TAPER", "TAPERRULE", "STYLE", "MASK"):
            keyword = tokens.pop(0)
            if keyword == "TAPER":
                taper = True
            else:
                tokens.pop(0)
        width = rule.get(layer) if rule and not taper else None
        width = width or round(default_widths[layer] * dbu)
        half = width // 2
        points = []
        rects = []
        last = None
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if token == "(":
                end = tokens.index(")", index)
                values = tokens[index + 1:end]
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                extension = int(values[2]) if len(values) > 2 else half
                last = (x, y)
                points.append(f"( {x} {y} {extension} )")
                index = end + 1
            elif token == "RECT":
                end = tokens.index(")", index)
                left, bottom, right, top = (int(value) for value in tokens[index + 2:end])
                x0, y0, x1, y1 = last[0] + left, last[1] + bottom, last[0] + right, last[1] + top
                rects.append((x0, y0, x1, y1))
                index = end + 1
            elif token == "VIRTUAL":
                raise ValueError("a VIRTUAL point can't be held")
            elif token == "MASK":
                index += 2
            else:
                points.append(token)
                index += 1
        wire_points = [point for point in points if point.startswith("(")]
        if len(wire_points) > 1 or len(points) > 1:
            if len(wire_points) == 1:
                points[0] = re.sub(r"\s\d+ \)$", " 0 )", points[0])
            statements.append(f"{layer} {width} " + " ".join(points))
        # A patch becomes a straight wire, one unit thicker where its width is
        # odd, since a special wire's width must be even; as an obstacle
        # that errs on the safe side
        for x0, y0, x1, y1 in rects:
            if x1 - x0 >= y1 - y0:
                thickness = y1 - y0 + (y1 - y0) % 2
                middle = (y0 + y1 + 1) // 2
                statements.append(f"{layer} {thickness} ( {x0} {middle} 0 ) ( {x1} {middle} 0 )")
            else:
                thickness = x1 - x0 + (x1 - x0) % 2
                middle = (x0 + x1 + 1) // 2
                statements.append(f"{layer} {thickness} ( {middle} {y0} 0 ) ( {middle} {y1} 0 )")
    return "\n      NEW ".join(statements)


def hold(args):
    text = Path(args.def_file).read_text()
    names = set(Path(args.nets).read_text().split())
    widths = layer_widths(Path(args.lef).read_text())
    rules = rule_widths(text)
    dbu = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))

    nets = section(text, "NETS")
    specials = section(text, "SPECIALNETS")
    kept = []
    held = []
    for name, entry in entries(nets.group(2)).items():
        head, routing, others = split_properties(entry)
        if name in names or routing is None:
            kept.append(entry)
            continue
        rule_name = next((other.split()[1] for other in others if other.startswith("NONDEFAULTRULE")), None)
        wiring = special_wiring(routing, widths, rules.get(rule_name), dbu)
        uses = [other for other in others if other.startswith("USE")]
        held.append(f"    {head}\n      + ROUTED {wiring}\n" + "".join(f"      + {use}\n" for use in uses) + "      ;\n")
    missing = names - set(entries(nets.group(2)))
    if missing:
        sys.exit(f"hold_wires: {len(missing)} nets to route are not in the DEF, first {sorted(missing)[0]}")

    special_body = specials.group(2) + "".join(held)
    special_count = int(specials.group(1)) + len(held)
    replacements = [(nets.start(), nets.end(), f"NETS {len(kept)} ;\n" + "".join(kept) + "END NETS\n"),
                    (specials.start(), specials.end(),
                     f"SPECIALNETS {special_count} ;\n" + special_body + "END SPECIALNETS\n")]
    out = text
    for start, end, replacement in sorted(replacements, reverse=True):
        out = out[:start] + replacement + out[end:]
    Path(args.out).write_text(out)
    print(f"hold_wires: {len(held)} nets held as special wiring, {len(kept)} nets left to the router, "
          f"{len(names)} of them to route")


def splice(args):
    text = Path(args.def_file).read_text()
    routed = entries(section(Path(args.routed).read_text(), "NETS").group(2))
    names = Path(args.nets).read_text().split()
    nets = section(text, "NETS")
    current = entries(nets.group(2))
    for name in names:
        if name not in routed or name not in current:
            sys.exit(f"hold_wires: net {name} is missing from a DEF")
        if split_properties(routed[name])[0].split() != split_properties(current[name])[0].split():
            sys.exit(f"hold_wires: net {name} has other pins in the routed DEF")
        current[name] = routed[name]
    unrouted = [name for name in names if split_properties(current[name])[1] is None
                and len(POINT.findall(split_properties(current[name])[0])) > 1]
    out = text[:nets.start()] + f"NETS {len(current)} ;\n" + "".join(current.values()) + "END NETS\n" + text[nets.end():]
    Path(args.out).write_text(out)
    print(f"hold_wires: routes of {len(names)} nets spliced, {len(unrouted)} of them without wires")
    if unrouted:
        sys.exit(f"hold_wires: unrouted nets, first {unrouted[0]}")


def main():
    parser = argparse.ArgumentParser(description="Hold every other net for an ECO route, or splice its result")
    parser.add_argument("mode", choices=("hold", "splice"))
    parser.add_argument("def_file", help="the edited DEF")
    parser.add_argument("--nets", required=True, help="file with the names of the nets to route")
    parser.add_argument("--lef", help="technology LEF, for the default wire widths (hold)")
    parser.add_argument("--routed", help="routed scratch DEF (splice)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.mode == "hold":
        hold(args)
    else:
        splice(args)


if __name__ == "__main__":
    main()
