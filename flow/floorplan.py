#!/usr/bin/env python3
"""Porlock macro plan."""

import argparse
import math
import os
import pathlib
import re
import sys

# Plan names and their macros
MASTERS = {
    "lb": "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "drb": "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "cb": "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "vb": "RM_IHPSG13_1P_256x32_c2_bm_bist",
}

# The pins sit on the lower edge of the macro, so R0 faces them south and MX north
PIN_SIDE = {"R0": "south", "MX": "north"}


def setting(name):
    try:
        return float(os.environ[name])
    except KeyError:
        sys.exit(f"floorplan: setting {name} is not in the environment")


def area(name):
    values = [float(word) for word in os.environ.get(name, "").split()]
    if len(values) != 4:
        sys.exit(f"floorplan: {name} needs four numbers")
    return values


def lef_size(path, macro):
    text = pathlib.Path(path).read_text()
    block = re.search(rf"^\s*(?:MACRO|SITE)\s+{re.escape(macro)}\b(.*?)^\s*END\s+{re.escape(macro)}\b",
                      text, re.S | re.M)
    if not block:
        return None
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", block.group(1))
    return float(size.group(1)), float(size.group(2))


def snap_up(value, grid):
    return math.ceil(round(value / grid, 6)) * grid


def snap_down(value, grid):
    return math.floor(round(value / grid, 6)) * grid


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--site-lef", required=True)
    parser.add_argument("--site", default="CoreSite")
    parser.add_argument("--plan", required=True, type=pathlib.Path)
    parser.add_argument("--summary", required=True, type=pathlib.Path)
    args = parser.parse_args()

    # Read sizes
    site = lef_size(args.site_lef, args.site)
    if site is None:
        sys.exit(f"floorplan: site {args.site} not in {args.site_lef}")
    site_width, row_height = site
    sizes = {}
    for lef in os.environ.get("ADDITIONAL_LEFS", "").split():
        for plan, master in MASTERS.items():
            size = lef_size(lef, master)
            if size:
                sizes[plan] = size
    missing = sorted(set(MASTERS) - set(sizes))
    if missing:
        sys.exit(f"floorplan: no LEF size for {' '.join(MASTERS[m] for m in missing)}")

    core_x1, core_y1, core_x2, core_y2 = area("CORE_AREA")
    core_width = core_x2 - core_x1
    core_height = core_y2 - core_y1
    gap = setting("MACRO_GAP")
    halo_y = setting("MACRO_HALO_Y")
    pair_gap = setting("PAIR_GAP")
    pair_offset = setting("PAIR_OFFSET")

    places = {}

    def put(name, x, y, orient):
        kind = name.rstrip("0123456789")
        width, height = sizes[kind]
        places[name] = (round(core_x1 + x, 3), round(core_y1 + y, 3), orient, width, height)
        return x + width

    # Row 1: line buffers flush north, centred over the detector
    lb_width, lb_height = sizes["lb"]
    row1_width = 4 * lb_width + 3 * gap
    x = snap_down((core_width - row1_width) / 2, site_width)
    row1_y = core_height - lb_height
    for name in ("lb0", "lb1", "lb2", "lb3"):
        x = snap_up(put(name, x, row1_y, "R0") + gap, site_width)

    # Rows 2 and 3: dot-row and vote buffers back to back at mid-height
    drb_width, drb_height = sizes["drb"]
    vb_width, vb_height = sizes["vb"]
    pair_height = 2 * drb_height + pair_gap
    row3_y = snap_down(core_height / 2 + pair_offset - pair_height / 2, row_height)
    row2_y = row3_y + drb_height + pair_gap
    drb1_x = snap_up(drb_width + gap, site_width)
    vb_x = snap_down(core_width - vb_width, site_width)
    for upper, lower, x in (("drb0", "drb2", 0.0), ("drb1", "drb3", drb1_x)):
        put(upper, x, row2_y, "MX")
        put(lower, x, row3_y, "R0")
    put("vb0", vb_x, row2_y, "MX")
    put("vb1", vb_x, row3_y, "R0")
    channel = (places["drb1"][0] + drb_width - core_x1, vb_x)

    # Row 4: codebook flush south and east, control corner to the west
    cb_width, cb_height = sizes["cb"]
    cb1_x = snap_down(core_width - cb_width, site_width)
    cb0_x = snap_down(cb1_x - gap - cb_width, site_width)
    put("cb0", cb0_x, 0.0, "MX")
    put("cb1", cb1_x, 0.0, "MX")
    control_corner = (0.0, cb0_x)

    # Check the rows against the core
    failures = []
    for name, (x, y, orient, width, height) in places.items():
        if x < core_x1 - 1e-6 or x + width > core_x2 + 1e-6 or y < core_y1 - 1e-6 or y + height > core_y2 + 1e-6:
            failures.append(f"{name} leaves the core")
    names = sorted(places)
    for i, first in enumerate(names):
        for second in names[i + 1:]:
            a, b = places[first], places[second]
            if a[0] < b[0] + b[3] and b[0] < a[0] + a[3] and a[1] < b[1] + b[4] and b[1] < a[1] + a[4]:
                failures.append(f"{first} overlaps {second}")
    band_a = (row2_y + drb_height + halo_y, row1_y - halo_y)
    band_b = (cb_height + halo_y, row3_y - halo_y)
    for label, (low, high) in (("band A", band_a), ("band B", band_b)):
        if high - low < 10 * row_height:
            failures.append(f"{label} is only {high - low:.2f} um tall")
    if channel[1] - channel[0] < 10 * site_width:
        failures.append("no linker channel is left in rows 2 and 3")
    if failures:
        sys.exit("floorplan: " + "; ".join(failures))

    # Write the plan
    args.plan.parent.mkdir(parents=True, exist_ok=True)
    lines = ["# Macro plan", "", "array set macro_plan {"]
    for name in sorted(places):
        x, y, orient, _, _ = places[name]
        kind = name.rstrip("0123456789")
        lines.append(f"  {name} {{{MASTERS[kind]} {x:.3f} {y:.3f} {orient}}}")
    lines += ["}", "",
              f"set band_a {{{core_y1 + band_a[0]:.3f} {core_y1 + band_a[1]:.3f}}}",
              f"set band_b {{{core_y1 + band_b[0]:.3f} {core_y1 + band_b[1]:.3f}}}",
              f"set linker_channel {{{core_x1 + channel[0]:.3f} {core_x1 + channel[1]:.3f}}}",
              f"set control_corner {{{core_x1 + control_corner[0]:.3f} {core_x1 + control_corner[1]:.3f}}}",
              ""]
    args.plan.write_text("\n".join(lines))

    # Write the summary
    rows = [f"core {core_width:.2f} x {core_height:.2f} um, site {site_width} x {row_height} um", ""]
    rows.append(f"{'macro':6} {'x':>9} {'y':>9} {'orient':6} {'width':>8} {'height':>8}  pins")
    for name in sorted(places, key=lambda n: (-places[n][1], places[n][0])):
        x, y, orient, width, height = places[name]
        rows.append(f"{name:6} {x:9.2f} {y:9.2f} {orient:6} {width:8.2f} {height:8.2f}  {PIN_SIDE[orient]}")
    macro_area = sum(width * height for _, _, _, width, height in places.values())
    rows += ["",
             f"band A      {band_a[1] - band_a[0]:8.2f} um tall",
             f"band B      {band_b[1] - band_b[0]:8.2f} um tall",
             f"channel     {channel[1] - channel[0]:8.2f} um wide",
             f"control     {control_corner[1] - control_corner[0]:8.2f} um wide",
             f"macro area  {macro_area:10.0f} um2, {100 * macro_area / (core_width * core_height):.1f}% of the core",
             ""]
    args.summary.write_text("\n".join(rows))
    print("\n".join(rows))


if __name__ == "__main__":
    main()
