#!/usr/bin/env python3
"""Cells, flops and area of each unit instance in a hierarchical netlist."""
import argparse
import gzip
import re
import sys
from collections import Counter

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "always", "initial"}
NAME = r"(\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(r"^\s*" + NAME + r"\s+" + NAME + r"\s*\(")
MODULE = re.compile(r"^\s*module\s+" + NAME)


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def read_liberty(paths):
    cells = {}
    header = re.compile(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)")
    area = re.compile(r"^\s*area\s*:\s*([0-9.eE+-]+)")
    for path in paths:
        name = None
        with open_text(path) as handle:
            for line in handle:
                match = header.match(line)
                if match:
                    name = match.group(1)
                    cells[name] = {"area": None, "flop": False, "latch": False}
                    continue
                if name is None:
                    continue
                match = area.match(line)
                if match and cells[name]["area"] is None:
                    cells[name]["area"] = float(match.group(1))
                elif re.match(r"^\s*ff\s*\(", line):
                    cells[name]["flop"] = True
                elif re.match(r"^\s*latch\s*\(", line):
                    cells[name]["latch"] = True
    return cells


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    modules = {}
    current = None
    with open_text(path) as handle:
        for line in handle:
            match = MODULE.match(line)
            if match:
                current = unescape(match.group(1))
                modules[current] = []
                continue
            if current is None:
                continue
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                modules[current].append((unescape(match.group(1)), unescape(match.group(2))))
    return modules


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--expand", nargs="*", default=[], help="instances of the top whose own instances get rows")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--stat", help="Yosys statistics of the same netlist, to compare the totals with")
    args = parser.parse_args()

    library = read_liberty(args.liberty)
    modules = read_netlist(args.netlist)
    if args.top not in modules:
        sys.exit(f"unit_sizes: no module {args.top} in {args.netlist}")

    # leaf cells under a module, by cell type
    leaves = {}

    def count(module):
        if module in leaves:
            return leaves[module]
        total = Counter()
        for cell, _ in modules[module]:
            if cell in modules:
                total.update(count(cell))
            elif cell in library:
                total[cell] += 1
            else:
                sys.exit(f"unit_sizes: cell {cell} in {module} is neither a module nor a library cell")
        leaves[module] = total
        return total

    def figures(types):
        cells = sum(types.values())
        flops = sum(number for cell, number in types.items() if library[cell]["flop"])
        latches = sum(number for cell, number in types.items() if library[cell]["latch"])
        macros = sum(number for cell, number in types.items() if cell.startswith("fakeram"))
        area = sum(number * library[cell]["area"] for cell, number in types.items() if not cell.startswith("fakeram"))
        return cells, flops, latches, macros, area

    # one row for each instance, the expanded ones replaced by their own instances and their glue
    rows = []

    def own_cells(module):
        return Counter(cell for cell, _ in modules[module] if cell not in modules)

    for cell, name in modules[args.top]:
        if cell not in modules:
            continue
        if name in args.expand:
            for inner_cell, inner_name in modules[cell]:
                if inner_cell in modules:
                    rows.append((f"{name}/{inner_name}", inner_cell, count(inner_cell)))
            rows.append((f"{name}, own cells", cell, own_cells(cell)))
        else:
            rows.append((name, cell, count(cell)))
    rows.append((f"{args.top}, own cells", args.top, own_cells(args.top)))

    print(f"{'instance':<28} {'module':<24} {'cells':>8} {'flops':>7} {'macros':>6} {'area (um2)':>11}")
    for name, module, types in rows:
        cells, flops, latches, macros, area = figures(types)
        if latches:
            sys.exit(f"unit_sizes: {latches} latches in {name}")
        base = re.sub(r"\$.*", "", module)
        print(f"{name:<28} {base:<24} {cells:>8,} {flops:>7,} {macros:>6} {area:>11,.1f}")

    whole = figures(count(args.top))
    print(f"{'total':<28} {'':<24} {whole[0]:>8,} {whole[1]:>7,} {whole[3]:>6} {whole[4]:>11,.1f}")
    macro_area = sum(library[cell]["area"] * number for cell, number in count(args.top).items() if cell.startswith("fakeram"))
    print(f"macro area (um2) {macro_area:,.1f}")

    # Yosys's own count of the same netlist must agree, or a cell was missed here.
    if args.stat:
        with open(args.stat) as handle:
            report = handle.read()
        hierarchy = report[report.index("=== design hierarchy ==="):]
        cells = int(re.search(r"^\s*(\d+)\s+\S+\s+cells$", hierarchy, re.M).group(1))
        area = float(re.search(r"Chip area for top module '.*': ([0-9.]+)", hierarchy).group(1))
        if cells != whole[0] or abs(area - whole[4] - macro_area) > 0.5:
            sys.exit(f"unit_sizes: {whole[0]} cells and {whole[4] + macro_area:.1f} um2 here, {cells} and {area:.1f} um2 in {args.stat}")

if __name__ == "__main__":
    main()
