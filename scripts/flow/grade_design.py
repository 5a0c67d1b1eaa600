#!/usr/bin/env python3
# Design description of a faster grade of release 1.2

import argparse
import json
import os
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(
        description="Copy release 1.2's design.json for a grade, with the grade's clk period")
    parser.add_argument("design", help="design.json of the release 1.2 sources")
    parser.add_argument("--period", required=True, type=float, help="the grade's clk period in ns")
    parser.add_argument("--out", required=True, help="design.json with paths from the project root, for sign-off")
    parser.add_argument("--flow-out", required=True,
                        help="the same with RTL paths from its own folder, which the flow's synthesis reads")
    args = parser.parse_args()

    design = json.loads(Path(args.design).read_text())
    clocks = [clock for clock in design["clocks"] if clock["port"] == "clk"]
    if len(clocks) != 1:
        sys.exit(f"grade_design: expected one clock on port clk, found {len(clocks)}")
    if not 1.0 < args.period < clocks[0]["period_ns"]:
        sys.exit(f"grade_design: period {args.period} ns is not faster than {clocks[0]['period_ns']} ns")
    clocks[0]["period_ns"] = args.period
    clocks[0]["target_ns"] = args.period
    Path(args.out).write_text(json.dumps(design, indent=2) + "\n")
    flow_dir = Path(args.flow_out).parent
    for key in ("files", "inc"):
        design[key] = [os.path.relpath(path, flow_dir) for path in design[key]]
    missing = [path for path in design["files"] if not (flow_dir / path).is_file()]
    if missing:
        sys.exit(f"grade_design: {missing[0]} is missing from {flow_dir}")
    Path(args.flow_out).write_text(json.dumps(design, indent=2) + "\n")
    print(f"grade_design: {args.out} and {args.flow_out} with clk at {args.period} ns")


if __name__ == "__main__":
    main()
