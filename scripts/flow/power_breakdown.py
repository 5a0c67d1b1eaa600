#!/usr/bin/env python3
# Power breakdown of a sign-off power run

import argparse
import csv
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

GROUPS = ("clock", "sequential", "combinational", "macro", "leakage")
FLOW_CELLS = (
    ("clock tree", r"^(clkbuf|clkload|cts|clock_)"),
    ("repair buffers", r"^(rebuffer|fanout|load_slew|split|hold|wire|input|output|place|gate_)"),
    ("scan enable tree", r"^scan_en"),
    ("fill, taps and antenna diodes", r"^(FILLER|TAP|ANTENNA|PHY|decap)"),
)


def unit_of(instance, cell):
    if cell.startswith("RM_IHPSG13"):
        return "macros"
    match = re.match(r"(u_\w+)[./]", instance)
    if match:
        return match[1]
    match = re.match(r"([a-z]+)\d+[./]", instance)
    if match:
        return "macro wrappers"
    for name, pattern in FLOW_CELLS:
        if re.match(pattern, instance):
            return name
    return "other"


def main():
    parser = argparse.ArgumentParser(description="Power by group, by unit and by cell kind, from a sign-off power run")
    parser.add_argument("run", help="the folder of a sign-off run with report.json and power/instances.tsv")
    args = parser.parse_args()

    run = Path(args.run)
    report = run / "report.json"
    instances = run / "power" / "instances.tsv"
    if not report.is_file() or not instances.is_file():
        sys.exit(f"power_breakdown: {report} or {instances} is missing")
    figures = json.loads(report.read_text()).get("figures", {})
    missing = [group for group in ("power",) + GROUPS if f"{group}_power_mw" not in figures and group != "power"]
    if "power_mw" not in figures or missing:
        sys.exit(f"power_breakdown: the report has no power_mw or no {', '.join(missing)} figure")

    # Sum each unit's cells, flops apart
    total = defaultdict(float)
    flops = defaultdict(float)
    count = defaultdict(int)
    flop_count = defaultdict(int)
    rows = 0
    with instances.open() as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            try:
                power = float(row["total_w"]) * 1e3
            except (KeyError, TypeError, ValueError):
                sys.exit(f"power_breakdown: cannot read the row {row} of {instances}")
            unit = unit_of(row["instance"], row["cell"])
            total[unit] += power
            count[unit] += 1
            if re.match(r"sg13g2_(s?dfr|dll|dlh|sdf)", row["cell"]):
                flops[unit] += power
                flop_count[unit] += 1
            rows += 1
    summed = sum(total.values())
    print(f"power_breakdown: {rows} instances, {summed:.3f} mW against power_mw {figures['power_mw']:.3f} mW")
    if abs(summed - figures["power_mw"]) > 0.01 * figures["power_mw"]:
        sys.exit("power_breakdown: the instances do not add up to power_mw within 1%")

    print()
    print("| Group | mW | Share |")
    print("|---|---|---|")
    for group in GROUPS:
        value = figures[f"{group}_power_mw"]
        print(f"| {group} | {value:.2f} | {100 * value / figures['power_mw']:.1f}% |")
    print(f"| total | {figures['power_mw']:.2f} | |")
    print()
    print("| Unit | Cells | Flops | Flop mW | Other mW | Total mW |")
    print("|---|---|---|---|---|---|")
    for unit in sorted(total, key=total.get, reverse=True):
        print(f"| {unit} | {count[unit]} | {flop_count[unit]} | {flops[unit]:.2f} | "
              f"{total[unit] - flops[unit]:.2f} | {total[unit]:.2f} |")


if __name__ == "__main__":
    main()
