#!/usr/bin/env python3
# Capture pattern states from the netlist

import argparse
import random
import re
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "checks"))
from scan_chains import check_chains, read_chains, shift_clocks  # noqa: E402

MACROS = [
    ("lb0", "g_512x32", 9, 32), ("lb1", "g_512x32", 9, 32), ("lb2", "g_512x32", 9, 32), ("lb3", "g_512x32", 9, 32),
    ("drb0", "g_256x48", 8, 48), ("drb1", "g_256x48", 8, 48), ("drb2", "g_256x48", 8, 48), ("drb3", "g_256x48", 8, 48),
    ("cb0", "g_512x64", 9, 64), ("cb1", "g_512x64", 9, 64), ("vb0", "g_256x32", 8, 32), ("vb1", "g_256x32", 8, 32),
]

# Inputs of the block during the capture pulses, in the order of the pattern file
DATA_INPUTS = [
    ("pix_tdata", 8), ("pix_tvalid", 1), ("pix_tuser", 1), ("pix_tlast", 1), ("dot_tready", 1),
    ("apb_paddr", 12), ("apb_psel", 1), ("apb_penable", 1), ("apb_pwrite", 1), ("apb_pwdata", 32),
    ("tap_tms", 1), ("tap_tdi", 1),
]
CAPTURE_CONSTANTS = {"test_mode": 1, "scan_en": 0, "rst_n": 1, "presetn": 1, "trst_n": 1}

# Give up on one access after this many wrong guesses
BACKTRACK_LIMIT = 20000


class PlanError(Exception):
    pass


# Liberty functions

def parse_function(text):
    """Boolean function of a Liberty pin as a nested tuple."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        node = parse_and()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, parse_and())
        return node

    def parse_and():
        node = parse_xor()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, parse_xor())
        return node

    def parse_xor():
        node = parse_not()
        while peek() == "^":
            take()
            node = ("xor", node, parse_not())
        return node

    def parse_not():
        if peek() == "!":
            take()
            return ("not", parse_not())
        node = parse_atom()
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def parse_atom():
        token = take()
        if token == "(":
            node = parse_or()
            if take() != ")":
                raise PlanError(f"unbalanced Liberty function {text!r}")
            return node
        if token in ("0", "1"):
            return ("const", int(token))
        return ("pin", token)

    node = parse_or()
    if position != len(tokens):
        raise PlanError(f"unparsed Liberty function {text!r}")
    return node


def evaluate(node, values):
    """Three-valued value of a function, with None for unknown."""
    kind = node[0]
    if kind == "pin":
        return values[node[1]]
    if kind == "const":
        return node[1]
    if kind == "not":
        value = evaluate(node[1], values)
        return None if value is None else 1 - value
    left = evaluate(node[1], values)
    right = evaluate(node[2], values)
    if kind == "and":
        if left == 0 or right == 0:
            return 0
        return None if left is None or right is None else 1
    if kind == "or":
        if left == 1 or right == 1:
            return 1
        return None if left is None or right is None else 0
    return None if left is None or right is None else left ^ right


def group_body(text, start):
    """Text between the brace at start and its match."""
    depth = 1
    end = start
    while depth and end < len(text):
        if text[end] == "{":
            depth += 1
        elif text[end] == "}":
            depth -= 1
        end += 1
    return text[start:end - 1]


def read_liberty(path):
    """Cells of a Liberty file with their pin directions and output functions."""
    text = Path(path).read_text()
    cells = {}
    for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
        body = group_body(text, match.end())
        cell = {"inputs": set(), "outputs": {}, "sequential": bool(
            re.search(r"\b(ff|latch|ff_bank|latch_bank|statetable)\s*\(", body)), "clocked_on": None,
            "gate_clock": None}
        clocked_on = re.search(r"\bclocked_on\s*:\s*\"([^\"]*)\"", body)
        if clocked_on:
            cell["clocked_on"] = parse_function(clocked_on.group(1))
        for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
            pin_body = group_body(body, pin.end())
            direction = re.search(r"\bdirection\s*:\s*\"?(\w+)\"?", pin_body)
            function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
            if not direction:
                continue
            if direction.group(1) == "input":
                cell["inputs"].add(pin.group(1))
                if re.search(r"\bclock_gate_clock_pin\s*:\s*true", pin_body):
                    cell["gate_clock"] = pin.group(1)
            elif direction.group(1) == "output":
                cell["outputs"][pin.group(1)] = parse_function(function.group(1)) if function else None
        cells[match.group(1)] = cell
    if not cells:
        raise PlanError(f"no cells in {path}")
    return cells


# Netlist

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


def net_list(tokens):
    """Nets of a connection, most significant first."""
    nets = []
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in ("{", "}", ","):
            index += 1
            continue
        if "'" in token:
            width, value = token.split("'")
            base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
            number = int(value[1:].replace("_", ""), base)
            nets += [f"const{(number >> bit) & 1}" for bit in reversed(range(int(width)))]
            index += 1
            continue
        if index + 3 < len(tokens) and tokens[index + 1] == "[" and tokens[index + 3] == "]":
            nets.append(f"{token}[{tokens[index + 2]}]")
            index += 4
            continue
        nets.append(token.lstrip("\\"))
        index += 1
    return nets


def read_netlist(path):
    """Ports and instances of a flat netlist."""
    text = re.sub(r"//[^\n]*", "", Path(path).read_text())
    ports = {}
    instances = []
    for statement in text.split(";"):
        tokens = TOKEN.findall(statement)
        if not tokens:
            continue
        if tokens[0] in ("input", "output"):
            width = 1
            rest = tokens[1:]
            if rest and rest[0] == "[":
                width = int(rest[1]) - int(rest[3]) + 1
                rest = rest[5:]
            ports[rest[0]] = (tokens[0], width)
            continue
        if tokens[0] in ("module", "endmodule", "wire", "assign") or len(tokens) < 3 or tokens[2] != "(":
            if tokens[0] == "assign":
                raise PlanError(f"{path}: assign statements are not read: {' '.join(tokens[:6])}")
            continue
        cell, name = tokens[0], tokens[1].lstrip("\\")
        pins = {}
        index = 3
        while index < len(tokens):
            if tokens[index] == ".":
                pin = tokens[index + 1]
                depth = 0
                start = index + 3
                end = start
                while end < len(tokens):
                    if tokens[end] == "(":
                        depth += 1
                    elif tokens[end] == ")":
                        if depth == 0:
                            break
                        depth -= 1
                    end += 1
                pins[pin] = net_list(tokens[start:end])
                index = end + 1
            else:
                index += 1
        instances.append((cell, name, pins))
    return ports, instances


def instance_name(flop):
    """Netlist name of a chain list entry, without the escape."""
    return flop.replace("\\[", "[").replace("\\]", "]")


# Cone of the macro pins

class Circuit:
    def __init__(self, netlist, liberty, chains):
        ports, instances = read_netlist(netlist)
        cells = read_liberty(liberty)
        self.cells = cells
        self.drivers = {}
        self.macros = {}
        self.flop_nets = {}
        self.sequential = {}
        positions = {}
        for chain in chains:
            for position, flop in enumerate(chain["flops"]):
                positions[instance_name(flop)] = (chain["index"], position)
        self.positions = positions
        unknown_cells = set()
        for cell, name, pins in instances:
            if cell.startswith("RM_IHPSG13_"):
                self.macros[name] = pins
                for net in pins.get("A_DOUT", []):
                    self.drivers[net] = ("unknown", name)
                continue
            if cell not in cells:
                unknown_cells.add(cell)
                continue
            library = cells[cell]
            if library["sequential"]:
                self.sequential[name] = (cell, pins)
            for pin, function in library["outputs"].items():
                if pin not in pins:
                    continue
                net = pins[pin][0]
                if name in positions and pin == "Q":
                    self.drivers[net] = ("flop", name)
                    self.flop_nets[name] = net
                elif library["sequential"] or function is None:
                    self.drivers[net] = ("unknown", name)
                else:
                    inputs = {input_pin: pins[input_pin][0] for input_pin in sorted(library["inputs"])
                              if input_pin in pins}
                    self.drivers[net] = ("gate", name, function, inputs)
        if unknown_cells:
            raise PlanError(f"cells without a Liberty entry: {', '.join(sorted(unknown_cells))}")
        missing = [name for name in positions if name not in self.flop_nets]
        if missing:
            raise PlanError(f"{len(missing)} flops of the chain list are not in the netlist, such as {missing[0]}")
        self.ports = ports
        self.cones = {}

    def clock_of(self, flop):
        """Clock port of a scan flop and whether it captures on the falling edge."""
        cell, pins = self.sequential[flop]
        clocked_on = self.cells[cell]["clocked_on"]
        if clocked_on is not None and clocked_on[0] == "pin":
            clock_pin, falling = clocked_on[1], False
        elif clocked_on is not None and clocked_on[0] == "not" and clocked_on[1][0] == "pin":
            clock_pin, falling = clocked_on[1][1], True
        else:
            raise PlanError(f"{flop}: {cell} has no plain clock pin")
        net = pins[clock_pin][0]

        # Follow buffers, inverters and clock gates back to a port
        for _ in range(100):
            if net in self.ports:
                return net, falling
            driver = self.drivers.get(net)
            if driver is not None and driver[0] == "gate" and len(driver[3]) == 1:
                (pin, source), = driver[3].items()
                low, high = evaluate(driver[2], {pin: 0}), evaluate(driver[2], {pin: 1})
                if (low, high) == (1, 0):
                    falling = not falling
                elif (low, high) != (0, 1):
                    break
                net = source
                continue
            if driver is not None and driver[0] == "unknown" and driver[1] in self.sequential:
                gate_cell, gate_pins = self.sequential[driver[1]]
                gate_clock = self.cells[gate_cell]["gate_clock"]
                if gate_clock is not None:
                    net = gate_pins[gate_clock][0]
                    continue
            break
        raise PlanError(f"{flop}: clock pin {clock_pin} not traced to a port (stopped at {net})")

    def scan_source(self, flop):
        """Net that drives the scan data pin of a flop, past buffers and pairs of inverters."""
        _, pins = self.sequential[flop]
        return self.past_buffers(pins["SCD"][0])

    def past_buffers(self, net):
        inverted, last_even = False, net
        while True:
            driver = self.drivers.get(net)
            if driver is None or driver[0] != "gate" or len(driver[3]) != 1:
                return last_even
            (pin, source), = driver[3].items()
            values = (evaluate(driver[2], {pin: 0}), evaluate(driver[2], {pin: 1}))
            if values not in ((0, 1), (1, 0)):
                return last_even
            inverted ^= values == (1, 0)
            net = source
            if not inverted:
                last_even = net

    def scan_link(self, chain, position, names):
        """Lockup latch between a flop and the next one in the chain, or None where the next takes its Q."""
        source = self.scan_source(names[position + 1])
        if source == self.flop_nets[names[position]]:
            return None
        driver = self.drivers.get(source)
        if driver is not None and driver[0] == "unknown" and driver[1] in self.sequential:
            latch = driver[1]
            _, pins = self.sequential[latch]
            if "D" in pins and self.past_buffers(pins["D"][0]) == self.flop_nets[names[position]]:
                return latch
        raise PlanError(f"chain {chain['index']}: bit {position + 1} ({names[position + 1]}) takes its scan data "
                        f"from {source}, neither from bit {position} nor from a latch behind it")

    def plan_shifts(self, chains):
        """Shift count of each chain and the flops that load a copy of the next.

        A falling-edge flop followed by a rising-edge one without a lockup
        latch hands its bit on in the same period, so both end a load with one
        bit. It is tied to the next flop here, so that the search gives both
        the same value. The netlist and the chain list must agree on it."""
        for chain in chains:
            names = [instance_name(flop) for flop in chain["flops"]]
            edges = [self.clock_of(name) for name in names]
            copied = []
            latches = []
            for position in range(len(names) - 1):
                falling = edges[position][1]
                next_falling = edges[position + 1][1]
                latch = self.scan_link(chain, position, names)
                if latch is not None:
                    latches.append((position + 1, latch))
                if not falling and next_falling and latch is None:
                    raise PlanError(f"chain {chain['index']}: bit {position + 1} ({names[position + 1]}) captures on "
                                    f"the falling edge after a rising-edge flop without a lockup latch, which the "
                                    f"shift count does not cover")
                if falling and not next_falling and latch is None:
                    copied.append(position)
                    net = self.flop_nets[names[position]]
                    self.drivers[net] = ("gate", names[position], ("pin", "A"),
                                         {"A": self.flop_nets[names[position + 1]]})
            clocks = []
            for port, falling in edges:
                clock = f"{port} falling" if falling else port
                if not clocks or clocks[-1] != clock:
                    clocks.append(clock)
            if clocks != chain["clocks"]:
                raise PlanError(f"chain {chain['index']}: the netlist clocks the flops with {', '.join(clocks)}, "
                                f"the chain list states {', '.join(chain['clocks'])}")
            if len(latches) != chain["latches"]:
                raise PlanError(f"chain {chain['index']}: the netlist has {len(latches)} lockup latches in the chain, "
                                f"the chain list states {chain['latches']}")
            listed = [(lockup["bit"], lockup["name"]) for lockup in chain["lockups"]]
            if listed and listed != latches:
                raise PlanError(f"chain {chain['index']}: the netlist has the lockup latches "
                                f"{', '.join(f'{name} before bit {bit}' for bit, name in latches)}, the chain list "
                                f"{', '.join(f'{name} before bit {bit}' for bit, name in listed)}")
            shifts = shift_clocks(chain)
            if len(names) - len(copied) != shifts:
                raise PlanError(f"chain {chain['index']}: {len(copied)} copying flops of {len(names)} leave "
                                f"{len(names) - len(copied)} bits, the chain list gives {shifts} shift clocks")
            chain["copied"] = copied
            chain["shifts"] = shifts
        self.cones = {}

    def port_value(self, net, inputs):
        """Value of an input port bit during capture, None where it is a clock or scan input."""
        name, _, bit = net.partition("[")
        if name in CAPTURE_CONSTANTS:
            return CAPTURE_CONSTANTS[name]
        if name in inputs:
            value = inputs[name]
            return (value >> int(bit.rstrip("]"))) & 1 if bit else value
        return None

    def cone(self, nets):
        """Gates feeding the nets, in evaluation order, and the flops and ports at its edge."""
        key = tuple(nets)
        if key in self.cones:
            return self.cones[key]
        order = []
        flops = []
        edge = set()
        done = set()
        stack = [(net, False) for net in reversed(nets)]
        while stack:
            net, expanded = stack.pop()
            if net in done and not expanded:
                continue
            driver = self.drivers.get(net)
            if expanded:
                order.append(net)
                continue
            done.add(net)
            if driver is None or driver[0] != "gate":
                if driver is not None and driver[0] == "flop":
                    flops.append(net)
                edge.add(net)
                continue
            stack.append((net, True))
            for input_net in driver[3].values():
                if input_net not in done:
                    stack.append((input_net, False))
        self.cones[key] = (order, flops, edge)
        return self.cones[key]

    def simulate(self, order, edge, assignment, inputs):
        values = {}
        for net in edge:
            if net in assignment:
                values[net] = assignment[net]
            elif net.startswith("const"):
                values[net] = int(net[5])
            elif net.split("[")[0] in self.ports:
                values[net] = self.port_value(net, inputs)
            else:
                values[net] = None
        for net in order:
            _, _, function, pins = self.drivers[net]
            values[net] = evaluate(function, {pin: values[input_net] for pin, input_net in pins.items()})
        return values

    def justify(self, targets, fill, inputs):
        """Flop values that give every target net its value, starting from the fill."""
        cones = [self.cone([net]) for net, _, _ in targets]
        decisions = []
        affected = {}
        for index, (order, flops, edge) in enumerate(cones):
            for flop in flops:
                if flop not in affected:
                    affected[flop] = []
                    decisions.append(flop)
                affected[flop].append(index)

        def consistent(assignment, indices):
            for index in indices:
                order, flops, edge = cones[index]
                net, wanted, label = targets[index]
                value = self.simulate(order, edge, assignment, inputs)[net]
                if value is None:
                    if all(flop in assignment for flop in flops):
                        return label
                elif value != wanted:
                    return label
            return None

        assignment = {}
        conflict = consistent(assignment, range(len(targets)))
        if conflict:
            raise PlanError(f"{conflict} cannot take its value whatever the flops hold")

        # Try the fill value of each flop first, then the other, and step back on a conflict
        choice = [0] * len(decisions)
        depth = 0
        backtracks = 0
        while depth < len(decisions):
            flop = decisions[depth]
            if choice[depth] < 2:
                value = fill[flop] if choice[depth] == 0 else 1 - fill[flop]
                choice[depth] += 1
                assignment[flop] = value
                if not consistent(assignment, affected[flop]):
                    depth += 1
                    if depth < len(decisions):
                        choice[depth] = 0
                    continue
                del assignment[flop]
                backtracks += 1
                if backtracks > BACKTRACK_LIMIT:
                    raise PlanError(f"no flop values found after {backtracks} tries")
                continue
            choice[depth] = 0
            depth -= 1
            if depth < 0:
                raise PlanError("the macro pins cannot take these values together")
            del assignment[decisions[depth]]

        # Check every pin once more with the whole state
        full = dict(fill)
        full.update(assignment)
        wrong = []
        for (order, flops, edge), (net, wanted, label) in zip(cones, targets):
            if self.simulate(order, edge, full, inputs)[net] != wanted:
                wrong.append(label)
        if wrong:
            raise PlanError(f"{len(wrong)} macro pins do not take their value, such as {wrong[0]}")
        return assignment, backtracks


# Patterns

def random_word(generator, bits, avoid):
    while True:
        word = generator.getrandbits(bits)
        if word not in avoid and word != 0 and word != (1 << bits) - 1:
            return word


def macro_pins(circuit, name, group):
    pins = circuit.macros.get(f"{name}.{group}.u_macro")
    if pins is None:
        raise PlanError(f"no macro {name}.{group}.u_macro in the netlist")
    return pins


def step_targets(circuit, macro, write, address, data):
    """Pin values of one access of a macro, with every other macro idle."""
    name, group, address_bits, data_bits = macro
    pins = macro_pins(circuit, name, group)
    if len(pins.get("A_ADDR", [])) != address_bits or len(pins.get("A_DIN", [])) != data_bits:
        raise PlanError(f"{name} has {len(pins.get('A_ADDR', []))} address and {len(pins.get('A_DIN', []))} data pins, "
                        f"expected {address_bits} and {data_bits}")
    targets = [(pins["A_MEN"][0], 1, f"{name} A_MEN"), (pins["A_WEN"][0], int(write), f"{name} A_WEN"),
               (pins["A_REN"][0], int(not write), f"{name} A_REN")]
    for bit in range(address_bits):
        targets.append((pins["A_ADDR"][address_bits - 1 - bit], (address >> bit) & 1, f"{name} A_ADDR[{bit}]"))
    if write:
        for bit in range(data_bits):
            targets.append((pins["A_DIN"][data_bits - 1 - bit], (data >> bit) & 1, f"{name} A_DIN[{bit}]"))
    for other in MACROS:
        other_pins = macro_pins(circuit, other[0], other[1])
        targets.append((other_pins["A_BIST_EN"][0], 0, f"{other[0]} A_BIST_EN"))
        if other is not macro:
            targets.append((other_pins["A_MEN"][0], 0, f"{other[0]} A_MEN"))
    return targets


def main():
    parser = argparse.ArgumentParser(description="Build the loaded states of the capture patterns from the netlist.")
    parser.add_argument("netlist", help="netlist with stitched scan chains")
    parser.add_argument("chains", help="scan_chains.txt of the netlist")
    parser.add_argument("liberty", help="Liberty file of the standard cells, for their functions")
    parser.add_argument("output", help="pattern plan to write")
    parser.add_argument("--seed", type=int, default=1, help="seed of the addresses, words and fill")
    parser.add_argument("--fill", choices=("random", "zero"), default="random",
                        help="value of the flops and inputs that no macro pin needs")
    parser.add_argument("--macros", help="comma-separated macros to plan, all by default")
    args = parser.parse_args()

    start = time.time()
    try:
        chains = read_chains(args.chains)
        problems = check_chains(chains)
        if problems:
            raise PlanError("; ".join(problems))
        circuit = Circuit(args.netlist, args.liberty, chains)
        circuit.plan_shifts(chains)
    except (OSError, ValueError, PlanError) as error:
        print(f"capture_plan: {error}", file=sys.stderr)
        return 1
    flops = sum(len(chain["flops"]) for chain in chains)
    print(f"capture_plan: {len(chains)} chains, {flops} flops, {len(circuit.macros)} macros, "
          f"{len(circuit.drivers)} driven nets, read in {time.time() - start:.1f} s", flush=True)
    for chain in chains:
        print(f"capture_plan: chain {chain['index']}: {len(chain['flops'])} flops, clocks {', '.join(chain['clocks'])}, "
              f"{chain['shifts']} shifts", flush=True)
        for position in chain["copied"]:
            print(f"capture_plan: chain {chain['index']}: bit {position} ({instance_name(chain['flops'][position])}) "
                  f"loads the bit of bit {position + 1}, and its capture is overwritten before it is unloaded",
                  flush=True)

    wanted = MACROS
    if args.macros:
        names = args.macros.split(",")
        wanted = [macro for macro in MACROS if macro[0] in names]
        if len(wanted) != len(names):
            print(f"capture_plan: --macros {args.macros} names an unknown macro", file=sys.stderr)
            return 1

    generator = random.Random(args.seed)
    flop_net = {name: circuit.flop_nets[name] for name in circuit.positions}
    lines = [f"chains {len(chains)}"]
    lines += [f"chain {chain['index']} length {len(chain['flops'])} shifts {chain['shifts']} copied "
              f"{','.join(str(position) for position in chain['copied']) or '-'}" for chain in chains]
    lines.append(f"patterns {len(wanted)}")
    for number, macro in enumerate(wanted):
        name, _, address_bits, data_bits = macro
        address = generator.getrandbits(address_bits)
        word = random_word(generator, data_bits, set())
        steps = [("write", address, word, 1)]
        used = {word}
        for bit in range(address_bits):
            neighbour = random_word(generator, data_bits, used)
            used.add(neighbour)
            steps.append((f"neighbour{bit}", address ^ (1 << bit), neighbour, 1))
        steps.append(("read", address, None, 2))
        digits = (data_bits + 3) // 4
        lines.append(f"pattern {number} macro {name} address {address:03x} data {word:0{digits}x} steps {len(steps)}")
        for index, (role, step_address, data, captures) in enumerate(steps):
            if args.fill == "zero":
                fill = {net: 0 for net in flop_net.values()}
                inputs = {port: 0 for port, _ in DATA_INPUTS}
            else:
                fill = {net: generator.getrandbits(1) for net in flop_net.values()}
                inputs = {port: generator.getrandbits(width) for port, width in DATA_INPUTS}
            try:
                targets = step_targets(circuit, macro, data is not None, step_address, data)
                assignment, backtracks = circuit.justify(targets, fill, inputs)
            except PlanError as error:
                print(f"capture_plan: {name} {role} of {step_address:03x}: {error}", file=sys.stderr)
                return 1
            fill.update(assignment)
            state = [["0"] * len(chain["flops"]) for chain in chains]
            for flop, (chain, position) in circuit.positions.items():
                state[chain][position] = str(fill[flop_net[flop]])

            # Give each copying flop the bit that the shift leaves in it
            for chain in chains:
                for position in chain["copied"]:
                    state[chain["index"]][position] = state[chain["index"]][position + 1]
            data_text = "-" if data is None else f"{data:0{digits}x}"
            lines.append(f"step {index} role {role} address {step_address:03x} data {data_text} captures {captures}")
            lines.append("inputs " + " ".join(
                f"{port} {inputs[port]:0{(width + 3) // 4}x}" if width > 1 else f"{port} {inputs[port]}"
                for port, width in DATA_INPUTS))
            lines += [f"load {chain['index']} {''.join(state[chain['index']])}" for chain in chains]
            if index == 0:
                print(f"capture_plan: {name} at {address:03x}, {len(assignment)} flops set for the write, "
                      f"{backtracks} backtracks", flush=True)
        print(f"capture_plan: pattern {number}: {name} write of {word:0{digits}x} at {address:03x}, "
              f"{address_bits} neighbour writes, read", flush=True)
    Path(args.output).write_text("\n".join(lines) + "\n")
    print(f"capture_plan: {len(wanted)} patterns written to {args.output} in {time.time() - start:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
