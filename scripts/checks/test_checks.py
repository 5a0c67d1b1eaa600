#!/usr/bin/env python3
# Tests of the project's own checks

import copy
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
        design["components"][f"lb{index}/sram"][2] -= 50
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


CASES = [
    ("good placement", None, None),
    ("unstitched chains are skipped", unstitched, None),
    ("half the logic", drop_logic, "utilization"),
    ("cell in a macro halo", cell_in_halo, "keepouts"),
    ("halo setting missing", no_halo_setting, "keepouts"),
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
]


def run_check(folder, design, pending=""):
    write_def(design, folder / "placed.def")
    write_settings(design, folder / "config.mk")
    write_signoff(design, folder / "signoff.toml")
    (folder / "pending").write_text(pending)
    command = [sys.executable, str(HERE / "check_floorplan.py"), str(folder / "placed.def"),
               "--settings", str(folder / "config.mk"), "--signoff", str(folder / "signoff.toml"),
               "--pending", str(folder / "pending")]
    return subprocess.run(command, capture_output=True, text=True)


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
        for title, fault, wanted_code, wanted_word in (
                ("listed utilization miss is open", drop_logic, 0, "OPEN utilization"),
                ("stale pending row fails", None, 1, "FAIL utilization")):
            design = copy.deepcopy(base)
            if fault:
                fault(design)
            result = run_check(folder, design, "floorplan_utilization  trial core until RTL freeze\n")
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

    print(f"test_checks: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
