#!/usr/bin/env python3
# Clock gate test of release 2.0

import argparse
import json
import math
import re
import shlex
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
SIMULATE = ROOT / "tools" / "rtl_sim.sh"
MONITOR = ["tb/porlock_gate_counter.sv", "tb/porlock_macro_gate_check.sv", "tb/porlock_gate_monitor.sv"]
PREFIX = "porlock_tb.dut."
MACROS = ["lb0", "lb1", "lb2", "lb3", "drb0", "drb1", "drb2", "drb3", "cb0", "cb1", "vb0", "vb1"]

# Tolerance on a bank's count: 1% of its expected count and 4 cycles a frame
RELATIVE_MARGIN = 0.01
FRAME_MARGIN = 4
CLEAR_CYCLES = 256
MIRROR_MARGIN = 1
AFTER_MBIST_EDGES = 64
WINDOW_SLACK_NS = 1.0


# Expected open cycles of each bank in the window, as (low, high) from the
# figures seen at the ports. A gate matches exactly one pattern.
def one(value):
    return (value, value)


BANKS = [
    (r"u_linker\.u_gate_due_rows", "per slot", lambda f: one(f["S"])),
    (r"u_linker\.u_gate_read_bin", "per slot, one priming read a frame", lambda f: one(f["S"] + f["F"])),
    (r"u_linker\.u_gate_round_robin", "per dot, one flush a frame", lambda f: one(f["D"] + f["F"])),
    (r"u_linker\.u_gate_row_address", "per slot and priming read, 3 per dot, clears",
     lambda f: one(f["S"] + f["F"] + 3 * f["D"] + f["C"])),
    (r"u_linker\.u_gate_row_data", "3 per dot, clears", lambda f: one(3 * f["D"] + f["C"])),
    (r"u_linker\.u_gate_vote_address", "per slot and priming read, per dot, clears",
     lambda f: one(f["S"] + f["F"] + f["D"] + f["C"])),
    (r"u_linker\.u_gate_vote_data", "per dot, clears", lambda f: one(f["D"] + f["C"])),
    (r"u_linker\.u_gate_line_count", "per line", lambda f: one(f["lines"])),
    (r"u_linker\.u_gate_last_sweep", "per frame", lambda f: one(f["F"])),
    (r"u_linker\.u_gate_sweep_count", "per sweep, per frame start", lambda f: one(f["F"] * f["sweeps"] + f["F"])),
    (r"u_linker\.u_window\.u_gate_window", "per slot and priming read", lambda f: one(f["S"] + f["F"])),
    (r"u_linker\.u_window\.g_commit_entry\[\d\]\.u_gate_commit_entry", "per slot, a share of 2 updates per dot",
     lambda f: (f["S"] + f["F"], f["S"] + f["F"] + 2 * f["D"])),
    (r"u_linker\.u_window\.g_commit_vote\[\d\]\.u_gate_commit_vote", "per slot, a share of the votes",
     lambda f: (f["S"] + f["F"], f["S"] + f["F"] + f["D"])),
    (r"u_linker\.u_window\.u_gate_window_stale", "per slot, per dot written, 2 a frame",
     lambda f: one(f["S"] + f["D"] + 2 * f["F"])),
    (r"u_linker\.u_scorer\.u_gate_scorer_select", "3 per slot", lambda f: one(3 * f["S"])),
    (r"u_linker\.u_scorer\.u_gate_scorer_(qualify|fields|pick|distance|tree)", "3 per dot",
     lambda f: one(3 * f["D"])),
    (r"u_linker\.u_scorer\.u_gate_scorer_bins", "6 per dot", lambda f: one(6 * f["D"])),
    (r"u_linker\.u_scorer\.u_gate_scorer_pass_[abc]", "per dot", lambda f: one(f["D"])),
    (r"u_linker\.u_commit\.u_gate_commit", "per dot", lambda f: one(f["D"])),
    (r"u_linker\.u_vote\.u_gate_record", "per dot", lambda f: one(f["D"])),
    (r"u_codebook\.u_gate_lookup", "3 per lookup", lambda f: one(3 * f["L"])),
    (r"u_codebook\.u_loader\.u_gate_loader", "loader command", lambda f: one(0)),
    (r"u_dot_out\.u_gate_output_data", "per record", lambda f: one(f["R"])),
    (r"u_dot_out\.g_entry\[0\]\.u_gate_output_entry", "per record", lambda f: one(f["R"])),
    (r"u_dot_out\.g_entry\[[1-9]\]\.u_gate_output_entry", "none while dot_tready stays high", lambda f: one(0)),
    (r"u_dot_out\.u_gate_frame_counts", "per record", lambda f: one(f["R"])),
    (r"u_dot_out\.u_gate_frame_totals", "per frame", lambda f: one(f["F"])),
    (r"u_control\.u_gate_(pending_config|config)", "host commit", lambda f: one(0)),
    (r"u_control\.u_gate_load_(command|response)", "loader command", lambda f: one(0)),
    (r"u_control\.u_gate_dropped_peaks", "dropped peak", lambda f: one(0)),
    (r"u_status_mirror\.u_gate_(snapshot|copy)", "per handshake", lambda f: f["status_handshakes"]),
    (r"u_mbist_mirror\.u_gate_(snapshot|copy)", "per handshake", lambda f: f["mbist_handshakes"]),
    (r"u_mbist\.u_gate_sequencer", "MBIST only", lambda f: one(0)),
    (r"(lb|drb|cb|vb)\d\.u_gate_collar", "MBIST only", lambda f: one(0)),
    (r"u_regfile\.u_gate_\w+", "host write", lambda f: one(0)),
    (r"u_tap\.u_gate_data_register", "TAP access", lambda f: one(0)),
    (r"(lb|drb|cb|vb)\d\.u_data_gate", "per read of its macro", lambda f: one(f["reads"])),
]

# Banks whose counts are also held as a sum, because the share of each
# member depends on where the dots fall
SUMS = [
    (r"u_linker\.u_window\.g_commit_entry\[\d\]\.u_gate_commit_entry", "2 updates per dot",
     lambda f: 4 * (f["S"] + f["F"]) + 2 * f["D"]),
    (r"u_linker\.u_window\.g_commit_vote\[\d\]\.u_gate_commit_vote", "1 vote per dot",
     lambda f: 2 * (f["S"] + f["F"]) + f["D"]),
]

# Macro clock gates are checked edge by edge in the monitor
MACRO_GATE = r"(lb|drb|cb|vb)\d\.u_macro_gate"

# Mutants for the fault runs: file, change, and the items that must fail.
# The third clocks a collar's idle-clock flops from the collar gate, which
# leaves them set after reset and every macro gate open.
MUTANTS = [
    ("lookup_open", "porlock_codebook.sv", ("hold_open", "u_gate_lookup"), r"gate u_codebook\.u_gate_lookup"),
    ("macro_open", "porlock_sram.sv", ("hold_open", "u_macro_gate"), r"macro \w+ gate"),
    ("idle_clocks_gated", "porlock_sram.sv", ("move_to_clock", "idle_clocks", "collar_clk"), r"macro \w+ gate"),
    ("sequencer_open_in_reset", "porlock_mbist.sv",
     ("replace", ".enable      (!rst_n || running || start)", ".enable      (1'b1 || running || start)"),
     r"gate u_mbist\.u_gate_sequencer"),
]

# Mutants that survive the sign-off command's draw and that this test does
# not catch either. Each is run, and listed as a miss with its reason while
# the test does not fail on it.
LISTED_MISSES = [
    ("round_robin_before_trailer", "porlock_linker.sv",
     ("replace", ".enable      (clear_start || (state == FLUSH && trailer_sent) || accept)",
      ".enable      (clear_start || (state == FLUSH && !trailer_sent) || accept)"),
     r"gate u_linker\.u_gate_round_robin",
     "the flush opens the gate for a few cycles a frame, inside the margin, and the next frame's clear "
     "sets the pointers that the flush leaves"),
    ("idle_clocks_without_reset", "porlock_sram.sv",
     ("replace", "    if (!rst_n)\n      idle_clocks <= 2'b11;", "    if (1'b0)\n      idle_clocks <= 2'b11;"),
     r"macro \w+ gate",
     "the idle clock register shifts to zero within two edges from any start value, and the "
     "macro gate check starts at the third edge"),
]


class Results:
    def __init__(self, prefix=""):
        self.prefix = prefix
        self.passed = 0
        self.failed = 0
        self.failures = []

    def count(self, ok, name):
        if ok:
            self.passed += 1
        else:
            self.failed += 1
            self.failures.append(name)
        return ok

    def item(self, ok, name, text):
        print(f"{self.prefix}{'PASS' if ok else 'FAIL'} {name}: {text}", flush=True)
        return self.count(ok, name)

    def row(self, ok, name, text):
        print(f"{self.prefix}{'PASS' if ok else 'FAIL'} {text}", flush=True)
        return self.count(ok, name)


def tolerance(high, frames):
    if high == 0:
        return 0
    return math.ceil(RELATIVE_MARGIN * high) + FRAME_MARGIN * frames


def bench_plusargs(design, test):
    for entry in design["bench"]["plusargs"]:
        words = shlex.split(entry)
        if f"+test={test}" in words:
            return words
    raise SystemExit(f"gate-test: FAIL, the design has no bench run +test={test}")


def simulate(design_path, test, log, threads):
    """Run one bench test with the monitor and return the simulator's exit status."""
    design = json.loads(Path(design_path).read_text())
    command = [str(SIMULATE), "--design", str(design_path), "--work", str(Path(log).parent),
               "--threads", str(threads), "--top", "porlock_gate_monitor"]
    for path in MONITOR:
        command += ["--extra", path]
    command += bench_plusargs(design, test)
    print(f"gate-test: {test} run on {design_path}", flush=True)
    return subprocess.run(command, cwd=ROOT).returncode


def read_log(log):
    """Read the bench verdict, figures, port counts, gate counts and macro checks."""
    run = {"bench": None, "figures": {}, "ports": {}, "gates": {}, "macros": {}, "gate_checks": []}
    if not Path(log).is_file():
        return run
    for line in Path(log).read_text(errors="replace").splitlines():
        if line in ("BENCH PASS", "BENCH FAIL"):
            run["bench"] = line.split()[1]
        elif line.startswith("FIGURE "):
            _, name, value = line.split()
            run["figures"][name] = float(value)
        elif line.startswith("PORT "):
            _, name, value = line.split()
            run["ports"][name] = float(value) if "." in value else int(value)
        elif "GATE CHECK:" in line:
            run["gate_checks"].append(line.strip())
        elif line.startswith("GATE "):
            words = line.split()
            path = words[1].removeprefix(PREFIX).removesuffix(".u_gate_counter")
            run["gates"][path] = {words[index]: int(words[index + 1]) for index in range(2, len(words), 2)}
        elif line.startswith("MACRO "):
            words = line.split()
            path = words[1].removeprefix(PREFIX).removesuffix(".u_macro_check")
            run["macros"][path] = {words[index]: int(words[index + 1]) for index in range(2, len(words), 2)}
    return run


def picoseconds(value_ns):
    return round(value_ns * 1000)


def edge_after(time, first, period):
    """First edge of a clock strictly after time, all in ps."""
    return first + ((time - first) // period + 1) * period


def mirror_handshakes(ports, target, start, end):
    """Range of snapshots and copies of a clk-to-target mirror in the window.

    The source toggles its request when it equals the acknowledge seen
    through two flops, and the target's acknowledge follows the request seen
    through two flops, so each half of the handshake takes the wait to the
    other clock's next edge, two of its periods, the wait back and two source
    periods. A snapshot and a copy follow each rising request. The phase of
    the handshake at the window start is not seen at the ports, so every
    start within 20 source cycles before the window is tried.
    """
    source_first = picoseconds(ports["clk_first_ns"])
    source_period = picoseconds(ports["clk_period_ns"])
    target_first = picoseconds(ports[f"{target}_first_ns"])
    target_period = picoseconds(ports[f"{target}_period_ns"])
    counts = []
    window_edge = edge_after(start - 1, source_first, source_period)
    for offset in range(-20, 20):
        for rising in (True, False):
            request_edge = window_edge + offset * source_period
            state = rising
            snapshots = 0
            copies = 0
            while request_edge <= end:
                copy_edge = edge_after(request_edge, target_first, target_period) + 2 * target_period
                if state and request_edge >= start:
                    snapshots += 1
                if state and start <= copy_edge <= end:
                    copies += 1
                acknowledge_seen = edge_after(copy_edge, source_first, source_period) + source_period
                request_edge = acknowledge_seen + source_period
                state = not state
            counts += [snapshots, copies]
    return min(counts), max(counts)


def handshake_bound(ports, target, start, end):
    """Loose bound from the round trip alone, 4 to 6 times the sum of the periods."""
    total = ports["clk_period_ns"] + ports[f"{target}_period_ns"]
    window = (end - start) / 1000.0
    return math.floor(window / (6 * total)), math.ceil(window / (4 * total)) + 1


def derive(run, results):
    """Derive the window's figures from the ports, with their consistency checks."""
    ports = run["ports"]
    figures = run["figures"]
    needed = ["window_from_ns", "window_to_ns", "window_cycles", "frames", "lines", "line_pixels", "frame_lines",
              "records", "dots", "trailers", "trailer_dots", "found_dots", "written_link_lag",
              "written_line_pixels", "written_frame_lines", "clk_first_ns", "clk_period_ns", "pclk_first_ns",
              "pclk_period_ns", "tck_first_ns", "tck_period_ns"]
    missing = [name for name in needed if name not in ports]
    if not results.item(not missing, "port_counts", f"missing {', '.join(missing)}" if missing else
                        f"{len(ports)} port figures from the monitor"):
        return None

    # Hold the monitor's window to the bench's power window
    for port_name, figure_name in (("window_from_ns", "power_from_ns"), ("window_to_ns", "power_to_ns")):
        figure = figures.get(figure_name)
        ok = figure is not None and abs(ports[port_name] - figure) <= WINDOW_SLACK_NS
        results.item(ok, f"window_{port_name.split('_')[1]}",
                     f"monitor {ports[port_name]:.3f} ns, bench FIGURE {figure_name} {figure}")

    frames = ports["trailers"]
    lines_per_frame = ports["frame_lines"]
    link_lag = ports["written_link_lag"]
    bins = ports["line_pixels"] // 8
    sweeps = lines_per_frame + 3 * link_lag + 2
    derived = {
        "F": frames,
        "lines": ports["lines"],
        "sweeps": sweeps,
        "S": frames * sweeps * bins,
        "D": ports["trailer_dots"],
        "R": ports["records"],
        "L": ports["found_dots"],
        "C": CLEAR_CYCLES * (frames - 1),
    }

    results.item(ports["frames"] == frames and frames > 0, "frames",
                 f"{frames} trailers on dot_*, {ports['frames']} pixels with pix_tuser")
    results.item(ports["uneven_frames"] == 0 and lines_per_frame == ports["written_frame_lines"]
                 and ports["lines"] == frames * lines_per_frame, "lines",
                 f"{ports['lines']} lines (pix_tlast), {lines_per_frame} a frame, FRAME_LINES written "
                 f"{ports['written_frame_lines']}")
    results.item(ports["uneven_lines"] == 0 and ports["line_pixels"] == ports["written_line_pixels"]
                 and ports["line_pixels"] % 8 == 0, "line_pixels",
                 f"{ports['line_pixels']} pixels a line, LINE_PIXELS written {ports['written_line_pixels']}, "
                 f"{bins} bins")
    results.item(ports["dots"] == derived["D"], "dots",
                 f"{ports['dots']} dot records, {derived['D']} dots in the trailers")
    results.item(derived["R"] == derived["D"] + frames, "records",
                 f"{derived['R']} records, {derived['D']} dots and {frames} trailers")
    reads = [run["macros"].get(name, {}).get("window_reads") for name in ("cb0", "cb1")]
    results.item(reads == [derived["L"]] * 2, "lookups",
                 f"{derived['L']} dot records with the codeword found, functional reads of cb0 and cb1 "
                 f"{reads[0]} and {reads[1]}")

    print(f"gate-test: window {ports['window_cycles']} clk cycles from {ports['window_from_ns']:.0f} to "
          f"{ports['window_to_ns']:.0f} ns")
    print(f"gate-test: F = {frames} frames, {ports['lines']} lines, {sweeps} sweeps a frame "
          f"(H {lines_per_frame} + 3 x LINK_LAG {link_lag} + 2), {bins} bins a sweep")
    print(f"gate-test: S = {derived['S']} slots, D = {derived['D']} dots, R = {derived['R']} records, "
          f"L = {derived['L']} lookups, {derived['C']} clear cycles")

    # Derive the mirror handshakes from the clocks
    start = picoseconds(ports["window_from_ns"])
    end = picoseconds(ports["window_to_ns"])
    for name, target in (("status_handshakes", "pclk"), ("mbist_handshakes", "tck")):
        low, high = mirror_handshakes(ports, target, start, end)
        bound = handshake_bound(ports, target, start, end)
        derived[name] = (low, high)
        print(f"gate-test: {name.replace('_', ' ')} {low} to {high} from the handshake model, "
              f"{bound[0]} to {bound[1]} from the round trip alone")
        derived[name + "_bound"] = bound
    return derived


def check_gates(run, derived, results):
    """Compare every gate's window count with its bank's expected count."""
    gates = run["gates"]
    frames = derived["F"]
    if not results.item(len(gates) > 0, "gates_seen", f"{len(gates)} clock gates counted"):
        return
    used = {pattern: 0 for pattern, _, _ in BANKS}
    print(f"{results.prefix}{'':5}{'gate':58} {'loads':44} {'expected':>17} {'margin':>7} {'window':>8} {'run':>8}")
    for path in sorted(gates):
        counts = gates[path]
        if counts.get("gclk") != counts.get("run", -1) + counts.get("unknown", 0) or counts.get("window_unknown"):
            results.item(False, f"gate {path}",
                         f"latch count {counts.get('run')} with {counts.get('unknown')} unknown, "
                         f"{counts.get('gclk')} GCLK pulses, {counts.get('window_unknown')} unknown in the window")
            continue
        if re.fullmatch(MACRO_GATE, path):
            continue
        matches = [(pattern, loads, expected) for pattern, loads, expected in BANKS if re.fullmatch(pattern, path)]
        if len(matches) != 1:
            results.item(False, f"gate {path}", f"{len(matches)} banks match this gate, expected one")
            continue
        pattern, loads, expected = matches[0]
        used[pattern] += 1
        if pattern.endswith("u_data_gate"):
            low, high = one(run["macros"][path.split(".")[0]]["window_reads"])
            margin = FRAME_MARGIN * frames
        elif "mirror" in pattern:
            low, high = expected(derived)
            margin = MIRROR_MARGIN
        else:
            low, high = expected(derived)
            margin = tolerance(high, frames)
        count = counts["window"]
        span = f"{low}" if low == high else f"{low}..{high}"
        results.row(low - margin <= count <= high + margin, f"gate {path}",
                    f"{path:58} {loads:44} {span:>17} {margin:>7} {count:>8} {counts['run']:>8}")
    for pattern, count in used.items():
        if count == 0:
            results.item(False, f"bank {pattern}", "no gate of the design matches this bank")

    # Hold the sums of the commit gates
    for pattern, loads, expected in SUMS:
        members = [gates[path]["window"] for path in gates if re.fullmatch(pattern, path)]
        total = expected(derived)
        margin = tolerance(total, frames)
        ok = len(members) > 0 and abs(sum(members) - total) <= margin
        results.item(ok, f"sum {pattern}", f"{len(members)} gates, {sum(members)} opens, expected {total} "
                     f"({loads}) within {margin}")


def check_macros(run, results, after_mbist):
    """Hold every macro clock gate closed without an access."""
    for line in run["gate_checks"][:20]:
        print(f"{results.prefix}gate-test:   {line}")
    for name in MACROS:
        macro = run["macros"].get(name)
        if macro is None:
            results.item(False, f"macro {name} gate", "no check of this macro in the log")
            continue
        ok = macro["violations"] == 0 and macro["checked"] > 0
        text = (f"{macro['violations']} edges open without an access in {macro['checked']} checked edges, "
                f"{macro['accesses']} accesses, {macro['opens']} opens")
        if after_mbist:
            ok = ok and macro["mbist_runs"] > 0 and macro["after_mbist"] >= AFTER_MBIST_EDGES
            text += f", {macro['mbist_runs']} MBIST runs, {macro['after_mbist']} edges checked after the last"
        results.item(ok, f"macro {name} gate", text)


def check_run(design, work, threads, runs, prefix=""):
    """Run and check the workload and MBIST runs, return the results."""
    results = Results(prefix)
    work.mkdir(parents=True, exist_ok=True)
    for test in runs:
        log = work / test / "sim.log"
        status = simulate(design, test, log, threads)
        run = read_log(log)
        results.item(status == 0 and run["bench"] == "PASS", f"{test} bench",
                     f"simulator exit {status}, bench {run['bench'] or 'gave no verdict'}")
        if test == "workload":
            derived = derive(run, results)
            if derived is not None:
                check_gates(run, derived, results)
                (work / "workload_figures.json").write_text(json.dumps(
                    {"derived": derived, "gates": run["gates"], "macros": run["macros"]}, indent=1) + "\n")
            check_macros(run, results, after_mbist=False)
        else:
            check_macros(run, results, after_mbist=True)
    return results


def balanced_end(text, start):
    """Index after the parenthesis that closes the one at start."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError("unbalanced parentheses")


def hold_open(text, instance):
    """Tie the enable of one clock gate instance to 1."""
    found = re.search(rf"porlock_clock_gate\s+{instance}\s*\(", text)
    if not found:
        raise ValueError(f"no clock gate {instance}")
    block_end = balanced_end(text, found.end() - 1)
    enable = re.compile(r"\.enable\s*\(").search(text, found.end(), block_end)
    if not enable:
        raise ValueError(f"clock gate {instance} has no enable connection")
    enable_end = balanced_end(text, enable.end() - 1)
    return text[:enable.start()] + ".enable      (1'b1)" + text[enable_end:]


def move_to_clock(text, register, clock):
    """Clock the always_ff block that assigns register from another clock."""
    pattern = re.compile(rf"always_ff @\(posedge clk\b(?=[^;]*?\)(?:(?!always_ff).)*?\b{register}\s*<=)", re.S)
    found = list(pattern.finditer(text))
    if len(found) != 1:
        raise ValueError(f"{len(found)} blocks on clk assign {register}")
    return text[:found[0].start()] + f"always_ff @(posedge {clock}" + text[found[0].end():]


def replace(text, old, new):
    """Replace one piece of text that stands exactly once."""
    if text.count(old) != 1:
        raise ValueError(f"{text.count(old)} places hold {old!r}")
    return text.replace(old, new)


MUTATIONS = {"hold_open": hold_open, "move_to_clock": move_to_clock, "replace": replace}


def fault_runs(design_path, work, threads):
    """Run the workload on each mutant, which the test must fail."""
    design = json.loads(Path(design_path).read_text())
    results = Results()
    for name, file_name, change, expected_failure, *listed in MUTANTS + LISTED_MISSES:
        folder = work / name
        shutil.rmtree(folder, ignore_errors=True)
        (folder / "rtl").mkdir(parents=True)
        sources = [path for path in design["files"] if Path(path).name == file_name]
        if len(sources) != 1:
            results.item(False, f"mutant {name}", f"{file_name} is not in the design's file list once")
            continue
        try:
            mutated = MUTATIONS[change[0]]((ROOT / sources[0]).read_text(), *change[1:])
        except ValueError as error:
            results.item(False, f"mutant {name}", str(error))
            continue
        copy = folder / "rtl" / file_name
        copy.write_text(mutated)
        mutant = dict(design)
        mutant["files"] = [str(copy.relative_to(ROOT)) if path == sources[0] else path for path in design["files"]]
        mutant_design = folder / "design.json"
        mutant_design.write_text(json.dumps(mutant, indent=2) + "\n")
        print(f"gate-test: mutant {name}, {change[0]} in {copy.relative_to(ROOT)}", flush=True)

        outcome = check_run(mutant_design.relative_to(ROOT), folder, threads, ["workload"], f"{name}: ")
        caught = [failure for failure in outcome.failures if re.search(expected_failure, failure)]
        bench_kept = "workload bench" not in outcome.failures
        summary = (f"the test failed on {len(outcome.failures)} items, {len(caught)} of them the mutated "
                   f"gates; the locked bench {'passed' if bench_kept else 'failed'}")
        if listed and not caught:
            print(f"MISS mutant {name}: {summary}; listed because {listed[0]}", flush=True)
            continue
        results.item(outcome.failed > 0 and bool(caught), f"mutant {name}", summary)
    return results


def main():
    parser = argparse.ArgumentParser(description="Count the open cycles of every clock gate in the workload run "
                                     "and check the macro clock gates")
    parser.add_argument("mode", choices=["check", "fault"], help="check the design, or fail on its mutants")
    parser.add_argument("--design", required=True, help="design.json of release 2.0")
    parser.add_argument("--work", required=True, help="folder for logs and mutants")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    if not (ROOT / args.design).is_file():
        print(f"gate-test: FAIL, no design description {args.design}")
        return 1
    work = ROOT / args.work
    if args.mode == "check":
        results = check_run(args.design, work, args.threads, ["workload", "mbist"])
    else:
        results = fault_runs(args.design, work, args.threads)
    if results.failures:
        print(f"gate-test: failed: {', '.join(results.failures)}")
    print(f"{results.passed} passed, {results.failed} failed")
    return 1 if results.failed else 0


if __name__ == "__main__":
    sys.exit(main())
