#!/usr/bin/env python3
# Tests of the project's own checks

import copy
import json
import os
import subprocess
import sys
import tempfile
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))
import check_floorplan  # noqa: E402

UNITS = 1000
DIE = (0.0, 0.0, 2140.0, 1440.0)
CORE = (20.0, 20.0, 2120.0, 20.0 + 370 * 3.78)
HALO = 40.0
FILLER_CELL = "sg13g2_buf_16"
SCAN_CELL = "sg13g2_sdfrbpq_1"
LOCKUP_CELL = "sg13g2_dllrq_1"


def um(value):
    return round(value * UNITS)


# Placement model

def macro_sizes():
    _, _, masters = check_floorplan.read_lefs(check_floorplan.default_lefs())
    return {kind: masters[name]["size"] for kind, name in check_floorplan.MACROS.items()}, masters


def good_design():
    sizes, masters = macro_sizes()
    design = {"components": {}, "pins": [], "chains": [], "special": {}, "settings": {}, "sources": {}}
    place = design["components"]

    # Place the macro rows
    middle = (CORE[1] + CORE[3]) / 2
    lb_width, lb_height = sizes["lb"]
    for index in range(4):
        place[f"lb{index}/sram"] = [check_floorplan.MACROS["lb"], CORE[0] + HALO + index * (lb_width + 100), CORE[3] - lb_height, "N"]
    drb_width, drb_height = sizes["drb"]
    vb_width, _ = sizes["vb"]
    for upper, lower, x in (("drb0", "drb2", CORE[0] + HALO), ("drb1", "drb3", CORE[0] + HALO + drb_width + 100)):
        place[f"{upper}/sram"] = [check_floorplan.MACROS["drb"], x, middle + 2, "FS"]
        place[f"{lower}/sram"] = [check_floorplan.MACROS["drb"], x, middle - 2 - drb_height, "N"]
    vb_x = CORE[0] + HALO + 2 * drb_width + 400
    place["vb0/sram"] = [check_floorplan.MACROS["vb"], vb_x, middle + 2, "FS"]
    place["vb1/sram"] = [check_floorplan.MACROS["vb"], vb_x, middle - 2 - drb_height, "N"]
    cb_width, _ = sizes["cb"]
    for index in range(2):
        place[f"cb{index}/sram"] = [check_floorplan.MACROS["cb"], CORE[0] + 420 + index * (cb_width + 100), CORE[1], "FS"]

    # Fill band A and band B with enough logic for a 56% projection
    macro_area = sum(masters[part[0]]["size"][0] * masters[part[0]]["size"][1] for part in place.values())
    core_area = (CORE[2] - CORE[0]) * (CORE[3] - CORE[1])
    width, height = masters[FILLER_CELL]["size"]
    needed = round((0.56 * core_area - macro_area) / check_floorplan.GROWTH_TO_ROUTED / (width * height))
    band_a = (middle + 2 + drb_height + HALO + 1, CORE[3] - lb_height - HALO - height - 1)
    band_b = (CORE[1] + sizes["cb"][1] + HALO + 1, middle - 2 - drb_height - HALO - height - 1)
    slots = [(x, y) for low, high in (band_a, band_b) for y in frange(low, high, height) for x in frange(CORE[0], CORE[2] - width, width)]
    for index in range(needed - 40):
        x, y = slots[index]
        place[f"logic_{index}"] = [FILLER_CELL, x, y, "N"]

    # Stitch eight chains of four flops, with a lockup latch in chain 0 and a buffer before scan_out[1]
    free = slots[needed:]
    design["chains"] = []
    for chain in range(8):
        elements = []
        for position in range(4):
            elements.append(f"core/state_{chain}_{position}")
            if chain == 0 and position == 1:
                elements.append("core/lockup_0")
        if chain == 1:
            elements.append("core/scan_out_buffer_1")
        for name in elements:
            x, y = free.pop()
            master = LOCKUP_CELL if "lockup" in name else "sg13g2_buf_1" if "buffer" in name else SCAN_CELL
            place[name] = [master, x, y, "N"]
        design["chains"].append(elements)

    # Place a spare scan flop outside the chains
    x, y = free.pop()
    place["spare_0_8"] = [SCAN_CELL, x, y, "N"]

    # Place the signal pins on their edges
    names = ([f"pix_tdata[{bit}]" for bit in range(8)] + ["pix_tvalid", "pix_tuser", "pix_tlast", "pix_tready"],
             [f"dot_tdata[{bit}]" for bit in range(64)] + ["dot_tvalid", "dot_tlast", "dot_tready"],
             ["clk", "rst_n", "pclk", "presetn", "tck", "trst_n", "test_mode", "scan_en", "tap_tms", "tap_tdi", "tap_tdo", "tap_tdo_en",
              "apb_psel", "apb_penable", "apb_pwrite", "apb_pready", "apb_pslverr"]
             + [f"apb_paddr[{bit}]" for bit in range(12)] + [f"apb_pwdata[{bit}]" for bit in range(32)]
             + [f"apb_prdata[{bit}]" for bit in range(32)] + [f"scan_in[{bit}]" for bit in range(8)] + [f"scan_out[{bit}]" for bit in range(8)])
    for index, name in enumerate(names[0]):
        design["pins"].append([name, "SIGNAL", "Metal3", DIE[0], 900 + 5 * index])
    for index, name in enumerate(names[1]):
        design["pins"].append([name, "SIGNAL", "Metal3", DIE[2], 200 + 5 * index])
    for index, name in enumerate(names[2]):
        design["pins"].append([name, "SIGNAL", "Metal2", 40 + 2 * index, DIE[1]])

    # Place four taps per rail on the north and south edges
    for rail, offset in (("VDD", 0.0), ("VSS", 60.0)):
        design["sources"][rail] = []
        for index in range(4):
            x = 260 + 520 * index + offset
            for y, inside in ((DIE[3], DIE[3] - 0.5), (DIE[1], DIE[1] + 0.5)):
                design["pins"].append([rail, "POWER" if rail == "VDD" else "GROUND", "TopMetal1", x, y])
                design["sources"][rail].append(["TopMetal1", x, inside])
        design["special"][rail] = ["Metal1", "Metal5", "TopMetal1"]

    design["settings"] = {"MACRO_HALO_X": f"{HALO:g}", "MACRO_HALO_Y": f"{HALO:g}", "MAX_ROUTING_LAYER": "TopMetal1"}
    return design


def frange(low, high, step):
    value = low
    while value <= high:
        yield value
        value += step


PINS_OF = {SCAN_CELL: ("SCD", "Q"), LOCKUP_CELL: ("D", "Q"), "sg13g2_buf_1": ("A", "X")}


def chain_nets(design):
    nets = {}
    for index, elements in enumerate(design["chains"]):
        driver = ("PIN", f"scan_in[{index}]")
        for name in elements:
            into, out = PINS_OF[design["components"][name][0]]
            nets[f"scan_{index}_{len(nets)}"] = [driver, (name, into)]
            driver = (name, out)
        nets[f"scan_{index}_{len(nets)}"] = [driver, ("PIN", f"scan_out[{index}]")]
    return nets


# Writers

def write_def(design, path):
    lines = ["VERSION 5.8 ;", "DIVIDERCHAR \"/\" ;", "BUSBITCHARS \"[]\" ;", "DESIGN porlock ;", f"UNITS DISTANCE MICRONS {UNITS} ;",
             f"DIEAREA ( {um(DIE[0])} {um(DIE[1])} ) ( {um(DIE[2])} {um(DIE[3])} ) ;"]
    for index in range(370):
        lines.append(f"ROW ROW_{index} CoreSite {um(CORE[0])} {um(CORE[1] + index * 3.78)} {'N' if index % 2 == 0 else 'FS'} DO 4375 BY 1 STEP 480 0 ;")
    lines.append(f"COMPONENTS {len(design['components'])} ;")
    for name, (master, x, y, orient) in design["components"].items():
        kind = "FIXED" if master.startswith("RM_") else "PLACED"
        lines.append(f"- {name} {master} + {kind} ( {um(x)} {um(y)} ) {orient} ;")
    lines.append("END COMPONENTS")
    lines.append(f"PINS {len(design['pins'])} ;")
    for index, (name, use, layer, x, y) in enumerate(design["pins"]):
        label = name if use == "SIGNAL" else f"{name}.{index}"
        lines.append(f"- {label} + NET {name} + DIRECTION INOUT + USE {use}")
        lines.append(f"  + PORT + LAYER {layer} ( -900 -900 ) ( 900 900 ) + FIXED ( {um(x)} {um(y)} ) N ;")
    lines.append("END PINS")
    lines.append(f"SPECIALNETS {len(design['special'])} ;")
    for name, layers in design["special"].items():
        routes = " NEW ".join(f"{layer} 2000 + SHAPE STRIPE ( {um(100)} {um(CORE[1])} ) ( {um(100)} {um(CORE[3])} )" for layer in layers)
        lines.append(f"- {name} ( * {name} ) + USE {'POWER' if name == 'VDD' else 'GROUND'}\n  + ROUTED {routes} ;")
    lines.append("END SPECIALNETS")
    nets = chain_nets(design)
    lines.append(f"NETS {len(nets)} ;")
    for name, links in nets.items():
        lines.append(f"- {name} " + " ".join(f"( {inst} {pin} )" for inst, pin in links) + " ;")
    lines.append("END NETS")
    lines.append("END DESIGN")
    path.write_text("\n".join(lines) + "\n")


def write_settings(design, path):
    path.write_text("".join(f"export {name} = {value}\n" for name, value in design["settings"].items()))


def write_signoff(design, path):
    lines = ["[power]"]
    for rail, points in design["sources"].items():
        lines.append(f"sources.{rail} = [" + ", ".join(f'["{layer}", {x:g}, {y:g}]' for layer, x, y in points) + "]")
    path.write_text("\n".join(lines) + "\n")


# Faults planted in the good design

def drop_logic(design):
    for name in [name for name in design["components"] if name.startswith("logic_")][::2]:
        del design["components"][name]


def cell_in_halo(design):
    _, x, y, _ = design["components"]["lb0/sram"]
    design["components"]["logic_0"][1:3] = [x + 10, y - HALO / 2]


def cell_beside_halo(design):
    # Halo and cell edges meet on the site grid, where a sum in micrometres
    # can land a rounding step inside the halo (7.2 um beside vb0 here)
    design["settings"]["MACRO_HALO_X"] = "7.2"
    _, x, y, _ = design["components"]["vb0/sram"]
    design["components"]["edge_cell"] = ["sg13g2_and2_2", round(x - 7.2 - 2.88, 3), y + 20, "N"]


def no_halo_setting(design):
    del design["settings"]["MACRO_HALO_Y"]


def pixel_pin_east(design):
    pin = next(pin for pin in design["pins"] if pin[0] == "pix_tvalid")
    pin[3] = DIE[2]


def drb0_unmirrored(design):
    design["components"]["drb0/sram"][3] = "N"


def codebook_swapped(design):
    first, second = design["components"]["cb0/sram"], design["components"]["cb1/sram"]
    first[1], second[1] = second[1], first[1]


def line_buffers_lowered(design):
    for index in range(4):
        design["components"][f"lb{index}/sram"][2] -= 10
    floor = design["components"]["lb0/sram"][2] - HALO - 3.78
    for name in [name for name, part in design["components"].items() if name.startswith("logic_") and part[2] > floor]:
        del design["components"][name]


def north_tap_missing(design):
    design["pins"].remove(next(pin for pin in design["pins"] if pin[0] == "VDD" and pin[4] == DIE[3]))


def source_off_tap(design):
    design["sources"]["VSS"][0][1] += 30


def top_layer_raised(design):
    design["settings"]["MAX_ROUTING_LAYER"] = "TopMetal2"


def grid_on_top_metal_2(design):
    design["special"]["VDD"].append("TopMetal2")


def chains_unbalanced(design):
    design["chains"][3].append(design["chains"][2].pop())


def chain_missing(design):
    design["chains"][7] = []


def unstitched(design):
    design["chains"] = []


def spare_flop_renamed(design):
    design["components"]["u_core.extra"] = design["components"].pop("spare_0_8")


CASES = [
    ("good placement", None, None),
    ("unstitched chains are skipped", unstitched, None),
    ("half the logic", drop_logic, "utilization"),
    ("cell in a macro halo", cell_in_halo, "keepouts"),
    ("halo setting missing", no_halo_setting, "keepouts"),
    ("cell abutting a macro halo", cell_beside_halo, None),
    ("pix_tvalid on the east edge", pixel_pin_east, "pin_sides"),
    ("drb0 not mirrored", drb0_unmirrored, "macro_rows"),
    ("cb0 east of cb1", codebook_swapped, "macro_rows"),
    ("line buffers below the north edge", line_buffers_lowered, "macro_rows"),
    ("a north VDD tap missing", north_tap_missing, "supply_taps"),
    ("power source off its tap", source_off_tap, "supply_taps"),
    ("MAX_ROUTING_LAYER above TopMetal1", top_layer_raised, "routing_layers"),
    ("TopMetal2 in the grid", grid_on_top_metal_2, "routing_layers"),
    ("chains of 3 and 5 flops", chains_unbalanced, "scan_chains"),
    ("seven chains", chain_missing, "scan_chains"),
    ("a flop outside the chains that is no spare", spare_flop_renamed, "scan_chains"),
]


def run_check(folder, design, pending="", extra=()):
    write_def(design, folder / "placed.def")
    write_settings(design, folder / "config.mk")
    write_signoff(design, folder / "signoff.toml")
    (folder / "pending").write_text(pending)
    command = [sys.executable, str(HERE / "check_floorplan.py"), str(folder / "placed.def"),
               "--settings", str(folder / "config.mk"), "--signoff", str(folder / "signoff.toml"),
               "--pending", str(folder / "pending"), *extra]
    return subprocess.run(command, capture_output=True, text=True)


# Routed model

ROUTED_CORE = (10.08, 11.34, 10.08 + 800 * 0.48, 11.34 + 80 * 3.78)
SMALL_MACRO = "RM_IHPSG13_1P_256x32_c2_bm_bist"
HOLD_CELL = "sg13g2_dlygate4sd3_1"
FIRST_STAGE = "u_control.u_commit_sync.first_stage"


def clock_of(chain, position):
    if chain == 0:
        return ("tck", "tck_inverted", "clk_tree", "clk_tree")[position]
    if chain == 1:
        return "clk_gated"
    if chain == 7 and position >= 2:
        return "pclk_tree"
    return "clk_tree"


def routed_design():
    design = {"components": {}, "clock_pins": [], "chains": []}
    place = design["components"]
    _, _, masters = check_floorplan.read_lefs(check_floorplan.default_lefs())
    slots = ((ROUTED_CORE[0] + 20 * (index % 18), ROUTED_CORE[1] + 130 + 3.78 * (index // 18)) for index in range(10000))

    def add(name, master):
        x, y = next(slots)
        place[name] = [master, x, y, "N"]

    place["vb0.g_256x32.u_macro"] = [SMALL_MACRO, ROUTED_CORE[0], ROUTED_CORE[1], "N"]

    # Buffer and gate clk, invert tck once for its falling-edge flop and pclk twice
    for name, master, links in (
            ("clkbuf_0_clk", "sg13g2_buf_8", [("clk", "A", "clk"), ("clk_tree", "X", None)]),
            ("vb0.u_macro_gate.u_cell", "sg13g2_slgcp_1", [("clk_tree", "CLK", None), ("clk_gated", "GCLK", None)]),
            ("clkbuf_0_tck", "sg13g2_inv_2", [("tck", "A", "tck"), ("tck_inverted", "Y", None)]),
            ("clkbuf_0_pclk", "sg13g2_inv_2", [("pclk", "A", "pclk"), ("pclk_inverted", "Y", None)]),
            ("clkbuf_1_pclk", "sg13g2_inv_2", [("pclk_inverted", "A", None), ("pclk_tree", "Y", None)])):
        add(name, master)
        for net, pin, port in links:
            design["clock_pins"].append((net, name, pin))
            if port:
                design["clock_pins"].append((net, "PIN", port))

    # Stitch eight chains of four flops, with lockup latches where the clock or its edge changes
    for chain in range(8):
        elements = []
        for position in range(4):
            flop = FIRST_STAGE if (chain, position) == (3, 2) else f"u_core.state_{chain}_{position}"
            add(flop, SCAN_CELL)
            design["clock_pins"].append((clock_of(chain, position), flop, "CLK"))
            launching = clock_of(chain, position - 1) if position else None
            if launching and launching != clock_of(chain, position):
                latch = f"scan_lockup_{chain}_{position}"
                add(latch, LOCKUP_CELL)
                design["clock_pins"].append((launching, latch, "GATE_N"))
                elements.append(latch)
            elements.append(flop)
        if chain == 1:
            add("output_scan_out_1", "sg13g2_buf_1")
            elements.append("output_scan_out_1")
        design["chains"].append(elements)

    # Buffer scan_en to the scan flops, eight a buffer
    flops = [name for elements in design["chains"] for name in elements if place[name][0] == SCAN_CELL]
    groups = [flops[start:start + 8] for start in range(0, len(flops), 8)]
    for index in range(len(groups)):
        add(f"scan_en_buffer_{index}", "sg13g2_buf_4")
    design["scan_enable"] = {"groups": groups, "tree": True, "summary": (
        f"scan_en: {len(flops)} scan flops, 1 macro pins timed in capture at the slow corner\n"
        f"scan_en: worst arrival at a scan flop 8.482 ns (3.476 ns from the port), slack 12.256 ns, at {flops[-1]}/SCE\n"
        f"scan_en: worst slack 4.599 ns, arrival 6.179 ns, at {flops[0]}/SCE\n")}

    # Add a spare scan flop, which scan_en does not reach
    add("spare_0_8", SCAN_CELL)

    # Add hold buffers, and fill and decap that must not count
    for index in range(20):
        add(f"hold{index + 1}", HOLD_CELL)
    for index in range(400):
        add(f"FILLER_{index}", "sg13g2_fill_8" if index % 2 else "sg13g2_decap_8")

    # Fill the rest of the core with logic for 56%
    core_area = (ROUTED_CORE[2] - ROUTED_CORE[0]) * (ROUTED_CORE[3] - ROUTED_CORE[1])
    used = sum(masters[part[0]]["size"][0] * masters[part[0]]["size"][1] for part in place.values() if "SPACER" not in masters[part[0]]["class"])
    width, height = masters[FILLER_CELL]["size"]
    for index in range(round((0.56 * core_area - used) / (width * height))):
        add(f"logic_{index}", FILLER_CELL)

    design["summary"] = {
        "stage": "eco",
        "standard cells": "40978",
        "utilization": "57.8 %",
        "setup WNS, slow": "0.325 ns",
        "hold WNS, fast": "0.072 ns",
        "hold buffers": "1557 um2, 0.2 % of cells",
        "clk registers, slow": "mean 1.924, 1.857 to 2.038 ns",
        "pclk registers, slow": "mean 0.717, 0.707 to 0.729 ns",
        "tck registers, slow": "mean 0.834, 0.827 to 0.837 ns",
        "clk registers, fast": "mean 0.840, 0.801 to 0.917 ns",
        "pclk registers, fast": "mean 0.324, 0.320 to 0.327 ns",
        "tck registers, fast": "mean 0.361, 0.357 to 0.372 ns",
        "macro lead, slow": "0.731 to 0.897 ns",
        "macro lead, fast": "0.312 to 0.391 ns",
        "router violations": "0",
    }
    design["mbist"] = {"cycles": 13343, "verdict": "PASS", "netlist": "porlock.v"}
    return design


def write_routed_def(design, path):
    core = ROUTED_CORE
    lines = ["VERSION 5.8 ;", "DIVIDERCHAR \"/\" ;", "BUSBITCHARS \"[]\" ;", "DESIGN porlock ;", f"UNITS DISTANCE MICRONS {UNITS} ;",
             f"DIEAREA ( 0 0 ) ( {um(core[2] + core[0])} {um(core[3] + core[1])} ) ;"]
    for index in range(80):
        lines.append(f"ROW ROW_{index} CoreSite {um(core[0])} {um(core[1] + index * 3.78)} {'FS' if index % 2 == 0 else 'N'} DO 800 BY 1 STEP 480 0 ;")
    lines.append(f"COMPONENTS {len(design['components'])} ;")
    for name, (master, x, y, orient) in design["components"].items():
        lines.append(f"- {name} {master} + {'FIXED' if master.startswith('RM_') else 'PLACED'} ( {um(x)} {um(y)} ) {orient} ;")
    lines.append("END COMPONENTS")

    ports = ["clk", "pclk", "tck", "scan_en"] + [f"scan_in[{bit}]" for bit in range(8)] + [f"scan_out[{bit}]" for bit in range(8)]
    lines.append(f"PINS {len(ports)} ;")
    for index, name in enumerate(ports):
        lines.append(f"- {name} + NET {name} + DIRECTION {'OUTPUT' if 'out' in name else 'INPUT'} + USE SIGNAL")
        lines.append(f"  + PORT + LAYER Metal2 ( -100 0 ) ( 100 200 ) + PLACED ( {um(20 + 4 * index)} 0 ) N ;")
    lines.append("END PINS")

    nets = chain_nets(design)
    for net, inst, pin in design["clock_pins"]:
        nets.setdefault(net, []).append((inst, pin))
    enable = design["scan_enable"]
    if enable["tree"]:
        nets["scan_en"] = [("PIN", "scan_en")] + [(f"scan_en_buffer_{index}", "A") for index in range(len(enable["groups"]))]
        for index, group in enumerate(enable["groups"]):
            nets[f"scan_en_{index}"] = [(f"scan_en_buffer_{index}", "X")] + [(flop, "SCE") for flop in group]
    else:
        nets["scan_en"] = [("PIN", "scan_en")] + [(flop, "SCE") for group in enable["groups"] for flop in group]
    lines.append(f"NETS {len(nets)} ;")
    for name, links in nets.items():
        lines.append(f"- {name} " + " ".join(f"( {inst} {pin} )" for inst, pin in links) + " + USE SIGNAL ;")
    lines.append("END NETS")
    lines.append("END DESIGN")
    path.write_text("\n".join(lines) + "\n")


def write_summary(design, path):
    path.write_text("".join(f"{key:<22} {value}\n" for key, value in design["summary"].items()))


def write_mbist_log(design, folder):
    run = design["mbist"]
    folder.mkdir(parents=True, exist_ok=True)
    if run is None:
        return
    (folder / "files.f").write_text(f"/opt/pdk/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v\n"
                                    f"{folder.parent / run['netlist']}\ntests/netlist/porlock_mbist_tb.sv\n")
    status = f"c000{run['cycles']:04x}" if run["cycles"] < 65536 else "c000ffff"
    clock = f" with clk at {run['clk']:.3f} ns" if run.get("clk") else ""
    (folder / "sim.log").write_text(
        f"       0.0 ns  MBIST on the netlist{clock}, expecting a pass with an empty fail map\n"
        "    5481.1 ns  MBIST_START updated with 1\n"
        f"  118651.1 ns  MBIST_STATUS {status} after 57 polls, about {run['cycles'] + 22} clk cycles after the start\n"
        f"  118651.1 ns  done 1, pass 1, refused 0, running 0, fail map 000 (none), {run['cycles']} cycles\n"
        f"MBIST {run['verdict']}: fail map 000 (none), {run['cycles']} cycles\n")


# Faults planted in the good routed design

def too_much_logic(design):
    for index in range(160):
        x, y = ROUTED_CORE[0] + 12.0 * (index % 30), ROUTED_CORE[3] - 3.78 * (1 + index // 30)
        design["components"][f"extra_logic_{index}"] = [FILLER_CELL, x, y, "N"]


def hold_share_of_nine(design):
    masters = check_floorplan.read_lefs(check_floorplan.default_lefs())[2]
    parts = design["components"]
    area = {name: masters[part[0]]["size"][0] * masters[part[0]]["size"][1] for name, part in parts.items()
            if masters[part[0]]["class"] == "CORE"}
    cells = sum(area.values())
    hold = sum(value for name, value in area.items() if name.startswith("hold"))
    for index, name in enumerate([name for name in parts if name.startswith("logic_")]):
        if hold >= 0.09 * cells:
            break
        parts[f"hold{100 + index}"] = parts.pop(name)
        hold += area[name]


def pclk_without_lockup(design):
    design["chains"][7].remove("scan_lockup_7_2")


def falling_edge_without_lockup(design):
    design["chains"][0].remove("scan_lockup_0_1")


def rising_after_falling_without_lockup(design):
    design["chains"][0].remove("scan_lockup_0_2")


def chain_ends_on_first_stage(design):
    chain = design["chains"][3]
    chain[2], chain[3] = chain[3], chain[2]


def lockup_after_first_stage(design):
    old, new = "u_core.state_7_1", "u_control.u_reset_sync.first_stage"
    design["components"][new] = design["components"].pop(old)
    design["clock_pins"] = [(net, new if inst == old else inst, pin) for net, inst, pin in design["clock_pins"]]
    design["chains"][7] = [new if name == old else name for name in design["chains"][7]]


def chains_of_three_and_five(design):
    design["chains"][5].append(design["chains"][4].pop())


def macro_lead_short(design):
    design["summary"]["macro lead, slow"] = "0.300 to 0.800 ns"


def summary_without_tck(design):
    del design["summary"]["tck registers, slow"]
    del design["summary"]["tck registers, fast"]


def summary_of_cts(design):
    design["summary"]["stage"] = "cts"


def mbist_too_long(design):
    design["mbist"]["cycles"] = 45000


def mbist_missing(design):
    design["mbist"] = None


def mbist_on_placed_netlist(design):
    design["mbist"]["netlist"] = "place/porlock.v"


def scan_enable_without_tree(design):
    design["scan_enable"]["tree"] = False


def spare_flop_renamed_routed(design):
    design["components"]["u_core.extra"] = design["components"].pop("spare_0_8")


def spare_flop_joined_without_enable(design):
    chain = design["chains"][2]
    chain.insert(1, "spare_0_8")
    net = next(net for net, inst, pin in design["clock_pins"] if inst == chain[0])
    design["clock_pins"].append((net, "spare_0_8", "CLK"))


def spare_flop_joined_with_enable(design):
    spare_flop_joined_without_enable(design)
    groups = design["scan_enable"]["groups"]
    master, x, y, orient = design["components"]["spare_0_8"]
    design["components"][f"scan_en_buffer_{len(groups)}"] = ["sg13g2_buf_4", x + 10, y, orient]
    groups.append(["spare_0_8"])


def scan_enable_late(design):
    design["scan_enable"]["summary"] = design["scan_enable"]["summary"].replace("worst slack 4.599", "worst slack -0.212")


def scan_enable_untimed(design):
    design["scan_enable"]["summary"] = None


ROUTED_CASES = [
    ("good routed design", None, set()),
    ("logic for 62%", too_much_logic, {"utilization"}),
    ("hold buffers at 9% of the cell area", hold_share_of_nine, {"hold_buffers"}),
    ("clk to pclk without a lockup latch", pclk_without_lockup, {"scan_chains"}),
    ("tck rising to tck falling without a lockup latch", falling_edge_without_lockup, {"scan_chains"}),
    ("tck falling to clk rising without a lockup latch", rising_after_falling_without_lockup, {"scan_chains"}),
    ("chain 3 ends on a first stage", chain_ends_on_first_stage, {"scan_chains"}),
    ("lockup latch after a first stage", lockup_after_first_stage, {"scan_chains"}),
    ("routed chains of 3 and 5 flops", chains_of_three_and_five, {"scan_chains"}),
    ("scan_en wired to every scan flop without buffers", scan_enable_without_tree, {"scan_enable"}),
    ("a scan flop without scan_en that is no spare", spare_flop_renamed_routed, {"scan_enable"}),
    ("a spare flop joined to a chain without scan_en", spare_flop_joined_without_enable, {"scan_enable"}),
    ("a spare flop joined to a chain with scan_en", spare_flop_joined_with_enable, set()),
    ("scan_en late in capture", scan_enable_late, {"scan_enable"}),
    ("scan_en capture timing not written", scan_enable_untimed, {"scan_enable"}),
    ("macro lead of 0.3 ns", macro_lead_short, {"clock_tree"}),
    ("summary without the tck arrivals", summary_without_tck, {"clock_tree"}),
    ("summary of the clock tree stage", summary_of_cts, {"clock_tree"}),
    ("MBIST of 45,000 cycles", mbist_too_long, {"mbist_cycles"}),
    ("MBIST log missing", mbist_missing, {"mbist_cycles"}),
    ("MBIST run on the placed netlist", mbist_on_placed_netlist, {"mbist_cycles"}),
]


def run_targets(folder, design, pending="", clk_period=None):
    folder.mkdir(parents=True, exist_ok=True)
    for old in folder.rglob("*"):
        if old.is_file():
            old.unlink()
    (folder / "place").mkdir(exist_ok=True)
    (folder / "porlock.v").write_text("module porlock;\nendmodule\n")
    (folder / "place" / "porlock.v").write_text("module porlock;\nendmodule\n")
    write_routed_def(design, folder / "porlock.def")
    write_summary(design, folder / "summary.txt")
    if design["scan_enable"]["summary"] is not None:
        (folder / "scan_enable.txt").write_text(design["scan_enable"]["summary"])
    write_mbist_log(design, folder / "mbist")
    (folder / "pending").write_text(pending)
    command = [sys.executable, str(HERE / "check_targets.py"), str(folder / "porlock.def"),
               "--mbist-log", str(folder / "mbist" / "sim.log"), "--pending", str(folder / "pending")]
    if clk_period is not None:
        command += ["--clk-period", str(clk_period)]
    return subprocess.run(command, capture_output=True, text=True)


# MBIST of a grade at its own clk period
GRADE_MBIST_CASES = [
    ("grade MBIST at 7.407 ns", 7.407, None),
    ("grade MBIST at 8.51 ns", 8.51, "not 7.407 ns"),
    ("grade MBIST log without its clk period", None, "FAIL mbist_cycles: cannot run"),
]


# Hand-off constraints of a grade
CHECK_SDC = HERE.parent / "handoff" / "check_sdc.py"
GRADE_LIMITS = HERE.parent.parent / "signoff" / "porlock_135.limits.toml"
RELEASE_LIMITS = HERE.parent.parent / "signoff" / "porlock.limits.toml"
GRADE_SDC = """current_design porlock
create_clock -name clk -period 7.4070 [get_ports {clk}]
create_clock -name pclk -period 20.0000 [get_ports {pclk}]
create_clock -name tck -period 50.0000 [get_ports {tck}]
set_clock_uncertainty -setup 0.2220 [get_clocks {clk}]
set_clock_uncertainty -setup 0.6000 [get_clocks {pclk}]
set_clock_uncertainty -setup 1.5000 [get_clocks {tck}]
set_clock_uncertainty -hold 0.0500 [get_clocks {clk pclk tck}]
set_max_delay -ignore_clock_latency -from [get_ports {rst_n}] 7.4070
"""
SDC_CASES = [
    ("grade SDC against its limits", GRADE_SDC, GRADE_LIMITS, 0),
    ("grade SDC against the limits of release 1.2", GRADE_SDC, RELEASE_LIMITS, 1),
    ("grade SDC with the period from the environment",
     GRADE_SDC.replace("-period 7.4070", "-period $::env(CLK_PERIOD_NS)"), GRADE_LIMITS, 1),
    ("grade SDC with a maximum delay of 8.51 ns", GRADE_SDC.replace("] 7.4070", "] 8.5100"), GRADE_LIMITS, 1),
    ("grade SDC without pclk", GRADE_SDC.replace("create_clock -name pclk -period 20.0000 [get_ports {pclk}]\n", ""),
     GRADE_LIMITS, 1),
]


# Chain description on the routed model

DESCRIPTION = HERE.parent / "handoff" / "chain_description.py"
DOMAIN_OF = {"clk_tree": "clk", "clk_gated": "clk", "pclk_tree": "pclk", "tck": "tck", "tck_inverted": "tck falling"}


def write_chain_list(design, path, dropped=None):
    lines = []
    for index, elements in enumerate(design["chains"]):
        flops = [name for name in elements if design["components"][name][0] == SCAN_CELL and name != dropped]
        latches = [name for name in elements if design["components"][name][0] == LOCKUP_CELL]
        domains = []
        for position in range(4):
            domain = DOMAIN_OF[clock_of(index, position)]
            if domain not in domains:
                domains.append(domain)
        lines.append(f"chain {index}: scan_in[{index}] -> scan_out[{index}], {len(flops)} flops, "
                     f"{len(latches)} lockup latches, clocks {', '.join(domains)}")
        lines += [f"  {name}" for name in flops]
    path.write_text("\n".join(lines) + "\n")


def run_description(folder, design, chain_list):
    write_routed_def(design, folder / "porlock.def")
    command = [sys.executable, str(DESCRIPTION), "--chains", str(chain_list), "--def", str(folder / "porlock.def"),
               "--out", str(folder / "handoff")]

    # Read the constraints with the clk of release 1.2, as the hand-off does
    environment = dict(os.environ, CLK_PERIOD_NS="8.51", CLK_UNCERTAINTY_NS="0.255")
    return subprocess.run(command, capture_output=True, text=True, env=environment)


RELEASE_DESIGN = HERE.parent / "flow" / "release_design.py"
POWER_SOURCES = HERE.parent / "flow" / "power_sources.py"

# Each case changes a tree of releases 1.1, 1.2 and 2.0 with two files
RELEASE_DESIGN_CASES = (
    ("release 2.0 tree with whole files", {}, None),
    ("file of 1.2 that differs from 1.1 without a 2.0 copy", {"drop": "porlock_top.sv"},
     "porlock_top.sv differs between releases 1.1 and 1.2"),
    ("2.0 file missing from the source list", {"extra": "porlock_gate.sv"}, "porlock_gate.sv in"),
    ("listed file in neither folder", {"list": "porlock_absent.sv"}, "porlock_absent.sv is in neither"),
)


def run_release_design(tree, setup):
    for folder in ("rtl", "rtl2", "patched", "doc", "constraints", "flow"):
        (tree / folder).mkdir(parents=True, exist_ok=True)
    (tree / "rtl" / "porlock_sync.sv").write_text("module porlock_sync; endmodule\n")
    (tree / "rtl" / "porlock_top.sv").write_text("module porlock_top; endmodule\n")
    (tree / "patched" / "porlock_sync.sv").write_text("module porlock_sync; endmodule\n")
    (tree / "patched" / "porlock_top.sv").write_text("module porlock_top; wire vote; endmodule\n")
    if setup.get("drop") != "porlock_top.sv":
        (tree / "rtl2" / "porlock_top.sv").write_text("module porlock_top; wire vote, gate; endmodule\n")
    if setup.get("extra"):
        (tree / "rtl2" / setup["extra"]).write_text("module porlock_gate; endmodule\n")
    names = ["porlock_sync.sv", "porlock_top.sv"] + ([setup["list"]] if setup.get("list") else [])
    (tree / "rtl2" / "sources.txt").write_text("# order\n" + "\n".join(names) + "\n")
    (tree / "doc" / "specification.rst").write_text("Specification\n")
    (tree / "constraints" / "flow.sdc").write_text("# flow\n")
    design = {"top": "porlock_top", "files": ["patched/porlock_sync.sv", "patched/porlock_top.sv"], "inc": [],
              "flow": {"config": "flow/config.mk", "sdc": ["constraints/other.sdc"]}, "spec": "patched/spec.rst"}
    (tree / "patched" / "design.json").write_text(json.dumps(design))
    return subprocess.run([sys.executable, str(RELEASE_DESIGN), "patched/design.json", "--rtl", "rtl2",
                           "--sources", "rtl2/sources.txt", "--flow-sdc", "constraints/flow.sdc",
                           "--spec", "doc/specification.rst", "--out", "design.json", "--flow-out", "flow/design.json"],
                          cwd=tree, capture_output=True, text=True)


TAP_PINS = """VERSION 5.8 ;
UNITS DISTANCE MICRONS 1000 ;
PINS 2 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal1 ( -3500 -4000 ) ( 3500 4000 )
        + FIXED ( 288000 4000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER TopMetal1 ( -3500 -4000 ) ( 3500 4000 )
        + FIXED ( 249600 4000 ) N ;
END PINS
"""

POWER_SOURCE_CASES = (
    ("supply pins of a DEF", TAP_PINS, 'sources.VDD = [["TopMetal1", 288, 4]]'),
    ("DEF without a VSS pin", TAP_PINS.split("    - VSS")[0] + "END PINS\n", "no VSS pin"),
)


def main():
    passed, failed = 0, 0
    base = good_design()
    with tempfile.TemporaryDirectory() as folder:
        folder = Path(folder)
        for title, fault, expected in CASES:
            design = copy.deepcopy(base)
            if fault:
                fault(design)
            result = run_check(folder, design)
            failing = {line.split()[1].rstrip(":") for line in result.stdout.splitlines() if line.startswith("FAIL ")}
            if expected is None:
                good = result.returncode == 0 and not failing
                wanted = "passes"
            else:
                good = result.returncode == 1 and failing == {expected}
                wanted = f"fails {expected} alone"
            if good:
                passed += 1
                print(f"ok    {title}: {wanted}")
            else:
                failed += 1
                print(f"FAIL  {title}: expected it {wanted}, got exit {result.returncode} with {sorted(failing) or 'no failure'}")
                print("      " + result.stdout.replace("\n", "\n      ") + result.stderr)

        # A pending row turns its failure into an open item, and a stale row fails
        for title, fault, row, extra, wanted_code, wanted_word in (
                ("listed utilization miss is open", drop_logic, "floorplan_utilization", (), 0, "OPEN utilization"),
                ("stale pending row fails", None, "floorplan_utilization", (), 1, "FAIL utilization"),
                ("miss listed for its configuration is open", drop_logic, "floorplan_utilization_porlock-12",
                 ("--configuration", "porlock-12"), 0, "OPEN utilization"),
                ("miss listed for another configuration fails", drop_logic, "floorplan_utilization_porlock-12",
                 (), 1, "FAIL utilization")):
            design = copy.deepcopy(base)
            if fault:
                fault(design)
            result = run_check(folder, design, f"{row}  trial core until RTL freeze\n", extra)
            if result.returncode == wanted_code and wanted_word in result.stdout:
                passed += 1
                print(f"ok    {title}")
            else:
                failed += 1
                print(f"FAIL  {title}: exit {result.returncode}\n{result.stdout}{result.stderr}")

        # A missing DEF must fail, not pass
        missing = subprocess.run([sys.executable, str(HERE / "check_floorplan.py"), str(folder / "absent.def")], capture_output=True, text=True)
        if missing.returncode == 1 and "FAIL inputs" in missing.stdout:
            passed += 1
            print("ok    missing DEF: fails")
        else:
            failed += 1
            print(f"FAIL  missing DEF: exit {missing.returncode}\n{missing.stdout}{missing.stderr}")

        # Hold the routed model to the targets, then plant one fault at a time
        routed = routed_design()
        for title, fault, expected in ROUTED_CASES:
            design = copy.deepcopy(routed)
            if fault:
                fault(design)
            result = run_targets(folder / "routed", design)
            failing = {line.split()[1].rstrip(":") for line in result.stdout.splitlines() if line.startswith("FAIL ")}
            wanted = f"fails {', '.join(sorted(expected))} alone" if expected else "passes"
            if result.returncode == (1 if expected else 0) and failing == expected:
                passed += 1
                print(f"ok    {title}: {wanted}")
            else:
                failed += 1
                print(f"FAIL  {title}: expected it {wanted}, got exit {result.returncode} with {sorted(failing) or 'no failure'}")
                print("      " + result.stdout.replace("\n", "\n      ") + result.stderr)

        # A listed miss is open, but a check that cannot run fails even when listed
        for title, fault, pending, wanted_code, wanted_word in (
                ("listed routed utilization miss is open", too_much_logic, "targets_utilization  outline before RTL freeze\n", 0, "OPEN utilization"),
                ("listed MBIST item without a log fails", mbist_missing, "targets_mbist_cycles  not run\n", 1, "FAIL mbist_cycles: cannot run")):
            design = copy.deepcopy(routed)
            fault(design)
            result = run_targets(folder / "routed", design, pending)
            if result.returncode == wanted_code and wanted_word in result.stdout:
                passed += 1
                print(f"ok    {title}")
            else:
                failed += 1
                print(f"FAIL  {title}: exit {result.returncode}\n{result.stdout}{result.stderr}")

        # A missing routed DEF fails every item that reads it
        result = subprocess.run([sys.executable, str(HERE / "check_targets.py"), str(folder / "absent.def"),
                                 "--pending", str(folder / "routed" / "pending")], capture_output=True, text=True)
        failing = {line.split()[1].rstrip(":") for line in result.stdout.splitlines() if line.startswith("FAIL ")}
        if result.returncode == 1 and {"utilization", "hold_buffers", "scan_chains", "clock_tree"} <= failing:
            passed += 1
            print("ok    missing routed DEF: fails")
        else:
            failed += 1
            print(f"FAIL  missing routed DEF: exit {result.returncode}\n{result.stdout}{result.stderr}")

        # Describe the routed model's chains, then damage the list and the layout
        routed = routed_design()
        described = folder / "description"
        described.mkdir()
        write_chain_list(routed, described / "scan_chains.txt")
        write_chain_list(routed, described / "flop_removed.txt", dropped="u_core.state_5_2")
        without_lockup = copy.deepcopy(routed)
        pclk_without_lockup(without_lockup)
        for title, design, chain_list, wanted_code, wanted_word in (
                ("chain description of the routed model", routed, "scan_chains.txt", 0, "PASS"),
                ("chain list with a flop removed", routed, "flop_removed.txt", 1, "chain 5: the list and the layout part at bit 2"),
                ("layout without the clk to pclk lockup latch", without_lockup, "scan_chains.txt", 1,
                 "chain 7: no lockup latch from u_core.state_7_1 (clk rising) to u_core.state_7_2 (pclk rising)")):
            result = run_description(described, design, described / chain_list)
            written = (described / "handoff" / "porlock_chains.txt").exists()
            if result.returncode == wanted_code and wanted_word in result.stdout and written == (wanted_code == 0):
                passed += 1
                print(f"ok    {title}: {'passes' if wanted_code == 0 else 'fails'}")
            else:
                failed += 1
                print(f"FAIL  {title}: exit {result.returncode}\n{result.stdout}{result.stderr}")
            for old in (described / "handoff").glob("*"):
                old.unlink()

        # Hold a grade's MBIST log to the grade's clk period
        for title, clock, wanted in GRADE_MBIST_CASES:
            design = copy.deepcopy(routed)
            design["mbist"]["clk"] = clock
            result = run_targets(folder / "routed", design, clk_period=7.407)
            good = result.returncode == 0 if wanted is None else result.returncode == 1 and wanted in result.stdout
            if good:
                passed += 1
                print(f"ok    {title}: {'passes' if wanted is None else 'fails'}")
            else:
                failed += 1
                print(f"FAIL  {title}: exit {result.returncode}\n{result.stdout}{result.stderr}")

        # Hold hand-off constraints to the limits of their grade
        for title, text, limits, wanted_code in SDC_CASES:
            sdc = Path(folder) / "porlock_func.sdc"
            sdc.write_text(text)
            result = subprocess.run([sys.executable, str(CHECK_SDC), str(sdc), "--mode", "func", "--limits", str(limits)],
                                    capture_output=True, text=True)
            if result.returncode == wanted_code:
                passed += 1
                print(f"ok    {title}: {'passes' if wanted_code == 0 else 'fails'}")
            else:
                failed += 1
                print(f"FAIL  {title}: exit {result.returncode}\n{result.stdout}{result.stderr}")
        missing = subprocess.run([sys.executable, str(CHECK_SDC), str(Path(folder) / "absent.sdc"), "--mode", "func",
                                  "--limits", str(GRADE_LIMITS)], capture_output=True, text=True)
        if missing.returncode == 1:
            passed += 1
            print("ok    missing hand-off SDC: fails")
        else:
            failed += 1
            print(f"FAIL  missing hand-off SDC: exit {missing.returncode}\n{missing.stdout}{missing.stderr}")

        # Build release 2.0's file list from whole files only
        for title, setup, wanted in RELEASE_DESIGN_CASES:
            tree = Path(folder) / "release" / title.replace(" ", "_")
            result = run_release_design(tree, setup)
            good = result.returncode == 0 if wanted is None else result.returncode == 1 and wanted in result.stderr
            if good:
                passed += 1
                print(f"ok    {title}: {'passes' if wanted is None else 'fails'}")
            else:
                failed += 1
                print(f"FAIL  {title}: exit {result.returncode}\n{result.stdout}{result.stderr}")

        # Read the power sources from the supply pins of a DEF
        for title, text, wanted in POWER_SOURCE_CASES:
            def_file = Path(folder) / "taps.def"
            def_file.write_text(text)
            result = subprocess.run([sys.executable, str(POWER_SOURCES), str(def_file)], capture_output=True, text=True)
            good = result.returncode == 0 and wanted in result.stdout if wanted.startswith("sources") else \
                result.returncode == 1 and wanted in result.stderr
            if good:
                passed += 1
                print(f"ok    {title}: {'passes' if wanted.startswith('sources') else 'fails'}")
            else:
                failed += 1
                print(f"FAIL  {title}: exit {result.returncode}\n{result.stdout}{result.stderr}")

    print(f"test_checks: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
