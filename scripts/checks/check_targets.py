#!/usr/bin/env python3
# Porlock-SLD target check

import argparse
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_floorplan as floorplan  # noqa: E402

ROOT = floorplan.ROOT
# The final layout is that of the ECO after detailed routing
FINAL_STAGE = "eco"
ROUTED_DEF = ROOT / "build" / "porlock" / FINAL_STAGE / "porlock.def"
MBIST_LOG = ROOT / "build" / "porlock" / "netsim" / "mbist" / "sim.log"

# Utilization must reach the target, rounded to one decimal, and stay within
# one point over it
TARGET_UTILIZATION = 56.0
UTILIZATION_TOLERANCE = 1.0

HOLD_SHARE_LIMIT = 8.0

SCAN_CHAINS = 8

# The macros are clocked about 0.8 ns ahead of their registers. A slow-corner
# lead from 0.6 to 1.0 ns is accepted as meeting that.
MACRO_LEAD = (0.6, 1.0)

CLOCKS = ("clk", "pclk", "tck")
CORNERS = ("slow", "fast")

MBIST_LIMIT = 40000

# Every net of the scan enable tree stays within the Liberty's fanout limit
SCAN_ENABLE_FANOUT = 8

NUMBER = r"(-?\d+(?:\.\d+)?)"


class Report(floorplan.Report):
    def broken(self, name, reason):
        """A check that cannot run fails, whatever the open items say."""
        self.failed.append(name)
        print(f"FAIL {name}: cannot run, {reason}")

    def figures(self, lines):
        for line in lines:
            print(f"     {line}")


# Areas

def cell_areas(design, masters):
    areas = {"cells": 0.0, "hold": 0.0, "macros": 0.0}
    missing = set()
    for name, part in design["components"].items():
        master = masters.get(part["master"])
        if master is None:
            missing.add(part["master"])
            continue
        area = master["size"][0] * master["size"][1]

        # The kit's fill and decap cells are CORE SPACER in its LEF
        if master["class"].startswith("BLOCK"):
            areas["macros"] += area
        elif "SPACER" in master["class"] or "WELLTAP" in master["class"]:
            continue
        else:
            areas["cells"] += area

            # The resizer names every buffer of its hold repair hold<N>, and the
            # stage report counts each instance whose name begins with hold.
            # The same rule is used here, so both give the same area.
            if name.startswith("hold"):
                areas["hold"] += area
    if missing:
        raise ValueError(f"no LEF for {', '.join(sorted(missing))}")
    return areas


def check_utilization(report, areas, core):
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    measured = 100 * (areas["cells"] + areas["macros"]) / core_area
    low, high = TARGET_UTILIZATION, TARGET_UTILIZATION + UTILIZATION_TOLERANCE
    problems = [] if low <= round(measured, 1) <= high else [f"{measured:.1f}% is outside {low:.1f} to {high:.1f}%"]
    report.result("utilization", problems,
                  f"{measured:.2f}% (target {TARGET_UTILIZATION:.1f} to {high:.1f}% at one decimal; cells {areas['cells']:.0f} um2, "
                  f"macros {areas['macros']:.0f} um2, core {core_area:.0f} um2)")


def check_hold_buffers(report, areas):
    if areas["cells"] <= 0:
        return report.broken("hold_buffers", "the DEF has no standard cells")
    share = 100 * areas["hold"] / areas["cells"]
    problems = [] if share < HOLD_SHARE_LIMIT else [f"hold buffers take {share:.1f}% of the cell area"]
    report.result("hold_buffers", problems,
                  f"{areas['hold']:.0f} um2, {share:.2f}% of the standard-cell area (limit under {HOLD_SHARE_LIMIT:g}%)")


# Scan chains

def connections(design, masters):
    """Per net, its driving output or input port, and per instance pin, its net."""
    drivers, ports, net_of = {}, {}, {}
    for name, net in design["nets"].items():
        for inst, pin in net["links"]:
            net_of[(inst, pin)] = name
            if inst == "PIN":
                ports[name] = pin
                continue
            master = masters.get(design["components"].get(inst, {}).get("master"), {"pins": {}})
            if master["pins"].get(pin) == "OUTPUT":
                drivers[name] = (inst, pin)
    return drivers, ports, net_of


def clock_root(inst, design, masters, links):
    """The port and edge that clock a flop, through buffers, inverters and clock gates."""
    drivers, ports, net_of = links
    net = net_of.get((inst, "CLK"))
    inversions = 0
    seen = set()
    while net is not None and net not in seen:
        seen.add(net)
        if net not in drivers:
            if net in ports:
                return f"{ports[net]} {'falling' if inversions % 2 else 'rising'}"
            break
        driver, _ = drivers[net]
        driver_master = masters[design["components"][driver]["master"]]
        if "GCLK" in driver_master["pins"]:
            net = net_of.get((driver, "CLK"))
        elif floorplan.is_repeater(driver_master):

            # Inverters are known by the kit's cell name, because the LEF gives no function
            if re.search(r"_inv_", driver_master["name"]):
                inversions += 1
            source = next(name for name, way in driver_master["pins"].items() if way == "INPUT")
            net = net_of.get((driver, source))
        else:
            raise ValueError(f"the clock of {inst} passes {driver} ({driver_master['name']}), which is no buffer, inverter or clock gate")
    raise ValueError(f"the clock of {inst} reaches no port")


def check_scan_chains(report, design, masters):
    chains, problems = floorplan.trace_chains(design, masters)
    if not any(chains.values()):
        return report.result("scan_chains", problems + ["no scan_in port reaches a scan flop"], "no chains")
    links = connections(design, masters)
    lines, lengths = [], {}
    for port, elements in sorted(chains.items(), key=lambda item: int(re.search(r"\d+", item[0])[0])):
        index = int(re.search(r"\d+", port)[0])
        flops = [name for kind, name in elements if kind == "flop"]
        latches = [name for kind, name in elements if kind == "latch"]
        lengths[index] = len(flops)

        # Check the ends of the chain
        end = elements[-1] if elements else None
        if end is None or end[0] != "port":
            problems.append(f"chain {index} does not reach a scan_out")
        elif end[1] != f"scan_out[{index}]":
            problems.append(f"chain {index} runs from {port} to {end[1]}")
        if flops and "first_stage" in flops[-1]:
            problems.append(f"chain {index} ends on the synchronizer's first stage {flops[-1]}")

        # Find a lockup latch between flops of different clocks or edges. From
        # a falling-edge flop to a rising-edge one the latch is needed too,
        # because without it the unload overwrites the falling-edge flop's
        # capture before the next flop takes it.
        # A lockup latch right after a synchronizer's first stage gives that
        # stage a second load in another clock's half cycle
        domains, previous, held = [], None, False
        for (kind, name), (last_kind, last_name) in zip(elements, [(None, None)] + elements[:-1]):
            if kind == "latch" and last_kind == "flop" and "first_stage" in last_name:
                problems.append(f"chain {index} has the lockup latch {name} right after the synchronizer's first stage {last_name}")
            if kind == "latch":
                held = True
            if kind != "flop":
                continue
            try:
                domain = clock_root(name, design, masters, links)
            except (ValueError, KeyError) as error:
                problems.append(str(error))
                domain = "unknown"
            if previous and domain != previous[1] and not held:
                problems.append(f"chain {index} passes from {previous[1]} to {domain} without a lockup latch ({previous[0]} to {name})")
            if not domains or domains[-1] != domain:
                domains.append(domain)
            previous, held = (name, domain), False
        lines.append(f"chain {index}: {len(flops)} flops, {len(latches)} lockup latches, clocks {', '.join(domains) or 'none'}")

    if len(lengths) != SCAN_CHAINS:
        problems.append(f"{len(lengths)} chains, not {SCAN_CHAINS}")
    if max(lengths.values()) - min(lengths.values()) > 1:
        problems.append("lengths differ by more than one flop: " + ", ".join(f"{index} has {length}" for index, length in lengths.items()))
    report.result("scan_chains", problems, f"{len(lengths)} chains of {min(lengths.values())} to {max(lengths.values())} flops")
    report.figures(lines)


# Scan enable

def check_scan_enable(report, design, masters, summary):
    """scan_en must reach every scan flop through a tree of buffers, and meet timing in capture."""
    port_nets = [name for name, net in design["nets"].items() if ("PIN", "scan_en") in net["links"]]
    if len(port_nets) != 1:
        return report.broken("scan_enable", f"{len(port_nets)} nets reach the port scan_en")
    parts = design["components"]
    scan_flops = {inst for inst, part in parts.items()
                  if part["master"] in masters and floorplan.is_flop(masters[part["master"]]) and "SCE" in masters[part["master"]]["pins"]
                  and not inst.startswith(floorplan.SPARE_PREFIX)}

    # Count the spare flops that a metal revision joined to the chains
    chains, _ = floorplan.trace_chains(design, masters)
    scan_flops |= {name for elements in chains.values() for kind, name in elements if kind == "flop"}
    problems, reached, buffers, depth = [], set(), 0, 0
    net_of_output = {}
    for name, net in design["nets"].items():
        for inst, pin in net["links"]:
            if inst != "PIN" and masters[parts[inst]["master"]]["pins"].get(pin) == "OUTPUT":
                net_of_output[inst] = name

    # Walk the tree from the port, level by level
    level = [port_nets[0]]
    while level:
        depth += 1
        next_level = []
        for name in level:
            loads = [(inst, pin) for inst, pin in design["nets"][name]["links"]
                     if inst != "PIN" and masters[parts[inst]["master"]]["pins"].get(pin) == "INPUT"]
            if len(loads) > SCAN_ENABLE_FANOUT:
                problems.append(f"net {name} of the scan enable tree drives {len(loads)} pins, over {SCAN_ENABLE_FANOUT}")
            for inst, pin in loads:
                if inst in scan_flops and pin == "SCE":
                    reached.add(inst)
                elif floorplan.is_repeater(masters[parts[inst]["master"]]) and inst in net_of_output:
                    buffers += 1
                    next_level.append(net_of_output[inst])
        level = next_level
    missing = sorted(scan_flops - reached)
    if missing:
        problems.append(f"{len(missing)} scan flops get scan_en through other cells than buffers, or not at all, such as {missing[0]}")

    # Read the capture timing of the final layout
    lines = []
    try:
        text = Path(summary).read_text()
    except OSError as error:
        return report.broken("scan_enable", str(error))
    found = re.search(rf"worst arrival at a scan flop {NUMBER} ns \({NUMBER} ns from the port\), slack {NUMBER} ns", text)
    worst = re.search(rf"worst slack {NUMBER} ns", text)
    if not found or not worst:
        return report.broken("scan_enable", f"{summary} has no worst arrival and slack of scan_en")
    if float(worst[1]) < 0:
        problems.append(f"scan_en misses capture timing by {-float(worst[1]):.3f} ns")
    lines.append(f"worst arrival at a scan flop {found[1]} ns, {found[2]} ns after the port, slack {found[3]} ns")
    lines.append(f"worst slack from scan_en {worst[1]} ns")
    report.result("scan_enable", problems,
                  f"{len(reached)} of {len(scan_flops)} scan flops through {buffers} buffers in {depth - 1} levels")
    report.figures(lines)


# Clock trees

def read_summary(path):
    stage, arrivals, leads = None, {}, {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if re.match(r"stage\s", line):
            stage = line.split()[1]
        elif re.match(r"\w+ registers, \w+\s", line):
            found = re.fullmatch(rf"(\w+) registers, (\w+)\s+mean {NUMBER}, {NUMBER} to {NUMBER} ns\s*", line)
            if not found:
                raise ValueError(f"{path}:{number}: unparsed line: {line.strip()}")
            arrivals[(found[1], found[2])] = tuple(float(value) for value in found.groups()[2:])
        elif re.match(r"macro lead, \w+\s", line):
            found = re.fullmatch(rf"macro lead, (\w+)\s+{NUMBER} to {NUMBER} ns\s*", line)
            if not found:
                raise ValueError(f"{path}:{number}: unparsed line: {line.strip()}")
            leads[found[1]] = (float(found[2]), float(found[3]))
    missing = [f"{clock} registers, {corner}" for clock in CLOCKS for corner in CORNERS if (clock, corner) not in arrivals]
    missing += [f"macro lead, {corner}" for corner in CORNERS if corner not in leads]
    if stage is None:
        missing.insert(0, "stage")
    if missing:
        raise ValueError(f"{path} has no line {', '.join(missing)}")
    return stage, arrivals, leads


def check_clock_tree(report, path):
    try:
        stage, arrivals, leads = read_summary(path)
    except (OSError, ValueError) as error:
        return report.broken("clock_tree", str(error))
    problems = [] if stage == FINAL_STAGE else [f"{path} is the summary of the {stage} stage, not of {FINAL_STAGE}"]
    low, high = leads["slow"]
    if low < MACRO_LEAD[0] or high > MACRO_LEAD[1]:
        problems.append(f"macro lead at the slow corner is {low:.3f} to {high:.3f} ns, outside {MACRO_LEAD[0]:.1f} to {MACRO_LEAD[1]:.1f} ns")
    report.result("clock_tree", problems,
                  f"macro lead {low:.3f} to {high:.3f} ns at the slow corner (held to {MACRO_LEAD[0]:.1f} to {MACRO_LEAD[1]:.1f} ns), "
                  f"{leads['fast'][0]:.3f} to {leads['fast'][1]:.3f} ns at the fast corner")
    lines = []
    for clock in CLOCKS:
        for corner in CORNERS:
            mean, earliest, latest = arrivals[(clock, corner)]
            lines.append(f"{clock:<4} {corner}: insertion delay {mean:.3f} ns mean, {earliest:.3f} to {latest:.3f} ns, "
                         f"skew {latest - earliest:.3f} ns")
    report.figures(lines)


# MBIST

def simulated_netlist(log, name):
    """The netlist that the run compiled, from the file list beside its log."""
    files = Path(log).parent / "files.f"
    for line in files.read_text().splitlines():
        path = Path(line.strip())
        if path.name == name:
            return path.resolve() if path.is_absolute() else (ROOT / path).resolve()
    raise ValueError(f"{files} names no {name}")


def check_mbist_cycles(report, log, netlist, clk_period=None):
    try:
        text = Path(log).read_text(errors="replace")
        simulated = simulated_netlist(log, Path(netlist).name)
    except (OSError, ValueError) as error:
        return report.broken("mbist_cycles", str(error))
    result, verdict, period = None, None, None
    for number, line in enumerate(text.splitlines(), 1):
        if clk_period is not None and re.search(r"\bns\s+MBIST on the netlist\b", line):
            period = re.search(rf"with clk at {NUMBER} ns", line)
            if not period:
                return report.broken("mbist_cycles", f"{log}:{number}: no clk period in line: {line.strip()}")
        if re.search(r"\bns\s+done\b", line):
            result = re.search(r"done (\S+), pass (\S+), refused (\S+), running (\S+), fail map (\S+) \((.*)\), (\d+) cycles\s*$", line)
            if not result:
                return report.broken("mbist_cycles", f"{log}:{number}: unparsed line: {line.strip()}")
        found = re.match(r"MBIST (PASS|FAIL)\b", line)
        if found:
            verdict = found[1]
    if result is None or verdict is None:
        return report.broken("mbist_cycles", f"{log} has no {'result' if result is None else 'verdict'} line, so the run did not finish")
    if clk_period is not None and period is None:
        return report.broken("mbist_cycles", f"{log} gives no clk period")

    done, passed, refused, running, fail_map, names, cycles = result.groups()
    cycles = int(cycles)
    problems = []
    if simulated != Path(netlist).resolve():
        problems.append(f"the run simulated {simulated}, not {netlist}")
    elif simulated.exists() and os.path.getmtime(simulated) > os.path.getmtime(log):
        problems.append(f"the log is older than {netlist}")
    if verdict != "PASS":
        problems.append("the testbench reports MBIST FAIL")
    if (done, passed, refused, running) != ("1", "1", "0", "0"):
        problems.append(f"MBIST_STATUS reads done {done}, pass {passed}, refused {refused}, running {running}")
    if not re.fullmatch(r"0+", fail_map):
        problems.append(f"fail map {fail_map} ({names})")
    if cycles > MBIST_LIMIT:
        problems.append(f"{cycles:,} cycles, over the limit of {MBIST_LIMIT:,}")

    # A grade must run MBIST at its own clk period
    clock = ""
    if clk_period is not None:
        if abs(float(period[1]) - clk_period) > 0.0005:
            problems.append(f"the run had clk at {period[1]} ns, not {clk_period:g} ns")
        clock = f", clk at {period[1]} ns"
    shown = Path(netlist).relative_to(ROOT) if Path(netlist).is_relative_to(ROOT) else netlist
    report.result("mbist_cycles", problems,
                  f"{cycles:,} cycles read through the TAP (limit {MBIST_LIMIT:,}), fail map {fail_map}, testbench {verdict}{clock}, netlist {shown}")


def main():
    parser = argparse.ArgumentParser(description="Hold the routed block to the targets that the sign-off command does not measure.")
    parser.add_argument("def_file", nargs="?", default=str(ROUTED_DEF), help="routed DEF (default: the ECO stage's, the final layout)")
    parser.add_argument("--summary", help="stage summary (default: summary.txt beside the DEF)")
    parser.add_argument("--netlist", help="netlist that MBIST must have run on (default: the .v beside the DEF)")
    parser.add_argument("--mbist-log", default=str(MBIST_LOG), help="log of the netlist MBIST simulation")
    parser.add_argument("--clk-period", type=float, help="clk period in ns that the MBIST run must state, such as a grade's")
    parser.add_argument("--lef", action="append", help="LEF files, technology first (default: the kit's)")
    parser.add_argument("--scan-enable", help="capture timing of scan_en (default: scan_enable.txt beside the DEF)")
    parser.add_argument("--pending", default=str(ROOT / "signoff" / "pending"), help="open items, one key and reason a row")
    parser.add_argument("--configuration", help="sign-off name that ends the keys of its open items, such as porlock-12")
    args = parser.parse_args()
    summary = args.summary or str(Path(args.def_file).with_name("summary.txt"))
    netlist = args.netlist or str(Path(args.def_file).with_suffix(".v"))
    scan_enable = args.scan_enable or str(Path(args.def_file).with_name("scan_enable.txt"))

    report = Report(floorplan.read_pending(args.pending), prefix="targets_", configuration=args.configuration)

    # Read the layout
    print(f"reading {args.def_file}")
    try:
        _, sites, masters = floorplan.read_lefs(args.lef or floorplan.default_lefs())
        design = floorplan.read_def(args.def_file)
        core = floorplan.core_of(design, sites)
        if core is None:
            raise ValueError("the DEF has no rows, so the core is unknown")
        areas = cell_areas(design, masters)
    except (OSError, ValueError, TypeError, IndexError, KeyError) as error:
        for name in ("utilization", "hold_buffers", "scan_chains", "scan_enable"):
            report.broken(name, str(error))
    else:
        print(f"core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, {len(design['components'])} instances")
        check_utilization(report, areas, core)
        check_hold_buffers(report, areas)
        check_scan_chains(report, design, masters)
        check_scan_enable(report, design, masters, scan_enable)

    # Read the reports
    print(f"reading {summary}")
    check_clock_tree(report, summary)
    print(f"reading {args.mbist_log}")
    check_mbist_cycles(report, args.mbist_log, netlist, args.clk_period)

    print(f"targets: {len(report.passed)} passed, {len(report.failed)} failed, {len(report.open)} open")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
