#!/usr/bin/env python3
"""Constraints without set_driving_cell"""

import argparse
import re
import sys
from pathlib import Path

COMMAND = re.compile(r'^\s*set_driving_cell\b')


def strip(text):
    """Return the text without set_driving_cell commands, and the lines taken out"""
    kept = []
    dropped = []
    lines = text.split('\n')
    index = 0
    while index < len(lines):
        line = lines[index]
        if COMMAND.match(line):
            # Take continuation lines along with the command
            while lines[index].rstrip().endswith('\\') and index + 1 < len(lines):
                dropped.append(lines[index])
                index += 1
            dropped.append(lines[index])
        else:
            kept.append(line)
        index += 1
    return '\n'.join(kept), dropped


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('sources', nargs='+', type=Path, help='SDC files, copied under their folder name')
    parser.add_argument('--out', required=True, type=Path, help='folder that receives the copy')
    args = parser.parse_args()

    total = 0
    for source in args.sources:
        if not source.is_file():
            print(f'strip_driving_cell: FAIL, missing {source}')
            return 1
        text, dropped = strip(source.read_text())
        target = args.out / source.parent.name / source.name
        target.parent.mkdir(parents=True, exist_ok=True)
        target.write_text(text)
        for line in dropped:
            print(f'strip_driving_cell: {source}: dropped {line.strip()}')
        total += len(dropped)

    # A copy that drops nothing means the constraints moved the driver elsewhere
    if not total:
        print('strip_driving_cell: FAIL, no set_driving_cell line found')
        return 1
    print(f'strip_driving_cell: {len(args.sources)} files copied to {args.out}, {total} lines dropped')
    return 0


if __name__ == '__main__':
    sys.exit(main())
