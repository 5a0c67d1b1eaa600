#!/usr/bin/env python3
# Scan flops as a testbench include

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "checks"))
sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "test"))
from scan_chains import check_chains, read_chains  # noqa: E402
import scan_model  # noqa: E402

FORCE_TASK_SIZE = 600
READ_DATA = re.compile(r"^(\w+)\.dout\[(\d+)\]\$_DFF_P_$")


def instance_name(flop):
    """Instance name of a chain list entry, without the escapes."""
    return flop.replace("\\[", "[").replace("\\]", "]")


def netlist_name(flop):
    """Instance name of a chain list entry as the netlist writes it: escaped, unless it is a plain identifier
    such as the name of a spare flop that an ECO joined to a chain."""
    name = instance_name(flop)
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def observe_lines(chains, source, gates=()):
    """Names and capture forces of every scan flop, for the observation run, with the clock gates on
    scan_en held enabled."""
    lines = [
        f"// Capture forces of the scan flops of {source}",
        "",
        "// Name every scan flop by chain position",
        "string flop_names [CHAINS][LONGEST];",
        "",
        "task automatic name_flops();",
    ]
    for chain in chains:
        for position, flop in enumerate(chain["flops"]):
            lines.append(f"  flop_names[{chain['index']}][{position}] = \"{instance_name(flop)}\";")
    lines += [
        "endtask",
        "",
        "// Force the net that every scan flop captures, the output of the scan",
        "// multiplexer in the kit's cell model, to the code bit of its position",
        "// that observe_select picks, inverted by observe_invert. Each force takes",
        "// a constant and the forces are cut into short tasks, because the",
        "// simulator builds a force of an expression, or a long task of forces,",
        "// many times slower.",
        "localparam int CODE_BITS = $clog2(LONGEST);",
        "logic [CODE_BITS-1:0] observe_select;",
        "logic                 observe_invert;",
        "",
    ]
    forces = []
    for chain in chains:
        for position, flop in enumerate(chain["flops"]):
            target = f"dut.{netlist_name(flop)}.int_fwire_d"
            forces.append(f"  if ((^(observe_select & CODE_BITS'({position}))) ^ observe_invert) force {target} = 1'b1;")
            forces.append(f"  else force {target} = 1'b0;")
    # A gate on scan_en closes in capture when its functional enable is 0, and its flops would then keep
    # their load. The enable inside the kit's cell model is held at 1 instead, as test_mode holds the others.
    for gate in sorted(gates):
        forces.append(f"  force dut.{netlist_name(gate)}.int_fwire_test = 1'b1;")
    parts = [forces[start:start + FORCE_TASK_SIZE] for start in range(0, len(forces), FORCE_TASK_SIZE)]
    for number, part in enumerate(parts):
        lines += [f"task force_captures_{number}();"] + part + ["endtask", ""]
    lines += ["task force_captures();"] + [f"  force_captures_{number}();" for number in range(len(parts))]
    lines += ["endtask", "", "task release_captures();"]
    for chain in chains:
        for flop in chain["flops"]:
            lines.append(f"  release dut.{netlist_name(flop)}.int_fwire_d;")
    for gate in sorted(gates):
        lines.append(f"  release dut.{netlist_name(gate)}.int_fwire_test;")
    lines += ["endtask", ""]
    return lines


def main():
    parser = argparse.ArgumentParser(description="Write the flops of a chain list as a capture testbench include.")
    parser.add_argument("chains", help="scan_chains.txt of the netlist")
    parser.add_argument("output", help="include file to write")
    parser.add_argument("--netlist", help="netlist that must contain every flop of the list")
    parser.add_argument("--observe", help="include file to write with the names and capture forces of the flops")
    parser.add_argument("--cell-verilog", help="the kit's Verilog cell models, with which the clock gates on scan_en "
                                               "are found in the netlist and held enabled in the observation run")
    args = parser.parse_args()
    if args.cell_verilog and not args.netlist:
        print("scan_flops: --cell-verilog needs --netlist", file=sys.stderr)
        return 1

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
        instances = set(re.findall(r"^\s*\w+\s+(\\\S+ |[A-Za-z_][A-Za-z0-9_$]*)\s*\(", Path(args.netlist).read_text(),
                                   re.MULTILINE))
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
            match = READ_DATA.match(instance_name(flop))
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
    if args.observe:
        gates = set()
        if args.cell_verilog:
            try:
                _, instances = scan_model.read_netlist(args.netlist)
                gates, _ = scan_model.scan_enable_gates(instances, scan_model.read_cell_models(args.cell_verilog))
            except (OSError, scan_model.ModelError) as error:
                print(f"scan_flops: {error}", file=sys.stderr)
                return 1
            print(f"scan_flops: {len(gates)} clock gates on scan_en held enabled in the observation run")
        Path(args.observe).write_text("\n".join(observe_lines(chains, args.chains, gates)))
        print(f"scan_flops: names and capture forces written to {args.observe}")
    flops = sum(lengths)
    print(f"scan_flops: {len(chains)} chains, {flops} flops, {len(read_data)} read data flops, written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
