#!/usr/bin/env python3
# Hand-off constraint check

import argparse
import fnmatch
import re
import shlex
import sys
import tomllib
from pathlib import Path

# Commands of a self-contained file, as the timer writes it
COMMANDS = {"current_design", "create_clock", "create_generated_clock", "set_propagated_clock", "set_clock_uncertainty",
            "set_clock_latency", "set_clock_transition", "set_clock_groups", "set_timing_derate", "set_case_analysis",
            "set_driving_cell", "set_load", "set_input_delay", "set_output_delay", "set_input_transition",
            "set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path", "set_disable_timing",
            "set_max_transition", "set_max_capacitance", "set_max_fanout", "set_units", "set_wire_load_mode",
            "set_operating_conditions", "set_max_area", "set_fanout_load", "set_resistance", "set_sense",
            "set_logic_zero", "set_logic_one", "set_ideal_network"}
NUMBER = r"-?\d+(\.\d+)?(e-?\d+)?"


def say(message):
    print(f"check_sdc: {message}", flush=True)


def read_commands(path):
    """Commands of the file with their words, continuation lines joined."""
    commands, pending, first = [], "", 0
    for number, raw in enumerate(Path(path).read_text().splitlines(), 1):
        if not pending:
            first = number
        if raw.endswith("\\"):
            pending += raw[:-1] + " "
            continue
        line, pending = (pending + raw).strip(), ""
        number = first
        if not line or line.startswith("#"):
            continue
        try:
            words = shlex.split(line.replace("[", " [ ").replace("]", " ] ").replace("{", " ").replace("}", " "))
        except ValueError as error:
            raise ValueError(f"{Path(path).name}:{number}: unparsed line, {error}") from None
        commands.append((number, line, words))
    return commands


def option(words, name):
    if name not in words:
        return None
    return words[words.index(name) + 1]


def last_number(words):
    numbers = [word for word in words if re.fullmatch(NUMBER, word)]
    return float(numbers[-1]) if numbers else None


def clock_names(words):
    """Clocks that a command names through get_clocks, or as the bare words after its value."""
    names = []
    for index, word in enumerate(words):
        if word == "get_clocks":
            for name in words[index + 1:]:
                if name == "]":
                    break
                names.append(name)
    if not names:
        values = [index for index, word in enumerate(words) if re.fullmatch(NUMBER, word)]
        names = [word for word in words[values[-1] + 1:] if not word.startswith("-")] if values else []
    return names


def expected_clocks(limits, mode):
    clocks = {}
    for entry in limits.get("timing", {}).get("clock", []):
        if mode in entry.get("modes", []):
            clocks[entry["name"]] = entry
    if not clocks:
        raise ValueError(f"the limits give no clock of the {mode} mode")
    return clocks


def find_clock(clocks, name):
    for pattern, entry in clocks.items():
        if fnmatch.fnmatchcase(name, pattern):
            return entry
    return None


def main():
    parser = argparse.ArgumentParser(description="Hold a written hand-off SDC to the clk period and uncertainty "
                                                 "of its release or grade, with nothing read from the environment.")
    parser.add_argument("sdc", help="constraints of one mode, as the timer wrote them")
    parser.add_argument("--mode", required=True, choices=["func", "mbist", "shift", "capture"])
    parser.add_argument("--limits", required=True, help="locked limits of the release or grade")
    args = parser.parse_args()

    try:
        limits = tomllib.loads(Path(args.limits).read_text())
        clocks = expected_clocks(limits, args.mode)
        max_delay = limits["timing"]["max_delay_ns"]
        commands = read_commands(args.sdc)
    except (OSError, ValueError, KeyError, tomllib.TOMLDecodeError) as error:
        say(f"FAIL {error}")
        return 1

    problems = []
    created, uncertain, bounded = {}, {}, 0
    for number, line, words in commands:
        where = f"{Path(args.sdc).name}:{number}"

        # Keep the file free of variables and the environment. Names in braces,
        # which Tcl does not substitute, may hold a $ of their own.
        bare = re.sub(r"\{[^{}]*\}", "{}", line)
        if "$" in bare or "env(" in bare:
            problems.append(f"{where}: reads a variable: {line[:100]}")
        if words[0] not in COMMANDS:
            problems.append(f"{where}: {words[0]} is no constraint command")
            continue

        if words[0] == "create_clock":
            name, period = option(words, "-name"), option(words, "-period")
            if name is None or period is None or not re.fullmatch(NUMBER, period):
                problems.append(f"{where}: unparsed create_clock: {line[:100]}")
                continue
            created[name] = float(period)
        elif words[0] == "set_clock_uncertainty" and "-from" not in words and "-rise_from" not in words:
            value = last_number([word for word in words if word not in ("-setup", "-hold")])
            sides = [side for side in ("setup", "hold") if f"-{side}" in words] or ["setup", "hold"]
            for name in clock_names(words):
                for side in sides:
                    uncertain[(name, side)] = value
        elif words[0] == "set_max_delay":
            bounded += 1
            value = last_number(words)
            if value is None or abs(value - max_delay) > 0.0005:
                problems.append(f"{where}: set_max_delay of {value} ns, the limits give {max_delay:g} ns")

    # Compare each clock with the limits of the mode
    for name, period in sorted(created.items()):
        entry = find_clock(clocks, name)
        if entry is None:
            problems.append(f"clock {name} is not in the limits of the {args.mode} mode")
            continue
        if abs(period - entry["period_ns"]) > 0.0005:
            problems.append(f"clock {name} has a period of {period:g} ns, the limits give {entry['period_ns']:g} ns")
        for side, limit in zip(("hold", "setup"), entry["uncertainty_ns"]):
            value = uncertain.get((name, side))
            if value is None or abs(value - limit) > 0.0005:
                problems.append(f"clock {name} has a {side} uncertainty of {value} ns, the limits give {limit:g} ns")
    for name in ("clk", "pclk", "tck"):
        if name not in created:
            problems.append(f"no clock {name}")
    if not bounded:
        problems.append("no set_max_delay")

    if problems:
        for problem in problems[:20]:
            say(f"FAIL {problem}")
        say(f"FAIL {Path(args.sdc).name}, {len(problems)} problem{'' if len(problems) == 1 else 's'}")
        return 1
    clk = created["clk"]
    say(f"PASS {Path(args.sdc).name}: clk at {clk:g} ns with {uncertain[('clk', 'setup')]:g} ns of setup "
        f"uncertainty, {bounded} set_max_delay of {max_delay:g} ns, no variable")
    return 0


if __name__ == "__main__":
    sys.exit(main())
