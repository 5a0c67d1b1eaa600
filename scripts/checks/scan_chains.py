#!/usr/bin/env python3
# Scan chain list reader

import argparse
import re
import sys
from pathlib import Path

HEADER = re.compile(
    r"chain (\d+): scan_in\[(\d+)\] -> scan_out\[(\d+)\], (\d+) flops, (\d+) lockup latches, clocks (.*)$"
)


def read_chains(path):
    """Chains of the list in shift order, each with its ports, flops and latch count."""
    chains = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip():
            continue
        header = HEADER.match(line)
        if header:
            index, scan_in, scan_out, flops, latches, clocks = header.groups()
            chains.append({
                "index": int(index),
                "scan_in": int(scan_in),
                "scan_out": int(scan_out),
                "stated": int(flops),
                "latches": int(latches),
                "clocks": [clock.strip() for clock in clocks.split(",")],
                "flops": [],
            })
        elif line.startswith(" ") and chains:
            chains[-1]["flops"].append(line.strip())
        else:
            raise ValueError(f"{path}:{number}: not a chain header or a flop: {line!r}")
    return chains


def check_chains(chains):
    """Problems that make the list unusable as the expectation of a shift."""
    problems = []
    if not chains:
        problems.append("no chains")
    seen = set()
    for chain in chains:
        name = f"chain {chain['index']}"
        if chain["scan_in"] != chain["index"] or chain["scan_out"] != chain["index"]:
            problems.append(f"{name} runs from scan_in[{chain['scan_in']}] to scan_out[{chain['scan_out']}]")
        if len(chain["flops"]) != chain["stated"]:
            problems.append(f"{name} states {chain['stated']} flops and lists {len(chain['flops'])}")
        repeated = seen.intersection(chain["flops"])
        if repeated:
            problems.append(f"{name} repeats {sorted(repeated)[0]} of an earlier chain")
        seen.update(chain["flops"])
    indices = sorted(chain["index"] for chain in chains)
    if indices != list(range(len(chains))):
        problems.append(f"chain numbers {indices} are not 0 to {len(chains) - 1}")
    return problems


def main():
    parser = argparse.ArgumentParser(description="Read the stitched scan chains of a placed or routed block.")
    parser.add_argument("chains", help="scan_chains.txt written by the placement stage")
    parser.add_argument("--plusargs", action="store_true",
                        help="print the chain count and lengths as plusargs of the shift testbench")
    args = parser.parse_args()

    try:
        chains = read_chains(args.chains)
    except (OSError, ValueError) as error:
        print(f"scan_chains: {error}", file=sys.stderr)
        return 1
    problems = check_chains(chains)
    for problem in problems:
        print(f"scan_chains: {problem}", file=sys.stderr)
    if problems:
        return 1

    # A lockup latch is open while its launching clock is low, so it adds no
    # shift cycle and the length is the flop count alone.
    if args.plusargs:
        words = [f"+chains={len(chains)}"]
        words += [f"+chain_length{chain['index']}={len(chain['flops'])}" for chain in chains]
        print(" ".join(words))
    else:
        for chain in chains:
            print(f"chain {chain['index']}: {len(chain['flops'])} flops, {chain['latches']} lockup latches, "
                  f"clocks {', '.join(chain['clocks'])}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
