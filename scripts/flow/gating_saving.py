#!/usr/bin/env python3
# Register clock gating saving

import argparse
import bisect
import collections
import json
import math
import re
import statistics
import sys
from pathlib import Path

# Workload counts in the power window
COUNTS = {
    "S": 33280,
    "D": 3664,
    "R": 3666,
    "L": 2966,
    "LINES": 192,
    "FRAMES": 2,
    "SWEEPS": 210,
    "CLEARS": 256,
    "STATUS": 17086,
    "MBIST_CLK": 7603,
    "MBIST_TCK": 7602,
}

# Expected opens of each new gate in the power window
OPENS = (
    (r"u_linker\.u_gate_due_rows", "S"),
    (r"u_linker\.u_gate_read_bin", "S + 2"),
    (r"u_linker\.u_gate_round_robin", "D + 2"),
    (r"u_linker\.u_gate_row_address", "S + 2 + 3 * D + CLEARS"),
    (r"u_linker\.u_gate_row_data", "3 * D + CLEARS"),
    (r"u_linker\.u_gate_vote_address", "S + 2 + D + CLEARS"),
    (r"u_linker\.u_gate_vote_data", "D + CLEARS"),
    (r"u_linker\.u_gate_line_count", "LINES"),
    (r"u_linker\.u_gate_last_sweep", "FRAMES"),
    (r"u_linker\.u_gate_sweep_count", "SWEEPS"),
    (r"u_linker\.u_window\.u_gate_window", "S + 2"),
    (r"u_linker\.u_window\.g_commit_entry\[\d\]\.u_gate_commit_entry", "S + 2 + 2 * D / 4"),
    (r"u_linker\.u_window\.g_commit_vote\[\d\]\.u_gate_commit_vote", "S + 2 + D / 2"),
    (r"u_linker\.u_window\.u_gate_window_stale", "S + D + 4"),
    (r"u_linker\.u_scorer\.u_gate_scorer_select", "3 * S"),
    (r"u_linker\.u_scorer\.u_gate_scorer_(qualify|fields|pick|distance|tree)", "3 * D"),
    (r"u_linker\.u_scorer\.u_gate_scorer_bins", "6 * D"),
    (r"u_linker\.u_scorer\.u_gate_scorer_pass_[abc]", "D"),
    (r"u_linker\.u_commit\.u_gate_commit", "D"),
    (r"u_linker\.u_vote\.u_gate_record", "D"),
    (r"u_codebook\.u_gate_lookup", "3 * L"),
    (r"u_codebook\.u_loader\.u_gate_loader", "0"),
    (r"u_dot_out\.u_gate_output_data", "R"),
    (r"u_dot_out\.g_entry\[0\]\.u_gate_output_entry", "R"),
    (r"u_dot_out\.g_entry\[[1-6]\]\.u_gate_output_entry", "0"),
    (r"u_dot_out\.u_gate_frame_counts", "R"),
    (r"u_dot_out\.u_gate_frame_totals", "FRAMES"),
    (r"u_control\.u_gate_\w+", "0"),
    (r"u_status_mirror\.u_gate_(snapshot|copy)", "STATUS"),
    (r"u_mbist_mirror\.u_gate_snapshot", "MBIST_CLK"),
    (r"u_mbist_mirror\.u_gate_copy", "MBIST_TCK"),
    (r"u_mbist\.u_gate_sequencer", "0"),
    (r"(lb|drb|cb|vb)\d\.u_gate_collar", "0"),
    (r"u_regfile\.u_gate_\w+", "0"),
    (r"u_tap\.u_gate_data_register", "0"),
)

# Setup uncertainty, and the clk register latency spread of the 2.0 trial layout at the slow corner
UNCERTAINTY = 0.03
LATENCY_SPREAD_NS = 2.05 - 1.76

FLOP = "sg13g2_sdfrbpq_1"
GATE = "sg13g2_slgcp_1"
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
TREE_CELL = re.compile(r"sg13g2_(buf|inv)_\d+$")
SEQUENTIAL = re.compile(r"sg13g2_(s?dfr|dll|dlh|sdf|slgcp|lgcp)")

# Agreement of the models with the power run
FLOP_TOLERANCE = 0.02
GATE_TOLERANCE = 0.05
SWITCHING_TOLERANCE = 0.02


def say(message):
    print(f"gating_saving: {message}", flush=True)


def fail(message):
    sys.exit(f"gating_saving: {message}")


# Liberty

class Library:
    def __init__(self, paths):
        self.texts = [(path, Path(path).read_text().replace("\\\n", " ")) for path in paths]
        self.cells = {}
        self.voltage = float(re.search(r"nom_voltage\s*:\s*([\d.]+)", self.texts[0][1]).group(1))

    def cell(self, name):
        if name not in self.cells:
            for path, text in self.texts:
                match = re.search(r"\bcell\s*\(\s*\"?%s\"?\s*\)\s*\{" % re.escape(name), text)
                if match:
                    tokens = re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text[match.end():match.end() + 2_000_000])
                    self.cells[name] = parse_group(tokens, 0)[0]
                    break
            else:
                fail(f"no Liberty of the power run has the cell {name}")
        return self.cells[name]

    def capacitance(self, cell, pin):
        found = children(self.cell(cell), "pin", pin)
        if not found:
            return 0.0
        attributes = found[0]["attributes"]
        return max(float(attributes.get(key, attributes.get("capacitance", 0.0))) for key in ("rise_capacitance", "fall_capacitance"))


def parse_group(tokens, at):
    group = {"attributes": {}, "groups": []}
    while at < len(tokens):
        name = tokens[at]
        if name == "}":
            return group, at + 1
        at += 1
        if tokens[at] == ":":
            group["attributes"][name] = tokens[at + 1].strip('"')
            at += 3 if tokens[at + 2] == ";" else 2
            continue
        arguments = []
        at += 1
        while tokens[at] != ")":
            if tokens[at] != ",":
                arguments.append(tokens[at].strip('"'))
            at += 1
        at += 1
        if at < len(tokens) and tokens[at] == "{":
            child, at = parse_group(tokens, at + 1)
            group["groups"].append((name, arguments, child))
        else:
            group["attributes"][name] = arguments
            if at < len(tokens) and tokens[at] == ";":
                at += 1
    return group, at


def children(group, kind, argument=None):
    return [child for name, arguments, child in group["groups"]
            if name == kind and (argument is None or arguments[:1] == [argument])]


def pin_group(cell, pin):
    found = children(cell, "pin", pin)
    if not found:
        fail(f"a Liberty cell has no pin {pin}")
    return found[0]


def segment(axis, point):
    index = min(max(bisect.bisect_right(axis, point) - 1, 0), len(axis) - 2)
    return index, (point - axis[index]) / (axis[index + 1] - axis[index])


_tables = {}


def lookup(group, slew, load=0.0):
    # Interpolate, and extrapolate past the table's edges, as the timer does
    key = id(group)
    if key not in _tables:
        attributes = group["attributes"]
        values = [[float(x) for x in row.split(",")] for row in attributes["values"]]
        axes = [[float(x) for x in attributes[name][0].split(",")] for name in ("index_1", "index_2") if name in attributes]
        _tables[key] = (values, axes)
    values, axes = _tables[key]
    if not axes:
        return values[0][0]
    i, t = segment(axes[0], slew)
    if len(values) == 1:
        row = values[0]
        return row[i] + t * (row[i + 1] - row[i])
    j, u = segment(axes[1], load)
    low = values[i][j] + u * (values[i][j + 1] - values[i][j])
    high = values[i + 1][j] + u * (values[i + 1][j + 1] - values[i + 1][j])
    return low + t * (high - low)


def mean_energy(power, slew, load=0.0):
    # Liberty gives pJ for pF and V
    energies = [lookup(child, slew, load) for name in ("rise_power", "fall_power") for child in children(power, name)]
    return 1e-12 * sum(energies) / len(energies)


def duty_of(expression, duties):
    # Evaluate a Liberty 'when' as the power check does, with independent pins
    tokens = re.findall(r"[A-Za-z_]\w*|[!&|*+()']", expression)
    at = 0

    def primary():
        nonlocal at
        token = tokens[at]
        at += 1
        if token == "!":
            return 1.0 - primary()
        if token == "(":
            value = disjunction()
            at += 1
        else:
            value = duties[token]
        while at < len(tokens) and tokens[at] == "'":
            value = 1.0 - value
            at += 1
        return value

    def conjunction():
        nonlocal at
        value = primary()
        while at < len(tokens) and tokens[at] in "&*":
            at += 1
            value *= primary()
        return value

    def disjunction():
        nonlocal at
        value = conjunction()
        while at < len(tokens) and tokens[at] in "|+":
            at += 1
            other = conjunction()
            value = value + other - value * other
        return value

    return disjunction()


def input_energy(cell, pin, slew, duties):
    # Energy per transition of an input pin. Every group counts with the duty
    # of its 'when', and the group without one counts in every state as well.
    total = 0.0
    for power in children(pin_group(cell, pin), "internal_power"):
        when = power["attributes"].get("when")
        total += mean_energy(power, slew) * (duty_of(when, duties) if when else 1.0)
    return total


def arc_delay(cell, slew, load):
    timing = children(pin_group(cell, "GCLK" if children(cell, "pin", "GCLK") else "X"), "timing")[0]
    return max(lookup(children(timing, kind)[0], slew, load) for kind in ("cell_rise", "cell_fall"))


def arc_transition(cell, slew, load):
    timing = children(pin_group(cell, "GCLK" if children(cell, "pin", "GCLK") else "X"), "timing")[0]
    return max(lookup(children(timing, kind)[0], slew, load) for kind in ("rise_transition", "fall_transition"))


def solve(function, target, near, low=0.0186, high=1.263):
    # The clock pin energies dip near 0.1 ns, so one figure can fit two slews. Take the root nearest the expected slew.
    grid = [low + step * (high - low) / 400 for step in range(401)]
    roots = []
    for left, right in zip(grid, grid[1:]):
        if (function(left) - target) * (function(right) - target) <= 0:
            for _ in range(50):
                middle = (left + right) / 2
                if (function(left) - target) * (function(middle) - target) <= 0:
                    right = middle
                else:
                    left = middle
            roots.append((left + right) / 2)
    return min(roots, key=lambda root: abs(root - near)) if roots else None


# Power run

def read_instances(path):
    power = {}
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path} does not have the columns of the power check's instance table")
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            power[fields[0]] = (float(fields[2]), float(fields[3]), float(fields[4]))
    return power


def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    for line in open(path):
        match = pattern.match(line)
        if match:
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    return activity


def read_netlist(path):
    text = Path(path).read_text()
    instances = {}
    for match in re.finditer(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S | re.M):
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]*)\s*\)", match.group(3)):
            pins[pin.group(1)] = pin.group(2).lstrip("\\")
        instances[match.group(2).lstrip("\\")] = (match.group(1), pins)
    if not instances:
        fail(f"{path} holds no cell instances")
    return instances


def read_wire_caps(path):
    names = {}
    caps = {}
    with open(path) as stream:
        for line in stream:
            if line.startswith("*D_NET"):
                _, net, cap = line.split()
                caps[names.get(net, net.replace("\\", ""))] = float(cap)
            elif line.startswith("*") and line[1:2].isdigit():
                number, name = line.split()
                names[number] = name.replace("\\", "")
    return caps


def register_name(instance):
    return re.sub(r"\$_\w*$", "", instance)


def release_12_name(name):
    # Map the registers that release 2.0 splits out of 1.2 arrays
    rules = (
        (r"u_dot_out\.g_entry\[(\d)\]\.entry\[(\d+)\]", lambda e, b: f"u_dot_out.buffer[{e}][{b}]"),
        (r"u_linker\.u_window\.g_commit_entry\[(\d)\]\.entry\[(\d+)\]", lambda k, b: f"u_linker.u_window.held[{384 + 48 * k + b}]"),
        (r"u_linker\.u_window\.g_commit_vote\[(\d)\]\.vote\[(\d+)\]", lambda v, b: f"u_linker.u_window.votes[{96 + 24 * v + b}]"),
        (r"u_linker\.u_window\.left_held\[(\d+)\]", lambda b: f"u_linker.u_window.held[{b}]"),
        (r"u_linker\.u_window\.right_held\[(\d+)\]", lambda b: f"u_linker.u_window.held[{576 + b}]"),
        (r"u_linker\.u_window\.left_votes\[(\d+)\]", lambda b: f"u_linker.u_window.votes[{b}]"),
        (r"u_linker\.u_window\.right_votes\[(\d+)\]", lambda b: f"u_linker.u_window.votes[{144 + b}]"),
    )
    for pattern, rename in rules:
        match = re.fullmatch(pattern, name)
        if match:
            return rename(*(int(group) for group in match.groups()))
    return name


def main():
    parser = argparse.ArgumentParser(description="Saving of each gated register bank of release 2.0, from the power run of release 1.2")
    parser.add_argument("--power-run", default="build/breakdown-1.2", help="sign-off power run of release 1.2")
    parser.add_argument("--release2", default="build/porlock-2/synth/porlock.v", help="synthesized netlist of release 2.0")
    parser.add_argument("--out", default="build/gating_saving", help="folder for the tables")
    args = parser.parse_args()

    run = Path(args.power_run)
    for needed in ("report.json", "power/instances.tsv", "power/power.tcl", "power/clocks.log", "activity/activity.tcl", "layout/final.v"):
        if not (run / needed).is_file():
            fail(f"{run / needed} is missing")
    if not Path(args.release2).is_file():
        fail(f"{args.release2} is missing")

    # Read the power run
    report = json.loads((run / "report.json").read_text())["figures"]
    script = (run / "power/power.tcl").read_text()
    libraries = re.findall(r'"([^"]*\.lib)"', script.split("set ::so::libs", 1)[1].split("\n", 1)[0])
    spef = re.search(r'set ::so::spef "([^"]+)"', script)
    if not libraries or "sg13g2_stdcell_typ" not in libraries[0] or not spef:
        fail("the power run's script names no typical standard-cell Liberty or no parasitics")
    periods = {m[0]: float(m[1]) for m in re.findall(r"^CLOCK (\w+) (\S+)", (run / "power/clocks.log").read_text(), re.M)}
    if set(periods) != {"clk", "pclk", "tck"}:
        fail("the power run's clock log does not give clk, pclk and tck")
    frequency = {clock: 1.0 / period for clock, period in periods.items()}
    window = {clock: round(report["workload_ns"] * 1e-9 * frequency[clock]) for clock in periods}
    say(f"power run {run}: {report['power_mw']:.3f} mW over {report['workload_ns']:.0f} ns, "
        + ", ".join(f"{clock} {window[clock]} cycles" for clock in periods))

    library = Library(libraries)
    flop_cell = library.cell(FLOP)
    gate_cell = library.cell(GATE)
    volts = library.voltage
    power = read_instances(run / "power/instances.tsv")
    activity = read_activity(run / "activity/activity.tcl")
    netlist = read_netlist(run / "layout/final.v")
    wire = read_wire_caps(spef.group(1))
    say(f"{len(power)} instances, {len(activity)} pins with activity, {len(netlist)} cells, {len(wire)} nets with parasitics")

    def toggles(instance, pin):
        value = activity.get(f"{instance}.{pin}")
        if value is None:
            fail(f"the activity has no pin {instance}.{pin}")
        return value

    def flop_duties(instance):
        duties = {pin: toggles(instance, pin)[1] for pin in ("D", "Q", "SCD", "SCE", "RESET_B", "CLK")}
        duties["IQ"] = duties["Q"]
        return duties

    # Connect the 1.2 netlist
    driver = {}
    sinks = collections.defaultdict(list)
    density = {}
    for name, (cell, pins) in netlist.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                driver[net] = (name, pin)
            else:
                sinks[net].append((name, pin))
            if net not in density and f"{name}.{pin}" in activity:
                density[net] = activity[f"{name}.{pin}"][0]

    def output(name):
        pins = netlist[name][1]
        return next((pin, pins[pin]) for pin in ("X", "Y", "GCLK", "Q") if pin in pins)

    capacitance = {}

    def net_capacitance(net):
        if net not in capacitance:
            capacitance[net] = wire.get(net, 0.0) + sum(library.capacitance(netlist[name][0], pin) for name, pin in sinks.get(net, []))
        return capacitance[net]

    def switching_energy(cap):
        return cap * 1e-12 * volts ** 2

    # Trace the 1.2 clock tree
    below = {}

    def tree_sinks(net):
        found = []
        for name, pin in sinks.get(net, []):
            if TREE_CELL.match(netlist[name][0]) and pin == "A":
                if name not in below:
                    below[name] = tree_sinks(output(name)[1])
                found += below[name]
            else:
                found.append((name, pin))
        return found

    domain = {}
    for clock in periods:
        for name, pin in tree_sinks(clock):
            domain[name] = clock
    gates12 = [name for name, (cell, _) in netlist.items() if cell == GATE]
    for name in gates12:
        tree_sinks(netlist[name][1]["GCLK"])
    say(f"1.2 clock tree: {len(below)} buffers, " + ", ".join(f"{c} {sum(1 for d in domain.values() if d == c)} sinks" for c in periods))

    # Take the new gates of release 2.0 and their flops
    release2 = read_netlist(args.release2)
    new_gates = {pins["GCLK"]: re.sub(r"\.u_cell$", "", name) for name, (cell, pins) in release2.items() if cell == GATE and name not in netlist}
    members = collections.defaultdict(list)
    for name, (cell, pins) in release2.items():
        if "dfr" in cell and pins.get("CLK") in new_gates:
            members[new_gates[pins["CLK"]]].append(register_name(name))
    flops12 = {register_name(name): name for name, (cell, _) in netlist.items() if "dfr" in cell}
    say(f"release 2.0: {len(new_gates)} new gates over {sum(len(v) for v in members.values())} flops")

    banks = []
    bank_of = {}
    for gate in sorted(members):
        rules = [expression for pattern, expression in OPENS if re.fullmatch(pattern, gate)]
        if len(rules) != 1:
            fail(f"no single expected open count for the gate {gate}")
        opens = eval(rules[0], {"__builtins__": {}}, dict(COUNTS))
        renamed = {name: release_12_name(name) for name in members[gate]}
        matched = [flops12[old] for old in renamed.values() if old in flops12]
        clocks = {domain.get(flop) for flop in matched}
        if len(clocks) != 1 or None in clocks:
            fail(f"the 1.2 flops of {gate} are not on exactly one clock: {clocks}")
        clock = clocks.pop()
        banks.append({
            "gate": gate,
            "clock": clock,
            "flops": len(members[gate]),
            "flops_12": len(matched),
            "new": sorted(name for name, old in renamed.items() if old not in flops12),
            "members": matched,
            "opens": opens,
            "open_share": opens / window[clock],
            "closed": 1.0 - opens / window[clock],
        })
        for flop in matched:
            bank_of[flop] = len(banks) - 1
    differing = [bank for bank in banks if bank["flops"] != bank["flops_12"]]
    say(f"flop counts: {len(banks) - len(differing)} of {len(banks)} banks equal in the 2.0 and 1.2 netlists")
    for bank in differing:
        say(f"  {bank['gate']}: {bank['flops']} flops in 2.0, {bank['flops_12']} in 1.2, new {', '.join(bank['new'])}")

    # Calibrate the clock pin slews on idle flops
    idle = collections.defaultdict(list)
    for name, (cell, pins) in netlist.items():
        if cell == FLOP and name in domain and all(toggles(name, pin)[0] == 0.0 for pin in ("D", "Q", "SCD")):
            idle[domain[name]].append(name)
    leaf_nets = [output(name)[1] for name in below if sinks.get(output(name)[1]) and all("dfr" in netlist[n][0] for n, _ in sinks[output(name)[1]])]
    leaf_load = statistics.median(net_capacitance(net) for net in leaf_nets)
    leaf_fanout = max(len(sinks[net]) for net in leaf_nets)
    wire_per_flop = statistics.median(wire.get(net, 0.0) / len(sinks[net]) for net in leaf_nets)
    expected = arc_transition(library.cell("sg13g2_buf_4"), 0.1, leaf_load)
    say(f"1.2 tree leaves: {len(leaf_nets)} nets of at most {leaf_fanout} flops, median load {leaf_load * 1e3:.1f} fF, "
        f"which a buf_4 drives with a {expected:.3f} ns transition")
    slew = {}
    idle_energy = {}
    for clock in periods:
        if not idle[clock]:
            fail(f"no idle flop on {clock} to calibrate against")
        measured = statistics.median(power[name][0] / frequency[clock] for name in idle[clock])
        duties = flop_duties(idle[clock][0])
        solved = solve(lambda s: 2 * input_energy(flop_cell, "CLK", s, duties), measured, expected)
        if solved is None:
            fail(f"the idle flops on {clock} ({measured * 1e15:.1f} fJ a cycle) fall outside the Liberty model")
        slew[clock] = solved
        idle_energy[clock] = measured
        say(f"{clock}: {len(idle[clock])} idle flops take a median {measured * 1e15:.2f} fJ a cycle, "
            f"which the Liberty model gives at a clock pin slew of {solved:.3f} ns")
    worst = max(abs(2 * input_energy(flop_cell, "CLK", slew[clock], flop_duties(name)) * frequency[clock] - power[name][0]) / power[name][0]
                for clock in periods for name in idle[clock])
    say(f"flop model against {sum(len(v) for v in idle.values())} idle flops: worst {100 * worst:.2f}%")
    if worst > FLOP_TOLERANCE:
        fail(f"the flop model misses an idle flop by {100 * worst:.1f}%, more than {100 * FLOP_TOLERANCE:.0f}%")

    # Split the idle flop's energy
    s = slew["clk"]
    quiet = flop_duties(idle["clk"][0])
    groups = children(pin_group(flop_cell, "CLK"), "internal_power")
    liberty_flop = 2 * sum(mean_energy(g, s) * duty_of(g["attributes"]["when"], quiet) for g in groups if "when" in g["attributes"])
    default_flop = 2 * sum(mean_energy(g, s) for g in groups if "when" not in g["attributes"])
    flop_pin = switching_energy(library.capacitance(FLOP, "CLK"))
    say(f"{FLOP} at {s:.3f} ns: the Liberty's idle state gives {liberty_flop * 1e15:.2f} fJ a cycle on CLK, the power check adds "
        f"the {default_flop * 1e15:.2f} fJ of the group without 'when', and the pin charge is {flop_pin * 1e15:.2f} fJ")

    # Check the switching model on the leaves
    errors = []
    for name in below:
        pin, net = output(name)
        if power[name][1] > 0 and all(not TREE_CELL.match(netlist[n][0]) for n, _ in sinks.get(net, [])):
            model = 0.5 * switching_energy(net_capacitance(net)) * toggles(name, pin)[0]
            errors.append(abs(model - power[name][1]) / power[name][1])
    say(f"switching model against {len(errors)} leaf buffers: worst {100 * max(errors):.2f}%")
    if max(errors) > SWITCHING_TOLERANCE:
        fail("the switching model misses a leaf buffer of the clock tree")

    # Fit the gate's slews to the 1.2 gates
    gclk_power = children(pin_group(gate_cell, "GCLK"), "internal_power")[0]
    gate_loads = {name: net_capacitance(netlist[name][1]["GCLK"]) for name in gates12}

    def gate_errors(clock_slew, enable_slew):
        clock_energy = 2 * input_energy(gate_cell, "CLK", clock_slew, {}) * frequency["clk"]
        enable_energy = input_energy(gate_cell, "GATE", enable_slew, {"CLK": 0.5})
        return [abs(clock_energy + toggles(name, "GCLK")[0] * mean_energy(gclk_power, clock_slew, gate_loads[name])
                    + toggles(name, "GATE")[0] * enable_energy - power[name][0]) / power[name][0] for name in gates12]

    grid = [0.0186 + step * (0.3294 - 0.0186) / 60 for step in range(61)]
    worst, gate_slew, enable_slew = min((max(gate_errors(c, e)), c, e) for c in grid if c <= 2 * expected for e in grid)
    gate_clock = 2 * input_energy(gate_cell, "CLK", gate_slew, {})
    gate_pin = switching_energy(library.capacitance(GATE, "CLK"))
    gate_enable = input_energy(gate_cell, "GATE", enable_slew, {"CLK": 0.5})
    say(f"{GATE}: {gate_clock * 1e15:.2f} fJ a cycle on CLK at {gate_slew:.3f} ns, {gate_pin * 1e15:.2f} fJ of pin charge, "
        f"{gate_enable * 1e15:.2f} fJ an enable transition at {enable_slew:.3f} ns; model against the {len(gates12)} gates of 1.2: "
        f"worst {100 * worst:.1f}%")
    if worst > GATE_TOLERANCE:
        fail(f"the gate model misses a 1.2 gate by {100 * worst:.1f}%")

    # Find each net's source banks
    other = 1
    source = {}

    def sources(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in source:
                stack.pop()
                continue
            mask = None
            if density.get(current) == 0.0:
                mask = 0
            elif current not in driver:
                mask = other
            else:
                name = driver[current][0]
                cell, pins = netlist[name]
                if "dfr" in cell:
                    mask = 2 << bank_of[name] if name in bank_of else other
                elif SEQUENTIAL.match(cell) or name in below or not cell.startswith("sg13g2_"):
                    mask = other
                else:
                    inputs = [n for p, n in pins.items() if p not in OUTPUT_PINS]
                    pending = [n for n in inputs if n not in source]
                    if pending:
                        stack.extend(pending)
                        continue
                    mask = 0
                    for n in inputs:
                        mask |= source[n]
            source[current] = mask
            stack.pop()
        return source[net]

    def single_bank(net):
        mask = sources(net)
        if mask and mask & (mask - 1) == 0 and mask != other:
            return mask.bit_length() - 2
        return None

    # Attribute stopped data power to narrowed banks
    logic = collections.defaultdict(lambda: collections.defaultdict(float))

    def attribute(index, watts, per_cycle, kind):
        # A register loads at most once an open cycle, and 2.0 loads only the values that 1.2 loaded in the same cycles
        if per_cycle > 0.0:
            logic[index][kind] += watts * max(0.0, 1.0 - banks[index]["open_share"] / per_cycle)

    residuals = []
    for name, (cell, pins) in netlist.items():
        if "dfr" in cell and name in domain:
            clock = domain[name]
            model = library.cell(cell)
            duties = flop_duties(name)
            inputs = {pin: toggles(name, pin)[0] * input_energy(model, pin, slew[clock], duties) for pin in ("D", "SCD")}
            rest = power[name][0] - 2 * input_energy(model, "CLK", slew[clock], duties) * frequency[clock] - sum(inputs.values())
            residuals.append(rest / power[name][0])
            if name in bank_of:
                attribute(bank_of[name], max(rest, 0.0) + power[name][1], toggles(name, "Q")[0] / frequency[clock], "flop output")
            for pin, watts in inputs.items():
                feeder = single_bank(pins[pin])
                if feeder is not None:
                    attribute(feeder, watts, toggles(name, pin)[0] / frequency[banks[feeder]["clock"]], "flop input")
        elif cell.startswith("sg13g2_") and not SEQUENTIAL.match(cell) and name not in below and any(p in OUTPUT_PINS for p in pins):
            pin, net = output(name) if not cell.startswith("sg13g2_tie") else (None, None)
            if net is None or density.get(net, 0.0) == 0.0:
                continue
            feeder = single_bank(net)
            if feeder is not None:
                attribute(feeder, power[name][0] + power[name][1], density[net] / frequency[banks[feeder]["clock"]], "logic")
    say(f"flop power beyond clock pin and inputs: median {100 * statistics.median(residuals):.1f}% of a flop's internal power, "
        f"lowest {100 * min(residuals):.1f}%")

    # Sort the tree's buffers by bank
    exclusive = collections.defaultdict(list)
    for name, ends in below.items():
        owners = {bank_of.get(sink) if pin == "CLK" else None for sink, pin in ends}
        if len(owners) == 1 and None not in owners:
            exclusive[owners.pop()].append(name)
    alone = {name for names in exclusive.values() for name in names}

    def buffer_saving(name):
        # Leave out the flops' pin charge, which the flop part holds
        pin, net = output(name)
        flop_pins = sum(library.capacitance(netlist[n][0], "CLK") for n, p in sinks.get(net, []) if "dfr" in netlist[n][0] and p == "CLK")
        return power[name][0] + power[name][1] - 0.5 * switching_energy(flop_pins) * toggles(name, pin)[0]

    shared = collections.defaultdict(float)
    for name in below:
        pin, net = output(name)
        loads = sinks.get(net, [])
        if name in alone or not loads or any(TREE_CELL.match(netlist[n][0]) for n, _ in loads):
            continue
        for index, count in collections.Counter(bank_of.get(n) for n, _ in loads).items():
            if index is not None:
                shared[index] += buffer_saving(name) * count / len(loads)

    # Figure each bank
    for index, bank in enumerate(banks):
        clock = bank["clock"]
        frequency_here = frequency[clock]
        energies = [2 * input_energy(flop_cell, "CLK", slew[clock], flop_duties(flop)) for flop in bank["members"]]
        bank["flop_energy"] = statistics.mean(energies) + flop_pin
        bank["flop_part"] = bank["flops"] * bank["closed"] * bank["flop_energy"] * frequency_here

        tree = 0.0
        for name in exclusive.get(index, []):
            tree += buffer_saving(name)
            parent = driver.get(netlist[name][1]["A"], (None,))[0]
            if parent not in alone:
                tree += 0.5 * switching_energy(library.capacitance(netlist[name][0], "A")) * toggles(name, "A")[0]
        bank["tree_buffers"] = len(exclusive.get(index, []))
        bank["tree_part"] = tree * bank["closed"]
        bank["shared_leaf"] = shared.get(index, 0.0) * bank["closed"]
        bank["logic_part"] = sum(logic[index].values())
        bank["logic_kinds"] = dict(logic[index])

        # Count at most two enable transitions an open run
        share = bank["open_share"]
        load = min(leaf_fanout, bank["flops"]) * (library.capacitance(FLOP, "CLK") + wire_per_flop)
        bank["gate_energy"] = gate_clock + gate_pin + 2 * share * mean_energy(gclk_power, gate_slew, load) + min(2 * share, 2 * (1 - share)) * gate_enable
        bank["gate_cost"] = bank["gate_energy"] * frequency_here
        bank["saving"] = bank["flop_part"] + bank["tree_part"] + bank["logic_part"] - bank["gate_cost"]

    # Find the smallest bank that pays for its gate
    smallest = {}
    for label, closed in (("a bank loaded once a slot", 1 - COUNTS["S"] / window["clk"]),
                          ("a bank loaded once a dot", 1 - COUNTS["D"] / window["clk"]), ("an idle bank", 1.0)):
        share = 1 - closed
        cost = (gate_clock + gate_pin + 2 * share * mean_energy(gclk_power, gate_slew, leaf_load)
                + min(2 * share, 2 * (1 - share)) * gate_enable)
        smallest[label] = {
            "closed": closed,
            "gate_fj": cost * 1e15,
            "flops_check": cost / (closed * (liberty_flop + default_flop + flop_pin)),
            "flops_liberty": cost / (closed * (liberty_flop + flop_pin)),
        }
        say(f"{label} (closed {closed:.3f}) pays for its {cost * 1e15:.1f} fJ gate from {smallest[label]['flops_check']:.2f} flops "
            f"by the power check's figure, from {smallest[label]['flops_liberty']:.2f} by the Liberty's")

    # Time each gate's enable against its subtree
    timing = enable_timing(libraries[0], periods, banks, wire_per_flop, leaf_fanout,
                           statistics.median(wire.get(output(name)[1], 0.0) for name in below))
    say(f"enables: slow-corner leaf slew {timing['tree_slew_ns']:.3f} ns, gate setup {timing['gate_setup_ns']:.3f} ns against "
        f"{timing['flop_setup_ns']:.3f} ns at a flop's D, subtrees of {min(r['subtree_ns'] for r in timing['rows']):.2f} to "
        f"{max(r['subtree_ns'] for r in timing['rows']):.2f} ns")

    # Split the 1.2 tree
    tree_total = sum(power[name][0] + power[name][1] for name in below)
    leaf_total = sum(power[driver[net][0]][0] + power[driver[net][0]][1] for net in leaf_nets)
    say(f"1.2 tree: {tree_total * 1e3:.3f} mW in {len(below)} buffers, {leaf_total * 1e3:.3f} mW of it in the leaves")

    write_tables(banks, report, Path(args.out), {
        "clock_pin_slew_ns": slew,
        "idle_flop_fj": {clock: value * 1e15 for clock, value in idle_energy.items()},
        "liberty_flop_fj": liberty_flop * 1e15,
        "check_flop_fj": (liberty_flop + default_flop) * 1e15,
        "flop_pin_charge_fj": flop_pin * 1e15,
        "gate_clock_fj": gate_clock * 1e15,
        "gate_pin_charge_fj": gate_pin * 1e15,
        "gate_enable_transition_fj": gate_enable * 1e15,
        "gate_clock_slew_ns": gate_slew,
        "gate_enable_slew_ns": enable_slew,
        "window_cycles": window,
        "smallest_bank": smallest,
        "enable_timing": timing,
        "tree_12_mw": tree_total * 1e3,
        "tree_12_leaves_mw": leaf_total * 1e3,
    })


def enable_timing(typical, periods, banks, wire_per_flop, leaf_fanout, branch_wire):
    # Build each subtree like the 1.2 leaves, at most leaf_fanout loads a net,
    # with buf_4 at the flops and buf_8 above, and time it at the slow corner
    slow = Library([typical.replace("typ_1p20V_25C", "slow_1p08V_125C")])
    gate = slow.cell(GATE)
    leaf = slow.cell("sg13g2_buf_4")
    branch = slow.cell("sg13g2_buf_8")
    flop_load = slow.capacitance(FLOP, "CLK") + wire_per_flop
    tree_slew = arc_transition(leaf, 0.3, leaf_fanout * flop_load)
    setup = max(lookup(children(timing, kind)[0], 0.1, tree_slew)
                for timing in children(pin_group(gate, "GATE"), "timing") if timing["attributes"].get("timing_type") == "setup_rising"
                for kind in ("rise_constraint", "fall_constraint"))
    flop_setup = max(lookup(children(timing, kind)[0], 0.1, tree_slew)
                     for timing in children(pin_group(slow.cell(FLOP), "D"), "timing") if timing["attributes"].get("timing_type") == "setup_rising"
                     for kind in ("rise_constraint", "fall_constraint"))
    rows = []
    for bank in banks:
        counts = [bank["flops"]]
        while counts[-1] > leaf_fanout:
            counts.append(math.ceil(counts[-1] / leaf_fanout))
        stages = [gate] + [branch] * (len(counts) - 2) + [leaf] * (len(counts) > 1)
        delay = 0.0
        transition = tree_slew
        for level, cell in enumerate(stages):
            fanout = min(counts[len(counts) - 1 - level], leaf_fanout)
            if level == len(stages) - 1:
                load = fanout * flop_load
            else:
                load = fanout * slow.capacitance("sg13g2_buf_4" if level == len(stages) - 2 else "sg13g2_buf_8", "A") + branch_wire
            delay += arc_delay(cell, transition, load)
            transition = arc_transition(cell, transition, load)
        period = periods[bank["clock"]] * 1e9
        margin = period * (1 - UNCERTAINTY) - setup - delay
        rows.append({"gate": bank["gate"], "levels": len(stages) - 1, "subtree_ns": delay,
                     "enable_by_ns": margin, "enable_by_spread_ns": margin - LATENCY_SPREAD_NS})
        bank["subtree_ns"] = delay
        bank["enable_by_ns"] = margin - LATENCY_SPREAD_NS
    return {"tree_slew_ns": tree_slew, "gate_setup_ns": setup, "flop_setup_ns": flop_setup, "rows": rows}


def write_tables(banks, report, folder, summary):
    folder.mkdir(parents=True, exist_ok=True)
    columns = ("gate", "clock", "flops", "flops_12", "opens", "closed", "flop_energy_fj", "flop_part_mw", "tree_buffers",
               "tree_part_mw", "shared_leaf_mw", "logic_part_mw", "gate_energy_fj", "gate_cost_mw", "saving_mw", "subtree_ns", "enable_by_ns")
    with open(folder / "saving.tsv", "w") as stream:
        stream.write("\t".join(columns) + "\n")
        for bank in banks:
            row = (bank["gate"], bank["clock"], bank["flops"], bank["flops_12"], round(bank["opens"]), f"{bank['closed']:.4f}",
                   f"{bank['flop_energy'] * 1e15:.2f}", f"{bank['flop_part'] * 1e3:.4f}", bank["tree_buffers"],
                   f"{bank['tree_part'] * 1e3:.4f}", f"{bank['shared_leaf'] * 1e3:.4f}", f"{bank['logic_part'] * 1e3:.4f}",
                   f"{bank['gate_energy'] * 1e15:.2f}", f"{bank['gate_cost'] * 1e3:.4f}", f"{bank['saving'] * 1e3:.4f}",
                   f"{bank['subtree_ns']:.3f}", f"{bank['enable_by_ns']:.3f}")
            stream.write("\t".join(str(value) for value in row) + "\n")

    total = {key: sum(bank[key] for bank in banks) * 1e3 for key in ("flop_part", "tree_part", "shared_leaf", "logic_part", "gate_cost", "saving")}
    predicted = report["power_mw"] - total["saving"]
    lines = [f"{'Bank gate':58s} {'Clock':5s} {'Flops':>5s} {'Closed':>6s} {'Flop':>7s} {'Tree':>7s} {'Logic':>7s} {'Gate':>7s} {'Saving':>7s}"]
    for bank in banks:
        lines.append(f"{bank['gate']:58s} {bank['clock']:5s} {bank['flops']:5d} {bank['closed']:6.3f} {bank['flop_part'] * 1e3:7.3f} "
                     f"{bank['tree_part'] * 1e3:7.3f} {bank['logic_part'] * 1e3:7.3f} {bank['gate_cost'] * 1e3:7.3f} {bank['saving'] * 1e3:7.3f}")
    lines.append(f"{'Total':58s} {'':5s} {sum(b['flops'] for b in banks):5d} {'':6s} {total['flop_part']:7.3f} {total['tree_part']:7.3f} "
                 f"{total['logic_part']:7.3f} {total['gate_cost']:7.3f} {total['saving']:7.3f}")
    lines.append("")
    lines.append(f"Release 1.2 {report['power_mw']:.3f} mW, saving {total['saving']:.3f} mW, release 2.0 {predicted:.3f} mW")
    lines.append(f"Shared leaf buffers, not counted: {total['shared_leaf']:.3f} mW at the banks' closed shares")
    (folder / "saving.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    summary.update({"power_12_mw": report["power_mw"], "predicted_mw": predicted, **{f"{key}_mw": value for key, value in total.items()}})
    summary["logic_kinds_mw"] = {bank["gate"]: {k: v * 1e3 for k, v in bank["logic_kinds"].items()} for bank in banks if bank["logic_kinds"]}
    (folder / "summary.json").write_text(json.dumps(summary, indent=1) + "\n")
    say(f"wrote {folder / 'saving.tsv'}, {folder / 'saving.txt'} and {folder / 'summary.json'}")


if __name__ == "__main__":
    main()
