# Scan test model of a netlist

import heapq
import re
from pathlib import Path

SCAN_FLOP = re.compile(r"^sg13g2_sdfrbpq_\d+$")
LOCKUP_LATCH = re.compile(r"^sg13g2_dl[lh]r?q_\d+$")
LATCH_ENABLES = ("GATE_N", "GATE")
CLOCK_GATE = re.compile(r"^sg13g2_slgcp_\d+$")
MACRO = re.compile(r"^RM_IHPSG13_\w+$")
PHYSICAL = re.compile(r"^sg13g2_(fill|decap|antenna|tap)\w*$")
SPARE_PREFIX = "spare_"
# A spare lockup latch has its reset on a tie-high net of its own cluster
SPARE_TIE_NET = re.compile(r"spare_\d+_(low_\d+|high)$")
LOCKUP_PREFIX = "scan_lockup_"
CLOCK_PORTS = ("clk", "pclk", "tck")
RESET_PORTS = ("rst_n", "presetn", "trst_n")

PRIMITIVES = {"and", "or", "nand", "nor", "xor", "xnor", "not", "buf", "ihp_mux2"}
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);\s*$", re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\(\s*(\{.*?\}|[^()]*?)\s*\)", re.DOTALL)
PORT = re.compile(r"^\s*(input|output|inout)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([\w\\$\[\].]+)\s*;")
CHAIN_HEADER = re.compile(r"^chain (\d+): (\S+) -> (\S+), (\d+) flops, (\d+) lockup latches, clocks (.+)$")


class ModelError(Exception):
    pass


def plain(name):
    return name.replace("\\", "").strip()


# Cell models

def read_cell_models(verilog):
    """Primitive view of every combinational cell in the kit's Verilog models."""
    text = Path(verilog).read_text()
    cells = {}
    for match in re.finditer(r"^module\s+(\w+)\s*\(([^)]*)\);(.*?)^endmodule", text, re.MULTILINE | re.DOTALL):
        name, _, body = match.groups()
        body = re.sub(r"specify.*?endspecify", "", body, flags=re.DOTALL)
        body = re.sub(r"`ifdef.*?`endif", "", body, flags=re.DOTALL)
        body = re.sub(r"//[^\n]*", "", body)
        inputs, outputs, primitives = [], [], []
        for statement in body.split(";"):
            words = statement.split()
            if not words:
                continue
            if words[0] in ("input", "output"):
                names = [word.strip(",") for word in " ".join(words[1:]).split(",")]
                (inputs if words[0] == "input" else outputs).extend(n.strip() for n in names if n.strip())
            elif words[0] in PRIMITIVES:
                operands = re.search(r"\((.*)\)", statement, re.DOTALL)
                terms = [term.strip() for term in operands.group(1).split(",")]
                primitives.append((words[0], terms[0], terms[1:]))
            elif words[0] in ("wire", "reg", "supply0", "supply1"):
                continue
            else:
                primitives.append(("other", words[0], []))
        cells[name] = {"inputs": inputs, "outputs": outputs, "primitives": primitives}
    return cells


def combinational(model):
    return all(kind in PRIMITIVES for kind, _, _ in model["primitives"]) and not any(
        term.startswith("delayed_") for _, _, terms in model["primitives"] for term in terms)


def model_function(model, values):
    """Output values of a combinational cell model for input values given by pin, three-valued."""
    signals = dict(values)
    for kind, output, operands in model["primitives"]:
        inputs = []
        for operand in operands:
            if operand in ("1'b1", "1"):
                inputs.append(1)
            elif operand in ("1'b0", "0"):
                inputs.append(0)
            else:
                inputs.append(signals[operand])
        signals[output] = evaluate(OPERATORS[kind], inputs)
    return {pin: signals[pin] for pin in model["outputs"]}


def model_inversion(model):
    """For a cell with one input and one output, 0 if it passes the value and 1 if it inverts."""
    if len(model["inputs"]) != 1 or len(model["outputs"]) != 1:
        return None
    pin, out = model["inputs"][0], model["outputs"][0]
    low, high = model_function(model, {pin: 0})[out], model_function(model, {pin: 1})[out]
    if (low, high) == (0, 1):
        return 0
    if (low, high) == (1, 0):
        return 1
    return None


# Netlist

def read_netlist(path, top="porlock"):
    text = Path(path).read_text()
    found = re.search(rf"^\s*module\s+{re.escape(top)}\s*\((.*?)\);(.*?)^\s*endmodule", text,
                      re.MULTILINE | re.DOTALL)
    if found is None:
        raise ModelError(f"no module {top} in {path}")
    body = found.group(2)
    ports = []
    for line in body.splitlines():
        match = PORT.match(line)
        if match:
            direction, _, high, low, name = match.groups()
            if high is None:
                ports.append((direction, name, [name]))
            else:
                step = -1 if int(high) >= int(low) else 1
                bits = [f"{name}[{bit}]" for bit in range(int(high), int(low) + step, step)]
                ports.append((direction, name, bits))
    instances = {}
    for cell, name, pins in INSTANCE.findall(body):
        if cell in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        connections = {}
        for pin, nets in PIN.findall(pins):
            connections[pin] = [plain(net) for net in nets.strip("{}").split(",") if net.strip()]
        instances[plain(name)] = {"cell": cell, "pins": connections}
    if not instances:
        raise ModelError(f"no instances in {path}")
    return ports, instances


def read_chains(path):
    chains = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip():
            continue
        header = CHAIN_HEADER.match(line)
        if header:
            chains.append({"index": int(header.group(1)), "scan_in": header.group(2), "scan_out": header.group(3),
                           "flops": int(header.group(4)), "latches": int(header.group(5)), "members": []})
        elif line.startswith((" ", "\t")) and chains:
            chains[-1]["members"].append(plain(line))
        else:
            raise ModelError(f"{path}:{number}: unparsed line: {line}")
    if not chains:
        raise ModelError(f"no chains in {path}")
    for chain in chains:
        if len(chain["members"]) != chain["flops"]:
            raise ModelError(f"chain {chain['index']} lists {len(chain['members'])} flops, "
                             f"header says {chain['flops']}")
    return chains


def scan_enable_gates(instances, models, port="scan_en"):
    """Clock gates whose SCE pin the port drives through buffers and inverters without inversion, and every
    flop, latch and macro below them, each with the gates above it and the inversion from their GCLK."""
    drivers, sinks = {}, {}
    for name, instance in instances.items():
        model = models.get(instance["cell"])
        logic = model is not None and combinational(model)
        for pin, nets in instance["pins"].items():
            for net in nets:
                if logic and pin in model["outputs"]:
                    drivers[net] = name
                else:
                    sinks.setdefault(net, []).append((name, pin))

    def inversion(name):
        model = models.get(instances[name]["cell"])
        return model_inversion(model) if model is not None and combinational(model) else None

    def pin_net(name, pin):
        nets = instances[name]["pins"].get(pin, [])
        return nets[0] if len(nets) == 1 else None

    # trace each test enable back to the port
    gates = set()
    for name, instance in instances.items():
        if not CLOCK_GATE.match(instance["cell"]):
            continue
        net, parity, path = pin_net(name, "SCE"), 0, set()
        while net in drivers and net not in path and inversion(drivers[net]) is not None:
            path.add(net)
            source = drivers[net]
            parity ^= inversion(source)
            net = pin_net(source, models[instances[source]["cell"]]["inputs"][0])
        if net == port and parity == 0:
            gates.add(name)

    # follow each gated clock through buffers, inverters and further gates
    below = {}
    for gate in sorted(gates):
        pending = [(net, 0) for net in instances[gate]["pins"].get("GCLK", [])]
        seen = set()
        while pending:
            net, parity = pending.pop()
            if (net, parity) in seen:
                continue
            seen.add((net, parity))
            for sink, pin in sinks.get(net, []):
                cell = instances[sink]["cell"]
                step = inversion(sink)
                if step is not None:
                    output = pin_net(sink, models[cell]["outputs"][0])
                    if output is not None:
                        pending.append((output, parity ^ step))
                elif CLOCK_GATE.match(cell) and pin == "CLK":
                    pending += [(item, parity) for item in instances[sink]["pins"].get("GCLK", [])]
                elif (SCAN_FLOP.match(cell) and pin == "CLK") or (LOCKUP_LATCH.match(cell) and pin in LATCH_ENABLES) \
                        or (MACRO.match(cell) and pin.endswith("CLK")):
                    below.setdefault(sink, []).append((gate, parity))
    return gates, below


# Network of primitives

class Network:
    """Nodes of primitives. Every node has an operator and a list of fanin node numbers."""

    def __init__(self):
        self.ops = []
        self.fanins = []
        self.names = []

    def add(self, op, fanins=(), name=""):
        self.ops.append(op)
        self.fanins.append(list(fanins))
        self.names.append(name)
        return len(self.ops) - 1

    def __len__(self):
        return len(self.ops)


OPERATORS = {"and": "AND", "or": "OR", "nand": "NAND", "nor": "NOR", "xor": "XOR", "xnor": "XNOR",
             "not": "NOT", "buf": "BUF", "ihp_mux2": "MUX"}


def evaluate(op, values):
    """Three-valued value of one primitive, with 2 for unknown, as the four-state simulator takes it."""
    if op == "BUF":
        return values[0]
    if op == "NOT":
        return 2 if values[0] == 2 else 1 - values[0]
    if op in ("AND", "NAND"):
        result = 0 if 0 in values else (2 if 2 in values else 1)
        return result if op == "AND" or result == 2 else 1 - result
    if op in ("OR", "NOR"):
        result = 1 if 1 in values else (2 if 2 in values else 0)
        return result if op == "OR" or result == 2 else 1 - result
    if op in ("XOR", "XNOR"):
        if 2 in values:
            return 2
        result = sum(values) % 2
        return result if op == "XOR" else 1 - result
    if op == "MUX":
        a, b, select = values
        if select == 0:
            return a
        if select == 1:
            return b
        return a if a == b and a != 2 else 2
    if op == "CONST0":
        return 0
    if op == "CONST1":
        return 1
    raise ModelError(f"no value for operator {op}")


def macro_directions(sram_verilog, cell):
    path = Path(sram_verilog) / f"{cell}.v"
    if not path.exists():
        raise ModelError(f"missing {path}")
    directions = {}
    for line in path.read_text().splitlines():
        match = PORT.match(line)
        if match:
            directions[match.group(5)] = match.group(1)
    return directions


def bus_pins(pin, nets):
    """Pin names of a connection, one a bit, with a bus written most significant bit first."""
    if len(nets) == 1:
        return [(pin, nets[0])]
    return [(f"{pin}[{len(nets) - 1 - index}]", net) for index, net in enumerate(nets)]


class ScanDesign:
    """The netlist as the scan test sees it: chains, clocks, the capture network and its faults."""

    def __init__(self, netlist, chains, cell_verilog, sram_verilog, top="porlock"):
        self.models = read_cell_models(cell_verilog)
        self.ports, self.instances = read_netlist(netlist, top)
        self.chain_list = read_chains(chains)
        self.sram_verilog = sram_verilog
        self.classify()
        self.connect()
        self.trace_clocks()
        self.find_held_flops()
        self.trace_chains()
        self.measure_shifts()

    # Instances

    def unused_spares(self):
        """Spare cells that no change uses: every net of a spare gate or flop is a tie net of the spare
        clusters, and a spare tie cell feeds only such cells. An ECO makes the others logic."""
        spares = {name for name in self.instances if name.startswith(SPARE_PREFIX)}
        nets_of = {name: [net for nets in self.instances[name]["pins"].values() for net in nets] for name in spares}
        ties = {name for name in spares if "tie" in name.split("_")}
        unused = {name for name in spares - ties if all(SPARE_TIE_NET.match(net) for net in nets_of[name])}
        users = {}
        for name, instance in self.instances.items():
            for nets in instance["pins"].values():
                for net in nets:
                    if SPARE_TIE_NET.match(net):
                        users.setdefault(net, set()).add(name)
        for name in ties:
            if all(user in unused or user == name for net in nets_of[name] for user in users.get(net, ())):
                unused.add(name)
        return unused

    def classify(self):
        self.kind = {}
        self.spare_pins = 0
        unknown = set()
        self.macro_pins = {}
        unused = self.unused_spares()
        for name, instance in self.instances.items():
            cell = instance["cell"]
            if PHYSICAL.match(cell):
                kind = "physical"
            elif name in unused:
                kind = "spare"
                self.spare_pins += sum(len(nets) for nets in instance["pins"].values())
            elif SCAN_FLOP.match(cell):
                kind = "flop"
            elif LOCKUP_LATCH.match(cell):
                kind = "latch"
            elif CLOCK_GATE.match(cell):
                kind = "gate"
            elif MACRO.match(cell):
                kind = "macro"
                if cell not in self.macro_pins:
                    self.macro_pins[cell] = macro_directions(self.sram_verilog, cell)
            elif cell in self.models and combinational(self.models[cell]):
                kind = "logic"
            else:
                unknown.add(cell)
                continue
            self.kind[name] = kind
        if unknown:
            raise ModelError(f"cells outside the scan test model: {', '.join(sorted(unknown))}")

    def pin_direction(self, name, pin):
        instance = self.instances[name]
        cell = instance["cell"]
        kind = self.kind[name]
        base = pin.split("[")[0]
        if kind == "macro":
            return self.macro_pins[cell].get(base, "input")
        if kind in ("flop", "latch"):
            return "output" if pin == "Q" else "input"
        if kind == "gate":
            return "output" if pin == "GCLK" else "input"
        model = self.models[cell]
        if pin in model["outputs"]:
            return "output"
        if pin in model["inputs"]:
            return "input"
        raise ModelError(f"{name}: no pin {pin} on {cell}")

    def connect(self):
        self.driver = {}
        self.sinks = {}
        self.inputs = []
        self.outputs = []
        for direction, _, bits in self.ports:
            for bit in bits:
                if direction == "input":
                    self.inputs.append(bit)
                    self.driver[bit] = ("port", bit)
                elif direction == "output":
                    self.outputs.append(bit)
                    self.sinks.setdefault(bit, []).append(("port", bit))
                else:
                    raise ModelError(f"port {bit} is {direction}")
        self.pins = {}
        for name, kind in self.kind.items():
            if kind == "physical":
                continue
            pins = []
            for pin, nets in self.instances[name]["pins"].items():
                for bit, net in bus_pins(pin, nets):
                    direction = self.pin_direction(name, bit)
                    pins.append((bit, net, direction))
                    if direction == "output":
                        if net in self.driver:
                            raise ModelError(f"net {net} has two drivers: {self.driver[net]} and {name}/{bit}")
                        self.driver[net] = (name, bit)
                    else:
                        self.sinks.setdefault(net, []).append((name, bit))
            self.pins[name] = pins
        for name, kind in self.kind.items():
            if kind != "spare":
                continue
            for bit, net, direction in self.pins[name]:
                if direction == "output" and any(self.kind.get(sink) != "spare" for sink, _ in self.sinks.get(net, [])):
                    raise ModelError(f"spare cell {name} drives {net}")
        undriven = sorted(net for net in self.sinks if net not in self.driver)
        if undriven:
            raise ModelError(f"{len(undriven)} undriven nets, such as {', '.join(undriven[:5])}")

    def cell_function(self, name, values):
        """Output values of a logic cell for input values given by pin, three-valued."""
        return model_function(self.models[self.instances[name]["cell"]], values)

    def single_input(self, name):
        """For a logic cell with one input and one output, 0 if it passes the value and 1 if it inverts."""
        if self.kind.get(name) != "logic":
            return None
        return model_inversion(self.models[self.instances[name]["cell"]])

    def output_net(self, name, pin=None):
        outputs = [net for bit, net, direction in self.pins[name] if direction == "output" and (pin is None or bit == pin)]
        return outputs[0] if outputs else None

    # Clocks

    def trace_clocks(self):
        """Clock of every flop, latch, clock gate and macro, from the clock ports through buffers and gates."""
        self.clock_of = {}
        self.clock_cells = {}
        pending = [(port, port, 0, ()) for port in CLOCK_PORTS]
        while pending:
            net, root, parity, path = pending.pop()
            for sink, pin in self.sinks.get(net, []):
                if sink == "port":
                    raise ModelError(f"clock {root} reaches the output {pin}")
                kind = self.kind[sink]
                if kind == "spare":
                    continue
                if kind == "logic":
                    inversion = self.single_input(sink)
                    if inversion is None:
                        raise ModelError(f"clock {root} reaches data pin {sink}/{pin}")
                    if sink in self.clock_cells:
                        raise ModelError(f"clock cell {sink} is on two clock paths")
                    self.clock_cells[sink] = (root, parity)
                    pending.append((self.output_net(sink), root, parity ^ inversion, path + (sink,)))
                elif kind == "gate" and pin == "CLK":
                    self.clock_cells[sink] = (root, parity)
                    self.clock_of[sink] = (root, parity, path)
                    pending.append((self.output_net(sink, "GCLK"), root, parity, path + (sink,)))
                elif (kind == "flop" and pin == "CLK") or (kind == "latch" and pin in LATCH_ENABLES) or \
                        (kind == "macro" and pin.endswith("CLK")):
                    if sink in self.clock_of and kind != "macro":
                        raise ModelError(f"{sink} has two clocks")
                    self.clock_of.setdefault(sink, (root, parity, path + ((pin,) if kind == "macro" else ())))
                else:
                    raise ModelError(f"clock {root} reaches {sink}/{pin}")
        missing = [name for name, kind in self.kind.items() if kind in ("flop", "latch", "gate") and name not in self.clock_of]
        if missing:
            raise ModelError(f"{len(missing)} sequential cells without a clock, such as {', '.join(missing[:3])}")
        self.flops = sorted(name for name, kind in self.kind.items() if kind == "flop")
        self.latches = sorted(name for name, kind in self.kind.items() if kind == "latch")
        self.edge = {name: ("fall" if self.clock_of[name][1] else "rise") for name in self.flops}
        # A latch is open while its GATE_N is low or its GATE high
        self.open_level = {}
        for name in self.latches:
            active_low = "GATE_N" in self.instances[name]["pins"]
            self.open_level[name] = self.clock_of[name][1] ^ (0 if active_low else 1)

    def find_held_flops(self):
        """Flops below a clock gate whose test enable is scan_en. In capture such a gate opens only with its
        functional enable, so the flop loads D when the gate is enabled and keeps Q when it is not."""
        self.scan_enable_gates, below = scan_enable_gates(self.instances, self.models)
        self.held = {}
        for name, found in sorted(below.items()):
            kind = self.kind.get(name)
            gates = sorted({gate for gate, _ in found})
            if kind == "macro":
                raise ModelError(f"macro {name} is clocked through the scan-enable clock gate {gates[0]}")
            if kind != "flop":
                continue

            # The gate latches its enable while its clock is low, so only a rising-edge flop on a gate clocked
            # by the port's rising edge takes the enable of the phase that ends the capture period.
            for gate, parity in found:
                if parity or self.clock_of[gate][1]:
                    raise ModelError(f"{name} is clocked through the scan-enable clock gate {gate} with an "
                                     f"inversion, which the capture model does not cover")
            self.held[name] = gates

    # Chains

    def scan_successors(self, net):
        """Scan elements and scan_out ports that a net reaches through buffers and inverters."""
        found = []
        pending = [(net, 0, ())]
        while pending:
            current, parity, path = pending.pop()
            for sink, pin in self.sinks.get(current, []):
                if sink == "port":
                    if pin.startswith("scan_out["):
                        found.append(("port", pin, parity, path))
                    continue
                kind = self.kind[sink]
                if (kind == "flop" and pin == "SCD") or (kind == "latch" and pin == "D"):
                    found.append((sink, pin, parity, path))
                elif kind == "logic":
                    inversion = self.single_input(sink)
                    if inversion is not None and sink not in self.clock_cells:
                        pending.append((self.output_net(sink), parity ^ inversion, path + (sink,)))
        return found

    def trace_chains(self):
        self.chains = []
        listed = set()
        for chain in self.chain_list:
            elements = []
            net = chain["scan_in"]
            if net not in self.driver:
                raise ModelError(f"no port {net}")
            visited = set()
            while True:
                successors = [item for item in self.scan_successors(net) if item[0] != "port" or item[1] == chain["scan_out"]]
                if len(successors) != 1:
                    raise ModelError(f"chain {chain['index']}: {len(successors)} scan paths leave {net}")
                sink, pin, parity, path = successors[0]
                if sink == "port":
                    out_parity, out_path = parity, path
                    break
                if sink in visited:
                    raise ModelError(f"chain {chain['index']} loops at {sink}")
                visited.add(sink)
                elements.append({"name": sink, "kind": self.kind[sink], "parity": parity, "path": path})
                net = self.output_net(sink, "Q")
            flops = [element["name"] for element in elements if element["kind"] == "flop"]
            if flops != chain["members"]:
                position = next((i for i, (a, b) in enumerate(zip(flops, chain["members"])) if a != b),
                                min(len(flops), len(chain["members"])))
                raise ModelError(f"chain {chain['index']} differs from the netlist at flop {position}")
            latches = [element["name"] for element in elements if element["kind"] == "latch"]
            if len(latches) != chain["latches"]:
                raise ModelError(f"chain {chain['index']} has {len(latches)} lockup latches in the netlist, "
                                 f"header says {chain['latches']}")
            listed.update(element["name"] for element in elements)
            self.chains.append({"index": chain["index"], "scan_in": chain["scan_in"], "scan_out": chain["scan_out"],
                                "elements": elements, "out_parity": out_parity, "out_path": out_path})
        off = sorted(set(self.flops + self.latches) - listed)
        if off:
            raise ModelError(f"{len(off)} scan cells on no chain, such as {', '.join(off[:3])}")

    # Capture network

    def data_instances(self):
        return [name for name, kind in self.kind.items()
                if kind in ("flop", "latch", "gate", "macro") or (kind == "logic" and name not in self.clock_cells)]

    def logic_order(self, names):
        """Logic instances in an order where every driver comes first."""
        names = set(names)
        waiting = {}
        users = {}
        for name in sorted(names):
            count = 0
            for _, net, direction in self.pins[name]:
                if direction != "input":
                    continue
                source = self.driver[net][0]
                if source in names:
                    count += 1
                    users.setdefault(source, []).append(name)
            waiting[name] = count
        ready = sorted(name for name, count in waiting.items() if count == 0)
        order = []
        while ready:
            name = ready.pop()
            order.append(name)
            for user in users.get(name, []):
                waiting[user] -= 1
                if waiting[user] == 0:
                    ready.append(user)
        if len(order) != len(names):
            looped = sorted(name for name, count in waiting.items() if count > 0)
            raise ModelError(f"combinational loop through {len(looped)} cells, such as {', '.join(looped[:3])}")
        return order

    def cone(self, nets):
        """Logic instances that drive the given nets, through logic only."""
        found = set()
        pending = list(nets)
        while pending:
            net = pending.pop()
            source = self.driver[net][0]
            if source == "port" or self.kind[source] != "logic" or source in found or source in self.clock_cells:
                continue
            found.add(source)
            pending += [net for _, net, direction in self.pins[source] if direction == "input"]
        return found

    def add_logic(self, network, name, net_node, pin_nodes):
        model = self.models[self.instances[name]["cell"]]
        signals = {}
        nodes = {}
        for bit, net, direction in self.pins[name]:
            if direction == "input":
                node = network.add("BUF", [net_node[net]], f"{name}/{bit}")
                signals[bit] = node
                nodes[bit] = node
        for kind, output, operands in model["primitives"]:
            fanins = []
            for operand in operands:
                if operand in ("1'b1", "1"):
                    fanins.append(network.add("CONST1"))
                elif operand in ("1'b0", "0"):
                    fanins.append(network.add("CONST0"))
                else:
                    fanins.append(signals[operand])
            signals[output] = network.add(OPERATORS[kind], fanins)
        for bit, net, direction in self.pins[name]:
            if direction == "output":
                net_node[net] = signals[bit]
                nodes[bit] = signals[bit]
                network.names[signals[bit]] = f"{name}/{bit}"
        pin_nodes.setdefault(name, []).append(nodes)

    def add_sequential(self, network, name, net_node, pin_nodes):
        """Pin nodes of a flop, latch or clock gate, and the value that a flop takes at its edge."""
        nodes = {}
        for bit, net, direction in self.pins[name]:
            if direction == "input" and not (bit == "CLK" or (self.kind[name] == "latch" and bit in LATCH_ENABLES)):
                nodes[bit] = network.add("BUF", [net_node[net]], f"{name}/{bit}")
        if self.kind[name] == "flop":
            nodes["capture"] = network.add("MUX", [nodes["D"], nodes["SCD"], nodes["SCE"]], f"{name}/capture")
        elif self.kind[name] == "gate":
            nodes["enable"] = network.add("OR", [nodes["GATE"], nodes["SCE"]], f"{name}/enable")
        pin_nodes.setdefault(name, []).append(nodes)
        return nodes

    def build_network(self):
        """Capture network in two phases: the falling-edge flops capture first, from the loaded state, and
        the rising-edge flops and the outputs then see their new values."""
        network = Network()
        self.network = network
        self.sources = {}
        net_node = {}
        for bit in self.inputs:
            if bit not in CLOCK_PORTS:
                net_node[bit] = self.sources[bit] = network.add("INPUT", name=bit)
        # give each load character that reaches a cell one input
        self.load_inputs = {}
        self.element_load = {}
        for chain, shift in zip(self.chains, self.maps):
            for element, symbol in zip(chain["elements"], shift["loaded"]):
                name = element["name"]
                if symbol[0] != "load":
                    self.sources[name] = network.add("X", name=f"{name}/Q")
                    continue
                key = (chain["index"], symbol[1])
                if key not in self.load_inputs:
                    self.load_inputs[key] = network.add("INPUT", name=f"load {key[0]} {key[1]}")
                source = self.load_inputs[key]
                self.element_load[name] = (key, symbol[2])
                self.sources[name] = network.add("NOT" if symbol[2] else "BUF", [source], f"{name}/Q")
        self.macro_outputs = []
        for name, kind in self.kind.items():
            if kind == "macro":
                for bit, net, direction in self.pins[name]:
                    if direction == "output":
                        net_node[net] = network.add("X", name=f"{name}/{bit}")
                        self.macro_outputs.append(net_node[net])
        self.pin_nodes = {}
        falling = [name for name in self.flops if self.edge[name] == "fall"]
        rising = [name for name in self.flops if self.edge[name] == "rise"]
        logic = [name for name in self.data_instances() if self.kind[name] == "logic"]

        # build the falling-edge flops' inputs from the loaded state
        first = dict(net_node)
        for name in self.flops + self.latches:
            first[self.output_net(name, "Q")] = self.sources[name]
        self.first_phase = set(self.cone([net for name in falling for bit, net, direction in self.pins[name]
                                          if direction == "input" and bit != "CLK"]))
        for name in self.logic_order(self.first_phase):
            self.add_logic(network, name, first, self.pin_nodes)
        self.captured = {}
        for name in falling:
            self.captured[name] = self.add_sequential(network, name, first, self.pin_nodes)["capture"]

        # build everything else after the falling edge
        second = dict(net_node)
        for name in rising + self.latches:
            second[self.output_net(name, "Q")] = self.sources[name]
        for name in falling:
            second[self.output_net(name, "Q")] = network.add("BUF", [self.captured[name]], f"{name}/Q")
        for name in self.logic_order(logic):
            self.add_logic(network, name, second, self.pin_nodes)
        for name in rising:
            self.captured[name] = self.add_sequential(network, name, second, self.pin_nodes)["capture"]
        for name in self.latches + [name for name, kind in self.kind.items() if kind == "gate"]:
            self.add_sequential(network, name, second, self.pin_nodes)

        # keep Q in the flops whose scan-enable gate stays closed. An unknown enable makes the capture unknown
        # even where D and Q agree, because the kit's flop model turns unknown on any change of its scan
        # multiplexer's output while its clock is unknown, as it is when scan_en rises for the unload.
        for name, gates in self.held.items():
            enables = [self.pin_nodes[gate][-1]["enable"] for gate in gates]
            enable = enables[0] if len(enables) == 1 else network.add("AND", enables, f"{name}/clock enable")
            unknown = network.add("AND", [enable, network.add("NOT", [enable])], f"{name}/unknown enable")
            chosen = network.add("MUX", [self.sources[name], self.captured[name], enable], f"{name}/load or hold")
            self.captured[name] = network.add("XOR", [chosen, unknown], f"{name}/held capture")
        self.macro_inputs = []
        for name, kind in self.kind.items():
            if kind == "macro":
                for bit, net, direction in self.pins[name]:
                    if direction == "input" and not bit.endswith("CLK"):
                        self.macro_inputs.append(network.add("BUF", [second[net]], f"{name}/{bit}"))
        self.net_node = second
        self.primary_outputs = [bit for bit in self.outputs if not bit.startswith("scan_out[")]
        self.scan_outputs = [bit for bit in self.outputs if bit.startswith("scan_out[")]
        for bit in self.outputs:
            if bit not in second:
                raise ModelError(f"output {bit} has no driver in the capture network")
        return network

    def values(self, holds, state=2):
        """Three-valued value of every node with the given inputs held and all else unknown."""
        network = self.network
        value = [2] * len(network)
        for node, op in enumerate(network.ops):
            if op == "INPUT":
                value[node] = holds.get(network.names[node], state)
            elif op == "X":
                value[node] = 2
            else:
                value[node] = evaluate(op, [value[fanin] for fanin in network.fanins[node]])
        return value

    # Shift and capture timing of the chains

    def measure_shifts(self):
        """Shift clocks of each chain, from a load longer than every chain."""
        trial = 2 * max(len(chain["elements"]) for chain in self.chains)
        self.chain_shifts = []
        for chain, shift in zip(self.chains, self.shift_maps(trial)):
            used = [symbol[1] for symbol in shift["loaded"] if symbol[0] == "load"]
            if len(used) != len(shift["loaded"]):
                raise ModelError(f"chain {chain['index']}: a cell keeps no load bit after {trial} shifts")
            self.chain_shifts.append(trial - min(used) + 1)
        self.shifts = max(self.chain_shifts)
        self.maps = self.shift_maps(self.shifts)

    def shifter(self, chain):
        """Symbolic shift register of one chain, clocked by the tester's periods."""
        return ChainShifter(chain, [self.edge.get(element["name"]) for element in chain["elements"]],
                            [self.open_level.get(element["name"]) for element in chain["elements"]])

    def shift_maps(self, shifts):
        """Simulate the tester's periods on each chain with symbols in place of bits. Returns, for each chain,
        the load character and inversion that every element holds at capture, and the source of every
        character of the next unload."""
        maps = []
        for chain in self.chains:
            shifter = self.shifter(chain)

            # run a load, the capture and the next load with its unload
            for position in range(1, shifts + 1):
                shifter.period(("load", position, 0))
            shifter.edge("rise", False)
            loaded = list(shifter.state)
            shifter.edge("fall", True)
            unload = []
            for position in range(1, shifts + 1):
                shifter.edge("rise", position == 1)
                shifter.scan_in = ("next", position, 0)
                shifter.settle()
                unload.append(shifter.out())
                shifter.edge("fall", False)
            maps.append({"loaded": loaded, "unload": unload})
        return maps

    def flush_maps(self, periods):
        """Symbols at each scan_out strobe when every period shifts, with scan_in[i] of period k as
        ("in", k, 0). The strobes of periods before a chain has filled show ("init", ...)."""
        maps = []
        for chain in self.chains:
            shifter = self.shifter(chain)
            maps.append([shifter.period(("in", position, 0)) for position in range(1, periods + 1)])
        return maps

    # Inputs, observed points and faults of the capture

    def observation(self):
        """Observed nodes: every unload character of every chain, then the functional outputs."""
        network = self.network
        self.unload_nodes = []
        for chain, shift in zip(self.chains, self.maps):
            nodes = []
            for symbol in shift["unload"]:
                if symbol[0] != "captured":
                    nodes.append(None)
                    continue
                element = chain["elements"][symbol[1]]
                if element["kind"] != "flop":
                    nodes.append(None)
                    continue
                node = self.captured[element["name"]]
                if symbol[2]:
                    node = network.add("NOT", [node], f"{element['name']}/capture inverted")
                nodes.append(node)
            self.unload_nodes.append(nodes)
        self.output_nodes = [self.net_node[bit] for bit in self.primary_outputs]
        observed = [node for nodes in self.unload_nodes for node in nodes if node is not None]
        return observed + self.output_nodes

    def pattern_inputs(self):
        network = self.network
        return [node for node, op in enumerate(network.ops) if op == "INPUT"]

    def faults(self):
        """Stuck-at faults on every pin of every standard cell, spare and physical cells left out."""
        faults = []
        for name, kind in self.kind.items():
            if kind in ("physical", "spare", "macro"):
                continue
            copies = self.pin_nodes.get(name, [])
            for bit, net, direction in self.pins[name]:
                clock = (name in self.clock_cells and name not in self.scan_enable_gates) or \
                    (kind == "flop" and bit == "CLK") or (kind == "latch" and bit in LATCH_ENABLES) or \
                    (kind == "gate" and bit in ("CLK", "GCLK"))
                if clock:
                    nodes = []
                elif kind in ("flop", "latch") and bit == "Q":
                    nodes = [self.sources[name]]
                    if kind == "flop" and self.edge[name] == "fall":
                        nodes.append(self.net_node[net])
                else:
                    nodes = [copy[bit] for copy in copies if bit in copy]
                    if not nodes:
                        raise ModelError(f"no node for {name}/{bit}")
                for value in (0, 1):
                    faults.append({"instance": name, "pin": bit, "value": value, "nodes": nodes,
                                   "clock": clock, "net": net, "direction": direction})
        return faults

    def write_network(self, path, observed):
        network = self.network
        lines = [f"nodes {len(network)}"]
        for op, fanins in zip(network.ops, network.fanins):
            lines.append(f"{op} {len(fanins)} " + " ".join(map(str, fanins)))
        inputs = self.pattern_inputs()
        lines.append(f"inputs {len(inputs)}")
        lines.append(" ".join(map(str, inputs)))
        lines.append(f"observed {len(observed)}")
        lines.append(" ".join(map(str, observed)))
        Path(path).write_text("\n".join(lines) + "\n")
        return inputs

    def check_modes(self, capture, shift):
        """The held ports must keep every reset released and every clock gate open in both modes, a gate
        with scan_en as its test enable in shift alone, and scan_en must reach every scan multiplexer."""
        problems = []
        for label, values, select in (("capture", capture, 0), ("shift", shift, 1)):
            for name in self.flops:
                pins = self.pin_nodes[name][-1]
                if values[pins["RESET_B"]] != 1:
                    problems.append(f"{name} is not out of reset in {label}")
                if values[pins["SCE"]] != select:
                    problems.append(f"{name} has scan enable {values[pins['SCE']]} in {label}")
            for name in self.latches:
                pins = self.pin_nodes[name][-1]
                if "RESET_B" in pins and values[pins["RESET_B"]] != 1:
                    problems.append(f"{name} is not out of reset in {label}")
            for name, kind in self.kind.items():
                if kind != "gate" or (label == "capture" and name in self.scan_enable_gates):
                    continue
                if values[self.pin_nodes[name][-1]["enable"]] != 1:
                    problems.append(f"clock gate {name} is not open in {label}")
        if problems:
            more = f", and {len(problems) - 3} more" if len(problems) > 3 else ""
            raise ModelError(f"wrong under the held ports: {'; '.join(problems[:3])}{more}")

    # Structural analysis for each mode

    def shift_points(self):
        """Nodes whose value decides what a shift does: the scan multiplexers, resets, lockup latch inputs,
        clock gate enables and the scan outputs."""
        points = {}
        for name in self.flops:
            for copy in self.pin_nodes[name]:
                points[copy["capture"]] = (name, "capture")
                points[copy["RESET_B"]] = (name, "RESET_B")
        for name in self.latches:
            for copy in self.pin_nodes[name]:
                points[copy["D"]] = (name, "D")
                if "RESET_B" in copy:
                    points[copy["RESET_B"]] = (name, "RESET_B")
        for name, kind in self.kind.items():
            if kind == "gate":
                for copy in self.pin_nodes[name]:
                    points[copy["enable"]] = (name, "enable")
        for bit in self.scan_outputs:
            points.setdefault(self.net_node[bit], ("port", bit))
        return points

    def observable(self, values, points):
        """Nodes from which a change can reach one of the points, through gates that the known values
        of the other inputs do not block."""
        network = self.network
        seen = bytearray(len(network))
        for node in points:
            seen[node] = 1
        for node in range(len(network) - 1, -1, -1):
            if not seen[node]:
                continue
            op = network.ops[node]
            fanins = network.fanins[node]
            for index, fanin in enumerate(fanins):
                if seen[fanin]:
                    continue
                others = [values[other] for position, other in enumerate(fanins) if position != index and other != fanin]
                if op in ("AND", "NAND") and 0 in others:
                    continue
                if op in ("OR", "NOR") and 1 in others:
                    continue
                if op == "MUX":
                    a, b, select = (values[item] for item in fanins)
                    if index == 0 and fanin not in fanins[1:] and select == 1:
                        continue
                    if index == 1 and fanin != fanins[2] and fanin != fanins[0] and select == 0:
                        continue
                    if index == 2 and fanin not in fanins[:2] and a == b and a != 2:
                        continue
                seen[fanin] = 1
        return seen

    def fanouts(self):
        if not hasattr(self, "_fanouts"):
            fanouts = [[] for _ in range(len(self.network))]
            for node, fanins in enumerate(self.network.fanins):
                for fanin in set(fanins):
                    fanouts[fanin].append(node)
            self._fanouts = fanouts
        return self._fanouts

    def shift_effects(self, fault, values, reach, points):
        """What a fault does to the shift: the points that it may change, with their faulty values.
        Unknown differences are followed as well as known ones, and only through nodes in reach."""
        network = self.network
        fanouts = self.fanouts()
        faulty = {}
        differs = {}
        pending = []
        for node in fault["nodes"]:
            faulty[node] = fault["value"]
            differs[node] = values[node] != fault["value"]
            if differs[node]:
                pending.append(node)
        forced = set(fault["nodes"])
        queue = []
        queued = set()
        for node in pending:
            for user in fanouts[node]:
                if reach[user] and user not in queued and user not in forced:
                    queued.add(user)
                    queue.append(user)
        heapq.heapify(queue)
        while queue:
            node = heapq.heappop(queue)
            fanins = network.fanins[node]
            inputs = [faulty.get(fanin, values[fanin]) for fanin in fanins]
            result = evaluate(network.ops[node], inputs)
            good = values[node]
            if result != 2 and good != 2:
                change = result != good
            elif result != good:
                change = True
            elif network.ops[node] == "MUX" and inputs[2] != 2 and not differs.get(fanins[2], False):
                change = differs.get(fanins[1 if inputs[2] else 0], False)
            else:
                change = any(differs.get(fanin, False) for fanin in fanins)
            if not change:
                continue
            faulty[node] = result
            differs[node] = True
            for user in fanouts[node]:
                if reach[user] and user not in queued and user not in forced:
                    queued.add(user)
                    heapq.heappush(queue, user)
        return [(points[node], faulty.get(node, values[node])) for node in differs if differs[node] and node in points]


class ChainShifter:
    """One chain with symbols in place of bits. A rising edge moves the rising-edge flops, a falling edge
    the falling-edge ones, and an open lockup latch follows its input."""

    def __init__(self, chain, edges, opens):
        self.elements = chain["elements"]
        self.count = len(self.elements)
        self.kinds = [element["kind"] for element in self.elements]
        self.edges = edges
        self.opens = opens
        self.parity = [element["parity"] for element in self.elements]
        self.out_parity = chain["out_parity"]
        self.state = [("init", None, 0)] * self.count
        self.level = 0
        self.scan_in = ("init", None, 0)

    @staticmethod
    def flip(symbol, inversion):
        return symbol if not inversion else (symbol[0], symbol[1], symbol[2] ^ 1)

    def feed(self, index):
        return self.flip(self.scan_in if index == 0 else self.state[index - 1], self.parity[index])

    def settle(self):
        for index in range(self.count):
            if self.kinds[index] == "latch" and self.opens[index] == self.level:
                self.state[index] = self.feed(index)

    def edge(self, kind, capture):
        sampled = [self.feed(index) for index in range(self.count)]
        for index in range(self.count):
            if self.kinds[index] == "flop" and self.edges[index] == kind:
                self.state[index] = ("captured", index, 0) if capture else sampled[index]
        self.level = 1 if kind == "rise" else 0
        self.settle()

    def out(self):
        return self.flip(self.state[-1], self.out_parity)

    def period(self, character):
        """One shift period: the rising edge, the new scan_in bit, the falling edge and the strobe."""
        self.edge("rise", False)
        self.scan_in = character
        self.settle()
        self.edge("fall", False)
        return self.out()
