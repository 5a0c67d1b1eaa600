#!/usr/bin/env python3
# Scan flops as a testbench include

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "checks"))
from scan_chains import check_chains, read_chains  # noqa: E402

READ_DATA = re.compile(r"^(\w+)\.dout\[(\d+)\]\$_DFF_P_$")


def netlist_name(flop):
    """Instance name of a chain list entry, as an escaped identifier."""
    return "\\" + flop.replace("\\[", "[").replace("\\]", "]") + " "


def main():
    parser = argparse.ArgumentParser(description="Write the flops of a chain list as a capture testbench include.")
    parser.add_argument("chains", help="scan_chains.txt of the netlist")
    parser.add_argument("output", help="include file to write")
    parser.add_argument("--netlist", help="netlist that must contain every flop of the list")
    args = parser.parse_args()

    try:
        chains = read_chains(args.chains)
    except (OSError, ValueError) as error:
        print(f"scan_flops: {error}", file=sys.stderr)
        return 1
    problems = check_chains(chains)
    for problem in problems:
        print(f"scan_flops: {problem}", file=sys.stderr)
    if problems:
        return 1

    # Check the names against the netlist, so a stale list fails here and not
    # as thousands of unresolved references in the simulator.
    if args.netlist:
        instances = set(re.findall(r"^\s*\w+\s+(\\\S+ )\s*\(", Path(args.netlist).read_text(), re.MULTILINE))
        missing = [flop for chain in chains for flop in chain["flops"] if netlist_name(flop) not in instances]
        if missing:
            print(f"scan_flops: {len(missing)} flops of the list are not in {args.netlist}, "
                  f"such as {missing[0]}", file=sys.stderr)
            return 1

    lengths = [len(chain["flops"]) for chain in chains]
    lines = [
        f"// Scan flops of {args.chains}",
        "",
        f"localparam int CHAINS = {len(chains)};",
        f"localparam int LONGEST = {max(lengths)};",
        f"localparam int CHAIN_LENGTH [CHAINS] = '{{{', '.join(str(length) for length in lengths)}}};",
        "",
        "typedef logic [LONGEST-1:0] chain_state [CHAINS];",
        "",
        "// Read every scan flop in chain order",
        "task automatic read_flops(output chain_state state);",
        "  state = '{default: '0};",
    ]
    read_data = []
    for chain in chains:
        for position, flop in enumerate(chain["flops"]):
            lines.append(f"  state[{chain['index']}][{position}] = dut.{netlist_name(flop)}.Q;")
            match = READ_DATA.match(flop.replace("\\[", "[").replace("\\]", "]"))
            if match:
                read_data.append((match.group(1), int(match.group(2)), chain["index"], position))
    lines += [
        "endtask",
        "",
        "// Place the read data register of every macro wrapper",
        "task automatic place_read_data();",
    ]
    lines += [f"  read_data_flop(\"{macro}\", {bit}, {chain}, {position});" for macro, bit, chain, position in read_data]
    lines += ["endtask", ""]
    Path(args.output).write_text("\n".join(lines))
    flops = sum(lengths)
    print(f"scan_flops: {len(chains)} chains, {flops} flops, {len(read_data)} read data flops, written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
