#!/usr/bin/env python3
"""Cell counts of a flat netlist."""

import argparse
import collections
import pathlib
import re
import sys

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(", re.M)


def kind(cell):
    if cell.startswith("RM_IHPSG13_"):
        return "macro"
    if re.match(r"sg13g2_(buf|dlygate)", cell):
        return "buffer"
    if re.match(r"sg13g2_tie(hi|lo)$", cell):
        return "tie"
    if re.match(r"sg13g2_(fill|decap|antenna)", cell):
        return "physical"
    if re.match(r"sg13g2_s?df|sg13g2_dl", cell):
        return "register"
    return "logic"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=pathlib.Path)
    parser.add_argument("--out", type=pathlib.Path)
    args = parser.parse_args()

    text = re.sub(r"/\*.*?\*/", "", args.netlist.read_text(), flags=re.S)
    text = re.sub(r"//.*", "", text)
    cells = collections.Counter(cell for cell, _ in INSTANCE.findall(text) if cell not in KEYWORDS)
    if not cells:
        sys.exit(f"cell_count: no cells in {args.netlist}")
    kinds = collections.Counter()
    for cell, count in cells.items():
        kinds[kind(cell)] += count

    total = sum(kinds.values()) - kinds["macro"] - kinds["physical"]
    logic = total - kinds["buffer"] - kinds["tie"]
    lines = [
        f"netlist            {args.netlist}",
        f"standard cells     {total}",
        f"logic cells        {logic}  (without buffers and ties)",
        f"registers          {kinds['register']}",
        f"buffers            {kinds['buffer']}",
        f"ties               {kinds['tie']}",
        f"macros             {kinds['macro']}",
        "",
    ]
    lines += [f"{cell:36} {count}" for cell, count in sorted(cells.items())]
    report = "\n".join(lines) + "\n"
    if args.out:
        args.out.write_text(report)
    print("\n".join(lines[:7]))


if __name__ == "__main__":
    main()
