# STIL tester program of the scan patterns

SHIFT_PERIOD_NS = 40
CAPTURE_PERIOD_NS = 20
CLOCKS = ("clk", "pclk", "tck")


def signal(name):
    return f'"{name}"' if "[" in name else name


def group(names):
    return "'" + " + ".join(signal(name) for name in names) + "'"


def timing_ns(period, fraction):
    value = period * fraction
    return f"{value:g}ns"


def waveform_table(name, period, groups):
    lines = [f'  WaveformTable "{name}" {{', f"    Period '{period}ns';", "    Waveforms {"]
    lines.append(f"      _clocks {{ 01 {{ '0ns' D/U; }} }}")
    lines.append(f"      _clocks {{ P {{ '0ns' U; '{timing_ns(period, 0.5)}' D; }} }}")
    for item in groups["inputs"]:
        lines.append(f"      {item} {{ 01 {{ '{timing_ns(period, 0.125)}' D/U; }} }}")
    for item in groups["outputs"]:
        lines.append(f"      {item} {{ LHX {{ '0ns' X; '{timing_ns(period, 0.875)}' L/H/X; }} }}")
    lines += ["    }", "  }"]
    return lines


def write_stil(path, design, patterns, hold_pi, shift_pi):
    """Write the program. patterns is a list of dictionaries with the kind, the load strings of the chains,
    the number of captures (0 for the chain test), the input string of the captures, the expected unload
    strings and output string of every capture, and the masked count."""
    pi, po = design["pi"], design["po"]
    scan_in = [f"scan_in[{index}]" for index in range(len(design["chains"]))]
    scan_out = [f"scan_out[{index}]" for index in range(len(design["chains"]))]
    width = design["shifts"]
    lines = ["STIL 1.0;", ""]

    # declare the ports and groups
    lines.append("Signals {")
    for name in design["signals"]:
        lines.append(f"  {signal(name[0])} {name[1]};")
    lines += ["}", "", "SignalGroups {"]
    lines.append(f"  _clocks = {group(CLOCKS)};")
    lines.append(f"  _pi = {group(pi)};")
    lines.append(f"  _po = {group(po)};")
    lines.append(f"  _si = {group(scan_in)};")
    lines.append(f"  _so = {group(scan_out)};")
    lines += ["}", ""]

    # list the chains from scan_in to scan_out
    lines.append("ScanStructures {")
    for chain in design["chains"]:
        lines.append(f'  ScanChain "chain{chain["index"]}" {{')
        lines.append(f"    ScanLength {chain['shifts']};")
        lines.append(f'    ScanIn "{chain["scan_in"]}";')
        lines.append(f'    ScanOut "{chain["scan_out"]}";')
        lines.append("    ScanCells " + " ".join(f'"{cell}"' for cell in chain["cells"]) + ";")
        lines.append("  }")
    lines += ["}", ""]

    # time both periods
    groups = {"inputs": ["_pi", "scan_en", "_si"], "outputs": ["_po", "_so"]}
    lines.append("Timing {")
    lines += waveform_table("_shift_", SHIFT_PERIOD_NS, groups)
    lines += waveform_table("_capture_", CAPTURE_PERIOD_NS, groups)
    lines += ["}", ""]

    # define the load and unload, and the captures
    lines.append("Procedures {")
    lines.append('  "load_unload" {')
    lines.append('    W "_shift_";')
    lines.append(f"    C {{ _pi={shift_pi}; scan_en=1; _clocks=000; _so={'X' * len(scan_out)}; _po={'X' * len(po)}; }}")
    lines.append(f"    Shift {{ V {{ _si={'#' * len(scan_in)}; _so={'#' * len(scan_out)}; _clocks=PPP; }} }}")
    lines.append("  }")
    lines.append('  "capture" {')
    lines.append('    W "_capture_";')
    lines.append(f"    V {{ _pi={'#' * len(pi)}; _po={'#' * len(po)}; scan_en=0; _clocks=PPP; }}")
    lines.append("  }")
    lines.append('  "double_capture" {')
    lines.append('    W "_capture_";')
    lines.append(f"    V {{ _pi={'#' * len(pi)}; _po={'#' * len(po)}; scan_en=0; _clocks=PPP; }}")
    lines.append(f"    V {{ _po={'#' * len(po)}; _clocks=PPP; }}")
    lines.append("  }")
    lines += ["}", ""]

    lines.append('PatternBurst "_burst_" { PatList { "_pattern_"; } }')
    lines.append("")
    lines.append('PatternExec { PatternBurst "_burst_"; }')
    lines.append("")

    # write the patterns, each unload compared during the next load
    lines.append('Pattern "_pattern_" {')
    lines.append('  W "_shift_";')
    lines.append(f'  "precondition": V {{ _pi={hold_pi}; scan_en=0; _si={"0" * len(scan_in)}; _clocks=000; '
                 f'_so={"X" * len(scan_out)}; _po={"X" * len(po)}; }}')
    previous = ["X" * width] * len(scan_out)
    procedures = {1: "capture", 2: "double_capture"}
    for number, pattern in enumerate(patterns, 1):
        note = ""
        if pattern["kind"] == "chain":
            note = ", chain test"
        elif pattern["kind"] == "macro":
            note = f", macro {pattern['macro']} step {pattern['step']} of {pattern['steps']} {pattern['role']}"
        lines.append(f"  Ann {{* pattern {number}, masked bits {pattern['masked']}{note} *}}")
        lines.append(f'  "pattern {number}": Call "load_unload" {{')
        for name, load in zip(scan_in, pattern["load"]):
            lines.append(f'    "{name}"={load};')
        for name, unload in zip(scan_out, previous):
            lines.append(f'    "{name}"={unload};')
        lines.append("  }")
        if pattern["captures"]:
            lines.append(f'  Call "{procedures[pattern["captures"]]}" {{ "_pi"={pattern["pi"]}; '
                         f'"_po"={pattern["po"]}; }}')
        previous = pattern["unload"]
    lines.append('  Call "load_unload" {')
    for name in scan_in:
        lines.append(f'    "{name}"={"0" * width};')
    for name, unload in zip(scan_out, previous):
        lines.append(f'    "{name}"={unload};')
    lines.append("  }")
    lines.append("}")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")
