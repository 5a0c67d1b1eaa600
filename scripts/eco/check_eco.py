#!/usr/bin/env python3
# Metal-only ECO check

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

SPARE = re.compile(r"^spare_(\d+)_(\d+)$")
SPARE_TIE = re.compile(r"^spare_\d+_low_\d+$")
SCAN_FLOPS = ("sg13g2_sdfrbpq_1", "sg13g2_sdfrbpq_2")


def read_def(path):
    """Components, nets with their pins and wiring, and special nets of a DEF."""
    text = Path(path).read_text()
    sections = {}
    for name in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS"):
        match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}$", text, re.S | re.M)
        if not match:
            raise ValueError(f"{path}: no {name} section")
        sections[name] = match.group(1)

    components = {}
    for entry in re.split(r"^\s*- ", sections["COMPONENTS"], flags=re.M)[1:]:
        words = entry.split()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if not place:
            raise ValueError(f"{path}: component {words[0]} has no placement")
        components[words[0]] = (words[1], place.group(1), int(place.group(2)), int(place.group(3)), place.group(4))

    nets = {}
    for entry in re.split(r"^\s*- ", sections["NETS"], flags=re.M)[1:]:
        name = entry.split(None, 1)[0]
        head, _, wiring = entry.partition("+ ROUTED")
        pins = frozenset(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))
        nets[name] = (pins, " ".join(wiring.split()))
    return components, nets, " ".join(sections["SPECIALNETS"].split()), " ".join(sections["PINS"].split())


def chain_lengths(path):
    lengths = {}
    members = set()
    for line in Path(path).read_text().splitlines():
        header = re.match(r"chain (\d+): .*?, (\d+) flops,", line)
        if header:
            index = int(header.group(1))
            lengths[index] = 0
        elif line.strip():
            lengths[index] += 1
            members.add(line.strip())
    return lengths, members


def main():
    parser = argparse.ArgumentParser(description="Check that an ECO layout changes metal only, and count its spares")
    parser.add_argument("start", help="DEF of the layout before the ECO")
    parser.add_argument("final", help="DEF of the layout after the ECO")
    parser.add_argument("--chains", required=True, help="chain list of the ECO")
    parser.add_argument("--spares", help="write the spare cells used and left by cluster to this file")
    parser.add_argument("--used", help="write the names of the spare cells used to this file")
    args = parser.parse_args()

    problems = []
    print(f"check_eco: reading {args.start}")
    start_components, start_nets, start_special, start_pins = read_def(args.start)
    print(f"check_eco: reading {args.final}")
    final_components, final_nets, final_special, final_pins = read_def(args.final)

    # Cells: the same names, masters, places and orientations
    added = sorted(set(final_components) - set(start_components))
    removed = sorted(set(start_components) - set(final_components))
    resized = sorted(name for name in set(start_components) & set(final_components)
                     if start_components[name][0] != final_components[name][0])
    moved = sorted(name for name in set(start_components) & set(final_components)
                   if start_components[name][1:] != final_components[name][1:])
    for label, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
        print(f"check_eco: cells {label:8} {len(names)}")
        if names:
            problems.append(f"{len(names)} cells {label}, first {names[0]}")
    if start_special != final_special:
        problems.append("the special nets (supply grid) differ")
    if start_pins != final_pins:
        problems.append("the pins differ")
    print(f"check_eco: supply grid {'unchanged' if start_special == final_special else 'CHANGED'}, "
          f"pins {'unchanged' if start_pins == final_pins else 'CHANGED'}")

    # Nets: wiring may change only where the pins of a net changed
    changed = sorted(name for name in set(start_nets) & set(final_nets) if start_nets[name][0] != final_nets[name][0])
    new = sorted(set(final_nets) - set(start_nets))
    gone = sorted(set(start_nets) - set(final_nets))
    rerouted = sorted(name for name in set(start_nets) & set(final_nets)
                      if start_nets[name][0] == final_nets[name][0] and start_nets[name][1] != final_nets[name][1])
    print(f"check_eco: nets with other pins {len(changed)}, new {len(new)}, gone {len(gone)}, "
          f"rerouted with the same pins {len(rerouted)}")
    if gone:
        problems.append(f"{len(gone)} nets of the start are gone, first {gone[0]}")
    if rerouted:
        problems.append(f"{len(rerouted)} nets were rerouted without a change of pins, first {rerouted[0]}")
    unrouted = sorted(name for name in changed + new if not final_nets[name][1] and len(final_nets[name][0]) > 1)
    if unrouted:
        problems.append(f"{len(unrouted)} changed nets have no wiring, first {unrouted[0]}")

    # Spares: used where a pin left the cluster's tie-low nets
    pins_of = defaultdict(dict)
    for name, (pins, _) in final_nets.items():
        for instance, pin in pins:
            pins_of[instance][pin] = name
    clusters = defaultdict(lambda: {"used": defaultdict(int), "left": defaultdict(int)})
    used_flops = []
    used_cells = []
    for name, (master, *_rest) in final_components.items():
        match = SPARE.match(name)
        if not match:
            continue
        connections = pins_of.get(name, {})
        used = any(not SPARE_TIE.match(net) for net in connections.values())
        clusters[int(match.group(1))]["used" if used else "left"][master] += 1
        if used:
            used_cells.append(name)
        if used and master in SCAN_FLOPS:
            used_flops.append(name)
    total_used = sum(sum(entry["used"].values()) for entry in clusters.values())
    total_left = sum(sum(entry["left"].values()) for entry in clusters.values())
    print(f"check_eco: spare cells used {total_used}, left {total_left}, in {len(clusters)} clusters")

    # Scan: every spare flop in a chain, the chains within one flop
    lengths, members = chain_lengths(args.chains)
    outside = [name for name in used_flops if name not in members]
    if outside:
        problems.append(f"spare flops outside the chains: {' '.join(outside)}")
    spread = max(lengths.values()) - min(lengths.values())
    print(f"check_eco: chains {len(lengths)}, {min(lengths.values())} to {max(lengths.values())} flops, "
          f"{len(used_flops)} spare flops joined")
    if spread > 1:
        problems.append(f"chain lengths differ by {spread}")

    if args.spares:
        masters = sorted({master for entry in clusters.values() for part in entry.values() for master in part})
        lines = ["cluster " + " ".join(f"{master.replace('sg13g2_', '')}" for master in masters) + "  (used/left)"]
        for index in sorted(clusters):
            entry = clusters[index]
            lines.append(f"{index:7d} " + " ".join(f"{entry['used'][m]}/{entry['left'][m]}" for m in masters))
        Path(args.spares).write_text("\n".join(lines) + "\n")
        print(f"check_eco: spare table in {args.spares}")

    if args.used:
        Path(args.used).write_text("".join(f"{name}\n" for name in sorted(used_cells)))

    for problem in problems:
        print(f"check_eco: {problem}")
    print(f"check_eco: {'FAIL' if problems else 'PASS'}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
