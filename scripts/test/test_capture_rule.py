#!/usr/bin/env python3
# Capture rule of the scan-enable clock gates

import contextlib
import io
import json
import os
import sys
import tempfile
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))
sys.path.insert(0, str(HERE.parent / "sim"))
import atpg_view  # noqa: E402
import scan_flops  # noqa: E402
import scan_model  # noqa: E402
import scan_patterns  # noqa: E402

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
CELLS = KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v"
LIBERTY = KIT / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"
SRAMS = KIT / "sg13g2_sram" / "verilog"
FLOPS = ["held_flop", "opened_flop", "free_flop"]
HOLDS = {"test_mode": 1, "scan_en": 0, "rst_n": 1}

# One bank gate on scan_en, whose enable also reads free_flop, one gate on
# test_mode and one flop on the free-running clock
NETLIST = """\
module porlock (clk, rst_n, test_mode, scan_en, data, enable, scan_in, scan_out);
  input clk;
  input rst_n;
  input test_mode;
  input scan_en;
  input data;
  input enable;
  input [0:0] scan_in;
  output [0:0] scan_out;
  wire scan_enable_tree, bank_enable, bank_clock, bank_clock_tree, test_clock, held_q, opened_q, free_q;

  sg13g2_buf_1 scan_enable_buffer (.A(scan_en), .X(scan_enable_tree));
  sg13g2_and2_1 bank_enable_and (.A(enable), .B(free_q), .X(bank_enable));
  sg13g2_slgcp_1 bank_gate (.CLK(clk), .GATE(bank_enable), .SCE(scan_enable_tree), .GCLK(bank_clock));
  sg13g2_buf_1 bank_clock_buffer (.A(bank_clock), .X(bank_clock_tree));
  sg13g2_slgcp_1 test_gate (.CLK(clk), .GATE(enable), .SCE(test_mode), .GCLK(test_clock));
  sg13g2_sdfrbpq_1 held_flop (.CLK(bank_clock_tree), .D(data), .RESET_B(rst_n), .SCD(scan_in[0]),
    .SCE(scan_enable_tree), .Q(held_q));
  sg13g2_sdfrbpq_1 opened_flop (.CLK(test_clock), .D(data), .RESET_B(rst_n), .SCD(held_q),
    .SCE(scan_enable_tree), .Q(opened_q));
  sg13g2_sdfrbpq_1 free_flop (.CLK(clk), .D(data), .RESET_B(rst_n), .SCD(opened_q), .SCE(scan_enable_tree),
    .Q(free_q));
  sg13g2_buf_1 scan_out_buffer (.A(free_q), .X(scan_out[0]));
endmodule
"""
CHAINS = "chain 0: scan_in[0] -> scan_out[0], 3 flops, 0 lockup latches, clocks clk\n" + \
    "".join(f"  {flop}\n" for flop in FLOPS)

# Captures by bank enable (2 for unknown) and data, with held_flop and
# opened_flop loaded 0 and free_flop 1
CASES = [(1, 1, {"held_flop": 1, "opened_flop": 1, "free_flop": 1}),
         (0, 1, {"held_flop": 0, "opened_flop": 1, "free_flop": 1}),
         (2, 1, {"held_flop": 2, "opened_flop": 1, "free_flop": 1}),
         (2, 0, {"held_flop": 2, "opened_flop": 0, "free_flop": 0})]
LOADS = {"held_flop": 0, "opened_flop": 0, "free_flop": 1}


def model_problems(folder, as_wire):
    """Captures and fault classes of the capture model."""
    design = scan_model.ScanDesign(folder / "porlock.v", folder / "chains.txt", CELLS, SRAMS)
    if as_wire:
        design.held = {}
    design.build_network()
    design.observation()
    problems = []
    for enable, data, wanted in CASES:
        inputs = dict(HOLDS, data=data, enable=enable)
        for flop, value in LOADS.items():
            (chain, character), inversion = design.element_load[flop]
            inputs[f"load {chain} {character}"] = value ^ inversion
        values = design.values(inputs)
        seen = {flop: values[design.captured[flop]] for flop in FLOPS}
        if seen != wanted:
            problems.append(f"bank enable {enable}, data {data}: captures {seen}, expected {wanted}")

    # Faults of the bank enable logic and a bank gate held open must reach a capture
    faults = design.faults()
    scan_patterns.classify(design, faults)
    classes = {(fault["instance"], fault["pin"], fault["value"]): fault["class"] for fault in faults}
    for site in (("bank_gate", "GATE", 0), ("bank_gate", "GATE", 1), ("bank_gate", "SCE", 1),
                 ("bank_enable_and", "X", 0), ("bank_enable_and", "A", 0), ("bank_enable_and", "B", 1)):
        if classes.get(site) != "capture":
            problems.append(f"{site[0]}/{site[1]} stuck at {site[2]} is {classes.get(site)}, expected capture")
    return problems


def evaluate_bench(path, values):
    """Values of every net of a bench view, with the flop outputs given."""
    gates = {}
    for line in path.read_text().splitlines():
        if "=" in line:
            output, expression = (part.strip() for part in line.split("=", 1))
            operator, operands = expression.rstrip(")").split("(", 1)
            gates[output] = (operator, [item.strip() for item in operands.split(",") if item.strip()])
    known = dict(values, gnd=0, vdd=1)

    def value(net):
        if net not in known:
            operator, operands = gates[net]
            inputs = [value(item) for item in operands]
            if operator == "MUX":
                known[net] = scan_model.evaluate("MUX", [inputs[2], inputs[1], inputs[0]])
            else:
                known[net] = scan_model.evaluate(operator, inputs)
        return known[net]

    return value, gates


def view_problems(folder, as_wire):
    """Next states of the flops in the ATPG view."""
    work = folder / ("view_wire" if as_wire else "view")
    arguments = ["atpg_view.py", "--netlist", str(folder / "porlock.v"), "--chains", str(folder / "chains.txt"),
                 "--liberty", str(LIBERTY), "--cell-verilog", str(CELLS), "--sram-verilog", str(SRAMS),
                 "--work", str(work)]
    arguments += [item for port, value in HOLDS.items() for item in ("--hold", f"{port}={value}")]
    finder = scan_model.scan_enable_gates
    log = io.StringIO()
    try:
        if as_wire:
            scan_model.scan_enable_gates = lambda instances, models: (set(), {})
        sys.argv = arguments
        with contextlib.redirect_stdout(log), contextlib.redirect_stderr(log):
            atpg_view.main()
    except SystemExit:
        return [f"no view: {log.getvalue().strip()}"]
    finally:
        scan_model.scan_enable_gates = finder
    module = json.loads((work / "view.json").read_text())["modules"]["porlock_capture"]
    net = {name: f"n{item['bits'][0]}" for name, item in module["netnames"].items()}
    ports = {name: f"n{item['bits'][0]}" for name, item in module["ports"].items()}
    # The view has no unknown value, so only the known enables apply
    problems = []
    for enable, data, wanted in CASES[:2]:
        inputs = {net[f"dut.{flop}.Q"]: value for flop, value in LOADS.items()}
        inputs.update({ports["data"]: data, ports["enable"]: enable})
        value, gates = evaluate_bench(work / "view.bench", inputs)
        seen = {flop: value(gates[net[f"dut.{flop}.Q"]][1][0]) for flop in FLOPS}
        if seen != wanted:
            problems.append(f"bank enable {enable}: next states {seen}, expected {wanted}")
    return problems


def observe_problems(folder, as_wire):
    """Forces of the observation run on the clock gates."""
    _, instances = scan_model.read_netlist(folder / "porlock.v")
    gates, _ = scan_model.scan_enable_gates(instances, scan_model.read_cell_models(CELLS))
    lines = scan_flops.observe_lines([{"index": 0, "flops": FLOPS}], "chains.txt", () if as_wire else gates)
    problems = []
    if not any(line.strip() == "force dut.bank_gate.int_fwire_test = 1'b1;" for line in lines):
        problems.append("bank_gate is not held enabled")
    if any("test_gate" in line for line in lines):
        problems.append("test_gate is forced")
    return problems


def main():
    passed = failed = 0
    with tempfile.TemporaryDirectory() as name:
        folder = Path(name)
        (folder / "porlock.v").write_text(NETLIST)
        (folder / "chains.txt").write_text(CHAINS)

        # Run each part on the rule, then with the bank gate taken as a wire, which must fail
        for label, check in (("capture model", model_problems), ("ATPG view", view_problems),
                             ("observation run", observe_problems)):
            for as_wire in (False, True):
                title = f"{label}{', bank gate as a wire' if as_wire else ''}"
                try:
                    problems = check(folder, as_wire)
                except (scan_model.ModelError, OSError, KeyError) as error:
                    problems = [f"{type(error).__name__}: {error}"]
                if bool(problems) == as_wire:
                    passed += 1
                    print(f"ok    {title}: {'fails, ' + problems[0] if as_wire else 'passes'}")
                else:
                    failed += 1
                    print(f"FAIL  {title}: {'; '.join(problems) if problems else 'passes, expected to fail'}")
    print(f"test_capture_rule: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
