#!/usr/bin/env python3
"""Stuck-at test program of a netlist: the scan patterns, the chain test and the macro capture patterns, with
their masks, grade and STIL program"""

import argparse
import collections
import json
import pathlib
import random
import shlex
import subprocess
import sys
import time

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import scan_model  # noqa: E402
from atpg_report import table  # noqa: E402
import chain_test  # noqa: E402
import macro_patterns  # noqa: E402
import stil_writer  # noqa: E402

HOLDS = {"test_mode": "1", "rst_n": "1", "presetn": "1", "trst_n": "1", "scan_en": "0"}
FUNCTIONAL_INPUTS = ["pix_tdata", "pix_tvalid", "pix_tuser", "pix_tlast", "dot_tready", "apb_paddr", "apb_psel",
                     "apb_penable", "apb_pwrite", "apb_pwdata", "tap_tms", "tap_tdi"]
FUNCTIONAL_OUTPUTS = ["pix_tready", "dot_tdata", "dot_tvalid", "dot_tlast", "apb_prdata", "apb_pready",
                      "apb_pslverr", "tap_tdo", "tap_tdo_en"]
START = time.monotonic()


def say(message):
    print(f"scan-patterns: {message} ({time.monotonic() - START:.0f} s)", flush=True)


def fail(message):
    print(f"scan-patterns: FAIL, {message}", file=sys.stderr, flush=True)
    sys.exit(1)


def run(command, log):
    with open(log, "a") as out:
        result = subprocess.run([str(item) for item in command], stdout=out, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        fail(f"{pathlib.Path(command[0]).name} exited {result.returncode}, see {log}")


class Engine:
    """Files and runs of the compiled simulator."""

    def __init__(self, simulator, work, threads, inputs, observed):
        self.simulator = simulator
        self.work = work
        self.threads = threads
        self.inputs = inputs
        self.observed = observed
        self.log = work / "fault_sim.log"

    def write_patterns(self, patterns, name):
        path = self.work / name
        path.write_text("\n".join(patterns) + "\n")
        return path

    def write_faults(self, faults, name):
        path = self.work / name
        lines = []
        for fault in faults:
            if "forced" in fault:
                lines.append(f"F {len(fault['forced'])} " + " ".join(f"{node} {value}" for node, value in fault["forced"]))
            else:
                lines.append(f"{fault['value']} {len(fault['nodes'])} {' '.join(map(str, fault['nodes']))}")
        path.write_text("".join(line + "\n" for line in lines))
        return path

    def expected(self, patterns):
        source = self.write_patterns(patterns, "expected_in.txt")
        target = self.work / "expected_out.txt"
        run([self.simulator, "expected", self.work / "network.txt", source, target], self.log)
        lines = target.read_text().split()
        if len(lines) != len(patterns) or any(len(line) != len(self.observed) for line in lines):
            fail("the simulator wrote a short expected file")
        return lines

    def reduce(self, patterns, faults, targets, free):
        """The patterns with every input made unknown that the targets, (pattern, fault, point), do not need."""
        source = self.write_patterns(patterns, "reduce_patterns.txt")
        fault_file = self.write_faults(faults, "reduce_faults.txt")
        target_file = self.work / "reduce_targets.txt"
        target_file.write_text("".join(f"{pattern} {fault} {point}\n" for pattern, fault, point in targets))
        mask = ["0"] * len(self.inputs)
        for index in free:
            mask[index] = "1"
        mask_file = self.work / "reduce_mask.txt"
        mask_file.write_text("".join(mask) + "\n")
        target = self.work / "reduce_out.txt"
        run([self.simulator, "reduce", self.work / "network.txt", source, fault_file, target_file, mask_file, target,
             self.threads], self.log)
        reduced = target.read_text().split()
        if len(reduced) != len(patterns):
            fail("the simulator wrote a short reduced pattern file")
        return reduced

    def expected_on(self, network, patterns, label):
        """Good values of the observed points of another network."""
        source = self.write_patterns(patterns, f"{label}_in.txt")
        target = self.work / f"{label}_out.txt"
        run([self.simulator, "expected", network, source, target], self.log)
        lines = target.read_text().split()
        if len(lines) != len(patterns):
            fail(f"the simulator wrote a short file for {label}")
        return lines

    def effects(self, network, patterns, faults, label):
        """Every observed value that each fault changes: {fault: {pattern: {point: value}}}."""
        found = {}
        if not faults:
            return found
        source = self.write_patterns(patterns, f"{label}_patterns.txt")
        fault_file = self.write_faults(faults, f"{label}_faults.txt")
        target = self.work / f"{label}_effects.txt"
        run([self.simulator, "effects", network, source, fault_file, target, self.threads], self.log)
        for line in target.read_text().splitlines():
            fault, pattern, point, value = line.split()
            found.setdefault(int(fault), {}).setdefault(int(pattern), {})[int(point)] = value
        return found

    def first(self, network, patterns, faults, label):
        """For each fault and point it changes: the first pattern, the value there and the first known change."""
        source = self.write_patterns(patterns, f"{label}_patterns.txt")
        fault_file = self.write_faults(faults, f"{label}_faults.txt")
        target = self.work / f"{label}_first.txt"
        run([self.simulator, "first", network, source, fault_file, target, self.threads], self.log)
        found = {}
        for line in target.read_text().splitlines():
            fault, point, first, value, known = line.split()
            found[(int(fault), int(point))] = (int(first), value, int(known))
        return found

    def shadow(self, network, patterns, shadows, label):
        """Values that each shadowed flop takes in every pattern."""
        source = self.write_patterns(patterns, f"{label}_patterns.txt")
        job_file = self.work / f"{label}_shadows.txt"
        job_file.write_text("".join(
            f"{item['start']} {item['point']} {len(item['fixed'])} "
            + " ".join(f"{node} {value}" for node, value in item["fixed"])
            + f" {len(item['lagged'])} " + " ".join(f"{node} {lag} {inversion}" for node, lag, inversion in item["lagged"])
            + "\n" for item in shadows))
        target = self.work / f"{label}_taken.txt"
        run([self.simulator, "shadow", network, source, job_file, target, self.threads], self.log)
        lines = target.read_text().split()
        if len(lines) != len(shadows) or any(len(line) != len(patterns) for line in lines):
            fail(f"the simulator wrote a short file for {label}")
        return lines

    def grade(self, patterns, faults):
        """First detecting pattern of each fault, its detection count and the point that shows it."""
        if not patterns or not faults:
            return [(-1, 0, -1)] * len(faults)
        source = self.write_patterns(patterns, "grade_patterns.txt")
        fault_file = self.write_faults(faults, "grade_faults.txt")
        target = self.work / "grade_out.txt"
        run([self.simulator, "grade", self.work / "network.txt", source, fault_file, target, self.threads],
            self.log)
        result = [tuple(map(int, line.split())) for line in target.read_text().splitlines()]
        if len(result) != len(faults):
            fail("the simulator graded a different number of faults")
        return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, type=pathlib.Path)
    parser.add_argument("--chains", required=True, type=pathlib.Path)
    parser.add_argument("--cell-verilog", required=True, type=pathlib.Path)
    parser.add_argument("--sram-verilog", required=True, type=pathlib.Path)
    parser.add_argument("--simulator", required=True, type=pathlib.Path, help="compiled fault_sim.cpp")
    parser.add_argument("--work", required=True, type=pathlib.Path)
    parser.add_argument("--out", required=True, type=pathlib.Path, help="folder of the STIL and its reports")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--random", type=int, default=4096, help="random patterns tried first")
    parser.add_argument("--limit", type=int, default=0, help="write only this many patterns, for a trial")
    parser.add_argument("--merge-rounds", type=int, default=4, help="largest number of merge rounds")
    parser.add_argument("--compaction", type=int, default=1, help="rounds of reverse-order compaction")
    parser.add_argument("--atpg", help="command that runs the ATPG tool on a bench view, with its options")
    parser.add_argument("--atpg-seconds", type=int, default=900, help="time limit of one tool run")
    parser.add_argument("--part-nodes", type=int, default=20000, help="largest network part given to the tool")
    parser.add_argument("--capture-plan", type=pathlib.Path,
                        help="capture plan of the macro patterns, written by scripts/sim/capture_plan.py")
    parser.add_argument("--scan-patterns", type=pathlib.Path,
                        help="scan patterns of an earlier run of the same netlist (work/grade_patterns.txt), "
                             "graded and written again in place of a new set")
    parser.add_argument("--changed-cells", type=pathlib.Path,
                        help="file of cell names of a change, whose faults join the example faults")
    parser.add_argument("--top", default="porlock")
    args = parser.parse_args()

    for path in (args.netlist, args.chains, args.cell_verilog, args.sram_verilog, args.simulator, args.capture_plan,
                 args.scan_patterns):
        if path is not None and not path.exists():
            fail(f"missing {path}")
    args.work.mkdir(parents=True, exist_ok=True)
    args.out.mkdir(parents=True, exist_ok=True)
    (args.work / "fault_sim.log").write_text("")

    # read the netlist and the chains
    try:
        design = scan_model.ScanDesign(args.netlist, args.chains, args.cell_verilog, args.sram_verilog, args.top)
        design.build_network()
    except scan_model.ModelError as error:
        fail(str(error))
    observed = design.observation()
    inputs = design.write_network(args.work / "network.txt", observed)
    say(f"{len(design.flops)} scan flops and {len(design.latches)} lockup latches on {len(design.chains)} chains, "
        f"{design.shifts} shift clocks, {len(design.network)} nodes")
    engine = Engine(args.simulator, args.work, args.threads, inputs, observed)
    names = [design.network.names[node] for node in inputs]
    free = [index for index, name in enumerate(names) if name not in HOLDS and not name.startswith("scan_in[")]

    # classify the faults by what decides them
    faults = design.faults()
    classify(design, faults)
    capture = [fault for fault in faults if fault["class"] == "capture"]
    say(f"{len(faults)} faults: " + ", ".join(f"{count} {name}" for name, count in counts(faults, "class")))

    args.tool_runs = {"parts": 0, "failed": []}

    if args.scan_patterns:
        patterns = args.scan_patterns.read_text().split()
        if not patterns or any(len(pattern) != len(names) for pattern in patterns):
            fail(f"{args.scan_patterns} holds no patterns of {len(names)} inputs")
        say(f"{len(patterns)} scan patterns taken from {args.scan_patterns}")
    else:
        patterns = generate(args, design, engine, capture, names, free)
    if args.limit:
        patterns = patterns[:args.limit]

    # simulate the expected responses and grade the scan patterns alone, as release 1.1 wrote them
    expected = engine.expected(patterns)
    scan_entries, view, hold = scan_program(design, names, patterns, expected)
    graded = engine.grade(patterns, capture)
    for fault, (first, *_) in zip(capture, graded):
        fault["first"] = first

    # prove what the set leaves undetected redundant where the tool can
    if args.atpg:
        left = [fault for fault in capture if fault["first"] < 0]
        proven = prove_undetectable(args, design, left, set(engine.observed))
        say(f"{proven} of the {len(left)} capture faults left are proven undetectable")

    # name the faults that only masked bits could show
    masked = {engine.observed[index] for index in range(len(engine.observed))
              if all(response[index] == "X" for response in expected)}
    fanouts = design.fanouts()
    observed = set(engine.observed)
    for fault in capture:
        if fault["class"] != "capture" or fault["first"] >= 0:
            continue
        seen = set(fault["nodes"])
        pending = list(fault["nodes"])
        points = set()
        while pending and len(seen) < 20000:
            node = pending.pop()
            if node in observed:
                points.add(node)
            for user in fanouts[node]:
                if user not in seen:
                    seen.add(user)
                    pending.append(user)
        if not pending and points and points <= masked:
            fault["reason"] = "reaches only masked bits"
    grade_shift(design, faults, scan_entries)
    before = tally(faults)
    say(f"scan patterns alone: {before[0]['detected']:,} of {len(faults):,} faults detected")

    # put the chain test ahead of the scan patterns
    test = chain_test.ChainTest(design)
    chain_entries = test.entries(hold)
    offset = len(chain_entries)
    for fault in faults:
        if fault["class"] == "capture" and fault["first"] >= 0:
            fault["first"] += offset

    # turn the capture plan into macro patterns after the scan patterns
    macro_entries = []
    macro = None
    if args.capture_plan:
        try:
            plan = macro_patterns.read_plan(args.capture_plan, design)
            macro = macro_patterns.MacroPatterns(design, plan)
            macro_network = args.work / "macro_network.txt"
            macro.write_network(macro_network)
            macro.simulate(lambda items, label: engine.expected_on(macro_network, items, label))
            macro_entries = macro.entries(view["pi"], len(view["po"]))
        except (macro_patterns.PlanError, OSError) as error:
            fail(f"macro patterns: {error}")
        say(f"{len(plan)} macro patterns of {len(macro_entries)} steps from {args.capture_plan}")
    program = chain_entries + scan_entries + macro_entries
    write_program(args, view, hold, program)

    # grade the chain breaks on every unload, then the scan enable faults on the chain test
    for fault in faults:
        if fault["class"] == "shift":
            fault.pop("first", None)
    grade_shift(design, faults, program)
    try:
        shown = chain_test.grade_scan_enable(design, test, faults, engine, names)
    except ValueError as error:
        fail(f"chain test: {error}")
    say(f"chain test: {shown:,} scan enable faults detected")

    # grade the faults left on the macro patterns
    if macro is not None:
        left = [fault for fault in faults if fault["class"] in ("capture", "macro") and fault.get("first", -1) < 0
                and fault["nodes"]]
        certain, possible = macro.grade(left, lambda items, chosen, label: engine.effects(
            macro_network, items, chosen, label))
        start = offset + len(scan_entries)
        for fault, first, seen in zip(left, certain, possible):
            if first >= 0:
                fault["first"] = start + first
                fault["reason"] = ", ".join(item for item in (fault.get("reason"), "shown by a macro capture pattern") if item)
                fault["exact"] = seen == first
        say(f"macro patterns: {sum(1 for first in certain if first >= 0):,} of {len(left):,} faults left detected")
    assign_units(design, faults, set(engine.observed))
    report(args, design, faults, program, before)

    # publish the program once its grade is written
    stil = args.out / f"{args.top}.stil"
    (args.out / f"{args.top}.stil.part").replace(stil)
    say(f"wrote {stil}")


def generate(args, design, engine, capture, names, free):
    """Random patterns, then the ATPG tool's, merged and compacted."""
    # try random patterns and keep those that detect a new fault
    generator = random.Random(args.seed)
    template = ["X" if name.startswith("scan_in[") else HOLDS.get(name, "0") for name in names]

    def filled(given=None):
        bits = list(template)
        for index in free:
            if given and given.get(index) in ("0", "1"):
                bits[index] = given[index]
            else:
                bits[index] = "1" if generator.getrandbits(1) else "0"
        return "".join(bits)

    patterns = [filled() for _ in range(args.random)]
    graded = engine.grade(patterns, capture)
    patterns = [patterns[index] for index in sorted({first for first, *_ in graded if first >= 0})]
    left = [fault for fault, (first, *_) in zip(capture, graded) if first < 0]
    say(f"{args.random} random patterns: {len(patterns)} kept, {len(capture) - len(left)} of {len(capture)} "
        f"capture faults detected")

    # ask the ATPG tool for the rest, on parts of the network
    if args.atpg and left:
        found = tool_patterns(args, design, engine, left, names, filled)
        graded = engine.grade(found, left)
        useful = sorted({first for first, *_ in graded if first >= 0})
        patterns += [found[index] for index in useful]
        say(f"{len(found)} patterns of the tool: {len(useful)} kept, "
            f"{sum(1 for first, *_ in graded if first >= 0)} more faults detected")

    # merge patterns whose needed inputs agree, then drop patterns that later ones make redundant
    for _ in range(args.merge_rounds):
        before = len(patterns)
        patterns = merge(design, engine, patterns, capture, names, free, filled)
        if len(patterns) > 0.97 * before:
            break
    for round_number in range(args.compaction):
        before = len(patterns)
        graded = engine.grade(patterns[::-1], capture)
        keep = sorted({len(patterns) - 1 - first for first, *_ in graded if first >= 0})
        patterns = [patterns[index] for index in keep]
        say(f"compaction round {round_number + 1}: {before} to {len(patterns)} patterns")
    return patterns


def counts(items, key):
    found = {}
    for item in items:
        found[item[key]] = found.get(item[key], 0) + 1
    return sorted(found.items(), key=lambda pair: -pair[1])


def element_positions(design):
    position = {}
    for chain in design.chains:
        for index, element in enumerate(chain["elements"]):
            position[element["name"]] = (chain["index"], index)
    return position


def classify(design, faults):
    """Put each fault into the class that grades it: the capture simulation, the shift rule, the clock rule,
    or a structural proof that no pattern of the scan test shows it."""
    holds = {name: int(value) for name, value in HOLDS.items()}
    capture_values = design.values(holds)
    shift_inputs = {bit: 0 for bit in design.inputs if bit not in holds and bit not in scan_model.CLOCK_PORTS
                    and not bit.startswith("scan_")}
    shift_values = design.values(dict(holds, scan_en=1, **shift_inputs))
    try:
        design.check_modes(capture_values, shift_values)
    except scan_model.ModelError as error:
        fail(str(error))
    points = design.shift_points()
    observed = set(node for nodes in design.unload_nodes for node in nodes if node is not None) | \
        set(design.output_nodes)
    capture_seen = design.observable(capture_values, observed)
    shift_seen = design.observable(shift_values, points)
    macro_seen = design.observable(capture_values, set(design.macro_inputs))
    position = element_positions(design)
    chain_of_port = {chain["scan_out"]: chain["index"] for chain in design.chains}
    scan_in_path = {}
    for chain in design.chains:
        for cell in chain["elements"][0]["path"]:
            scan_in_path[cell] = chain["index"]
    clock_sinks = clock_fanout(design)

    for fault in faults:
        value = fault["value"]
        nodes = fault["nodes"]
        if fault["clock"]:
            grade_clock_fault(design, fault, clock_sinks, position)
            continue
        capture_inert = all(capture_values[node] == value or not capture_seen[node] for node in nodes)
        shift_inert = all(shift_values[node] == value or not shift_seen[node] for node in nodes)
        if capture_inert and shift_inert:
            if any(macro_seen[node] and capture_values[node] != value for node in nodes):
                fault["class"], fault["reason"] = "macro", "reaches only macro inputs"
            elif all(capture_values[node] == value and shift_values[node] == value for node in nodes):
                fault["class"], fault["reason"] = "undetectable", "tied"
            else:
                fault["class"], fault["reason"] = "undetectable", "unobservable"
            continue
        if shift_inert:
            fault["class"] = "capture"
            continue

        # find where the fault breaks each chain
        breaks = []
        unknown = []
        for (name, what), faulty in design.shift_effects(fault, shift_values, shift_seen, points):
            if name == "port":
                if faulty == 2:
                    unknown.append(what)
                else:
                    chain = design.chains[chain_of_port[what]]
                    breaks.append((chain["index"], len(chain["elements"]), "in", faulty))
            elif what in ("capture", "D"):
                if faulty == 2:
                    unknown.append(f"{name}/{what}")
                else:
                    breaks.append(position[name] + ("in", faulty))
            elif what == "RESET_B":
                if faulty == 0:
                    breaks.append(position[name] + ("out", 0))
                else:
                    unknown.append(f"{name}/{what}")
            elif what == "enable":
                stopped = clock_sinks[("gate", name)]
                if faulty == 0 and not any(design.kind[sink] == "latch" for sink in stopped):
                    breaks += [position[sink] + ("out", None) for sink in stopped if sink in position]
                else:
                    unknown.append(f"{name}/{what}")
        instance = fault["instance"]
        if not unknown and breaks and all(item[1] == 0 and item[2] == "in" for item in breaks) and \
                instance in scan_in_path:
            # a stuck scan input loads the whole chain with one value, which the capture shows
            chain = scan_in_path[instance]
            loads = [node for (index, _), node in design.load_inputs.items() if index == chain]
            fault["nodes"] = nodes + loads
            fault["class"] = "capture"
            fault["loaded"] = breaks[0][3]
            continue
        if unknown:
            if design.kind[instance] == "flop" and fault["pin"] == "SCE":
                reason = "scan enable pin of a flop stuck at 0"
            elif any(item.endswith(("/enable", "/RESET_B")) for item in unknown):
                reason = "reaches clock gate enables or resets with an unknown value"
            else:
                reason = "reaches scan multiplexers with an unknown value"
            fault["class"], fault["reason"] = "unanalysed", reason
            continue
        fault["class"], fault["breaks"] = "shift", breaks
    return counts(faults, "class")


def clock_fanout(design):
    """Scan cells and clock gates below every clock net, and the latches with the inversion to them."""
    sinks = {}
    below = {}

    def collect(net, parity, seen):
        if (net, parity) in below:
            return below[(net, parity)]
        flops, latches, gates = set(), [], set()
        for sink, pin in design.sinks.get(net, []):
            if sink == "port" or design.kind.get(sink) == "spare":
                continue
            kind = design.kind[sink]
            if kind == "flop" and pin == "CLK":
                flops.add(sink)
            elif kind == "latch" and pin in scan_model.LATCH_ENABLES:
                latches.append((sink, parity))
            elif kind == "gate" and pin == "CLK":
                gates.add(sink)
                more = collect(design.output_net(sink, "GCLK"), None, seen)
                flops |= more[0]
                latches += [(latch, None) for latch, _ in more[1]]
                gates |= more[2]
            elif kind == "logic" and sink in design.clock_cells:
                inversion = design.single_input(sink)
                more = collect(design.output_net(sink), None if parity is None else parity ^ inversion, seen)
                flops |= more[0]
                latches += more[1]
                gates |= more[2]
        below[(net, parity)] = (flops, latches, gates)
        return below[(net, parity)]

    design._clock_collect = collect
    for name, kind in design.kind.items():
        if kind == "gate":
            flops, latches, _ = collect(design.output_net(name, "GCLK"), None, set())
            sinks[("gate", name)] = flops | {latch for latch, _ in latches}
    return sinks


def grade_clock_fault(design, fault, clock_sinks, position):
    """A stuck clock stops every flop below it, which then holds one value through each unload."""
    name, pin, value = fault["instance"], fault["pin"], fault["value"]
    kind = design.kind[name]
    if kind == "flop":
        flops, latches = {name}, []
    elif kind == "latch":
        flops, latches = set(), [(name, value)]
    else:
        net = fault["net"] if fault["direction"] == "output" else design.output_net(name)
        if kind == "gate" and fault["direction"] == "input":
            net = design.output_net(name, "GCLK")
        stuck = value
        if kind == "logic" and fault["direction"] == "input":
            stuck = value ^ design.single_input(name)
        flops, latches, _ = design._clock_collect(net, 0 if kind == "logic" else None, set())
        latches = [(latch, None if parity is None else stuck ^ parity) for latch, parity in latches]
    closed = {latch: 1 if "GATE_N" in design.instances[latch]["pins"] else 0 for latch, _ in latches}
    breaks = [position[flop] + ("out", None) for flop in flops if flop in position]
    transparent = [latch for latch, level in latches if level != closed[latch]]
    breaks += [position[latch] + ("out", None) for latch, level in latches if level == closed[latch]]
    if transparent:
        fault["class"], fault["reason"] = "unanalysed", "leaves a lockup latch open"
    elif breaks:
        fault["class"], fault["breaks"] = "shift", breaks
    else:
        fault["class"], fault["reason"] = "macro", "clocks only macros"


def grade_shift(design, faults, program):
    """Grade the faults that break a chain by the unloads that pass the break: a stuck value shows where a
    strobe expects the other value, and a stopped flop where one unload expects both values."""
    sources = []
    for chain, shift in zip(design.chains, design.maps):
        sources.append([symbol[1] if symbol[0] == "captured" else None for symbol in shift["unload"]])
    infinity = 1 << 30
    first_low, first_high, both = [], [], []
    for chain_index, captured_sources in enumerate(sources):
        low = [infinity] * len(program)
        high = [infinity] * len(program)
        for number, pattern in enumerate(program):
            text = pattern["unload"][chain_index]
            # every strobe of a flush has passed the whole chain
            chain_sources = [-1] * len(text) if pattern["kind"] == "chain" else captured_sources
            for character, source in zip(text, chain_sources):
                if source is None:
                    continue
                if character == "L":
                    low[number] = min(low[number], source)
                elif character == "H":
                    high[number] = min(high[number], source)
        first_low.append(low)
        first_high.append(high)
    for fault in faults:
        if fault["class"] != "shift":
            continue
        fault["first"] = -1
        reach = {}
        for chain, index, side, value in fault["breaks"]:
            bound = index + (1 if side == "out" else 0)
            if chain not in reach or bound > reach[chain][0]:
                reach[chain] = (bound, value)
        for chain, (bound, value) in reach.items():
            for number in range(len(program)):
                if value is None:
                    hit = max(first_low[chain][number], first_high[chain][number]) < bound
                elif value == 1:
                    hit = first_low[chain][number] < bound
                else:
                    hit = first_high[chain][number] < bound
                if hit:
                    # the unload of pattern n is compared in the load of pattern n + 1
                    if fault["first"] < 0 or number < fault["first"]:
                        fault["first"] = number
                    break


BENCH_GATES = {"AND": "AND", "NAND": "NAND", "OR": "OR", "NOR": "NOR", "XOR": "XOR", "XNOR": "XNOR", "NOT": "NOT",
               "BUF": "BUF"}


def nearest_points(design, nodes, observed, limit=4, budget=4000):
    """The observed points nearest to a fault, found breadth first."""
    fanouts = design.fanouts()
    found = []
    seen = set(nodes)
    queue = collections.deque(nodes)
    while queue and len(found) < limit and len(seen) < budget:
        node = queue.popleft()
        if node in observed:
            found.append(node)
        for user in fanouts[node]:
            if user not in seen:
                seen.add(user)
                queue.append(user)
    return found


def grow_cone(design, cone, points):
    """Add the fanin cones of the points to a cone, and return the number of nodes added."""
    fanins = design.network.fanins
    added = 0
    pending = [point for point in points if point not in cone]
    while pending:
        node = pending.pop()
        if node in cone:
            continue
        cone.add(node)
        added += 1
        pending += [fanin for fanin in fanins[node] if fanin not in cone]
    return added


def partition(design, faults, observed, largest):
    """Parts of the network, each the fanin cone of some observed points, that together reach every fault."""
    reach = []
    for fault in faults:
        points = nearest_points(design, fault["nodes"], observed)
        if points:
            reach.append(points)
    order = {node: index for index, node in enumerate(sorted(observed))}
    reach.sort(key=lambda points: min(order[point] for point in points))
    parts = []
    cone, points_of_part = set(), []
    for points in reach:
        trial = set(cone)
        grow_cone(design, trial, points)
        if len(trial) > largest and points_of_part:
            parts.append((cone, points_of_part))
            cone, points_of_part = set(), []
            trial = set()
            grow_cone(design, trial, points)
        cone = trial
        points_of_part += [point for point in points if point not in points_of_part]
    if points_of_part:
        parts.append((cone, points_of_part))
    return parts


def write_bench(design, cone, points, path, forced=None, proof=False):
    """Bench view of one part. Held inputs become constants. For pattern generation the unknown sources
    and scan inputs become 0, because the tool has no unknown value. For a proof they are free inputs,
    and the forced nodes take their stuck values. Returns the free inputs in the order of the view."""
    network = design.network
    forced = forced or {}
    lines, gates, inputs = [], [], []

    def free(node):
        op, name = network.ops[node], network.names[node]
        if proof:
            return op == "X" or (op == "INPUT" and name not in HOLDS)
        return op == "INPUT" and name not in HOLDS and not name.startswith("scan_in[")

    def source(node):
        return f"c{node}" if node in forced and free(node) else f"n{node}"

    for node in sorted(cone):
        op, name = network.ops[node], network.names[node]
        fanins = [source(fanin) for fanin in network.fanins[node]]
        if free(node):
            inputs.append(node)
            lines.append(f"INPUT(n{node})")
            if node in forced:
                gates.append(f"c{node} = {'VDD' if forced[node] else 'GND'}()")
        elif node in forced:
            gates.append(f"n{node} = {'VDD' if forced[node] else 'GND'}()")
        elif op == "INPUT":
            gates.append(f"n{node} = {'VDD' if HOLDS.get(name) == '1' else 'GND'}()")
        elif op in ("X", "CONST0"):
            gates.append(f"n{node} = GND()")
        elif op == "CONST1":
            gates.append(f"n{node} = VDD()")
        elif op == "MUX":
            gates.append(f"n{node} = MUX({fanins[2]}, {fanins[1]}, {fanins[0]})")
        else:
            gates.append(f"n{node} = {BENCH_GATES[op]}({', '.join(fanins)})")
    lines += [f"OUTPUT({source(point)})" for point in points]
    path.write_text("\n".join(lines + gates) + "\n")
    return inputs


def prove_undetectable(args, design, faults, observed, largest=100000, batch=150):
    """Ask the ATPG tool's equivalence check whether the observed points can differ at all with each fault,
    the unknown sources and scan inputs free. Where they cannot, no pattern shows the fault."""
    fanouts = design.fanouts()
    folder = args.work / "prove"
    folder.mkdir(exist_ok=True)
    proven = 0
    for start in range(0, len(faults), batch * args.threads):
        group = faults[start:start + batch * args.threads]
        lists = [[] for _ in range(args.threads)]
        names = {}
        for number, fault in enumerate(group):
            seen = set(fault["nodes"])
            pending = list(fault["nodes"])
            points = []
            while pending and len(seen) < largest:
                node = pending.pop()
                if node in observed:
                    points.append(node)
                for user in fanouts[node]:
                    if user not in seen:
                        seen.add(user)
                        pending.append(user)
            if pending or not points:
                continue
            cone = set()
            grow_cone(design, cone, sorted(points))
            if len(cone) > largest:
                continue
            points.sort()
            good, faulty = folder / f"good{number}.bench", folder / f"faulty{number}.bench"
            write_bench(design, cone, points, good, proof=True)
            write_bench(design, cone, points, faulty, {node: fault["value"] for node in fault["nodes"]}, proof=True)
            lists[number % args.threads].append(f"{good} {faulty}")
            names[str(faulty)] = fault
        processes = []
        for index, items in enumerate(lists):
            listing = folder / f"list{index}.txt"
            listing.write_text("".join(item + "\n" for item in items))
            log = open(folder / f"list{index}.log", "w")
            processes.append((subprocess.Popen(shlex.split(args.atpg) + ["--prove", str(listing)], stdout=subprocess.PIPE,
                                               stderr=log, text=True), log, len(items), index))
        for process, log, expected, index in processes:
            output, _ = process.communicate()
            log.close()
            answers = [line.split(maxsplit=1) for line in output.splitlines()]
            if process.returncode != 0 or len(answers) != expected:
                fail(f"the equivalence check stopped after {len(answers)} of {expected} faults, "
                     f"see {folder}/list{index}.log")
            for answer, path in answers:
                if answer == "equal":
                    fault = names[path]
                    fault["class"], fault["reason"] = "undetectable", "redundant"
                    proven += 1
        for path in folder.glob("*.bench"):
            path.unlink()
    return proven


def read_tool_patterns(path, width):
    patterns = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("*"):
            continue
        bits = line.split(":")[-1].strip()
        if len(bits) != width or set(bits) - {"0", "1"}:
            fail(f"{path}:{number}: unparsed line: {line[:80]}")
        patterns.append(bits)
    return patterns


def tool_patterns(args, design, engine, faults, names, filled):
    """Run the ATPG tool on parts of the network around the faults left, and return its patterns with the
    inputs outside each part filled at random."""
    observed = set(engine.observed)
    parts = partition(design, faults, observed, args.part_nodes)
    say(f"{len(faults)} faults left in {len(parts)} parts of at most {args.part_nodes} nodes for the ATPG tool")
    position = {name: index for index, name in enumerate(names)}
    folder = args.work / "atpg"
    folder.mkdir(exist_ok=True)
    jobs = []
    for number, (cone, points) in enumerate(parts):
        bench = folder / f"part{number}.bench"
        inputs = write_bench(design, cone, points, bench)
        command = shlex.split(args.atpg) + ["--view", bench, "--work", folder / f"part{number}", "--keep-patterns",
                   "--time-limit", args.atpg_seconds, "--seed", args.seed]
        jobs.append((number, inputs, command, folder / f"part{number}.log"))
    running = []
    results = {}
    pending = list(jobs)
    while pending or running:
        while pending and len(running) < args.threads:
            number, inputs, command, log = pending.pop(0)
            with open(log, "w") as out:
                process = subprocess.Popen([str(item) for item in command], stdout=out, stderr=subprocess.STDOUT)
            running.append((number, inputs, process, time.monotonic()))
        time.sleep(1)
        for item in list(running):
            number, inputs, process, started = item
            if process.poll() is None:
                continue
            running.remove(item)
            results[number] = (process.returncode, inputs, time.monotonic() - started)
            say(f"part {number}: the tool exited {process.returncode} after {results[number][2]:.0f} s")
    found = []
    failed = []
    for number, (status, inputs, seconds) in sorted(results.items()):
        if status != 0:
            failed.append(number)
            continue
        for bits in read_tool_patterns(folder / f"part{number}" / "patterns.test", len(inputs)):
            given = {position[design.network.names[node]]: bit for node, bit in zip(inputs, bits)}
            found.append(filled(given))
    args.tool_runs = {"parts": len(parts), "failed": failed}
    if failed:
        fail(f"the ATPG tool gave no patterns for parts {', '.join(map(str, failed))}, see {folder}/part*.log")
    return found


UNITS = [("vote", "u_linker.u_vote."), ("linker", "u_linker."), ("detector", "u_detector."),
         ("codebook_loader", "u_codebook.u_loader."), ("codebook_lookup", "u_codebook."), ("apb", "u_regfile."),
         ("tap", "u_tap."), ("mbist", "u_mbist."), ("mbist", "u_mbist_mirror."), ("pixel_in", "u_pixel_in."),
         ("dot_out", "u_dot_out."), ("control", "u_control."), ("control", "u_status_mirror.")]
EXAMPLE_UNITS = ["detector", "linker", "codebook_lookup", "vote", "apb", "tap", "mbist"]


def unit_of_name(name):
    for unit, prefix in UNITS:
        if name.startswith(prefix):
            return unit
    return None


def assign_units(design, faults, observed):
    """Unit of each fault: the named unit of its flop, else the one unit of the nearest flops it reaches."""
    owner = {}
    for name in design.flops:
        owner[design.captured[name]] = unit_of_name(name)
    for nodes in design.unload_nodes:
        for node in nodes:
            if node is not None and design.network.ops[node] == "NOT":
                owner[node] = owner.get(design.network.fanins[node][0])
    cache = {}
    for fault in faults:
        name = fault["instance"]
        unit = unit_of_name(name)
        if unit is None and fault["nodes"]:
            key = tuple(fault["nodes"])
            if key not in cache:
                units = {owner.get(point) for point in nearest_points(design, fault["nodes"], observed, limit=6)}
                cache[key] = units.pop() if len(units) == 1 else None
            unit = cache[key]
        fault["unit"] = unit


def verdict(fault):
    """Fault class of the written set."""
    if fault["class"] == "undetectable":
        return "undetectable"
    if fault["class"] == "unanalysed":
        return "not_analysed"
    if fault["class"] in ("capture", "shift", "enable", "macro") and fault.get("first", -1) >= 0:
        return "detected"
    return "not_detected"


CLASS_NAMES = {"detected": "Detected", "undetectable": "Proven undetectable", "not_detected": "Not detected",
               "not_analysed": "Not analysed"}
LABELS = {("detected", "capture"): "shown at a capture strobe",
          ("detected", "shift"): "shown through a chain break",
          ("not_detected", "capture"): "shown by no pattern",
          ("not_detected", "shift"): "no unload through the break shows it"}
DECIDED = {"capture": "fault simulation of the written set", "shift": "unloads of the written set",
           "undetectable": "structural proof", "macro": "structure", "unanalysed": "none",
           "enable": "fault simulation of the chain test periods"}


def subclass(fault):
    """Subclass of a fault within the class of the written set."""
    result, kind, reason = fault["verdict"], fault["class"], fault.get("reason") or ""
    if result in ("undetectable", "not_analysed"):
        return reason
    if reason.endswith("shown by a macro capture pattern"):
        return "macro capture pattern"
    if kind == "enable":
        return "chain test, scan enable held at 0" if result == "detected" else "scan enable held at 0"
    if result == "detected":
        return {"capture": "capture strobe of a scan pattern", "shift": "unload through a chain break"}.get(kind, kind)
    if kind == "shift":
        return "chain break that no unload shows"
    return reason or "no pattern found"


def tally(faults):
    """Faults of each class, and of each class, kind and reason."""
    classes = {name: 0 for name in CLASS_NAMES}
    reasons = collections.Counter()
    for fault in faults:
        result = verdict(fault)
        classes[result] += 1
        label = fault.get("reason") or LABELS.get((result, fault["class"]), "")
        reasons[(result, fault["class"], label)] += 1
    return classes, reasons


def coverages(classes):
    total = sum(classes.values())
    analysed = total - classes["not_analysed"]
    test_coverage = 100.0 * classes["detected"] / max(1, analysed - classes["undetectable"])
    fault_coverage = 100.0 * classes["detected"] / max(1, total)
    return test_coverage, fault_coverage


def report(args, design, faults, program, before):
    shift_ns = stil_writer.SHIFT_PERIOD_NS
    capture_ns = stil_writer.CAPTURE_PERIOD_NS
    count = len(program)
    kinds = collections.Counter(entry["kind"] for entry in program)
    captures = sum(entry["captures"] for entry in program)
    macro_patterns_count = sum(1 for entry in program if entry["kind"] == "macro" and entry["step"] == 1)
    total_ns = count * design.shifts * shift_ns + captures * capture_ns + design.shifts * shift_ns + shift_ns
    scan_ns = kinds["scan"] * (design.shifts * shift_ns + capture_ns) + design.shifts * shift_ns + shift_ns
    masked = [entry["masked"] for entry in program]
    classes, reasons = tally(faults)
    for fault in faults:
        fault["verdict"] = verdict(fault)
    before_classes, before_reasons = before
    total = len(faults)
    test_coverage, fault_coverage = coverages(classes)
    before_test, before_fault = coverages(before_classes)
    spare_faults = 2 * design.spare_pins

    # write the summary for the chain and test-port description
    lines = [f"netlist {args.netlist.resolve()}",
             f"chains_file {args.chains.resolve()}",
             f"patterns {count}",
             f"chain_test_patterns {kinds['chain']}",
             f"scan_patterns {kinds['scan']}",
             f"macro_capture_patterns {macro_patterns_count}",
             f"macro_capture_steps {kinds['macro']}",
             f"shift_clocks_per_pattern {design.shifts}",
             f"capture_clocks_total {captures}",
             f"shift_period_ns {shift_ns}",
             f"capture_period_ns {capture_ns}",
             f"test_time_ns {total_ns}",
             f"scan_patterns_test_time_ns {scan_ns}",
             f"masked_bits_total {sum(masked)}",
             f"masked_bits_per_pattern_min {min(masked) if masked else 0}",
             f"masked_bits_per_pattern_max {max(masked) if masked else 0}",
             f"faults_total {total}"]
    for label, tallied in (("", classes), ("scan_patterns_", before_classes)):
        lines += [f"{label}faults_{name} {tallied[name]}" for name in CLASS_NAMES]
    lines += [f"faults_spare_left_out {spare_faults}",
              f"test_coverage_percent {test_coverage:.2f}",
              f"fault_coverage_percent {fault_coverage:.2f}",
              f"scan_patterns_test_coverage_percent {before_test:.2f}",
              f"scan_patterns_fault_coverage_percent {before_fault:.2f}",
              f"atpg_parts {args.tool_runs['parts']}",
              f"atpg_parts_without_patterns {len(args.tool_runs['failed'])}"]
    lines += [f"chain {chain['index']} shift_clocks {shifts}" for chain, shifts in zip(design.chains, design.chain_shifts)]
    lines += [f"masked {number} {value}" for number, value in enumerate(masked, 1)]
    summary = args.out / f"{args.top}_patterns_summary.txt"
    summary.write_text("\n".join(lines) + "\n")
    say(f"wrote {summary}")

    # count the fault classes by what decided them, with the scan patterns alone and the whole program
    rows = []
    for key in sorted(set(reasons) | set(before_reasons),
                      key=lambda item: (list(CLASS_NAMES).index(item[0]), -reasons.get(item, 0),
                                        -before_reasons.get(item, 0))):
        result, kind, reason = key
        if reason.startswith("redundant"):
            decided = "equivalence check of the ATPG tool"
        elif reason.endswith("shown by a macro capture pattern"):
            decided = "fault simulation of the macro patterns with a memory model"
        elif kind == "shift" and result == "detected":
            decided = "unloads of the written program"
        else:
            decided = DECIDED[kind]
        rows.append([CLASS_NAMES[result], reason, decided, f"{before_reasons.get(key, 0):,}", f"{reasons.get(key, 0):,}"])
    units = {}
    for fault in faults:
        units.setdefault(fault.get("unit") or "other", {key: 0 for key in classes})[fault["verdict"]] += 1
    unit_rows = []
    for unit, counted in sorted(units.items()):
        whole = sum(counted.values())
        unit_rows.append([unit, f"{whole:,}", f"{counted['detected']:,}", f"{counted['undetectable']:,}",
                          f"{counted['not_detected']:,}", f"{counted['not_analysed']:,}",
                          f"{100.0 * counted['detected'] / whole:.2f}%"])
    reused = f" The scan patterns were taken from ``{args.scan_patterns}``." if args.scan_patterns else ""
    text = ["Stuck-at coverage of the tester program", "=======================================", "",
            f"Netlist ``{args.netlist.resolve()}``: {len(design.flops):,} scan flops and {len(design.latches)} "
            f"lockup latches on {len(design.chains)} chains of {design.shifts} shift clocks, chain list "
            f"``{args.chains.resolve()}``, seed {args.seed}.{reused}", "",
            f"The written program has {count:,} patterns, each of which loads all chains in {design.shifts} shift "
            f"clocks of {shift_ns} ns: {kinds['chain']} of the chain test, which shift without a capture, "
            f"{kinds['scan']:,} scan patterns, which capture once in {capture_ns} ns, and {kinds['macro']} steps of "
            f"{macro_patterns_count} macro capture patterns, which capture once or, for a read, twice. The "
            f"program takes {total_ns / 1e6:.3f} ms with its final unload, of which {scan_ns / 1e6:.3f} ms for "
            f"the scan patterns alone. {sum(masked):,} expected bits are masked, {min(masked) if masked else 0} "
            f"to {max(masked) if masked else 0} a pattern.", ""]

    def share(number):
        return f"{100.0 * number / total:.2f}%"

    text += table(["Class", "Scan patterns alone", "Share", "Whole program", "Share"],
                  [[CLASS_NAMES[name], f"{before_classes[name]:,}", share(before_classes[name]),
                    f"{classes[name]:,}", share(classes[name])] for name in CLASS_NAMES]
                  + [["All faults", f"{total:,}", "100.00%", f"{total:,}", "100.00%"],
                     ["Test coverage", f"{before_test:.2f}%", "", f"{test_coverage:.2f}%", ""],
                     ["Fault coverage", f"{before_fault:.2f}%", "", f"{fault_coverage:.2f}%", ""]])
    tool = (f"The ATPG tool ran on {args.tool_runs['parts']} parts of the network"
            + (f", and {len(args.tool_runs['failed'])} of them gave no patterns within the limits: "
               f"{', '.join(map(str, args.tool_runs['failed']))}." if args.tool_runs["failed"] else "."))
    text += ["", tool]
    text += ["", "Test coverage is the detected faults over the analysed faults less the proven undetectable ones, "
             "and fault coverage the detected faults over all faults. The faults are the uncollapsed stuck-at "
             f"faults of every pin of every standard cell. {spare_faults:,} faults of spare cells are left out.", ""]
    text += table(["Class", "Reason", "Decided by", "Scan patterns alone", "Whole program"], rows)

    # share each class and subclass of the whole program between the two coverages
    testable = total - classes["undetectable"] - classes["not_analysed"]
    subclasses = collections.Counter((fault["verdict"], subclass(fault)) for fault in faults)
    class_rows = []
    for name in CLASS_NAMES:
        items = [("all", classes[name])] + sorted(((label, number) for (result, label), number in subclasses.items()
                                                   if result == name), key=lambda item: -item[1])
        for label, number in items:
            tested = f"{100.0 * number / testable:.2f}%" if testable and name in ("detected", "not_detected") \
                else "outside"
            class_rows.append([CLASS_NAMES[name] if label == "all" else "", label, f"{number:,}", share(number),
                               tested])
    text += ["", "Test and fault coverage by class, for the whole program. The detected faults give each coverage "
             "and their subclasses add up to it. The proven undetectable and not analysed faults stand outside the "
             "test coverage:", ""]
    text += table(["Class", "Subclass", "Faults", "Of all faults", "Of the testable faults"], class_rows)
    text += ["", "By unit, for the whole program, from the instance names of the flops, and for other cells from "
             "the one unit of the flops nearest to them:", ""]
    text += table(["Unit", "Faults", "Detected", "Undetectable", "Not detected", "Not analysed", "Fault coverage"],
                  unit_rows)
    coverage = args.out / "coverage.rst"
    coverage.write_text("\n".join(text) + "\n")
    say(f"wrote {coverage}")

    # pick example faults for the injection runs from the scan patterns, as before
    scan_range = range(kinds["chain"], kinds["chain"] + kinds["scan"])
    examples = []
    generator = random.Random(args.seed)
    for unit in EXAMPLE_UNITS:
        chosen = [fault for fault in faults if fault.get("unit") == unit and fault["verdict"] == "detected"
                  and fault["class"] == "capture" and fault["first"] in scan_range]
        if len(chosen) < 3:
            fail(f"only {len(chosen)} detected faults in unit {unit}")
        examples += generator.sample(chosen, 3)

        # add one that only the unloads through a chain break show
        broken = [fault for fault in faults if fault.get("unit") == unit and fault["verdict"] == "detected"
                  and fault["class"] == "shift" and not fault["clock"]]
        examples += generator.sample(broken, min(1, len(broken)))
    stopped = [fault for fault in faults if fault["verdict"] == "detected" and fault["clock"]]
    examples += generator.sample(stopped, min(2, len(stopped)))
    proven = [fault for fault in faults if fault["verdict"] == "undetectable" and not fault["clock"]]
    by_reason = {}
    for fault in proven:
        by_reason.setdefault(fault["reason"], []).append(fault)
    for reason in sorted(by_reason):
        examples += generator.sample(by_reason[reason], min(2, len(by_reason[reason])))
    if sum(1 for fault in examples if fault["verdict"] == "undetectable") < 2:
        fail("fewer than 2 proven undetectable faults")

    # add faults that only the chain test and the macro patterns show, where a simulation must see the same
    # first pattern: a scan enable pin, a pin that reaches only macro inputs and one that reaches masked bits
    added = [[fault for fault in faults if fault["class"] == "enable" and fault.get("exact")
              and fault["pin"] == "SCE"],
             [fault for fault in faults if fault["class"] == "macro" and fault.get("exact")
              and fault["direction"] == "output"],
             [fault for fault in faults if fault["class"] == "capture" and fault.get("exact")
              and fault.get("reason", "").endswith("shown by a macro capture pattern")]]
    for pool in added:
        examples += generator.sample(pool, min(1, len(pool)))

    # add detected faults in the cells of a change, several of them, so that the injection runs show the
    # change tested; a change whose cells the set misses fails here
    if args.changed_cells:
        changed = set(args.changed_cells.read_text().split())
        if not changed:
            fail(f"{args.changed_cells} names no cell")
        in_change = [fault for fault in faults if fault["instance"] in changed and fault["verdict"] == "detected"
                     and fault["class"] == "capture" and fault["first"] in scan_range]
        if len(in_change) < 6:
            fail(f"only {len(in_change)} detected faults in the {len(changed)} changed cells")
        examples += generator.sample(in_change, 6)
        say(f"{len(in_change):,} detected capture faults in the {len(changed)} changed cells, 6 of them examples")
    if kinds["chain"] and not added[0]:
        fail("no scan enable fault that the chain test shows")
    if kinds["macro"] and not added[1]:
        fail("no fault on a macro input that a macro pattern shows")
    lines = [f"{fault.get('unit') or 'other'} {fault['instance']} {fault['pin']} {fault['value']} {fault['verdict']}"
             for fault in examples]
    (args.out / f"{args.top}_fault_examples.txt").write_text("\n".join(lines) + "\n")
    lines = [f"{fault['instance']} {fault['pin']} {fault['value']} {fault.get('first', -1) + 1 if fault['verdict'] == 'detected' else 0}"
             for fault in examples]
    (args.out / f"{args.top}_fault_detection.txt").write_text("\n".join(lines) + "\n")
    say(f"scan patterns alone: test coverage {before_test:.2f}%, fault coverage {before_fault:.2f}%")
    say(f"{classes['detected']:,} of {total:,} faults detected, test coverage {test_coverage:.2f}%, "
        f"fault coverage {fault_coverage:.2f}%")

def merge(design, engine, patterns, faults, names, free, filled):
    """Merge patterns whose needed inputs agree. A pattern needs the inputs that keep each fault that it
    detects first detected at the same point when every other input is unknown."""
    graded = engine.grade(patterns, faults)
    detected = sum(1 for first, *_ in graded if first >= 0)
    targets = [(first, index, point) for index, (first, _, point) in enumerate(graded) if first >= 0]
    reduced = engine.reduce(patterns, faults, targets, free)
    needed = [sum(1 for index in free if pattern[index] != "X") for pattern in reduced]
    say(f"{len(patterns)} patterns need {sum(needed) / max(1, len(patterns)):.0f} of {len(free)} inputs on average")
    masks, values = [], []
    for pattern in reduced:
        masks.append(int("".join("0" if bit == "X" else "1" for bit in reversed(pattern)), 2))
        values.append(int("".join("1" if bit == "1" else "0" for bit in reversed(pattern)), 2))
    free_mask = sum(1 << index for index in free)
    groups = []
    for index in sorted(range(len(patterns)), key=lambda index: -needed[index]):
        mask, value = masks[index] & free_mask, values[index] & free_mask
        if not mask:
            continue
        for group in groups:
            if not (group[0] & mask & (group[1] ^ value)):
                group[0] |= mask
                group[1] |= value
                break
        else:
            groups.append([mask, value])
    merged = []
    for mask, value in groups:
        given = {index: "1" if (value >> index) & 1 else "0" for index in free if (mask >> index) & 1}
        merged.append(filled(given))
    graded = engine.grade(merged, faults)
    after = sum(1 for first, *_ in graded if first >= 0)
    if after < detected:
        fail(f"merging lost faults: {detected} detected before, {after} after")
    say(f"merged {len(patterns)} patterns into {len(merged)}, {after} faults detected")
    return merged


def pattern_view(design, names, observed_count):
    """Positions of each program string in the input and expected strings."""
    position = {name: index for index, name in enumerate(names)}
    loads = []
    for chain in design.chains:
        row = []
        for character in range(1, design.shifts + 1):
            node = design.load_inputs.get((chain["index"], character))
            row.append(position[design.network.names[node]] if node is not None else None)
        loads.append(row)
    index = 0
    unloads = []
    for nodes in design.unload_nodes:
        row = []
        for node in nodes:
            if node is None:
                row.append(None)
            else:
                row.append(index)
                index += 1
        unloads.append(row)
    outputs = list(range(index, index + len(design.output_nodes)))
    if index + len(outputs) != observed_count:
        fail("observed points and program strings differ")
    return loads, unloads, outputs


def port_order(design, prefixes):
    bits = []
    for prefix in prefixes:
        found = [bit for bit in design.inputs + design.outputs if bit == prefix or bit.startswith(prefix + "[")]
        if not found:
            fail(f"no port {prefix}")
        bits += found
    return bits


def scan_program(design, names, patterns, expected):
    """Program entries of the scan patterns, the signals and chains of the program and the held inputs."""
    position = {name: index for index, name in enumerate(names)}
    loads, unloads, outputs = pattern_view(design, names, len(expected[0]) if expected else 0)
    pi = port_order(design, FUNCTIONAL_INPUTS + ["test_mode", "rst_n", "presetn", "trst_n"])
    po = port_order(design, FUNCTIONAL_OUTPUTS)
    if set(po) != set(design.primary_outputs):
        fail("the functional outputs differ from the netlist's")
    strobe = {"0": "L", "1": "H", "X": "X"}
    output_position = {bit: outputs[index] for index, bit in enumerate(design.primary_outputs)}
    entries = []
    for pattern, response in zip(patterns, expected):
        load = ["".join(pattern[index] if index is not None else "0" for index in row) for row in loads]
        unload = ["".join(strobe[response[index]] if index is not None else "X" for index in row) for row in unloads]
        outputs_string = "".join(strobe[response[output_position[bit]]] for bit in po)
        pi_string = "".join(pattern[position[bit]] for bit in pi)
        masked = sum(text.count("X") for text in unload) + outputs_string.count("X")
        entries.append({"kind": "scan", "load": load, "pi": pi_string, "unload": unload, "po": outputs_string,
                        "masked": masked, "captures": 1})
    hold = "".join("1" if bit in ("test_mode", "rst_n", "presetn", "trst_n") else "0" for bit in pi)
    signals = [(bit, "In") for bit in design.inputs] + [(bit, "Out") for bit in design.outputs]
    chains = []
    for chain, shifts in zip(design.chains, design.chain_shifts):
        cells = [element["name"] for element in chain["elements"] if element["kind"] == "flop"]
        chains.append({"index": chain["index"], "shifts": shifts, "scan_in": chain["scan_in"],
                       "scan_out": chain["scan_out"], "cells": cells})
    view = {"pi": pi, "po": po, "signals": signals, "chains": chains, "shifts": design.shifts}
    return entries, view, hold


def write_program(args, view, hold, program):
    stil = args.out / f"{args.top}.stil.part"
    stil_writer.write_stil(stil, view, program, hold, hold)
    (args.work / "program.json").write_text(json.dumps({"view": view, "hold": hold, "patterns": program}))
    kinds = collections.Counter(entry["kind"] for entry in program)
    say(f"wrote {len(program)} patterns: {kinds['chain']} of the chain test, {kinds['scan']} scan patterns and "
        f"{kinds['macro']} macro pattern steps")

if __name__ == "__main__":
    main()
