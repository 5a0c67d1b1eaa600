#!/usr/bin/env python3
"""Capture view of the scan test for ATPG"""

import argparse
import json
import pathlib
import re
import subprocess
import sys
import time

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import scan_model  # noqa: E402

SCAN_FLOP = re.compile(r"^sg13g2_sdf\w+$")
LOCKUP_LATCH = re.compile(r"^sg13g2_dllrq_\d+$")
CLOCK_GATE = re.compile(r"^sg13g2_slgcp_\d+$")
MACRO = re.compile(r"^RM_IHPSG13_\w+$")
PORT_DECLARATION = re.compile(r"^\s*(input|output|inout)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([\w\\$\[\].]+)\s*;")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);\s*$", re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\(\s*(\{.*?\}|[^()]*?)\s*\)", re.DOTALL)
OUTPUT_PINS = {"X", "Y", "Q", "GCLK", "L_HI", "L_LO", "A_DOUT"}

# what an instance outside the view drives, in order of precedence
REACH = [
    ("clock", lambda cell, pin: pin in ("CLK", "GATE_N", "A_CLK", "A_BIST_CLK")),
    ("scan enable", lambda cell, pin: pin == "SCE" and SCAN_FLOP.match(cell)),
    ("test enable of a clock gate", lambda cell, pin: pin == "SCE"),
    ("reset", lambda cell, pin: pin == "RESET_B"),
    ("scan data", lambda cell, pin: pin == "SCD" or LOCKUP_LATCH.match(cell)),
    ("enable of a clock gate", lambda cell, pin: pin == "GATE" and CLOCK_GATE.match(cell)),
    ("macro pin", lambda cell, pin: MACRO.match(cell)),
]
SPARE_PREFIX = "spare_"
CHAIN_HEADER = re.compile(r"^chain (\d+): (\S+) -> (\S+), (\d+) flops, (\d+) lockup latches, clocks (.+)$")

# Clock gates pass the clock, which the view does not model. A gate whose SCE
# pin is test_mode is open in capture, and the flops below a gate on scan_en
# take the wrapper below instead. The lockup latches sit between two flops of a
# chain and matter only while shifting.
CLOCK_GATE_MODEL = """\
module {name} (GCLK, CLK, GATE, SCE);
  output GCLK;
  input CLK, GATE, SCE;
  assign GCLK = CLK;
endmodule
"""
LOCKUP_LATCH_MODEL = """\
module {name} (Q, D, GATE_N, RESET_B);
  output Q;
  input D, GATE_N, RESET_B;
  assign Q = D & RESET_B;
endmodule
"""

# A flop below gates on scan_en loads D only while every such gate is enabled
HELD_FLOP_PREFIX = "porlock_view_held"
HELD_FLOP_MODEL = """\
module {name} ({pins}, {enables});
  output Q;
  input {inputs}, {enables};
  wire load = {load};
  {cell} flop ({connections});
endmodule
"""

# bench MUX(S, X, Y) gives X when S is 1
BENCH_GATES = {
    "$_AND_": ("AND", "AB"),
    "$_OR_": ("OR", "AB"),
    "$_XOR_": ("XOR", "AB"),
    "$_NAND_": ("NAND", "AB"),
    "$_NOR_": ("NOR", "AB"),
    "$_XNOR_": ("XNOR", "AB"),
    "$_NOT_": ("NOT", "A"),
    "$_BUF_": ("BUF", "A"),
    "$_MUX_": ("MUX", "SBA"),
    "$_DFF_P_": ("DFF", "D"),
}


def say(message):
    print(f"atpg-view: {message}", flush=True)


def fail(message):
    print(f"atpg-view: FAIL, {message}", file=sys.stderr, flush=True)
    sys.exit(1)


def plain(name):
    return name.replace("\\", "").strip()


def module_ports(text, module):
    found = re.search(rf"^\s*module\s+{re.escape(module)}\s*\((.*?)\);(.*?)^\s*endmodule", text,
                      re.MULTILINE | re.DOTALL)
    if found is None:
        fail(f"no module {module}")
    ports = []
    for line in found.group(2).splitlines():
        match = PORT_DECLARATION.match(line)
        if match:
            direction, _, high, low, name = match.groups()
            width = abs(int(high) - int(low)) + 1 if high is not None else 1
            ports.append((direction, name, width))
    if not ports:
        fail(f"no ports found on {module}")
    return ports


def declaration(direction, name, width):
    return f"  {direction} [{width - 1}:0] {name};" if width > 1 else f"  {direction} {name};"


def macro_model(name, ports, treatment):
    clock = next((port for direction, port, _ in ports if direction == "input" and port == "A_CLK"), None)
    if clock is None:
        fail(f"no A_CLK input on {name}")
    lines = [f"module {name} ({', '.join(port for _, port, _ in ports)});"]
    lines += [declaration(*port) for port in ports]
    for direction, port, width in ports:
        if direction != "output":
            continue
        if treatment == "scan":
            lines.append(f"  (* keep *) reg [{width - 1}:0] {port}_source;")
            lines.append(f"  always @(posedge {clock}) {port}_source <= ~{port}_source;")
            lines.append(f"  assign {port} = {port}_source;")
        else:
            lines.append(f"  assign {port} = {width}'b0;")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def capture_top(top, ports, holds):
    kept = [port for port in ports if port[1] not in holds]
    lines = [f"module {top}_capture ({', '.join(name for _, name, _ in kept)});"]
    lines += [declaration(*port) for port in kept]
    connections = [f"    .{name}({holds[name] if name in holds else name})" for _, name, _ in ports]
    lines.append(f"  {top} dut (")
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def read_chains(path):
    chains = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        header = CHAIN_HEADER.match(line)
        if header:
            chains.append({"name": header.group(1), "flops": int(header.group(4)),
                           "latches": int(header.group(5)), "members": []})
        elif line.startswith((" ", "\t")) and chains:
            chains[-1]["members"].append(plain(line))
        else:
            fail(f"{path}:{number}: unparsed line: {line}")
    if not chains:
        fail(f"no chains in {path}")
    return chains


def netlist_net(raw):
    """A connection as the netlist writes it, with the space that ends an escaped name."""
    return raw + " " if raw.startswith("\\") else raw


def held_netlist(text, held, models, path):
    """Copy of the netlist in which every flop below gates on scan_en is an instance of a wrapper that
    loads D only while those gates are enabled. Returns the wrappers."""
    raw = {}
    for cell, name, body in INSTANCE.findall(text):
        raw[plain(name)] = {pin: nets.strip() for pin, nets in PIN.findall(body)}
    wrappers = {}
    pieces = []
    position = 0
    for match in INSTANCE.finditer(text):
        name = plain(match.group(2))
        if name not in held:
            continue
        cell, gates = match.group(1), held[name]
        model = models.get(cell)
        if model is None or model["outputs"] != ["Q"] or "D" not in model["inputs"]:
            fail(f"no pin model of the flop {name} ({cell})")
        wrapper = f"{HELD_FLOP_PREFIX}_{len(gates)}_{cell}"
        if wrapper not in wrappers:
            enables = [f"HOLD_{pin}_{index}" for index in range(len(gates)) for pin in ("GATE", "SCE")]
            connections = [f".{pin}({'load ? D : Q' if pin == 'D' else pin})" for pin in ["Q"] + model["inputs"]]
            wrappers[wrapper] = HELD_FLOP_MODEL.format(
                name=wrapper, pins=", ".join(["Q"] + model["inputs"]), enables=", ".join(enables),
                inputs=", ".join(model["inputs"]), cell=cell, connections=", ".join(connections),
                load=" & ".join(f"(HOLD_GATE_{index} | HOLD_SCE_{index})" for index in range(len(gates))))
        extra = [f".HOLD_{pin}_{index}({netlist_net(raw[gate][pin])})"
                 for index, gate in enumerate(gates) for pin in ("GATE", "SCE")]
        pieces += [text[position:match.start(1)], wrapper, text[match.end(1):match.end(3)], ",\n    ",
                   ",\n    ".join(extra)]
        position = match.end(3)
    pieces.append(text[position:])
    path.write_text("".join(pieces))
    return list(wrappers.values())


def write_bench(design, top, bench_path):
    module = design["modules"][top]

    def net(bit):
        if bit == "0":
            return "gnd"
        if bit == "1":
            return "vdd"
        if bit in ("x", "z"):
            fail(f"bit '{bit}' left in the capture view")
        return f"n{bit}"

    inputs, outputs = [], []
    for name, port in module["ports"].items():
        for bit in port["bits"]:
            if port["direction"] == "input":
                inputs.append(net(bit))
            elif port["direction"] == "output":
                outputs.append(net(bit))
            else:
                fail(f"port {name} is {port['direction']}")

    lines = [f"INPUT({name})" for name in inputs]
    driven = set(inputs)
    counts = {}
    for name, cell in module["cells"].items():
        if cell["type"] not in BENCH_GATES:
            fail(f"cell {name} of type {cell['type']} has no bench gate")
        gate, pins = BENCH_GATES[cell["type"]]
        operands = [net(cell["connections"][pin][0]) for pin in pins]
        output = net(cell["connections"]["Q" if gate == "DFF" else "Y"][0])
        if output in driven:
            fail(f"net {output} has two drivers")
        driven.add(output)
        lines.append(f"{output} = {gate}({', '.join(operands)})")
        counts[gate] = counts.get(gate, 0) + 1

    # give each output bit a net of its own, since two ports may share one
    for index, bit in enumerate(outputs):
        lines.append(f"OUTPUT(out{index})")
        lines.append(f"out{index} = BUF({bit})")
    bench_path.write_text("\n".join(lines) + "\n")
    return counts


def used_bits(module):
    used = set()
    for cell in module["cells"].values():
        for pin, bits in cell["connections"].items():
            if cell["type"] == "$_DFF_P_" and pin == "C":
                continue
            if cell["port_directions"].get(pin) == "input":
                used.update(bit for bit in bits if isinstance(bit, int))
    for port in module["ports"].values():
        if port["direction"] == "output":
            used.update(bit for bit in port["bits"] if isinstance(bit, int))
    return used


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, type=pathlib.Path)
    parser.add_argument("--chains", required=True, type=pathlib.Path)
    parser.add_argument("--liberty", required=True, type=pathlib.Path)
    parser.add_argument("--cell-verilog", required=True, type=pathlib.Path,
                        help="the kit's Verilog cell models, which give the buffers of the clock and scan_en trees")
    parser.add_argument("--sram-verilog", required=True, type=pathlib.Path,
                        help="folder with the Verilog view of each SRAM macro")
    parser.add_argument("--macros", choices=["blackbox", "scan"], default="blackbox",
                        help="blackbox: outputs held at 0, inputs not observed; "
                             "scan: outputs set like scan flops, inputs observed as outputs")
    parser.add_argument("--hold", action="append", default=[], metavar="PORT=VALUE",
                        help="port held during capture")
    parser.add_argument("--top", default="porlock")
    parser.add_argument("--work", required=True, type=pathlib.Path)
    parser.add_argument("--yosys", default="yosys")
    parser.add_argument("--timeout", type=int, default=1200)
    args = parser.parse_args()

    for path in (args.netlist, args.chains, args.liberty, args.cell_verilog, args.sram_verilog):
        if not path.exists():
            fail(f"missing {path}")
    work = args.work.resolve()
    work.mkdir(parents=True, exist_ok=True)

    # read the netlist
    text = args.netlist.read_text()
    ports = module_ports(text, args.top)
    instances = {}
    connections = {}
    for cell, name, body in INSTANCE.findall(text):
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        instances[plain(name)] = cell
        connections[plain(name)] = [(pin, [plain(net) for net in nets.strip("{}").split(",") if net.strip()])
                                    for pin, nets in PIN.findall(body)]
    scan_flops = {name for name, cell in instances.items() if SCAN_FLOP.match(cell)}
    latches = {name for name, cell in instances.items() if LOCKUP_LATCH.match(cell)}
    macros = sorted({cell for cell in instances.values() if MACRO.match(cell)})
    unknown_sequential = sorted({cell for cell in instances.values()
                                 if re.match(r"^sg13g2_(df|dll|dlh|sdf|slgcp)", cell)
                                 and not (SCAN_FLOP.match(cell) or LOCKUP_LATCH.match(cell) or CLOCK_GATE.match(cell))})
    if unknown_sequential:
        fail(f"sequential cells outside the scan test model: {', '.join(unknown_sequential)}")
    say(f"{len(instances)} instances, {len(scan_flops)} scan flops, {len(latches)} lockup latches, "
        f"{len(macros)} macro types")

    # check that every flop is on a chain, since the view takes every flop as scanned. Spare flops and
    # latches stay off the chains until a change uses them, and the view scans them too.
    chains = read_chains(args.chains)
    on_chains = set()
    for chain in chains:
        if len(chain["members"]) != chain["flops"]:
            fail(f"chain {chain['name']} lists {len(chain['members'])} flops, header says {chain['flops']}")
        on_chains.update(chain["members"])
    spares = {name for name in scan_flops | latches if name.startswith(SPARE_PREFIX) and name not in on_chains}
    if on_chains != scan_flops - spares:
        missing = sorted(scan_flops - spares - on_chains)[:5]
        extra = sorted(on_chains - scan_flops)[:5]
        fail(f"chain list and netlist differ: off chains {missing}, not in netlist {extra}")
    chain_latches = sum(chain["latches"] for chain in chains)
    if chain_latches != len(latches - spares):
        fail(f"chain list has {chain_latches} lockup latches, netlist {len(latches - spares)}")
    say(f"{len(chains)} chains hold all {len(on_chains)} flops, {len(spares)} spare flops and latches are off the chains")

    # find the flops below clock gates whose test enable is scan_en
    cell_models = scan_model.read_cell_models(args.cell_verilog)
    try:
        gates, below = scan_model.scan_enable_gates(scan_model.read_netlist(args.netlist, args.top)[1], cell_models)
    except scan_model.ModelError as error:
        fail(str(error))
    held = {}
    for name, found in sorted(below.items()):
        if MACRO.match(instances[name]):
            fail(f"macro {name} is clocked through the scan-enable clock gate {found[0][0]}")
        if SCAN_FLOP.match(instances[name]):
            held[name] = sorted({gate for gate, _ in found})
    netlist = args.netlist.resolve()
    wrappers = []
    if held:
        netlist = work / "held_netlist.v"
        wrappers = held_netlist(text, held, cell_models, netlist)
    say(f"{len(gates)} clock gates on scan_en, {len(held)} flops below them load only while their gates are enabled")

    # write the capture models and top
    holds = {}
    names = {name for _, name, _ in ports}
    for item in args.hold:
        port, _, value = item.partition("=")
        if value not in ("0", "1") or port not in names:
            fail(f"bad hold {item}")
        holds[port] = f"1'b{value}"
    models = [CLOCK_GATE_MODEL.format(name=cell) for cell in sorted(set(instances.values())) if CLOCK_GATE.match(cell)]
    models += wrappers
    models += [LOCKUP_LATCH_MODEL.format(name=cell) for cell in sorted(set(instances.values())) if LOCKUP_LATCH.match(cell)]
    for name in macros:
        model = args.sram_verilog / f"{name}.v"
        if not model.exists():
            fail(f"missing {model}")
        models.append(macro_model(name, module_ports(model.read_text(), name), args.macros))
    (work / "capture_models.v").write_text("\n".join(models))

    # observe the macro inputs as outputs of the view
    observed = []
    if args.macros == "scan":
        for name, cell in sorted(instances.items()):
            if MACRO.match(cell):
                pins = module_ports((args.sram_verilog / f"{cell}.v").read_text(), cell)
                observed += [f"w:dut.{name}.{pin}" for direction, pin, _ in pins
                             if direction == "input" and not pin.endswith("CLK")]
    (work / "capture_top.v").write_text(capture_top(args.top, ports, holds))

    top = f"{args.top}_capture"
    script = "\n".join([
        f"read_liberty -ignore_miss_func {args.liberty.resolve()}",
        f"read_verilog -overwrite {work / 'capture_models.v'}",
        f"read_verilog {netlist}",
        f"read_verilog {work / 'capture_top.v'}",
        f"hierarchy -check -top {top}",
        "proc",
        "flatten",
        f"hierarchy -top {top}",
        "delete t:$scopeinfo",
        *[f"expose {selection}" for selection in observed],
        "simplemap",
        "opt_clean",
        "setattr -set keep 1 t:$_DFF_*",
        "opt_expr",
        "opt_merge",
        "async2sync",
        "opt_expr",
        "opt_merge",
        "dffunmap",
        "opt_expr",
        "setattr -set keep 1 t:$_DFF_*",
        "opt_clean",
        "check -assert",
        "stat",
        f"write_json {work / 'view.json'}",
    ]) + "\n"
    (work / "view.ys").write_text(script)

    # build the view
    say(f"building the capture view in {work}")
    start = time.monotonic()
    try:
        result = subprocess.run([args.yosys, "-q", "-l", str(work / "view.log"), str(work / "view.ys")],
                                stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"yosys ran past {args.timeout} s")
    if result.returncode != 0:
        fail(f"yosys exited {result.returncode}, see {work / 'view.log'}")
    say(f"yosys finished in {time.monotonic() - start:.0f} s")

    # convert to bench
    design = json.loads((work / "view.json").read_text())
    counts = write_bench(design, top, work / "view.bench")
    say("bench view: " + ", ".join(f"{count} {gate}" for gate, count in sorted(counts.items())))

    # count the instances whose output no longer reaches the view
    module = design["modules"][top]
    used = used_bits(module)
    present = set()
    for netname, net in module["netnames"].items():
        if netname.startswith("dut.") and any(isinstance(bit, int) and bit in used for bit in net["bits"]):
            present.add(netname[len("dut."):].rsplit(".", 1)[0])
    outside = {}
    reach = {}
    sinks = {}
    for name, pins in connections.items():
        for pin, nets in pins:
            if pin not in OUTPUT_PINS:
                for net in nets:
                    sinks.setdefault(net, []).append((instances[name], pin, name))
    for name, cell in instances.items():
        if name in present or MACRO.match(cell):
            continue
        outside[cell] = outside.get(cell, 0) + 1
        kinds = set()
        pending = [net for pin, nets in connections[name] if pin in OUTPUT_PINS for net in nets]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for sink_cell, pin, sink in sinks.get(net, []):
                kind = next((kind for kind, test in REACH if test(sink_cell, pin)), None)
                if kind:
                    kinds.add(kind)
                elif sink in present:
                    kinds.add("held logic")
                else:
                    pending += [net for pin, nets in connections[sink] if pin in OUTPUT_PINS for net in nets]
        order = [kind for kind, _ in REACH] + ["held logic"]
        first = min(kinds, key=order.index) if kinds else "nothing"
        reach[first] = reach.get(first, 0) + 1
    summary = [
        f"netlist {args.netlist.resolve()}",
        f"instances {len(instances)}",
        f"scan_flops {len(scan_flops)}",
        f"chains {len(chains)}",
        f"lockup_latches {len(latches)}",
        f"macros {sum(1 for cell in instances.values() if MACRO.match(cell))}",
        f"macro_model {args.macros}",
        "holds " + " ".join(f"{port}={value[-1]}" for port, value in sorted(holds.items())),
        f"scan_enable_gates {len(gates)}",
        f"held_flops {len(held)}",
    ]
    summary += [f"gates {gate} {count}" for gate, count in sorted(counts.items())]
    summary.append(f"outside_view {sum(outside.values())}")
    summary += [f"outside {cell} {count}" for cell, count in sorted(outside.items(), key=lambda item: -item[1])]
    summary += [f"reach {kind.replace(' ', '_')} {count}" for kind, count in sorted(reach.items(), key=lambda item: -item[1])]
    (work / "view_summary.txt").write_text("\n".join(summary) + "\n")
    say(f"{sum(outside.values())} instances drive nothing that the capture view observes")
    say(f"wrote {work / 'view.bench'} and {work / 'view_summary.txt'}")


if __name__ == "__main__":
    main()
