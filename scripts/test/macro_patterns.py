# Macro capture patterns of the scan program and their grade

import re
from pathlib import Path

HOLDS = {"test_mode": "1", "rst_n": "1", "presetn": "1", "trst_n": "1", "scan_en": "0"}
STROBE = {"0": "L", "1": "H", "X": "X"}


class PlanError(Exception):
    pass


def read_plan(path, design):
    """Steps of the capture plan, each with its inputs by port bit and the value of every flop."""
    patterns = []
    step = None
    declared = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "chain" and len(words) == 8:
            declared[int(words[1])] = (int(words[3]), int(words[5]))
        elif words[0] in ("chains", "patterns") and len(words) == 2:
            continue
        elif words[0] == "pattern" and len(words) == 10:
            patterns.append({"macro": words[3], "address": int(words[5], 16), "data": words[7], "steps": []})
        elif words[0] == "step" and len(words) == 10 and patterns:
            step = {"role": words[3], "address": int(words[5], 16), "data": words[7], "captures": int(words[9]),
                    "inputs": {}, "flops": {}}
            patterns[-1]["steps"].append(step)
        elif words[0] == "inputs" and step is not None and len(words) % 2 == 1:
            for port, value in zip(words[1::2], words[2::2]):
                width = sum(1 for bit in design.inputs if bit == port or bit.startswith(port + "["))
                if width == 0:
                    raise PlanError(f"{path}:{number}: no input port {port}")
                number_value = int(value, 16)
                if width == 1:
                    step["inputs"][port] = str(number_value & 1)
                else:
                    for bit in range(width):
                        step["inputs"][f"{port}[{bit}]"] = str((number_value >> bit) & 1)
        elif words[0] == "load" and step is not None and len(words) == 3:
            chain = design.chains[int(words[1])]
            flops = [element["name"] for element in chain["elements"] if element["kind"] == "flop"]
            if len(words[2]) != len(flops):
                raise PlanError(f"{path}:{number}: {len(words[2])} bits for the {len(flops)} flops of chain "
                                f"{chain['index']}")
            step["flops"].update(zip(flops, words[2]))
        else:
            raise PlanError(f"{path}:{number}: unparsed line: {line[:80]}")
    for chain in design.chains:
        flops = sum(1 for element in chain["elements"] if element["kind"] == "flop")
        shifts = design.chain_shifts[chain["index"]]
        if declared.get(chain["index"]) != (flops, shifts):
            raise PlanError(f"chain {chain['index']}: the plan gives {declared.get(chain['index'])} flops and "
                            f"shifts, the netlist {flops} and {shifts}")
    for pattern in patterns:
        for step in pattern["steps"]:
            if len(step["flops"]) != len(design.flops) or step["captures"] not in (1, 2):
                raise PlanError(f"{path}: pattern {pattern['macro']} step {step['role']} is incomplete")
    if not patterns:
        raise PlanError(f"{path} holds no pattern")
    return patterns


class Memory:
    """Words of one macro that a pattern wrote, and its read register. Every other word is unknown."""

    def __init__(self, width):
        self.width = width
        self.words = {}
        self.dout = "X" * width

    def forget(self):
        self.words = {}
        self.dout = "X" * self.width

    def access(self, pins):
        """One rising edge of the macro clock with the pin values given, as the kit's model acts, except
        that an unknown enable or write address makes every word unknown."""
        bist = pins["A_BIST_EN"][0] if "A_BIST_EN" in pins else "0"
        enable, write, read = pins["A_MEN"][0], pins["A_WEN"][0], pins["A_REN"][0]
        if bist != "0" or enable == "X" or (enable == "1" and write == "X"):
            self.forget()
            return
        if enable == "0":
            return
        address = pins["A_ADDR"]
        if "X" in address:
            if write == "1":
                self.forget()
            elif read != "0":
                self.dout = "X" * self.width
            return
        word = int("".join(reversed(address)), 2)
        old = self.words.get(word, "X" * self.width)
        if write == "1":
            data, mask = pins["A_DIN"], pins["A_BM"]
            new = "".join(value if bit == "1" else keep if bit == "0" else (value if value == keep else "X")
                          for keep, value, bit in zip(old, data, mask))
            self.words[word] = new
            if read != "0":
                self.dout = new if read == "1" else "X" * self.width
        elif read == "1":
            self.dout = old
        elif read == "X":
            self.dout = "X" * self.width


class MacroPatterns:
    """The plan's steps on a network in which every scan element and macro output is an input, so that a
    step's second capture can start from the state that its first left."""

    def __init__(self, design, plan):
        self.design = design
        self.plan = plan
        network = design.network
        self.elements = design.flops + design.latches
        self.element_nodes = [design.sources[name] for name in self.elements]
        self.base = [node for node in design.pattern_inputs() if not network.names[node].startswith("load ")]
        self.inputs = self.base + self.element_nodes + design.macro_outputs
        self.position = {node: index for index, node in enumerate(self.inputs)}
        self.observed = [design.captured[name] for name in design.flops] + design.macro_inputs
        self.flop_point = {name: index for index, name in enumerate(design.flops)}

        # find the pins and read data of every macro, bit 0 first
        self.macros = {}
        pin_name = re.compile(r"^(.*)/(\w+?)(?:\[(\d+)\])?$")
        for offset, node in enumerate(design.macro_inputs):
            instance, pin, bit = pin_name.match(network.names[node]).groups()
            pins = self.macros.setdefault(instance, {"pins": {}, "outputs": {}})["pins"]
            pins.setdefault(pin, {})[int(bit or 0)] = len(design.flops) + offset
        for node in design.macro_outputs:
            instance, pin, bit = pin_name.match(network.names[node]).groups()
            self.macros[instance]["outputs"][int(bit or 0)] = self.position[node]
        self.short = {}
        for instance in self.macros:
            self.short[instance.split(".")[0]] = instance
        for pattern in plan:
            if pattern["macro"] not in self.short:
                raise PlanError(f"the plan names macro {pattern['macro']}, which the netlist does not have")
        self.width = {instance: len(macro["outputs"]) for instance, macro in self.macros.items()}

        # give a latch that shares a load character with a flop that flop's bit
        owner = {}
        for name in design.flops:
            if name in design.element_load:
                owner.setdefault(design.element_load[name][0], name)
        self.latch_source = {}
        for name in design.latches:
            if name in design.element_load and design.element_load[name][0] in owner:
                flop = owner[design.element_load[name][0]]
                self.latch_source[name] = (flop, design.element_load[flop][1] ^ design.element_load[name][1])
        self.steps = [(number, index) for number, pattern in enumerate(plan) for index in range(len(pattern["steps"]))]

    def write_network(self, path):
        network = self.design.network
        turned = set(self.element_nodes) | set(self.design.macro_outputs)
        lines = [f"nodes {len(network)}"]
        for node, (op, fanins) in enumerate(zip(network.ops, network.fanins)):
            lines.append("INPUT 0" if node in turned else f"{op} {len(fanins)} " + " ".join(map(str, fanins)))
        lines += [f"inputs {len(self.inputs)}", " ".join(map(str, self.inputs)),
                  f"observed {len(self.observed)}", " ".join(map(str, self.observed))]
        Path(path).write_text("\n".join(lines) + "\n")

    def pattern(self, step, flops, outputs):
        """Network inputs of a capture: the step's inputs, the flop values given and the read data."""
        network = self.design.network
        bits = []
        for node in self.base:
            name = network.names[node]
            bits.append(HOLDS.get(name) or step["inputs"].get(name, "X"))
        for name in self.design.flops:
            bits.append(flops[name])
        for name in self.design.latches:
            source = self.latch_source.get(name)
            bits.append("X" if source is None or flops[source[0]] == "X" else str(int(flops[source[0]]) ^ source[1]))
        for node in self.design.macro_outputs:
            bits.append("X")
        for instance, data in outputs.items():
            for bit, index in self.macros[instance]["outputs"].items():
                bits[index] = data[bit]
        return "".join(bits)

    def pins(self, values, instance):
        return {pin: [values[index] for _, index in sorted(bits.items())]
                for pin, bits in self.macros[instance]["pins"].items()}

    def flops_of(self, values):
        return {name: values[index] for name, index in self.flop_point.items()}

    def check_access(self, number, index, values):
        """The first capture of a step must make the access that the plan asks for, and no other."""
        pattern = self.plan[number]
        step = pattern["steps"][index]
        target = self.short[pattern["macro"]]
        for instance in self.macros:
            pins = self.pins(values, instance)
            if pins.get("A_BIST_EN", ["0"])[0] != "0":
                raise PlanError(f"pattern {number} step {index}: {instance} has A_BIST_EN {pins['A_BIST_EN'][0]}")
            if instance != target:
                if pins["A_MEN"][0] != "0":
                    raise PlanError(f"pattern {number} step {index}: {instance} has A_MEN {pins['A_MEN'][0]}")
                continue
            write = step["data"] != "-"
            address = "".join(reversed(pins["A_ADDR"]))
            wanted = format(step["address"], f"0{len(address)}b")
            seen = (pins["A_MEN"][0], pins["A_WEN"][0], pins["A_REN"][0], address)
            if seen != ("1", "1" if write else "0", "0" if write else "1", wanted):
                raise PlanError(f"pattern {number} step {index}: {instance} pins A_MEN {seen[0]} A_WEN {seen[1]} "
                                f"A_REN {seen[2]} A_ADDR {seen[3]}, planned {'a write' if write else 'a read'} of "
                                f"{wanted}")
            if write:
                data = "".join(reversed(pins["A_DIN"]))
                if data != format(int(step["data"], 16), f"0{len(data)}b"):
                    raise PlanError(f"pattern {number} step {index}: {instance} A_DIN {data}, planned {step['data']}")

    def simulate(self, expected):
        """Good values of every capture: the first captures of all steps, then the second captures of the
        reads, which start from the first and see the read data of the memory model."""
        self.firsts = [self.pattern(self.plan[number]["steps"][index], self.plan[number]["steps"][index]["flops"], {})
                       for number, index in self.steps]
        self.first_values = expected(self.firsts, "macro_first")
        self.memory_after = {}
        seconds = []
        self.second_of = {}
        position = 0
        self.good_pins = []
        for number, pattern in enumerate(self.plan):
            memories = {instance: Memory(width) for instance, width in self.width.items()}
            for index, step in enumerate(pattern["steps"]):
                values = self.first_values[position]
                self.check_access(number, index, values)
                self.good_pins.append({instance: self.pins(values, instance) for instance in self.macros})
                for instance, memory in memories.items():
                    memory.access(self.good_pins[-1][instance])
                if step["captures"] == 2:
                    self.second_of[position] = len(seconds)
                    seconds.append(self.pattern(step, self.flops_of(values),
                                                {instance: memory.dout for instance, memory in memories.items()}))
                position += 1
            target = self.short[pattern["macro"]]
            word = memories[target].dout
            data = format(int(pattern["data"], 16), f"0{len(word)}b")
            if "".join(reversed(word)) != data:
                raise PlanError(f"pattern {number}: the read of {target} gives {''.join(reversed(word))}, "
                                f"planned {data}")
        self.seconds = seconds
        self.second_values = expected(seconds, "macro_second") if seconds else []

    def final_values(self, position):
        """Values at the observed points after the last capture of a step."""
        if position in self.second_of:
            return self.second_values[self.second_of[position]]
        return self.first_values[position]

    def unload(self, flops):
        """Unload strings of the chains, from the flop values after the capture."""
        strings = []
        for chain, shift in zip(self.design.chains, self.design.maps):
            text = []
            for kind, index, inversion in shift["unload"]:
                element = chain["elements"][index] if kind == "captured" else None
                if element is None or element["kind"] != "flop" or flops[element["name"]] == "X":
                    text.append("X")
                else:
                    text.append(STROBE[str(int(flops[element["name"]]) ^ inversion)])
            strings.append("".join(text))
        return strings

    def load(self, flops):
        strings = []
        for chain in self.design.chains:
            text = ["0"] * self.design.shifts
            for element in chain["elements"]:
                name = element["name"]
                if element["kind"] != "flop" or name not in self.design.element_load:
                    continue
                (_, character), inversion = self.design.element_load[name]
                value = str(int(flops[name]) ^ inversion)
                if text[character - 1] != "0" and text[character - 1] != value:
                    raise PlanError(f"chain {chain['index']}: two flops load character {character} with "
                                    f"different bits")
                text[character - 1] = value
            strings.append("".join(text))
        return strings

    def entries(self, pi_names, output_count):
        """Program entries of every step, in plan order."""
        entries = []
        for position, (number, index) in enumerate(self.steps):
            pattern = self.plan[number]
            step = pattern["steps"][index]
            flops = step["flops"]
            if any(value not in "01" for value in flops.values()):
                raise PlanError(f"pattern {number} step {index} loads a flop with no value")
            unload = self.unload(self.flops_of(self.final_values(position)))
            pi = "".join(HOLDS.get(name) or step["inputs"].get(name, "0") for name in pi_names)
            po = "X" * (output_count * step["captures"])
            masked = sum(text.count("X") for text in unload) + len(po)
            entries.append({"kind": "macro", "load": self.load(flops), "pi": pi, "unload": unload, "po": po,
                            "masked": masked, "captures": step["captures"], "macro": pattern["macro"],
                            "step": index + 1, "steps": len(pattern["steps"]), "role": step["role"]})
        return entries

    def compared(self, position):
        """Flops whose capture a step's unload compares."""
        values = self.final_values(position)
        found = set()
        for chain, shift in zip(self.design.chains, self.design.maps):
            for kind, index, _ in shift["unload"]:
                if kind == "captured":
                    element = chain["elements"][index]
                    if element["kind"] == "flop" and values[self.flop_point[element["name"]]] != "X":
                        found.add(element["name"])
        return found

    def grade(self, faults, effects):
        """Steps of the plan, from 0, at which each fault is first detected for certain and first may show,
        or -1. A fault changes the macro pins of a first capture, which the memory model turns into the
        words that the read returns, and the flops of a first capture, from which the read's second
        capture starts. The second captures are then simulated with these changes forced."""
        if not faults:
            return [], []
        compared_points = [{self.flop_point[name] for name in self.compared(position)}
                           for position in range(len(self.steps))]
        flop_count = len(self.design.flops)
        changes = effects(self.firsts, faults, "macro_first")
        certain = [-1] * len(faults)
        possible = [-1] * len(faults)

        def note(fault_index, position, values, good):
            for point, value in values.items():
                if point >= flop_count or point not in compared_points[position]:
                    continue
                if possible[fault_index] < 0 or position < possible[fault_index]:
                    possible[fault_index] = position
                if value != "X" and good[point] != "X":
                    if certain[fault_index] < 0 or position < certain[fault_index]:
                        certain[fault_index] = position
                    return

        # follow the words of the macros whose pins a fault changes through the first captures of each
        # pattern. The other macros act as in the good run.
        slot = {}
        for instance, macro in self.macros.items():
            for pin, bits in macro["pins"].items():
                for bit, point in bits.items():
                    slot[point] = (instance, pin, bit)
        forced_by_read = {}
        for fault_index, fault in enumerate(faults):
            found = changes.get(fault_index, {})
            position = 0
            for pattern in self.plan:
                positions = range(position, position + len(pattern["steps"]))
                touched = {slot[point][0] for step in positions for point in found.get(step, {}) if point in slot}
                memories = {instance: Memory(self.width[instance]) for instance in touched}
                for step in pattern["steps"]:
                    good = self.first_values[position]
                    changed = found.get(position, {})
                    if step["captures"] == 1:
                        note(fault_index, position, changed, good)
                    for instance, memory in memories.items():
                        pins = {pin: list(bits) for pin, bits in self.good_pins[position][instance].items()}
                        for point, value in changed.items():
                            if point in slot and slot[point][0] == instance:
                                pins[slot[point][1]][sorted(self.macros[instance]["pins"][slot[point][1]]).index(
                                    slot[point][2])] = value
                        memory.access(pins)
                    if step["captures"] == 2:
                        second = self.seconds[self.second_of[position]]
                        forced = [(self.design.sources[self.design.flops[point]], value)
                                  for point, value in changed.items() if point < flop_count]
                        for instance, memory in memories.items():
                            for bit, index in self.macros[instance]["outputs"].items():
                                if memory.dout[bit] != second[index]:
                                    forced.append((self.inputs[index], memory.dout[bit]))
                        forced += [(node, str(fault["value"])) for node in fault["nodes"]]
                        forced_by_read.setdefault(position, []).append((fault_index, forced))
                    position += 1

        # run the second captures with the changes of each fault forced
        for position, items in sorted(forced_by_read.items()):
            second = self.second_of[position]
            found = effects([self.seconds[second]], [{"forced": forced} for _, forced in items],
                            f"macro_second{second}")
            good = self.second_values[second]
            for item_index, (fault_index, _) in enumerate(items):
                note(fault_index, position, found.get(item_index, {}).get(0, {}), good)
        return certain, possible
