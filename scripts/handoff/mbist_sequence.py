#!/usr/bin/env python3
# MBIST tester sequence

import argparse
import math
import re
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "scripts" / "checks"))
import check_targets as targets  # noqa: E402

# Steps from Run-Test/Idle back to it, with the TMS bits around the shifted bits
IR_HEAD = [1, 1, 0, 0]
DR_HEAD = [1, 0, 0]
TAIL = [1, 0]

# The start waits for the clear of the macros after rst_n, 512 clk cycles and
# its synchronizers. The idle count before it is taken well above that.
CLEAR_CYCLES = 600

# The wait after the start covers the run by a tenth more, for the crossings
# of the start and of the status between clk and tck.
WAIT_MARGIN = 1.1


def say(message):
    print(f"mbist_sequence: {message}", flush=True)


def read_tap(path):
    """Instruction codes, IR width and IDCODE value from the TAP source."""
    text = Path(path).read_text()
    codes = {}
    for name in ("IDCODE", "MBIST_START", "MBIST_STATUS"):
        found = re.search(rf"localparam\s+logic\s+\[(\d+):0\]\s+{name}\s*=\s*\d+'b([01]+)\s*;", text)
        if not found:
            raise ValueError(f"{path} has no 4-bit code for {name}")
        codes[name] = [int(bit) for bit in reversed(found[2])]
    value = re.search(r"localparam\s+logic\s+\[31:0\]\s+IDCODE_VALUE\s*=\s*32'h([0-9A-Fa-f_]+)\s*;", text)
    capture = re.search(r"state\s*==\s*CAPTURE_IR\)\s*instruction_shift\s*<=\s*\d+'b([01]+)\s*;", text)
    if not value or not capture:
        raise ValueError(f"{path} has no IDCODE_VALUE or Capture-IR value")
    return codes, int(value[1].replace("_", ""), 16), [int(bit) for bit in reversed(capture[1])]


def read_periods(path):
    timing = tomllib.loads(Path(path).read_text()).get("timing", {})
    periods = {entry["name"]: entry["period_ns"] for entry in timing.get("clock", []) if "mbist" in entry.get("modes", [])}
    if "clk" not in periods or "tck" not in periods:
        raise ValueError(f"{path} gives no clk and tck period in the mbist mode")
    return periods["clk"], periods["tck"]


def read_cycles(path, netlist=None):
    """MBIST cycles read back through the TAP in a netlist simulation log."""
    text = Path(path).read_text(errors="replace")
    if netlist:
        simulated = targets.simulated_netlist(path, Path(netlist).name)
        if simulated != Path(netlist).resolve():
            raise ValueError(f"{path} is a run of {simulated}, not of {netlist}")
    result = re.search(r"ns\s+done 1, pass 1, refused 0, running 0, fail map 0+ \(none\), (\d+) cycles", text)
    if not result or not re.search(r"^MBIST PASS", text, re.MULTILINE):
        raise ValueError(f"{path} holds no passing run with an empty fail map")
    return int(result[1])


def bits_of(value, width):
    return [(value >> bit) & 1 for bit in range(width)]


class Sequence:
    def __init__(self):
        self.cycles = []

    def add(self, tms, tdi, tdo, step):
        self.cycles.append((tms, tdi, tdo, step))

    def idle(self, count, step):
        for _ in range(count):
            self.add(0, 0, "X", step)

    def reset(self):
        for tms in [1, 1, 1, 1, 1, 0]:
            self.add(tms, 0, "X", "reset")

    def instruction(self, code, captured, step):
        for tms in IR_HEAD:
            self.add(tms, 0, "X", step)
        for index, bit in enumerate(code):
            self.add(int(index == len(code) - 1), bit, str(captured[index]), step)
        for tms in TAIL:
            self.add(tms, 0, "X", step)

    def data(self, bits_in, expected, step):
        for tms in DR_HEAD:
            self.add(tms, 0, "X", step)
        for index, bit in enumerate(bits_in):
            self.add(int(index == len(bits_in) - 1), bit, expected[index], step)
        for tms in TAIL:
            self.add(tms, 0, "X", step)


def main():
    parser = argparse.ArgumentParser(description="Write the TAP vectors that start MBIST and read its result.")
    parser.add_argument("--out", required=True, help="folder to write porlock_mbist.txt into")
    count = parser.add_mutually_exclusive_group(required=True)
    count.add_argument("--mbist-log", help="log of the MBIST simulation of the final netlist, for the expected cycles")
    count.add_argument("--cycles", type=int, help="expected MBIST cycles")
    parser.add_argument("--netlist", help="netlist that the MBIST log must come from")
    parser.add_argument("--tap", default=str(ROOT / "rtl" / "porlock_tap.sv"), help="TAP source with the codes")
    parser.add_argument("--limits", default=str(ROOT / "signoff" / "porlock.limits.toml"), help="locked limits")
    args = parser.parse_args()

    try:
        codes, idcode, captured = read_tap(args.tap)
        clk_period, tck_period = read_periods(args.limits)
        cycles = args.cycles if args.cycles is not None else read_cycles(args.mbist_log, args.netlist)
    except (OSError, ValueError, tomllib.TOMLDecodeError) as error:
        say(f"FAIL {error}")
        return 1
    if not 0 < cycles < 1 << 16:
        say(f"FAIL {cycles} cycles do not fit the 16-bit count")
        return 1
    say(f"{cycles:,} MBIST cycles at {clk_period:g} ns, TCK at {tck_period:g} ns")

    # Build the sequence
    clear_wait = math.ceil(CLEAR_CYCLES * clk_period / tck_period)
    run_wait = 100 * math.ceil(WAIT_MARGIN * cycles * clk_period / tck_period / 100)
    sequence = Sequence()
    sequence.reset()
    sequence.data([0] * 32, [str(bit) for bit in bits_of(idcode, 32)], "idcode")
    sequence.idle(clear_wait, "clear")
    sequence.instruction(codes["MBIST_START"], captured, "ir_mbist_start")
    sequence.data([1], ["0"], "dr_mbist_start")
    sequence.instruction(codes["MBIST_STATUS"], captured, "ir_mbist_status")
    sequence.idle(run_wait, "wait")
    status = (1 << 31) | (1 << 30) | cycles
    sequence.data([0] * 32, [str(bit) for bit in bits_of(status, 32)], "dr_mbist_status")

    # Write one line a TCK cycle
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    lines = [
        "# Porlock-SLD MBIST through the TAP",
        "# Generated by scripts/handoff/mbist_sequence.py. Do not edit.",
        "#",
        "# One line a TCK cycle: TMS TDI TDO STEP. Apply TMS and TDI before the rising edge of the cycle.",
        "# TDO changes on the falling edge that starts the cycle. Strobe it before the rising edge, and",
        "# do not compare where it is X.",
        f"# Before the first cycle: clk at {clk_period:g} ns, TCK at {tck_period:g} ns, test_mode and scan_en low,",
        "# rst_n, presetn and trst_n low and then released, trst_n on a falling TCK edge.",
        f"# Expected MBIST_STATUS {status:08X}: done, pass, empty fail map, {cycles} clk cycles.",
        f"# cycles {len(sequence.cycles)}",
    ]
    lines += [f"{tms} {tdi} {tdo} {step}" for tms, tdi, tdo, step in sequence.cycles]
    (out / "porlock_mbist.txt").write_text("\n".join(lines) + "\n")

    steps = {}
    for _, _, _, step in sequence.cycles:
        steps[step] = steps.get(step, 0) + 1
    for step, length in steps.items():
        say(f"{step}: {length} TCK")
    say(f"wrote {out / 'porlock_mbist.txt'}, {len(sequence.cycles):,} TCK cycles")
    return 0


if __name__ == "__main__":
    sys.exit(main())
