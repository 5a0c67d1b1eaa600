#!/usr/bin/env python3
"""Content stamp for make stages."""

import argparse
import hashlib
import pathlib
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stamp", type=pathlib.Path)
    parser.add_argument("--value", action="append", default=[],
                        help="NAME=VALUE setting that the stage depends on")
    parser.add_argument("--list", action="append", default=[], type=pathlib.Path,
                        help="file of further inputs, one a line, with +incdir+ and +define+ words")
    parser.add_argument("inputs", nargs="*", type=pathlib.Path)
    args = parser.parse_intermixed_args()

    # Expand the lists: an include folder counts with every file in it
    for listing in args.list:
        for line in listing.read_text().split("\n"):
            line = line.strip()
            if line.startswith("+incdir+"):
                folder = pathlib.Path(line[len("+incdir+"):])
                args.inputs += sorted(path for path in folder.rglob("*") if path.is_file())
            elif line.startswith("+"):
                args.value.append(line)
            elif line:
                args.inputs.append(pathlib.Path(line))

    digest = hashlib.sha256()
    missing = [str(path) for path in args.inputs if not path.is_file()]
    if missing:
        sys.exit(f"stamp: missing input {' '.join(missing)}")
    for value in args.value:
        digest.update(f"value {value}\n".encode())
    for path in args.inputs:
        digest.update(f"file {path}\n".encode())
        with path.open("rb") as stream:
            for block in iter(lambda: stream.read(1 << 20), b""):
                digest.update(block)
    line = digest.hexdigest() + "\n"

    # Leave the stamp untouched when nothing changed, so make sees no new date
    old = args.stamp.read_text() if args.stamp.is_file() else ""
    if old == line:
        print(f"stamp: {args.stamp.name} unchanged")
        return
    args.stamp.parent.mkdir(parents=True, exist_ok=True)
    args.stamp.write_text(line)
    print(f"stamp: {args.stamp.name} {'changed' if old else 'new'}")


if __name__ == "__main__":
    main()
