#!/usr/bin/env python3
# Decoupling capacitance of a layout

import argparse
import collections
import math
import os
import re
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

KIT = "ihp-sg13g2"
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
RESULT = re.compile(r"^\s*cap\s*=\s*([-+0-9.eE]+)\s*$", re.M)


def fail(message):
    print(f"decap_capacitance: FAIL, {message}")
    sys.exit(1)


def count_masters(def_path):
    """Instances of each master in the COMPONENTS section of a DEF."""
    counts = collections.Counter()
    declared = None
    inside = False
    with open(def_path) as stream:
        for line in stream:
            if not inside:
                match = re.match(r"^COMPONENTS\s+(\d+)\s*;", line)
                if match:
                    declared = int(match.group(1))
                    inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            match = COMPONENT.match(line)
            if match:
                counts[match.group(2)] += 1
    if declared is None:
        fail(f"no COMPONENTS section in {def_path}")
    if sum(counts.values()) != declared:
        fail(f"{def_path} declares {declared} components and {sum(counts.values())} were read")
    return counts


def measure(cell, args, work):
    """Capacitance in farads between VDD and VSS of one cell, from a small-signal AC run."""
    models = args.pdk_root / KIT / "libs.tech" / "ngspice" / "models" / "cornerMOSlv.lib"
    netlist = args.pdk_root / KIT / "libs.ref" / "sg13g2_stdcell" / "spice" / "sg13g2_stdcell.spice"
    deck = work / f"{cell}.cir"
    deck.write_text(
        f"* {cell} supply capacitance\n"
        f".lib {models} {args.corner}\n"
        f".include {netlist}\n"
        f".temp {args.temperature}\n"
        f"Vsupply vdd 0 dc {args.voltage} ac 1\n"
        f"Xcell vdd 0 {cell}\n"
        ".control\n"
        f"ac lin 1 {args.frequency} {args.frequency}\n"
        f"let cap = -imag(i(vsupply)) / (2 * pi * {args.frequency})\n"
        "print cap\n"
        ".endc\n"
        ".end\n"
    )
    environment = dict(os.environ, PDK_ROOT=str(args.pdk_root), PDK=KIT)
    try:
        run = subprocess.run(["ngspice", "-b", deck.name], cwd=work, env=environment,
                             capture_output=True, text=True, timeout=120)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"ngspice did not run on {cell}: {error}")
    (work / f"{cell}.log").write_text(run.stdout + run.stderr)
    match = RESULT.search(run.stdout)
    if run.returncode != 0 or not match:
        fail(f"no capacitance for {cell} from ngspice (exit {run.returncode}), see {work / (cell + '.log')}")
    value = float(match.group(1))
    if not math.isfinite(value) or value <= 0:
        fail(f"{cell} gives {value} F")
    return value


def main():
    parser = argparse.ArgumentParser(description="Decoupling capacitance of the decap cells in a DEF")
    parser.add_argument("def_file", type=Path)
    parser.add_argument("--pdk-root", type=Path, default=Path(os.environ.get("PDK_ROOT", "/opt/pdk")))
    parser.add_argument("--corner", default="mos_tt")
    parser.add_argument("--voltage", type=float, default=1.2)
    parser.add_argument("--temperature", type=float, default=25.0)
    parser.add_argument("--frequency", type=float, default=1e6)
    parser.add_argument("--work", type=Path, help="folder for the decks and logs, kept after the run")
    parser.add_argument("--out", type=Path, help="report file")
    args = parser.parse_args()

    # Count the cells
    if not args.def_file.is_file():
        fail(f"no DEF at {args.def_file}")
    print(f"decap_capacitance: reading {args.def_file}")
    counts = count_masters(args.def_file)
    decaps = sorted(master for master in counts if "decap" in master)
    if not decaps:
        fail(f"no decap cells in {args.def_file}")
    print(f"decap_capacitance: {sum(counts[cell] for cell in decaps)} decap cells of {len(decaps)} kinds")

    # Measure each kind in the kit's models
    if shutil.which("ngspice") is None:
        fail("ngspice not found")
    spiceinit = args.pdk_root / KIT / "libs.tech" / "ngspice" / ".spiceinit"
    if not spiceinit.is_file():
        fail(f"no {spiceinit}")
    work = args.work or Path(tempfile.mkdtemp(prefix="decap_capacitance_"))
    work.mkdir(parents=True, exist_ok=True)
    shutil.copy(spiceinit, work / ".spiceinit")
    per_cell = {}
    for cell in decaps:
        per_cell[cell] = measure(cell, args, work)
        print(f"decap_capacitance: {cell} {per_cell[cell] * 1e15:.2f} fF at {args.voltage} V, "
              f"{args.temperature:g} C, {args.corner}")

    # Add up the layout
    lines = [f"{'cell':20} {'count':>8} {'fF each':>9} {'total pF':>10}"]
    total = 0.0
    for cell in decaps:
        subtotal = counts[cell] * per_cell[cell]
        total += subtotal
        lines.append(f"{cell:20} {counts[cell]:8d} {per_cell[cell] * 1e15:9.2f} {subtotal * 1e12:10.1f}")
    lines.append(f"{'total':20} {sum(counts[cell] for cell in decaps):8d} {'':9} {total * 1e12:10.1f}")
    report = "\n".join(lines) + "\n"
    if args.out:
        args.out.write_text(report)
    print(report, end="")
    print(f"decap_capacitance: {total * 1e9:.3f} nF between VDD and VSS")


if __name__ == "__main__":
    main()
