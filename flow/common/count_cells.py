#!/usr/bin/env python3
# ---------------------------------------------------------------------
# count_cells.py
# Cell counts of gate netlists, with and without buffers
# ---------------------------------------------------------------------

import argparse
import re
import sys

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]\.]*)\s*\(", re.M)


def read_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif master and len(words) >= 4 and words[0] == "SIZE":
                    sizes[master] = float(words[1]) * float(words[3])
                elif master and words[:2] == ["END", master]:
                    master = None
    return sizes


def count(path, sizes):
    with open(path) as netlist:
        text = re.sub(r"/\*.*?\*/|//[^\n]*", "", netlist.read(), flags=re.S)
    masters = {}
    for match in INSTANCE.finditer(text):
        master = match.group(1)
        if master in KEYWORDS:
            continue
        masters[master] = masters.get(master, 0) + 1
    if not masters:
        sys.exit(f"count_cells: no instance found in {path}")
    unknown = sorted(m for m in masters if m not in sizes)
    return masters, unknown


def kind(master):
    if master.startswith("RM_"):
        return "macro"
    if not master.startswith("sg13g2_"):
        return "block"
    if master.startswith("sg13g2_buf_"):
        return "buffer"
    if master.startswith("sg13g2_tie"):
        return "tie"
    if master.startswith("sg13g2_dlygate"):
        return "delay"
    if re.match(r"sg13g2_s?df", master):
        return "register"
    return "logic"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", action="append", default=[], required=True)
    parser.add_argument("--level", action="append", nargs=2, metavar=("NAME", "NETLIST"), required=True)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    columns = ("level", "cells", "buffers", "without_buffers", "ties", "registers", "macros", "blocks", "cell_area_um2")
    rows = []
    for name, path in args.level:
        masters, unknown = count(path, sizes)
        totals = {k: 0 for k in ("macro", "block", "buffer", "tie", "delay", "register", "logic")}
        area = 0.0
        for master, number in masters.items():
            group = kind(master)
            totals[group] += number
            if group not in ("macro", "block"):
                if master in unknown:
                    sys.exit(f"count_cells: no LEF size for {master}")
                area += sizes[master] * number
        cells = sum(n for g, n in totals.items() if g not in ("macro", "block"))
        rows.append((name, cells, totals["buffer"], cells - totals["buffer"], totals["tie"],
                     totals["register"], totals["macro"], totals["block"], f"{area:.0f}"))

    widths = [max(len(str(row[i])) for row in rows + [columns]) for i in range(len(columns))]
    for row in [columns] + rows:
        print("  ".join(str(value).rjust(width) for value, width in zip(row, widths)))


if __name__ == "__main__":
    main()
