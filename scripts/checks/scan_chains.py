#!/usr/bin/env python3
# Scan chain list reader

import argparse
import re
import sys
from pathlib import Path

HEADER = re.compile(
    r"chain (\d+): scan_in\[(\d+)\] -> scan_out\[(\d+)\], (\d+) flops, (\d+) lockup latches, clocks (.*)$"
)
LOCKUP = re.compile(r"  lockup (\S+) (\S+(?: falling)?) -> (\S+(?: falling)?)$")


def read_chains(path):
    """Chains of the list in shift order, each with its ports, flops and lockup latches."""
    chains = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip():
            continue
        header = HEADER.match(line)
        lockup = LOCKUP.match(line)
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
                "lockups": [],
            })
        elif lockup and chains:
            name, launching, capturing = lockup.groups()
            chains[-1]["lockups"].append({"name": name, "bit": len(chains[-1]["flops"]),
                                          "from": launching, "to": capturing})
        elif line.startswith("  lockup "):
            raise ValueError(f"{path}:{number}: unparsed lockup line: {line!r}")
        elif line.startswith(" ") and chains:
            chains[-1]["flops"].append(line.strip())
        else:
            raise ValueError(f"{path}:{number}: not a chain header, a flop or a lockup latch: {line!r}")

    # A list with lockup lines places every latch of every chain
    placed = any(chain["lockups"] for chain in chains)
    for chain in chains:
        chain["placed"] = placed
    return chains


def clock_changes(chain):
    """Each change of clock or edge along a chain, with the lockup latch that holds it, or None.

    The header names the clocks in shift order, and the stitch keeps each clock
    in one run, so every pair of neighbours in it is a change. A list with
    lockup lines says which change each latch holds. An older list gives only
    the count, which is read as a latch at every change but those from a
    falling to a rising edge, or at every change, whichever the count fits."""
    clocks = chain["clocks"]
    changes = [{"from": clocks[index], "to": clocks[index + 1], "lockup": None} for index in range(len(clocks) - 1)]
    name = f"chain {chain['index']}"
    if chain["placed"]:
        if len(chain["lockups"]) != chain["latches"]:
            raise ValueError(f"{name} states {chain['latches']} lockup latches and lists {len(chain['lockups'])}")
        waiting = iter(changes)
        for lockup in chain["lockups"]:
            if not 0 < lockup["bit"] < len(chain["flops"]):
                raise ValueError(f"{name}: {lockup['name']} does not stand between two flops")
            change = next((change for change in waiting if (change["from"], change["to"]) == (lockup["from"], lockup["to"])),
                          None)
            if change is None:
                raise ValueError(f"{name}: {lockup['name']} holds {lockup['from']} -> {lockup['to']}, "
                                 f"which the clocks {', '.join(clocks)} do not give in that order")
            change["lockup"] = lockup["name"]
        return changes

    # Fit the latch count of an older list
    half_cycle = [change for change in changes if is_falling(change["from"]) and not is_falling(change["to"])]
    if chain["latches"] == len(changes):
        for change in changes:
            change["lockup"] = "listed"
    elif chain["latches"] == len(changes) - len(half_cycle):
        for change in changes:
            if change not in half_cycle:
                change["lockup"] = "listed"
    else:
        raise ValueError(f"{name} states {chain['latches']} lockup latches for {len(changes)} changes of clock "
                         f"({len(half_cycle)} from a falling to a rising edge), and lists none of them")
    return changes


def is_falling(clock):
    return clock.endswith(" falling")


def shift_clocks(chain):
    """Shift clocks from the force of a bit at 1/8 of a period to its strobe at scan_out at 7/8.

    Counted in half periods from the force: the first flop takes the bit at one
    (falling) or two (rising), and every further flop two more. A falling-edge
    flop hands its bit to a rising-edge one after one half period, or after
    three where a lockup latch holds it through the low phase. A rising to
    falling step needs its latch, which also makes three."""
    changes = clock_changes(chain)
    halves = (1 if is_falling(chain["clocks"][0]) else 2) + 2 * (len(chain["flops"]) - 1)
    for change in changes:
        falling, next_falling = is_falling(change["from"]), is_falling(change["to"])
        if falling == next_falling:
            continue
        if change["lockup"] is not None:
            halves += 1
        elif falling:
            halves -= 1
        else:
            raise ValueError(f"chain {chain['index']}: no lockup latch from {change['from']} to {change['to']}, "
                             "which the shift count does not cover")
    return halves // 2


def copying_changes(chain):
    """Changes from a falling to a rising edge without a latch, whose last falling-edge flop loses its capture."""
    return [change for change in clock_changes(chain)
            if is_falling(change["from"]) and not is_falling(change["to"]) and change["lockup"] is None]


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
        try:
            shift_clocks(chain)
        except ValueError as error:
            problems.append(str(error))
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

    if args.plusargs:
        words = [f"+chains={len(chains)}"]
        words += [f"+chain_length{chain['index']}={len(chain['flops'])}" for chain in chains]
        print(" ".join(words))
        return 0
    for chain in chains:
        where = "listed" if chain["placed"] else "counted"
        print(f"chain {chain['index']}: {len(chain['flops'])} flops, {chain['latches']} lockup latches ({where}), "
              f"clocks {', '.join(chain['clocks'])}, {shift_clocks(chain)} shift clocks")
        for change in copying_changes(chain):
            print(f"chain {chain['index']}: the capture of the last {change['from']} flop never reaches scan_out, "
                  f"because no lockup latch holds the change to {change['to']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
