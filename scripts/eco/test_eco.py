#!/usr/bin/env python3
# Tests of the ECO scripts on small layouts

import subprocess
import sys
import tempfile
from pathlib import Path

HERE = Path(__file__).resolve().parent

LAYOUT = """VERSION 5.8 ;
DESIGN porlock ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 4 ;
    - u_a sg13g2_inv_1 + PLACED ( 1000 1000 ) N ;
    - u_b sg13g2_inv_1 + PLACED ( 5000 1000 ) N ;
    - spare_0_0 sg13g2_inv_2 + FIXED ( 9000 1000 ) N ;
    - spare_0_tie_0 sg13g2_tielo + FIXED ( 12000 1000 ) N ;
END COMPONENTS
PINS 1 ;
    - in + NET in + DIRECTION INPUT + USE SIGNAL ;
END PINS
SPECIALNETS 1 ;
    - VDD + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 0 0 ) ( 20000 0 ) + USE POWER ;
END SPECIALNETS
NETS 4 ;
    - in ( PIN in ) ( u_a A ) + USE SIGNAL
      + ROUTED Metal2 ( 500 500 ) ( 1000 * ) Via1_0 ;
    - n1 ( u_a Y ) ( u_b A ) + USE SIGNAL
      + ROUTED Metal2 ( 1200 1200 ) ( 5000 * ) Via1_0
      NEW Metal3 ( 3000 1200 ) RECT ( -100 45 100 565 ) ;
    - n2 ( u_b Y ) + USE SIGNAL ;
    - spare_0_low_0 ( spare_0_tie_0 L_LO ) ( spare_0_0 A ) + USE SIGNAL
      + ROUTED Metal2 ( 9100 1100 ) ( 12000 * ) ;
END NETS
END DESIGN
"""


def run(*args):
    result = subprocess.run([sys.executable, *map(str, args)], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def expect(label, condition, output):
    print(f"test_eco: {label}: {'pass' if condition else 'FAIL'}")
    if not condition:
        print(output)
    return condition


def main():
    results = []
    with tempfile.TemporaryDirectory() as folder:
        folder = Path(folder)
        start = folder / "start.def"
        start.write_text(LAYOUT)
        chains = folder / "chains.txt"
        chains.write_text("chain 0: scan_in[0] -> scan_out[0], 1 flops, 0 lockup latches, clocks clk\n  u_x\n"
                          "chain 1: scan_in[1] -> scan_out[1], 1 flops, 0 lockup latches, clocks clk\n  u_y\n")

        # A spare takes the output of u_b: metal only
        final = folder / "final.def"
        final.write_text(LAYOUT.replace("    - n2 ( u_b Y ) + USE SIGNAL ;",
                                        "    - n2 ( u_b Y ) ( spare_0_0 A ) + USE SIGNAL\n"
                                        "      + ROUTED Metal2 ( 5200 1100 ) ( 9100 * ) ;")
                         .replace("( spare_0_tie_0 L_LO ) ( spare_0_0 A ) + USE SIGNAL\n"
                                  "      + ROUTED Metal2 ( 9100 1100 ) ( 12000 * ) ;",
                                  "( spare_0_tie_0 L_LO ) + USE SIGNAL ;"))
        code, output = run(HERE / "check_eco.py", start, final, "--chains", chains)
        results.append(expect("a spare connected by metal passes", code == 0 and "spare cells used 1" in output, output))

        # One cell moved by a site
        moved = folder / "moved.def"
        moved.write_text(final.read_text().replace("u_b sg13g2_inv_1 + PLACED ( 5000 1000 )",
                                                   "u_b sg13g2_inv_1 + PLACED ( 5480 1000 )"))
        code, output = run(HERE / "check_eco.py", start, moved, "--chains", chains)
        results.append(expect("a moved cell fails", code == 1 and "cells moved" in output and "1 cells moved" in output,
                              output))

        # A resized cell
        resized = folder / "resized.def"
        resized.write_text(final.read_text().replace("u_a sg13g2_inv_1", "u_a sg13g2_inv_2"))
        code, output = run(HERE / "check_eco.py", start, resized, "--chains", chains)
        results.append(expect("a resized cell fails", code == 1 and "1 cells resized" in output, output))

        # A net rerouted without a change of its pins
        rerouted = folder / "rerouted.def"
        rerouted.write_text(final.read_text().replace("( 1200 1200 ) ( 5000 * )", "( 1200 1400 ) ( 5000 * )"))
        code, output = run(HERE / "check_eco.py", start, rerouted, "--chains", chains)
        results.append(expect("a rerouted neighbour fails", code == 1 and "rerouted without a change" in output, output))

        # Chains that differ by two
        uneven = folder / "uneven.txt"
        uneven.write_text("chain 0: scan_in[0] -> scan_out[0], 3 flops, 0 lockup latches, clocks clk\n  u_x\n  u_z\n  u_w\n"
                          "chain 1: scan_in[1] -> scan_out[1], 1 flops, 0 lockup latches, clocks clk\n  u_y\n")
        code, output = run(HERE / "check_eco.py", start, final, "--chains", uneven)
        results.append(expect("uneven chains fail", code == 1 and "chain lengths differ by 2" in output, output))

        # Hold every net but n2, then splice a route of n2 back
        nets = folder / "nets.txt"
        nets.write_text("n2\n")
        lef = folder / "tech.lef"
        lef.write_text("LAYER Metal2\n  TYPE ROUTING ;\n  WIDTH 0.20 ;\nEND Metal2\n"
                       "LAYER Metal3\n  TYPE ROUTING ;\n  WIDTH 0.20 ;\nEND Metal3\n")
        unrouted = folder / "unrouted.def"
        unrouted.write_text(final.read_text().replace("    - n2 ( u_b Y ) ( spare_0_0 A ) + USE SIGNAL\n"
                                                      "      + ROUTED Metal2 ( 5200 1100 ) ( 9100 * ) ;",
                                                      "    - n2 ( u_b Y ) ( spare_0_0 A ) + USE SIGNAL ;"))
        held = folder / "held.def"
        code, output = run(HERE / "hold_wires.py", "hold", unrouted, "--nets", nets, "--lef", lef, "--out", held)
        text = held.read_text() if held.exists() else ""
        results.append(expect("held nets become special wiring",
                              code == 0 and "SPECIALNETS 3 ;" in text and "NETS 2 ;" in text
                              and "Metal2 200 ( 1200 1200 100 ) ( 5000 1200 100 ) Via1_0" in text
                              and "Metal3 200 ( 3000 1245 0 ) ( 3000 1765 0 )" in text, output + text))
        spliced = folder / "spliced.def"
        code, output = run(HERE / "hold_wires.py", "splice", unrouted, "--nets", nets, "--routed", final,
                           "--out", spliced)
        results.append(expect("a routed net is spliced back",
                              code == 0 and spliced.read_text() == final.read_text(), output))
        code, output = run(HERE / "hold_wires.py", "splice", unrouted, "--nets", nets, "--routed", unrouted,
                           "--out", spliced)
        results.append(expect("an unrouted net fails the splice", code == 1 and "unrouted" in output, output))

    failed = results.count(False)
    print(f"test_eco: {len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
