#!/usr/bin/env python3
# Register bank duty of the workload run

import argparse
import json
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
MONITOR = "tb/porlock_bank_duty.sv"
SIMULATE = "tools/rtl_sim.sh"
FIELDS = ["bank", "instance", "clock", "flops", "release", "enable", "enabled", "total",
          "window_enabled", "window_total", "unknown"]


def bench_plusargs(design, test):
    """Return the plusargs of the design's bench run named test."""
    for entry in json.loads(Path(design).read_text())["bench"]["plusargs"]:
        words = shlex.split(entry)
        if f"+test={test}" in words:
            return words
    return None


def read_banks(log):
    """Read the monitor's BANK lines from a simulation log."""
    banks = []
    for line in Path(log).read_text().splitlines():
        if not line.startswith("BANK "):
            continue
        values = line[5:].split(";")
        if len(values) != len(FIELDS):
            raise ValueError(f"bank line with {len(values)} fields: {line}")
        bank = dict(zip(FIELDS, values))
        for name in FIELDS[6:] + ["flops"]:
            bank[name] = int(bank[name])
        banks.append(bank)
    return banks


def share(enabled, total):
    return enabled / total if total else 0.0


def table(banks):
    """Format the banks as a fixed-width table."""
    header = ["bank", "instance", "clock", "flops", "rel", "enable", "enabled", "total", "duty",
              "window", "of", "duty"]
    rows = [header]
    for bank in banks:
        rows.append([bank["bank"], bank["instance"], bank["clock"], str(bank["flops"]), bank["release"],
                     bank["enable"], str(bank["enabled"]), str(bank["total"]),
                     f"{share(bank['enabled'], bank['total']):.4f}", str(bank["window_enabled"]),
                     str(bank["window_total"]), f"{share(bank['window_enabled'], bank['window_total']):.4f}"])
    widths = [max(len(row[column]) for row in rows) for column in range(len(header))]
    numeric = {3, 6, 7, 8, 9, 10, 11}
    lines = []
    for row in rows:
        cells = [cell.rjust(widths[column]) if column in numeric else cell.ljust(widths[column])
                 for column, cell in enumerate(row)]
        lines.append("  ".join(cells).rstrip())
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="build/porlock-eco/design.json")
    parser.add_argument("--work", default="build/bank_duty")
    parser.add_argument("--test", default="workload")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--log", help="read the banks of an earlier run instead of simulating")
    args = parser.parse_args()

    # Run the bench with the monitor bound into the design
    log = Path(args.log) if args.log else Path(args.work) / "sim.log"
    if not args.log:
        if not (ROOT / args.design).is_file():
            print(f"bank-duty: FAIL, no design description {args.design}")
            return 1
        plusargs = bench_plusargs(ROOT / args.design, args.test)
        if plusargs is None:
            print(f"bank-duty: FAIL, {args.design} has no bench run +test={args.test}")
            return 1
        print(f"bank-duty: {args.test} run of {args.design} with {MONITOR}")
        command = [SIMULATE, "--design", args.design, "--work", args.work, "--threads", str(args.threads),
                   "--extra", MONITOR] + plusargs
        if subprocess.run(command, cwd=ROOT).returncode != 0:
            print("bank-duty: FAIL, the bench run failed")
            return 1
        log = ROOT / log

    # Read and check the counts
    banks = read_banks(log)
    if not banks:
        print(f"bank-duty: FAIL, no bank counts in {log}")
        return 1
    failures = [f"{bank['bank']} of {bank['instance']} has {bank['unknown']} cycles with an unknown enable"
                for bank in banks if bank["unknown"]]
    failures += [f"{bank['bank']} of {bank['instance']} counted no cycles" for bank in banks if not bank["total"]]
    failures += [f"{bank['bank']} of {bank['instance']} has no power window" for bank in banks
                 if not bank["window_total"]]

    # Print the table and keep it beside the log
    text = table(banks)
    print(text)
    (log.parent / "bank_duty.txt").write_text(text + "\n")
    (log.parent / "bank_duty.json").write_text(json.dumps(banks, indent=1) + "\n")
    print(f"bank-duty: {len(banks)} banks, table in {log.parent / 'bank_duty.txt'}")
    for failure in failures:
        print(f"bank-duty: {failure}")
    if failures:
        print("bank-duty: FAIL")
        return 1
    print("bank-duty: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
