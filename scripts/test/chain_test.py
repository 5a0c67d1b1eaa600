# Chain test of the scan program and the grade of the scan enable faults

SEQUENCE = "0011"
STROBE = {0: "L", 1: "H"}


def stream(period):
    """scan_in bit of every chain in a period of the chain test, counted from 1."""
    return int(SEQUENCE[(period - 1) % len(SEQUENCE)])


class ChainTest:
    """Two loads that shift SEQUENCE through every chain with scan_en high. The unload during the second
    load shows the first, and the unload during the first scan pattern's load shows the second."""

    def __init__(self, design):
        self.design = design
        self.shifts = design.shifts
        self.periods = 3 * self.shifts
        self.maps = design.flush_maps(self.periods)
        self.element_index = {}
        for chain in design.chains:
            for index, element in enumerate(chain["elements"]):
                self.element_index[element["name"]] = (chain["index"], index)

    def strobe(self, chain, period):
        """Expected value at scan_out of a chain in a period, or None where it is not known."""
        kind, source, inversion = self.maps[chain][period - 1]
        if kind != "in" or not 1 <= source <= 2 * self.shifts:
            return None
        return stream(source) ^ inversion

    def entries(self, hold):
        """The two chain test patterns of the program."""
        entries = []
        for number in range(2):
            first = number * self.shifts + 1
            load = ["".join(str(stream(period)) for period in range(first, first + self.shifts))
                    for _ in self.design.chains]
            unload = []
            for chain in self.design.chains:
                values = [self.strobe(chain["index"], period)
                          for period in range(first + self.shifts, first + 2 * self.shifts)]
                unload.append("".join("X" if value is None else STROBE[value] for value in values))
            masked = sum(text.count("X") for text in unload)
            entries.append({"kind": "chain", "load": load, "pi": hold, "unload": unload, "po": "", "masked": masked,
                            "captures": 0})
        return entries

    # Periods of the flush as capture network patterns

    def period_patterns(self, names, periods):
        """Network inputs of each period: the state at its start, scan_en high and the shift values."""
        position = {name: index for index, name in enumerate(names)}
        holds = {"test_mode": "1", "rst_n": "1", "presetn": "1", "trst_n": "1", "scan_en": "1"}
        template = [holds.get(name, "0") for name in names]
        loads = [(position[self.design.network.names[node]], key) for key, node in self.design.load_inputs.items()]
        scan_ins = [position[f"scan_in[{chain['index']}]"] for chain in self.design.chains]
        patterns = []
        for period in periods:
            bits = list(template)
            for index, (chain, character) in loads:
                source = period - 1 - self.shifts + character
                bits[index] = str(stream(source)) if source >= 1 else "X"
            for index in scan_ins:
                bits[index] = str(stream(period))
            patterns.append("".join(bits))
        return patterns

    def delay(self, flop):
        """Periods from the edge at which a flop takes a bit to the strobe that shows it, and the inversion
        from the flop to scan_out."""
        chain, _ = self.element_index[flop]
        (_, character), inversion = self.design.element_load[flop]
        shifts = self.design.chain_shifts[chain]
        delay = character + shifts - self.shifts
        kind, source, strobe_inversion = self.maps[chain][2 * self.shifts + delay - 1]
        if kind != "in" or source != self.shifts + character:
            raise ValueError(f"{flop}: the flush does not show its bit {delay} periods later")
        return delay, inversion ^ strobe_inversion

    def pattern_of(self, period):
        """Chain test pattern, from 0, whose unload holds a strobe period, or None before the first unload."""
        if period <= self.shifts or period > self.periods:
            return None
        return 0 if period <= 2 * self.shifts else 1


def scan_enable_targets(design, fault):
    """Flops whose scan enable pin a fault holds at 0 through buffers and inverters alone, or None when
    the fault reaches anything else."""
    network = design.network
    fanouts = design.fanouts()
    flops = set()
    pending = [(node, fault["value"]) for node in fault["nodes"]]
    seen = set()
    while pending:
        node, value = pending.pop()
        if node in seen:
            continue
        seen.add(node)
        name = network.names[node]
        if name.endswith("/SCE") and design.kind.get(name[:-4]) == "flop":
            if value != 0:
                return None
            flops.add(name[:-4])
            continue
        for user in fanouts[node]:
            op = network.ops[user]
            if op == "BUF":
                pending.append((user, value))
            elif op == "NOT":
                pending.append((user, 1 - value))
            else:
                return None
    return flops or None


def cone_support(design, node, sources):
    """Elements and scan inputs in the fanin cone of a node."""
    network = design.network
    elements, others = set(), set()
    seen = {node}
    pending = [node]
    while pending:
        current = pending.pop()
        if current in sources:
            elements.add(sources[current])
            continue
        op = network.ops[current]
        if op == "INPUT":
            others.add(network.names[current])
            continue
        for fanin in network.fanins[current]:
            if fanin not in seen:
                seen.add(fanin)
                pending.append(fanin)
    return elements, others


def first_wrong(taken, test, chain, delay, inversion):
    """First compared strobe that shows a known wrong bit, and the first that may be wrong, of the values
    that a flop takes in the periods of the chain test."""
    certain = possible = None
    for period, value in enumerate(taken, 1):
        strobe = period + delay
        expected = test.strobe(chain, strobe) if test.shifts < strobe <= test.periods else None
        if expected is None:
            continue
        good = str(expected ^ inversion)
        if possible is None and value != good:
            possible = strobe
        if value != "X" and value != good:
            certain = strobe
            break
    return certain, possible


def grade_scan_enable(design, test, faults, engine, names):
    """Grade the faults that hold scan enable pins at 0 by the chain test.

    A flop whose scan enable is held at 0 takes its functional input in every shift clock, and the flops
    after it in its chain pass what it took on to scan_out. A single such flop is run period by period
    with its own output and every element after it that its input reads forced to what the flop took
    earlier, once from each value held before the test, and counts when both runs strobe a known wrong
    bit. A flop whose input reads no element and no scan input takes one value throughout, and counts
    once its strobes have expected both. When several flops are held, the last one of a chain counts by
    that rule, or when its input reads no element after a held flop, so that the fault simulation of
    each period gives what it takes. Returns the number of faults detected."""
    candidates = []
    for fault in faults:
        if fault["class"] != "unanalysed":
            continue
        targets = scan_enable_targets(design, fault)
        if targets:
            fault["targets"] = targets
            candidates.append(fault)
    if not candidates:
        return 0
    shifts = test.shifts
    sources = {node: name for name, node in design.sources.items()}
    flops = sorted({flop for fault in candidates for flop in fault["targets"]})
    observed = [design.captured[flop] for flop in flops]
    point_of = {flop: index for index, flop in enumerate(flops)}
    network_path = engine.work / "chain_network.txt"
    design.write_network(network_path, observed)
    periods = test.period_patterns(names, range(1, 2 * shifts + 1))
    supports = {flop: cone_support(design, design.pin_nodes[flop][-1]["D"], sources) for flop in flops}

    # run every single flop with the elements after it that its input reads
    singles = [fault for fault in candidates if len(fault["targets"]) == 1]
    shadows = []
    lagged_of = {}
    for fault in singles:
        flop = next(iter(fault["targets"]))
        chain, index = test.element_index[flop]
        (_, character), inversion = design.element_load[flop]
        lagged = []
        for element in design.chains[chain]["elements"][index:]:
            name = element["name"]
            if name in supports[flop][0] and name in design.element_load:
                (_, held), held_inversion = design.element_load[name]
                lagged.append((design.sources[name], 1 + character - held, inversion ^ held_inversion))
        lagged_of[id(fault)] = [item for item in lagged if item[1] > 1]
        for start in "01X":
            shadows.append({"start": start, "point": point_of[flop], "lagged": lagged,
                            "fixed": [(node, str(fault["value"])) for node in fault["nodes"]]})
    taken = engine.shadow(network_path, periods, shadows, "chain_shadow") if shadows else []
    runs = {id(fault): taken[3 * index:3 * index + 3] for index, fault in enumerate(singles)}
    several = [fault for fault in candidates if len(fault["targets"]) > 1]
    whole = engine.first(network_path, periods, several, "chain_first") if several else {}

    def constant(chain, flop):
        """First strobe by which a flop that takes one value throughout must have shown a wrong bit."""
        elements, inputs = supports[flop]
        if elements or any(name.startswith(("scan_in[", "load ")) for name in inputs):
            return None
        delay, _ = test.delay(flop)
        seen = set()
        for period in range(shifts + 1, test.periods + 1):
            value = test.strobe(chain, period)
            if period - delay >= 1 and value is not None:
                seen.add(value)
                if len(seen) == 2:
                    return period
        return None

    detected = 0
    for number, fault in enumerate(several + singles):
        targets = fault.pop("targets")
        best = exact = None
        if len(targets) == 1:
            flop = next(iter(targets))
            chain, _ = test.element_index[flop]
            delay, inversion = test.delay(flop)
            ends = [first_wrong(values, test, chain, delay, inversion) for values in runs[id(fault)]]
            rule = "run period by period"
            if ends[0][0] and ends[1][0]:
                best = max(ends[0][0], ends[1][0])
                exact = ends[2][1] == best
            elif constant(chain, flop):
                rule = "constant functional input"
                best = constant(chain, flop)
            elif ends[2][1] is None:
                rule = "functional input equal to the shifted bit"
            elif lagged_of[id(fault)]:
                rule = "functional input reads later bits of its chain, unknown at the start"
            else:
                rule = "functional input unknown in the shift"
        else:
            region = set()
            last = {}
            for flop in targets:
                chain, index = test.element_index[flop]
                region.update(element["name"] for element in design.chains[chain]["elements"][index:])
                if chain not in last or index > test.element_index[last[chain]][1]:
                    last[chain] = flop
            rule = "input reads elements after a held flop"
            for chain, flop in sorted(last.items()):
                elements, inputs = supports[flop]
                delay, _ = test.delay(flop)
                strobe = constant(chain, flop)
                if strobe is not None:
                    rule = "constant functional input"
                elif not elements & region:
                    rule = "input free of the shifted bits"
                    changes = whole.get((number, point_of[flop]))
                    if changes and changes[2] >= 0:
                        strobe = changes[2] + 1 + delay
                if strobe is not None and test.shifts < strobe <= test.periods and (best is None or strobe < best):
                    best = strobe
            rule = "several flops held, " + rule
        fault["class"] = "enable"
        if best is None:
            fault["reason"] = f"scan enable held at 0, {rule}, not shown by the chain test"
            fault["first"] = -1
            continue
        fault["reason"] = f"scan enable held at 0, {rule}"
        fault["first"] = test.pattern_of(best)
        fault["exact"] = bool(exact)
        detected += 1
    return detected
