#!/usr/bin/env python3
"""Write the RTL file list of design.json for synthesis and the reference."""

import argparse
import json
import pathlib
import sys


def tcl_list(items):
    return " ".join("{" + str(item) + "}" for item in items)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", type=pathlib.Path)
    parser.add_argument("tcl", type=pathlib.Path)
    parser.add_argument("arguments", type=pathlib.Path)
    args = parser.parse_args()

    design = json.loads(args.design.read_text())
    root = args.design.resolve().parent
    files = [root / name for name in design.get("files") or []]
    includes = [root / name for name in design.get("inc") or []]
    defines = design.get("defines") or {}
    if isinstance(defines, dict):
        defines = [f"{key}={value}" for key, value in defines.items()]

    missing = [str(path) for path in files + includes if not path.exists()]
    if not files or missing:
        sys.exit(f"design_sources: no RTL files or missing {' '.join(missing)}")

    args.tcl.parent.mkdir(parents=True, exist_ok=True)
    args.tcl.write_text(
        f"set rtl_top {{{design['top']}}}\n"
        f"set rtl_files [list {tcl_list(files)}]\n"
        f"set rtl_includes [list {tcl_list(includes)}]\n"
        f"set rtl_defines [list {tcl_list(defines)}]\n")
    words = [f"+incdir+{path}" for path in includes] + [f"+define+{item}" for item in defines]
    args.arguments.write_text("\n".join(words + [str(path) for path in files]) + "\n")
    print(f"design_sources: {len(files)} files of {design['top']}")


if __name__ == "__main__":
    main()
