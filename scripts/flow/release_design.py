#!/usr/bin/env python3
# Design description of release 2.0

import argparse
import filecmp
import json
import os
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(
        description="Copy release 1.2's design.json for release 2.0, whose RTL is whole files in its own folder")
    parser.add_argument("design", help="design.json of the release 1.2 sources")
    parser.add_argument("--rtl", required=True, help="folder of the release 2.0 files that differ from release 1.1")
    parser.add_argument("--frozen", default="rtl", help="folder of the release 1.1 sources")
    parser.add_argument("--sources", required=True, help="file list of release 2.0, one name a line, in read order")
    parser.add_argument("--flow-sdc", required=True, help="constraints of the layout flow")
    parser.add_argument("--spec", required=True, help="specification of release 2.0")
    parser.add_argument("--out", required=True, help="design.json with paths from the project root, for sign-off")
    parser.add_argument("--flow-out", required=True,
                        help="the same with RTL paths from its own folder, which the flow's synthesis reads")
    args = parser.parse_args()

    design = json.loads(Path(args.design).read_text())
    patched = {Path(path).name: Path(path) for path in design["files"]}
    names = [line.strip() for line in Path(args.sources).read_text().splitlines()
             if line.strip() and not line.startswith("#")]
    if len(set(names)) != len(names):
        sys.exit("release_design: a file is listed twice in the source list")

    # Take each file from the release 2.0 folder, or unchanged from release 1.1
    files = []
    for name in names:
        own = Path(args.rtl) / name
        frozen = Path(args.frozen) / name
        if own.is_file():
            files.append(str(own))
        elif frozen.is_file():
            if name in patched and not filecmp.cmp(frozen, patched[name], shallow=False):
                sys.exit(f"release_design: {name} differs between releases 1.1 and 1.2, so release 2.0 "
                         f"needs its own copy in {args.rtl}")
            files.append(str(frozen))
        else:
            sys.exit(f"release_design: {name} is in neither {args.rtl} nor {args.frozen}")
    unlisted = sorted(path.name for path in Path(args.rtl).glob("*.sv") if path.name not in names)
    if unlisted:
        sys.exit(f"release_design: {unlisted[0]} in {args.rtl} is not in the source list")

    design["files"] = files
    design["inc"] = []
    design["spec"] = args.spec
    design["flow"]["sdc"] = [args.flow_sdc]
    for path in files + [design["spec"], args.flow_sdc]:
        if not Path(path).is_file():
            sys.exit(f"release_design: {path} is missing")
    Path(args.out).write_text(json.dumps(design, indent=2) + "\n")

    # Synthesis reads the RTL from the folder of its own description, which
    # may lie behind a link, so it gets absolute paths
    design["files"] = [os.path.abspath(path) for path in files]
    Path(args.flow_out).write_text(json.dumps(design, indent=2) + "\n")
    taken = sum(1 for path in files if path.startswith(args.rtl.rstrip("/") + "/"))
    print(f"release_design: {args.out} names {len(files)} RTL files, {taken} from {args.rtl}, "
          f"{len(files) - taken} from {args.frozen}")


if __name__ == "__main__":
    main()
