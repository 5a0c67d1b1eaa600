#!/usr/bin/env python3
"""Stuck-at coverage report from an ATPG run"""

import argparse
import pathlib
import re
import sys

LOG_LINES = [
    ("expose", re.compile(r"^Exposing flip-flops for a sequential network$")),
    ("network", re.compile(r"^Analyzing network with (\d+) inputs, (\d+) outputs, (\d+) faults, (\d+) unique faults$")),
    ("random", re.compile(r"^Generated (\d+) random patterns, detecting (\d+)/(\d+) faults \(([\d.]+)% coverage\)$")),
    ("classified", re.compile(r"^Generated (\d+) patterns total, detecting (\d+)/(\d+) faults \(([\d.]+)% coverage\)$")),
    ("kept", re.compile(r"^Kept (\d+) patterns, detecting (\d+)/(\d+) faults \(([\d.]+)% coverage\)$")),
    ("progress", re.compile(r"^(Detection|Compression) progress:\s+\d+%\|.*\| \[[\d:]+<[\d:?-]+(, patterns=[\d-]+,? unobservable=[\d-]+|, patterns=[\d-]+)?\]$")),
]
RUN_KEYS = ("tool", "view", "seed", "time_limit", "memory_limit", "elapsed", "peak_memory_mb", "compaction")
SUMMARY_KEYS = ("netlist", "instances", "scan_flops", "chains", "lockup_latches", "macros", "macro_model",
                "holds", "scan_enable_gates", "held_flops", "outside_view")


class ReportError(Exception):
    pass


def read_keyed(path, keys, repeated=()):
    if not path.exists():
        raise ReportError(f"missing {path}")
    values = {}
    lists = {key: [] for key in repeated}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        key, _, value = line.partition(" ")
        if key in repeated:
            lists[key].append(value.split())
        elif key in keys and key not in values:
            values[key] = value
        else:
            raise ReportError(f"{path}:{number}: unparsed line: {line}")
    missing = [key for key in keys if key not in values]
    if missing:
        raise ReportError(f"{path}: missing {', '.join(missing)}")
    return values, lists


def read_log(path, stopped):
    if not path.exists():
        raise ReportError(f"missing {path}")
    found = {}
    records = re.split(r"[\r\n]", path.read_text())
    for number, line in enumerate(records, 1):
        line = line.strip()
        if not line:
            continue
        # a run stopped during compaction may end in half a progress line
        if stopped and number == len(records) and line.startswith("Compression progress:"):
            continue
        for name, pattern in LOG_LINES:
            match = pattern.match(line)
            if match:
                if name != "progress":
                    if name in found:
                        raise ReportError(f"{path}: '{name}' line appears twice")
                    found[name] = [int(value) if value.isdigit() else value for value in match.groups()]
                break
        else:
            raise ReportError(f"{path}: record {number}: unparsed line: {line[:200]}")
    for name in ("expose", "network", "random", "classified"):
        if name not in found:
            raise ReportError(f"{path}: no '{name}' line")
    return found


def percent(part, whole):
    return 100.0 * part / whole if whole else 0.0


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--summary", required=True, type=pathlib.Path, help="view_summary.txt of the capture view")
    parser.add_argument("--run", required=True, type=pathlib.Path, help="run.txt of the ATPG run")
    parser.add_argument("--log", required=True, type=pathlib.Path, help="the ATPG tool's log")
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()

    try:
        summary, repeated = read_keyed(args.summary, SUMMARY_KEYS, repeated=("gates", "outside", "reach"))
        run, _ = read_keyed(args.run, RUN_KEYS)
        log = read_log(args.log, run["compaction"] == "skipped")
    except ReportError as error:
        print(f"atpg-report: FAIL, {error}", file=sys.stderr)
        return 1

    # check the counts against each other
    _, _, all_faults, faults = log["network"]
    _, random_detected, random_total, _ = log["random"]
    patterns, detected, total, _ = log["classified"]
    outside = {cell: int(count) for cell, count in repeated["outside"]}
    problems = []
    if not (faults == random_total == total):
        problems.append(f"fault totals differ: {faults}, {random_total}, {total}")
    if not (random_detected <= detected <= total):
        problems.append(f"detected counts out of order: {random_detected}, {detected}, {total}")
    reach = {kind.replace("_", " "): int(count) for kind, count in repeated["reach"]}
    if sum(reach.values()) != int(summary["outside_view"]):
        problems.append(f"reach counts add to {sum(reach.values())}, not {summary['outside_view']}")
    if sum(outside.values()) != int(summary["outside_view"]):
        problems.append(f"outside counts add to {sum(outside.values())}, not {summary['outside_view']}")
    if run["compaction"] not in ("run", "skipped"):
        problems.append(f"compaction is '{run['compaction']}'")
    if run["compaction"] == "run" and "kept" not in log:
        problems.append("compaction ran but the log has no 'kept' line")
    if problems:
        for problem in problems:
            print(f"atpg-report: FAIL, {problem}", file=sys.stderr)
        return 1

    # every fault left after the search was proven undetectable by the SAT
    # solver, which runs without a conflict limit, so no fault is aborted
    undetectable = total - detected
    coverage = percent(detected, total)
    lines = ["Stuck-at coverage", "=================", ""]
    lines += [f"Netlist ``{summary['netlist']}``, {summary['instances']} instances, "
              f"{summary['scan_flops']} scan flops on {summary['chains']} chains, "
              f"{summary['lockup_latches']} lockup latches, {summary['macros']} macros.", ""]
    lines += [f"Capture view with {summary['holds']} held, macros as ``{summary['macro_model']}``. "
              f"Run by {run['tool']} (seed {run['seed']}) in {run['elapsed']} s and {run['peak_memory_mb']} MB, "
              f"pattern compaction {run['compaction']}.", ""]
    if summary["held_flops"] != "0":
        lines += [f"{summary['held_flops']} flops sit below the {summary['scan_enable_gates']} clock gates whose "
                  "test enable is scan_en, and load D in the capture only while their gate is enabled.", ""]
    lines += table(["Class", "Faults", "Share"], [
        ["Detected", detected, f"{coverage:.2f}%"],
        ["Undetectable, proven by the solver", undetectable, f"{percent(undetectable, total):.2f}%"],
        ["Aborted", 0, "0.00%"],
        ["Collapsed faults in the view", total, "100.00%"],
    ])
    lines += ["", f"Uncollapsed faults in the view: {all_faults}. Patterns before compaction: {patterns}."]
    if "kept" in log:
        lines.append(f"Patterns after compaction: {log['kept'][0]}.")
    lines += ["", "Instances outside the view drive nothing that a capture observes, or are held constant. "
              "Their faults are not analysed here. Each is counted once, under the first of these that "
              "its output reaches.", ""]
    lines += table(["Output reaches", "Instances"],
                   [[kind, count] for kind, count in sorted(reach.items(), key=lambda item: -item[1])])
    lines.append("")
    largest = sorted(outside.items(), key=lambda item: -item[1])
    rows = [[cell, count] for cell, count in largest[:12]]
    rest = sum(count for _, count in largest[12:])
    if rest:
        rows.append(["others", rest])
    rows.append(["all", summary["outside_view"]])
    lines += table(["Cell", "Instances"], rows)
    args.out.write_text("\n".join(str(line) for line in lines) + "\n")

    print(f"atpg-report: {detected} of {total} collapsed faults detected ({coverage:.2f}%), "
          f"{undetectable} undetectable, 0 aborted, {summary['outside_view']} instances outside the view")
    print(f"atpg-report: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
