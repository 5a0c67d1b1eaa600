#!/usr/bin/env python3
# Design description of the patched tree

import argparse
import json
import sys
from pathlib import Path


def under(root, path):
    return str(Path(root) / path)


def main():
    parser = argparse.ArgumentParser(description="Point a patched copy's design.json at the copy")
    parser.add_argument("design", help="design.json of the patched copy")
    parser.add_argument("--root", required=True, help="folder of the patched copy, from the project root")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design = json.loads(Path(args.design).read_text())
    root = args.root.rstrip("/")
    for key in ("files", "inc"):
        design[key] = [under(root, path) for path in design[key]]
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = [under(root, path) for path in bench.get(key, [])]
    cases = [path for path in bench["data"] if path.endswith("tests/cases")]
    if len(cases) != 1:
        sys.exit(f"eco_design: expected one case folder in bench.data, found {len(cases)}")
    bench["plusargs"] = [f"{plusargs} +cases={cases[0]}" for plusargs in bench["plusargs"]]
    for key in ("spec", "model"):
        if design.get(key):
            design[key] = under(root, design[key])
    for path in design["files"] + bench["files"] + [design["spec"], design["model"]]:
        if not Path(path).is_file():
            sys.exit(f"eco_design: {path} is missing")

    Path(args.out).write_text(json.dumps(design, indent=2) + "\n")
    print(f"eco_design: {args.out} names {len(design['files'])} RTL files and "
          f"{len(bench['plusargs'])} bench runs under {root}")


if __name__ == "__main__":
    main()
