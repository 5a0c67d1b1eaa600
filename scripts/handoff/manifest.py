#!/usr/bin/env python3
"""Hand-off manifest"""

import argparse
import hashlib
import subprocess
import sys
from pathlib import Path


def sha256(path):
    digest = hashlib.sha256()
    with path.open('rb') as stream:
        for block in iter(lambda: stream.read(1 << 20), b''):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('folder', type=Path, help='hand-off folder; paths are listed relative to it')
    parser.add_argument('views', nargs='+', type=Path)
    parser.add_argument('--source', required=True, type=Path, help='folder of the source database')
    parser.add_argument('--source-files', nargs='+', required=True, help='files of the source database')
    parser.add_argument('--out', required=True, type=Path)
    args = parser.parse_args()

    missing = [str(path) for path in args.views if not path.is_file()]
    missing += [name for name in args.source_files if not (args.source / name).is_file()]
    if missing:
        print(f'manifest: FAIL, missing {" ".join(missing)}')
        return 1
    describe = subprocess.run(['git', 'describe', '--always', '--dirty', '--tags'],
                              capture_output=True, text=True)
    if describe.returncode:
        print(f'manifest: FAIL, git describe: {describe.stderr.strip()}')
        return 1

    lines = [f'commit {describe.stdout.strip()}', f'source {args.source.resolve()}']
    for name in args.source_files:
        path = args.source / name
        lines.append(f'source_file {name} {path.stat().st_size} {sha256(path)}')
    lines.append('')
    lines.append(f'{"view":<36} {"bytes":>12}  sha256')
    for path in args.views:
        lines.append(f'{str(path.relative_to(args.folder)):<36} {path.stat().st_size:>12}  {sha256(path)}')
    args.out.write_text('\n'.join(lines) + '\n')
    print(f'manifest: {len(args.views)} views listed in {args.out}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
