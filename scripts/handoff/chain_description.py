#!/usr/bin/env python3
# Scan chain and test-port description

import argparse
import ast
import fnmatch
import math
import os
import re
import sys
import textwrap
import tomllib
from fractions import Fraction
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "scripts" / "checks"))
import check_floorplan as floorplan  # noqa: E402
import check_targets as targets  # noqa: E402
from scan_chains import check_chains, read_chains  # noqa: E402

MODES = ("func", "mbist", "shift", "capture")
CLOCKS = ("clk", "pclk", "tck")
RESETS = {"clk": "rst_n", "pclk": "presetn", "tck": "trst_n"}
LOCKUP_PREFIX = "scan_lockup_"


class DescriptionError(Exception):
    pass


def say(message):
    print(f"chain_description: {message}", flush=True)


def counted(number, word, plural=None):
    return f"{number:,} {word if number == 1 else plural or word + 's'}"


def shown(path):
    path = Path(path).resolve()
    return str(path.relative_to(ROOT)) if path.is_relative_to(ROOT) else str(path)


# Chain list

def read_list(path):
    try:
        chains = read_chains(path)
    except (OSError, ValueError) as error:
        raise DescriptionError(str(error)) from error
    for chain in chains:
        chain["flops"] = [floorplan.unescape(name) for name in chain["flops"]]
    return chains, check_chains(chains)


# Layout

def edge_of(domain):
    port, _, edge = domain.partition(" ")
    return port, edge


def read_layout(def_path, lef_paths):
    """Chains traced through the layout from each scan_in, with the clock of every element."""
    try:
        _, _, masters = floorplan.read_lefs(lef_paths)
        design = floorplan.read_def(def_path)
    except (OSError, ValueError, TypeError, IndexError) as error:
        raise DescriptionError(f"cannot read {def_path}: {error}") from error
    traced, problems = floorplan.trace_chains(design, masters)
    links = targets.connections(design, masters)

    # Trace each latch enable as if it were a clock pin
    for name in design["components"]:
        if (name, "GATE_N") in links[2]:
            links[2][(name, "CLK")] = links[2][(name, "GATE_N")]

    chains = {}
    for port, elements in traced.items():
        index = int(re.search(r"\d+", port)[0])
        chain = {"scan_in": port, "scan_out": None, "elements": []}
        for kind, name in elements:
            if kind == "port":
                chain["scan_out"] = name
                continue
            try:
                domain = targets.clock_root(name, design, masters, links)
            except (ValueError, KeyError) as error:
                problems.append(str(error))
                domain = "unknown unknown"
            clock, edge = edge_of(domain)
            chain["elements"].append({"kind": kind, "name": name, "master": design["components"][name]["master"],
                                      "clock": clock, "edge": edge})
        chains[index] = chain

    lockups = sorted(name for name in design["components"] if name.startswith(LOCKUP_PREFIX)
                     and floorplan.is_latch(masters.get(design["components"][name]["master"], {"pins": {}})))
    scan_ports = sorted({pin["name"] for pin in design["pins"] if re.fullmatch(r"scan_in\[\d+\]", pin["name"])})
    return {"chains": chains, "problems": problems, "components": design["components"], "lockups": lockups,
            "scan_ports": scan_ports}


def read_netlist(path):
    """Instance names and masters of a Verilog netlist, without escapes."""
    try:
        text = Path(path).read_text(errors="replace")
    except OSError as error:
        raise DescriptionError(f"cannot read {path}: {error}") from error
    instances = {}
    for master, name in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", text, re.MULTILINE):
        if master not in ("module", "input", "output", "wire", "assign"):
            instances[name.lstrip("\\")] = master
    return instances


# Checks

def compare(listed, layout, netlist):
    problems = list(layout["problems"])
    components = layout["components"]
    traced = layout["chains"]

    if len(listed) != len(layout["scan_ports"]):
        problems.append(f"the list has {len(listed)} chains and the layout {len(layout['scan_ports'])} scan_in ports")

    for chain in listed:
        index = chain["index"]
        name = f"chain {index}"

        # Check every flop of the list against the layout and the netlist
        for flop in chain["flops"]:
            if flop not in components:
                problems.append(f"{name}: {flop} is not in the layout")
            if netlist is not None and flop not in netlist:
                problems.append(f"{name}: {flop} is not in the netlist")
            elif netlist is not None and flop in components and netlist[flop] != components[flop]["master"]:
                problems.append(f"{name}: {flop} is {netlist[flop]} in the netlist and {components[flop]['master']} in the layout")

        # Follow the chain from its scan_in
        path = traced.get(index)
        if path is None:
            problems.append(f"{name}: scan_in[{index}] reaches no scan flop in the layout")
            continue
        if path["scan_out"] != f"scan_out[{index}]":
            problems.append(f"{name}: the layout runs from scan_in[{index}] to {path['scan_out'] or 'no scan_out'}")
        flops = [element["name"] for element in path["elements"] if element["kind"] == "flop"]
        if flops != chain["flops"]:
            position = next((bit for bit, (one, other) in enumerate(zip(flops, chain["flops"])) if one != other),
                            min(len(flops), len(chain["flops"])))
            problems.append(f"{name}: the list and the layout part at bit {position} "
                            f"({chain['flops'][position] if position < len(chain['flops']) else 'end of list'} against "
                            f"{flops[position] if position < len(flops) else 'end of chain'}); "
                            f"the list has {len(chain['flops'])} flops, the layout {len(flops)}")

        # Check the lockup latches and the clocks against the header
        latches = [element for element in path["elements"] if element["kind"] == "latch"]
        if len(latches) != chain["latches"]:
            problems.append(f"{name}: the header states {chain['latches']} lockup latches, the layout has {len(latches)}")
        if chain["lockups"]:
            placed, bit = [], 0
            for element in path["elements"]:
                if element["kind"] == "flop":
                    bit += 1
                else:
                    placed.append((bit, element["name"]))
            listed_latches = [(lockup["bit"], lockup["name"]) for lockup in chain["lockups"]]
            if listed_latches != placed:
                problems.append(f"{name}: the list has the lockup latches "
                                f"{', '.join(f'{latch} before bit {bit}' for bit, latch in listed_latches)}, the layout "
                                f"{', '.join(f'{latch} before bit {bit}' for bit, latch in placed) or 'none'}")
        for latch in latches:
            if not latch["name"].startswith(LOCKUP_PREFIX):
                problems.append(f"{name}: the latch {latch['name']} is no {LOCKUP_PREFIX}* instance")
            if netlist is not None and latch["name"] not in netlist:
                problems.append(f"{name}: {latch['name']} is not in the netlist")
        domains = []
        for element in path["elements"]:
            domain = element["clock"] if element["edge"] == "rising" else f"{element['clock']} {element['edge']}"
            if element["kind"] == "flop" and domain not in domains:
                domains.append(domain)
        if domains != chain["clocks"]:
            problems.append(f"{name}: the header states clocks {', '.join(chain['clocks'])}, the layout has {', '.join(domains)}")
        problems += lockup_problems(name, path["elements"])

    # Every lockup latch must stand in a chain
    placed = {element["name"] for path in traced.values() for element in path["elements"] if element["kind"] == "latch"}
    for latch in layout["lockups"]:
        if latch not in placed:
            problems.append(f"{latch} stands in no chain")

    lengths = [len(chain["flops"]) for chain in listed]
    if lengths and max(lengths) - min(lengths) > 1:
        problems.append("lengths differ by more than one flop: " + ", ".join(str(length) for length in lengths))
    return problems


def lockup_problems(name, elements):
    """A lockup latch where the clock or edge changes, enabled by the clock that launches into it."""
    problems = []
    previous, latch = None, None
    for element in elements:
        if element["kind"] == "latch":
            if previous is None:
                problems.append(f"{name}: {element['name']} stands before the first flop")
            elif (element["clock"], element["edge"]) != (previous["clock"], previous["edge"]):
                problems.append(f"{name}: {element['name']} is enabled by {element['clock']} {element['edge']}, "
                                f"but {previous['name']} before it is clocked by {previous['clock']} {previous['edge']}")
            latch = element
            continue
        if previous is not None:
            changed = (element["clock"], element["edge"]) != (previous["clock"], previous["edge"])
            if changed and latch is None:
                problems.append(f"{name}: no lockup latch from {previous['name']} ({previous['clock']} {previous['edge']}) "
                                f"to {element['name']} ({element['clock']} {element['edge']})")
            if latch is not None and not changed:
                problems.append(f"{name}: {latch['name']} stands between two flops of {element['clock']} {element['edge']}")
        previous, latch = element, None
    return problems


# Constraints

def substitute(text, variables, where):
    def value(match):
        if match[1] not in variables:
            raise DescriptionError(f"{where}: ${match[1]} is not set")
        return variables[match[1]]

    # The clk period and uncertainty of a grade come from the environment, as the timer reads them
    def setting(match):
        if match[1] not in os.environ:
            raise DescriptionError(f"{where}: {match[1]} is not set in the environment")
        return os.environ[match[1]]
    text = re.sub(r"\$::env\((\w+)\)", setting, text)
    return re.sub(r"\$\{?(\w+)\}?", value, text)


def number_of(text, variables, where):
    value = substitute(text, variables, where)
    try:
        return float(value)
    except ValueError:
        raise DescriptionError(f"{where}: {text} is no number ({value})") from None


def evaluate(expression, variables, where):
    """Value of the plain arithmetic that the constraints give to expr."""
    def value(node):
        if isinstance(node, ast.Constant) and isinstance(node.value, (int, float)):
            return float(node.value)
        if isinstance(node, ast.UnaryOp) and isinstance(node.op, (ast.UAdd, ast.USub)):
            return value(node.operand) if isinstance(node.op, ast.UAdd) else -value(node.operand)
        if isinstance(node, ast.BinOp) and type(node.op) in OPERATORS:
            return OPERATORS[type(node.op)](value(node.left), value(node.right))
        raise DescriptionError(f"{where}: unparsed expression: {expression}")
    try:
        tree = ast.parse(substitute(expression, variables, where).strip(), mode="eval")
    except SyntaxError as error:
        raise DescriptionError(f"{where}: unparsed expression: {expression}") from error
    return value(tree.body)


OPERATORS = {ast.Add: lambda a, b: a + b, ast.Sub: lambda a, b: a - b, ast.Mult: lambda a, b: a * b,
             ast.Div: lambda a, b: a / b}
DELAY = re.compile(r"\s*set_(input|output)_delay\s+\{\*\}(?:\$(\w+)|\[at_mean_arrival\s+(\w+)\])"
                   r"\s+(?:-(max|min)\s+)?(\S+)\s+\[get_ports\s+(\{[^}]*\}|\S+)\]\s*")


def read_sdc(path, root, variables=None, seen=None, references=None):
    """Clock periods, case values, port delays and the files read, following source into the project."""
    variables = {} if variables is None else variables
    references = {} if references is None else references
    seen = [] if seen is None else seen
    found = {"clocks": {}, "cases": {}, "delays": [], "files": seen, "outside": []}
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise DescriptionError(f"cannot read {path}: {error}") from error
    seen.append(Path(path))
    for number, line in enumerate(text.replace("\\\n", " ").splitlines(), 1):
        words = line.split()
        where = f"{path}:{number}"
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "set" and len(words) == 3 and re.fullmatch(r"-?\d+(\.\d+)?", words[2]):
            variables[words[1]] = words[2]
        elif words[0] == "set" and (computed := re.fullmatch(r"\s*set\s+(\w+)\s+\[expr\s+\{(.*)\}\]\s*", line)):
            variables[computed[1]] = repr(evaluate(computed[2], variables, where))
        elif words[0] == "set" and (arrival := re.fullmatch(r"\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*", line)):
            references[arrival[1]] = arrival[2]
        elif words[0] == "source":
            target = Path(words[1]) if Path(words[1]).is_absolute() else root / words[1]
            if not target.resolve().is_relative_to(root):
                found["outside"].append(words[1])
                continue
            inner = read_sdc(target, root, variables, seen, references)
            found["clocks"].update(inner["clocks"])
            found["cases"].update(inner["cases"])
            found["delays"] += inner["delays"]
            found["outside"] += inner["outside"]
        elif words[0] == "create_clock":
            clock = re.search(r"-name\s+(\S+)\s+-period\s+(\S+)\s+\[get_ports\s+(\S+)\]", line)
            if not clock:
                raise DescriptionError(f"{where}: unparsed create_clock: {line.strip()}")
            found["clocks"][clock[1]] = {"period": number_of(clock[2], variables, where), "port": clock[3],
                                         "waveform": "-waveform" in line}
        elif words[0] == "set_case_analysis":
            case = re.fullmatch(r"\s*set_case_analysis\s+([01])\s+\[get_ports\s+(\S+)\]\s*", line)
            if not case:
                raise DescriptionError(f"{where}: unparsed set_case_analysis: {line.strip()}")
            found["cases"][case[2]] = int(case[1])
        elif words[0] in ("set_input_delay", "set_output_delay"):
            delay = DELAY.fullmatch(line)
            if not delay:
                raise DescriptionError(f"{where}: unparsed {words[0]}: {line.strip()}")
            way, variable, clock, bound, amount, ports = delay.groups()
            if variable is not None and variable not in references:
                raise DescriptionError(f"{where}: ${variable} names no clock arrival")
            found["delays"].append({"way": way, "clock": clock or references[variable], "bound": bound,
                                    "value": number_of(amount, variables, where),
                                    "ports": ports.strip("{}").split(), "where": where})
    return found


def read_limits(path):
    try:
        limits = tomllib.loads(Path(path).read_text())
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise DescriptionError(f"cannot read {path}: {error}") from error
    timing = limits.get("timing", {})
    if not timing.get("clock") or not timing.get("port"):
        raise DescriptionError(f"{path} has no [[timing.clock]] or [[timing.port]] tables")
    return timing


def timed(sdc, port, way):
    """Clock and delay bounds that the constraints give a port, the last line of each bound winning."""
    clock, bounds = None, {}
    for delay in sdc["delays"]:
        if delay["way"] == way and any(fnmatch.fnmatchcase(port, pattern) for pattern in delay["ports"]):
            for bound in [delay["bound"]] if delay["bound"] else ["min", "max"]:
                bounds[bound] = delay["value"]
            clock = delay["clock"]
    return (clock, bounds) if clock and set(bounds) == {"min", "max"} else None


def timeplate(mode, sdc, clocks, budgets, scan_ports, problems):
    """Force and strobe windows of a test mode, in ns from the rising edge of the tester clock."""
    period = clocks["clk"]["period"]
    plate = {"period": period, "falling": period / 2}
    if len({clock["period"] for clock in clocks.values()}) != 1 or any(clock["waveform"] for clock in clocks.values()):
        problems.append(f"{mode}: {', '.join(clocks)} are not one tester clock in phase")

    # Time every scan port against one of the tester clocks
    ports = [(port, "input") for port in scan_ports] + [(port.replace("scan_in", "scan_out"), "output") for port in scan_ports]
    if "scan_en" not in sdc["cases"]:
        ports.append(("scan_en", "input"))
    for port, way in ports:
        found = timed(sdc, port, way)
        if found is None:
            problems.append(f"{mode}: the constraints give {port} no {way} delay with both bounds")
        elif found[0] not in clocks:
            problems.append(f"{mode}: {port} is timed against {found[0]}, which is no tester clock")

    # Every input changes inside the force window and every output is strobed
    # inside the strobe window
    inputs = [delay for delay in sdc["delays"] if delay["way"] == "input"]
    outputs = [delay for delay in sdc["delays"] if delay["way"] == "output"]
    if not inputs or not outputs:
        problems.append(f"{mode}: the constraints give no input or no output delays")
        return plate
    plate["force"] = (min(delay["value"] for delay in inputs if delay["bound"] != "max"),
                      max(delay["value"] for delay in inputs if delay["bound"] != "min"))
    plate["strobe"] = (period - max(delay["value"] for delay in outputs if delay["bound"] != "min"),
                       period + min(delay["value"] for delay in outputs if delay["bound"] != "max"))

    # Hold the windows to the limits, and keep the falling edge out of them
    locked = [row for row in budgets if row["ports"] == "*" and "input" in row and "output" in row]
    if not locked:
        problems.append(f"{mode}: the limits give no tester budget for every port")
    else:
        force = locked[0]["input"]
        strobe = (period - locked[0]["output"][1], period + locked[0]["output"][0])
        for name, ours, theirs in (("force", plate["force"], force), ("strobe", plate["strobe"], strobe)):
            if any(abs(one - other) > 1e-6 for one, other in zip(ours, theirs)):
                problems.append(f"{mode}: the {name} window is {ours[0]:g} to {ours[1]:g} ns in the constraints and "
                                f"{theirs[0]:g} to {theirs[1]:g} ns in the limits")
    if not plate["force"][1] < plate["falling"] < plate["strobe"][0]:
        problems.append(f"{mode}: the falling edge at {plate['falling']:g} ns does not lie between the force window "
                        f"(to {plate['force'][1]:g} ns) and the strobe window (from {plate['strobe'][0]:g} ns)")
    return plate


def mode_settings(constraints, limits_path, scan_ports):
    timing = read_limits(limits_path)
    modes, problems, files, outside = {}, [], [], set()
    for mode in MODES:
        sdc = read_sdc(constraints / f"porlock_{mode}.sdc", constraints.resolve().parent)
        files += [file for file in sdc["files"] if file not in files]
        outside.update(sdc["outside"])
        clocks = {}
        for clock in CLOCKS:
            created = sdc["clocks"].get(clock)
            locked = [entry for entry in timing["clock"] if mode in entry.get("modes", [])
                      and fnmatch.fnmatchcase(clock, entry["name"])]
            if created is None:
                problems.append(f"{mode}: the constraints create no clock {clock}")
                continue
            if not locked:
                problems.append(f"{mode}: the limits give no period for {clock}")
                continue
            if abs(created["period"] - locked[0]["period_ns"]) > 1e-6:
                problems.append(f"{mode}: {clock} is {created['period']:g} ns in the constraints and "
                                f"{locked[0]['period_ns']:g} ns in the limits")
            clocks[clock] = {"period": locked[0]["period_ns"], "uncertainty": locked[0].get("uncertainty_ns"),
                             "waveform": created["waveform"]}
        if "test_mode" not in sdc["cases"]:
            problems.append(f"{mode}: the constraints hold no value on test_mode")
        elif "scan_en" not in sdc["cases"] and (sdc["cases"]["test_mode"] == 0 or not timed(sdc, "scan_en", "input")):
            problems.append(f"{mode}: the constraints neither hold nor time scan_en")

        # Port budgets of the mode, in ns
        budgets = []
        for entry in timing["port"]:
            if mode not in entry.get("modes", []):
                continue
            row = {"ports": entry["name"]}
            for way in ("input", "output"):
                if f"{way}_ns" in entry:
                    row[way] = tuple(entry[f"{way}_ns"])
                elif f"{way}_pct" in entry:
                    period = max(clock["period"] for clock in clocks.values()) if clocks else 0.0
                    row[way] = tuple(value * period / 100.0 for value in entry[f"{way}_pct"])
                    row[f"{way}_pct"] = tuple(entry[f"{way}_pct"])
            budgets.append(row)
        if not budgets:
            problems.append(f"{mode}: the limits give no port budget")
        modes[mode] = {"clocks": clocks, "cases": sdc["cases"], "budgets": budgets}
        if sdc["cases"].get("test_mode") == 1 and clocks:
            modes[mode]["timeplate"] = timeplate(mode, sdc, clocks, budgets, scan_ports, problems)
    loads = [entry for entry in timing["port"] if "modes" not in entry and ("driver" in entry or "load_ff" in entry)]
    return modes, problems, files, sorted(outside), loads


# Shift clocks

def next_edge(after, phase, period):
    """First clock edge at `phase` into the period that comes strictly after `after`."""
    return (math.floor((after - phase) / period) + 1) * period + phase


def capture_times(elements, period, force):
    """Time at which each flop takes the bit forced at `force` in the first period."""
    half = period / 2
    ready, times = force, []
    for element in elements:
        if element["kind"] == "latch":

            # A lockup latch is open while the clock of the flop before it is
            # low (rising) or high (falling), and holds the bit otherwise
            opening = half if element["edge"] == "rising" else Fraction(0)
            if (ready - opening) % period >= half:
                ready = math.ceil((ready - opening) / period) * period + opening
        else:
            ready = next_edge(ready, Fraction(0) if element["edge"] == "rising" else half, period)
            times.append(ready)
    return times


def shift_clocks(chain, plate):
    """Shift clocks from the force of a bit to its strobe at scan_out, at both ends of both windows."""
    period = Fraction(plate["period"]).limit_denominator(1000)
    counts = set()
    for force in plate["force"]:
        times = capture_times(chain["elements"], period, Fraction(force).limit_denominator(1000))
        for strobe in plate["strobe"]:
            offset = Fraction(strobe).limit_denominator(1000)
            counts.add(math.floor((times[-1] - offset) / period) + 1)
    return counts, times, period


def described_chains(listed, layout, plate):
    """Each chain of the list with the layout's masters, clocks, latches and shift clocks."""
    result, problems = [], []
    for chain in listed:
        path = layout["chains"][chain["index"]]
        flops, latches = [], []
        for element in path["elements"]:
            if element["kind"] == "flop":
                flops.append(element)
            else:
                latches.append(dict(element, bit=len(flops)))
        described = {"index": chain["index"], "scan_in": path["scan_in"], "scan_out": path["scan_out"],
                     "flops": flops, "latches": latches, "clocks": chain["clocks"], "elements": path["elements"]}

        # Count the shift clocks, and find the flops that take a bit within
        # less than a period of the flop before them
        counts, times, period = shift_clocks(described, plate)
        if len(counts) != 1:
            problems.append(f"chain {chain['index']}: the shift clocks depend on the place in the windows "
                            f"({', '.join(str(count) for count in sorted(counts))})")
        described["shift_clocks"] = max(counts)
        described["same_cycle"] = times[0] < period
        described["steps"] = [(bit, (times[bit] - times[bit - 1]) / period) for bit in range(1, len(times))
                              if times[bit] - times[bit - 1] != period]
        described["half_steps"] = [bit for bit, periods in described["steps"] if periods < 1]
        result.append(described)
    return result, problems


# Writers

def write_chain_file(path, chains, sources):
    lines = [
        "# Porlock-SLD scan chains",
        f"# Generated by scripts/handoff/chain_description.py from {', '.join(sources)}. Do not edit.",
        "#",
        "# Fields are separated by spaces. Instance names are those of the netlist, without Verilog escapes.",
        "# chains COUNT",
        "# chain INDEX SCAN_IN SCAN_OUT LENGTH LOCKUPS SHIFTS",
        "#   SHIFTS is the number of shift clocks that load or unload the chain with the timeplate of",
        "#   porlock_test_ports.rst (inputs forced in the first quarter, outputs strobed in the last).",
        "# flop CHAIN BIT INSTANCE MASTER CLOCK EDGE",
        "#   BIT 0 is fed by scan_in, BIT LENGTH-1 drives scan_out. EDGE is the clock edge on which the flop captures.",
        "# lockup CHAIN BIT INSTANCE MASTER CLOCK PHASE",
        "#   The latch stands between flop BIT-1 and flop BIT and is transparent while CLOCK is in PHASE.",
        f"chains {len(chains)}",
    ]
    for chain in chains:
        lines.append(f"chain {chain['index']} {chain['scan_in']} {chain['scan_out']} {len(chain['flops'])} "
                     f"{len(chain['latches'])} {chain['shift_clocks']}")
        latches = {latch["bit"]: latch for latch in chain["latches"]}
        for bit, flop in enumerate(chain["flops"]):
            if bit in latches:
                latch = latches[bit]
                phase = "low" if latch["edge"] == "rising" else "high"
                lines.append(f"lockup {chain['index']} {bit} {latch['name']} {latch['master']} {latch['clock']} {phase}")
            lines.append(f"flop {chain['index']} {bit} {flop['name']} {flop['master']} {flop['clock']} {flop['edge']}")
    Path(path).write_text("\n".join(lines) + "\n")


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" if cell != "" else "     -" for cell in row[1:]]
    return lines + [""]


def ns(value):
    return f"{value:g} ns"


def budget_text(row, way):
    if way not in row:
        return ""
    low, high = row[way]
    text = f"{high:g} ns"
    if f"{way}_pct" in row:
        text += f" ({row[f'{way}_pct'][1]:g}% of the period)"
    return text + (f", at least {low:g} ns" if low else "")


def paragraph(*sentences):
    return textwrap.wrap(" ".join(sentences), 78, break_on_hyphens=False) + [""]


def bits_text(chain, bits):
    place = f"bit {bits[0]}" if len(bits) == 1 else f"bits {bits[0]} to {bits[-1]}"
    names = ", ".join(f"``{chain['flops'][bit]['name']}``" for bit in bits)
    return f"{place}: {names}"


def window_text(window):
    return f"{window[0]:g} to {window[1]:g} ns"


def write_ports_file(path, chains, modes, loads, sources):
    test_modes = [mode for mode in MODES if modes[mode]["cases"]["test_mode"] == 1]
    shift_period = modes["shift"]["clocks"]["clk"]["period"]
    capture_period = modes["capture"]["clocks"]["clk"]["period"]
    lengths = sorted({len(chain["flops"]) for chain in chains})
    flops = sum(len(chain["flops"]) for chain in chains)

    def clock_cell(mode, clock):
        settings = modes[mode]["clocks"][clock]
        periods = {entry["period"] for entry in modes[mode]["clocks"].values()}
        shared = len(periods) == 1 and not any(entry["waveform"] for entry in modes[mode]["clocks"].values())
        return f"{ns(settings['period'])}, {'in phase with the others' if shared else 'asynchronous'}"

    def scan_en_cell(mode):
        if "scan_en" in modes[mode]["cases"]:
            return str(modes[mode]["cases"]["scan_en"])
        return "0 for the capture period, 1 before and after it, timed as an input"

    title = "Porlock-SLD scan chains and test ports"
    lines = [title, "=" * len(title), ""]
    lines += paragraph("This file is generated by ``scripts/handoff/chain_description.py`` from",
                       ", ".join(f"``{source}``" for source in sources) + ".",
                       "Do not edit it. Run the generator again on the layout that you hand off.")
    lines += paragraph(f"Porlock-SLD holds {flops:,} scan flops in {len(chains)} chains of",
                       f"{' and '.join(str(length) for length in lengths)} flops, each from ``scan_in[i]`` to the",
                       "``scan_out[i]`` of the same index. ``porlock_chains.txt`` beside this file lists every flop",
                       "with its master, clock and edge, every lockup latch, and the shift clocks of each chain.")

    # Test ports
    lines += ["Test ports", "----------", ""]
    lines += paragraph("The values of ``test_mode`` and ``scan_en`` are those that the constraints of each mode",
                       "hold or time.")
    rows = [["``test_mode``"] + [str(modes[mode]["cases"]["test_mode"]) for mode in MODES],
            ["``scan_en``"] + [scan_en_cell(mode) for mode in MODES],
            ["``scan_in[7:0]``"] + ["Unused, any level" if mode not in test_modes else "Chain data" for mode in MODES],
            ["``scan_out[7:0]``"] + ["Follows the last flop of its chain, leave unused" if mode not in test_modes
                                     else "Chain data" for mode in MODES]]
    for clock in CLOCKS:
        rows.append([f"``{clock}``"] + [clock_cell(mode, clock) for mode in MODES])
    for reset in RESETS.values():
        rows.append([f"``{reset}``"] + ["Low to reset its domain, then high" if mode not in test_modes
                                        else "High" for mode in MODES])
    lines += table(["Port"] + list(MODES), rows)
    lines += paragraph("In the test modes each port reset drives its domain directly, so a reset held low clears",
                       "flops of the chains while they shift.")

    # Tester clocks and budgets
    lines += ["Tester clocks and budgets", "-------------------------", ""]
    lines += paragraph("The periods and budgets are those of the locked limits, and each period was checked against",
                       "the constraints of its mode. An input budget is the time after the rising edge of the port's",
                       "clock within which the input settles. An output budget is the time before the next rising",
                       "edge that the receiver needs.")
    rows = []
    for mode in MODES:
        for row in modes[mode]["budgets"]:
            rows.append([mode, f"``{row['ports']}``", budget_text(row, "input"), budget_text(row, "output")])
    lines += table(["Mode", "Ports", "Input budget", "Output budget"], rows)
    for entry in loads:
        lines += paragraph(f"Every input is driven by ``{entry['driver']}`` and every output sees",
                           f"{entry['load_ff']:g} fF in every mode.")

    # Timeplate
    plates = {mode: modes[mode]["timeplate"] for mode in test_modes}
    lines += ["Timeplate", "---------", ""]
    lines += paragraph("Drive ``clk``, ``pclk`` and ``tck`` from one tester clock, with ``test_mode`` and the three",
                       "resets high. The constraints of the test modes time every input against the rising edge",
                       "with the input budget, and every output against the next rising edge with the output",
                       "budget. Change the inputs in the force window and strobe the outputs in the strobe window",
                       "below, both counted from the rising edge that begins the period.")
    rows = [["Period"] + [ns(plates[mode]["period"]) for mode in test_modes],
            ["Inputs change (force window)"] + [window_text(plates[mode]["force"]) for mode in test_modes],
            ["Falling edge"] + [ns(plates[mode]["falling"]) for mode in test_modes],
            ["Outputs strobed (strobe window)"] + [window_text(plates[mode]["strobe"]) for mode in test_modes]]
    lines += table(["Event, from the rising edge"] + test_modes, rows)
    lines += paragraph("A bit that you force in one period is taken by a falling-edge flop at the falling edge of",
                       "the same period, and by a rising-edge flop at the rising edge that ends it. Note that an",
                       "input changed after the falling edge is outside the force window, is not timed, and",
                       "changes the shift clocks of any chain that begins with a falling-edge flop.")

    # Shift
    lines += ["Shift", "~~~~~", ""]
    lines += paragraph("Hold ``scan_en`` high while you shift. Bit 0 of a chain is the flop that ``scan_in`` feeds,",
                       "and its last bit drives ``scan_out``, so the bit that you force first ends in the last flop.",
                       "Force one bit of every chain in each period and strobe ``scan_out`` in the same period.",
                       "A chain of S shift clocks shows the bit forced in period k in the strobe window of period",
                       "k + S, and it loads in S shift clocks. After a capture ``scan_out`` shows the last bit in",
                       "the next strobe window and each shift clock brings the next one, so the chain unloads in",
                       "S shift clocks too, and the unload of one pattern overlaps the load of the next.",
                       "For a chain of rising-edge flops S equals the flop count, whatever lockup latches stand",
                       "between them.")
    for chain in chains:
        falling = [bit for bit, flop in enumerate(chain["flops"]) if flop["edge"] == "falling"]
        if not falling and not chain["steps"] and chain["shift_clocks"] == len(chain["flops"]):
            continue
        clocks = ", ".join(sorted({f"``{chain['flops'][bit]['clock']}``" for bit in falling}))
        sentences = []
        if falling:
            sentences += [f"Chain {chain['index']} holds {counted(len(falling), 'flop')} that",
                          f"{'captures' if len(falling) == 1 else 'capture'} on the falling edge of {clocks}",
                          f"({bits_text(chain, falling)})."]
        if chain["same_cycle"]:
            sentences += [f"Its first flop takes ``scan_in[{chain['index']}]`` at the falling edge of the period in",
                          "which the bit is forced."]
        for bit, periods in chain["steps"]:
            delay = {Fraction(1, 2): "half a period", Fraction(3, 2): "one and a half periods"}.get(
                periods, f"{float(periods):g} periods")
            latch = any(latch["bit"] == bit for latch in chain["latches"])
            sentences += [f"The {chain['flops'][bit]['edge']}-edge flop at bit {bit} takes the bit of bit {bit - 1}",
                          f"{delay} after it{', through the lockup latch between them' if latch else ''}."]
        difference = len(chain["flops"]) - chain["shift_clocks"]
        amount = "one" if abs(difference) == 1 else f"{abs(difference)}"
        sentences += [f"The chain therefore loads and unloads in {chain['shift_clocks']} shift clocks"
                      + (f", {amount} fewer than its flops." if difference > 0 else
                         f", {amount} more than its flops." if difference < 0 else ".")]
        lines += paragraph(*sentences)
        if chain["half_steps"]:
            lost = " and ".join(f"bit {bit - 1}" for bit in chain["half_steps"])
            pairs = " and ".join(f"bit {bit - 1} holds the value of bit {bit}" for bit in chain["half_steps"])
            lines += paragraph(f"After a load {pairs}, because it is not clocked again before the capture.",
                               f"What {lost} captures is replaced at the first falling edge of the unload, before",
                               "the next flop takes it, so it never reaches ``scan_out``. Your ATPG tool must",
                               f"treat {lost} as a copy of the flop after it and must not expect to observe",
                               f"its capture. Chain {chain['index']} thus carries {chain['shift_clocks']} bits",
                               "of a pattern.")

    # Capture
    lines += ["Capture", "~~~~~~~", ""]
    sentences = [f"A capture is one period of {ns(capture_period)} with ``scan_en`` low. Force ``scan_en`` low",
                 "in the force window of the period that follows the last shift clock of the load, and high",
                 "again in the force window of the next period."]
    if any(flop["edge"] == "falling" for chain in chains for flop in chain["flops"]):
        sentences += ["The falling-edge flops capture at the falling edge of the capture period, from the state",
                      "that the load left, and the rising-edge flops at the rising edge that ends it, from the",
                      "state after the falling edge. Your ATPG tool must therefore model the capture as a falling",
                      "edge followed by a rising edge of the same clocks."]
    else:
        sentences += ["Every flop captures at the rising edge that ends the capture period."]
    lines += paragraph(*sentences)

    # Lockup latches
    lines += ["Lockup latches", "~~~~~~~~~~~~~~", ""]
    lines += paragraph("A lockup latch stands wherever a chain passes to another clock or edge. It is enabled by",
                       "the clock pin of the flop before it and is transparent while that pin is low, so it holds",
                       "the bit while that flop launches and the next flop takes it on its own edge. After a",
                       "falling-edge flop the latch also keeps that flop's capture through the first falling edge",
                       "of the unload, which would otherwise replace it before the next flop takes it.")
    rows = []
    for chain in chains:
        for latch in chain["latches"]:
            before, after = chain["flops"][latch["bit"] - 1], chain["flops"][latch["bit"]]
            rows.append([str(chain["index"]), f"``{latch['name']}``", f"{latch['bit'] - 1} and {latch['bit']}",
                         f"``{before['clock']}`` {before['edge']} to ``{after['clock']}`` {after['edge']}",
                         f"``{latch['clock']}`` {'low' if latch['edge'] == 'rising' else 'high'}"])
    if rows:
        lines += table(["Chain", "Latch", "Between bits", "Clocks", "Transparent while"], rows)
    else:
        lines += paragraph("No chain changes clock, so there is no lockup latch.")

    # Chains
    lines += ["Chains", "~~~~~~", ""]
    rows = [[str(chain["index"]), f"``{chain['scan_in']}``", f"``{chain['scan_out']}``", str(len(chain["flops"])),
             str(chain["shift_clocks"]), str(len(chain["latches"])), ", ".join(chain["clocks"])] for chain in chains]
    lines += table(["Chain", "In", "Out", "Flops", "Shift clocks to load and unload", "Lockup latches",
                    "Clocks in shift order"], rows)
    longest = max(chain["shift_clocks"] for chain in chains)
    lines += paragraph(f"A load of every chain takes {longest} shift clocks ({longest * shift_period / 1000:g} us at",
                       f"{ns(shift_period)}).")
    lines += paragraph("The generator checked that the chain list gives these chains and lengths, that every listed",
                       "flop stands in the layout (and in the netlist where one was given) in the listed order",
                       "between the ports of its index, that the lengths are within one flop of each other, and",
                       "that a lockup latch stands at every change of clock or edge that needs one. The shift",
                       "clocks were counted from the clock edges of the flops and latches of the layout, at both",
                       "ends of the force and strobe windows of the shift constraints, and were the same at each.")
    Path(path).write_text("\n".join(lines))


def read_coverage(path, netlist):
    """The coverage report as a section, if it names the netlist that the chains come from."""
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise DescriptionError(f"no coverage report: {error}")
    lines = text.splitlines()
    if len(lines) < 2 or not lines[0].startswith("Stuck-at coverage") or set(lines[1]) != {"="}:
        raise DescriptionError(f"{path} does not start with the title Stuck-at coverage")
    if not re.search(r"^   \* - Detected$", text, re.M):
        raise DescriptionError(f"{path} has no Detected row")
    named = re.search(r"^Netlist ``([^`]+)``", text, re.M)
    if not named:
        raise DescriptionError(f"{path} names no netlist")
    if netlist and Path(named[1]).resolve() != Path(netlist).resolve():
        raise DescriptionError(f"{path} measured {named[1]}, not {netlist}")
    lines[1] = "-" * len(lines[0])
    return "\n".join(lines) + "\n"


def read_pattern_summary(path):
    """Pattern count and the shift clocks of each chain from the pattern set's summary."""
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise DescriptionError(f"no pattern summary: {error}")
    values, chains = {}, {}
    for number, line in enumerate(text.splitlines(), 1):
        fields = line.split()
        if len(fields) == 4 and fields[0] == "chain" and fields[2] == "shift_clocks":
            chains[int(fields[1])] = int(fields[3])
        elif len(fields) == 2:
            values[fields[0]] = fields[1]
        elif len(fields) == 3 and fields[0] == "masked":
            continue
        else:
            raise DescriptionError(f"{path}, line {number}: cannot read '{line}'")
    for key in ("patterns", "shift_clocks_per_pattern", "test_time_ns"):
        if key not in values:
            raise DescriptionError(f"{path} gives no {key}")
    return values, chains


def pattern_problems(summary, chains):
    """The pattern set must shift every chain as the layout does."""
    values, listed = summary
    problems = []
    longest = max(chain["shift_clocks"] for chain in chains)
    if int(values["shift_clocks_per_pattern"]) != longest:
        problems.append(f"the pattern set shifts {values['shift_clocks_per_pattern']} clocks a pattern, "
                        f"the chains need {longest}")
    for chain in chains:
        if listed.get(chain["index"]) != chain["shift_clocks"]:
            problems.append(f"chain {chain['index']}: the pattern set gives {listed.get(chain['index'])} shift clocks, "
                            f"the layout {chain['shift_clocks']}")
    return problems


def main():
    parser = argparse.ArgumentParser(description="Write the scan chain and test-port description of a routed block.")
    parser.add_argument("--chains", required=True, help="scan_chains.txt written by the placement stage")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF, which gives the connections")
    parser.add_argument("--netlist", help="final Verilog netlist, which must hold every flop and latch")
    parser.add_argument("--constraints", default=str(ROOT / "constraints"), help="folder of the mode constraints")
    parser.add_argument("--limits", default=str(ROOT / "signoff" / "porlock.limits.toml"), help="locked limits")
    parser.add_argument("--lef", action="append", help="LEF files, technology first (default: the kit's)")
    parser.add_argument("--coverage", help="stuck-at coverage report of the same netlist, added to the test-port description")
    parser.add_argument("--patterns", help="summary of the pattern set of the same netlist, whose shift clocks must match")
    parser.add_argument("--out", required=True, help="folder to write porlock_chains.txt and porlock_test_ports.rst into")
    args = parser.parse_args()

    try:
        say(f"reading {args.chains}")
        listed, problems = read_list(args.chains)
        say(f"{len(listed)} chains listed")
        say(f"reading {args.def_file}")
        layout = read_layout(args.def_file, args.lef or floorplan.default_lefs())
        netlist = None
        if args.netlist:
            say(f"reading {args.netlist}")
            netlist = read_netlist(args.netlist)
        problems += compare(listed, layout, netlist)
        traced = not problems

        say(f"reading the mode constraints in {args.constraints} and the limits {args.limits}")
        modes, mode_problems, files, outside, loads = mode_settings(Path(args.constraints), args.limits,
                                                                    layout["scan_ports"])
        problems += mode_problems
        for source in outside:
            say(f"not read, outside the project: {source}")

        # Count the shift clocks once the chains and the shift windows are known
        plate = modes.get("shift", {}).get("timeplate", {})
        if traced and "force" in plate and "strobe" in plate:
            chains, chain_problems = described_chains(listed, layout, plate)
            problems += chain_problems
        coverage = read_coverage(args.coverage, args.netlist) if args.coverage else None
        if args.patterns and not problems:
            problems += pattern_problems(read_pattern_summary(args.patterns), chains)
    except DescriptionError as error:
        problems = [str(error)]

    if problems:
        for problem in problems[:40]:
            say(f"FAIL {problem}")
        if len(problems) > 40:
            say(f"FAIL and {len(problems) - 40} more")
        say(f"FAIL, {counted(len(problems), 'problem')}, nothing written")
        return 1

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    sources = [shown(args.chains), shown(args.def_file)] + ([shown(args.netlist)] if args.netlist else [])
    write_chain_file(out / "porlock_chains.txt", chains, sources)
    write_ports_file(out / "porlock_test_ports.rst", chains, modes, loads,
                     sources + [shown(file) for file in files] + [shown(args.limits)])
    if coverage:
        with open(out / "porlock_test_ports.rst", "a") as ports:
            ports.write("\n" + coverage)
        say(f"added the stuck-at coverage of {args.coverage}")
    for chain in chains:
        say(f"chain {chain['index']}: {counted(len(chain['flops']), 'flop')}, {chain['shift_clocks']} shift clocks, "
            f"{counted(len(chain['latches']), 'lockup latch', 'lockup latches')}, clocks {', '.join(chain['clocks'])}")
    say(f"wrote {out / 'porlock_chains.txt'} and {out / 'porlock_test_ports.rst'}")
    say("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
