#!/usr/bin/env python3
"""Threshold-voltage mix of the standard cells in a netlist, DEF or database."""

import argparse
import json
import re
import subprocess
import sys
from collections import Counter
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
BUILD = ROOT / "build" / "checks" / "slvt"

CELL = re.compile(r"^(\w+)_ASAP7_75t_(SL|L|R|SRAM)$")
PHYSICAL = re.compile(r"^(FILLER|FILLERxp5|DECAPx\w+|TAPCELL|TAPCELL_WITH_FILLER)$")
FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1",
            "tri", "parameter", "localparam", "defparam", "specify", "primitive", "initial", "always"}


def fail(message):
    print(f"SLVT FAIL: {message}")
    sys.exit(1)


def def_masters(path):
    text = path.read_text()
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.S | re.M)
    if section is None:
        fail(f"{path} has no COMPONENTS section")
    masters = Counter()
    for entry in section.group(2).split(";"):
        entry = entry.strip()
        if not entry:
            continue
        match = re.match(r"-\s+(\S+)\s+(\S+)", entry)
        if match is None:
            fail(f"{path}: cannot read component '{entry[:60]}'")
        masters[match.group(2)] += 1
    declared = int(section.group(1))
    if sum(masters.values()) != declared:
        fail(f"{path} declares {declared} components and lists {sum(masters.values())}")
    return masters


# Verilog: instances of every module, flattened from the top
def verilog_masters(path):
    text = re.sub(r"\(\*.*?\*\)", " ", path.read_text(), flags=re.S)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\\\S+|\w+)(.*?)\bendmodule\b", text, re.S):
        body = match.group(2)
        counts = Counter()
        for statement in body.split(";"):
            found = re.match(r"\s*([A-Za-z_]\w*)\s+(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(",
                             statement)
            if found and found.group(1) not in KEYWORDS:
                counts[found.group(1)] += 1
        modules[match.group(1)] = counts
    if not modules:
        fail(f"{path} holds no module")
    used = {name for counts in modules.values() for name in counts}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top modules ({', '.join(tops[:5])})")

    def flatten(name, depth=0):
        if depth > 64:
            fail(f"{path}: module {name} instantiates itself")
        total = Counter()
        for master, count in modules[name].items():
            if master in modules:
                for leaf, number in flatten(master, depth + 1).items():
                    total[leaf] += number * count
            else:
                total[master] += count
        return total

    return flatten(tops[0])


def odb_def(path):
    BUILD.mkdir(parents=True, exist_ok=True)
    target = BUILD / f"{path.stem}.def"
    script = BUILD / "write_def.tcl"
    script.write_text(f"read_db {path}\nwrite_def {target}\n")
    try:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", str(script)],
                                capture_output=True, text=True, timeout=900)
    except (FileNotFoundError, subprocess.TimeoutExpired) as error:
        fail(f"openroad could not write a DEF of {path}: {error}")
    if result.returncode != 0 or not target.exists():
        fail(f"openroad could not write a DEF of {path}:\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
    return target


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", type=Path, help="Verilog netlist (.v), DEF (.def) or OpenROAD database (.odb)")
    parser.add_argument("--limit", type=float, default=25.0, help="largest SLVT share in percent")
    options = parser.parse_args()
    path = options.layout.resolve()
    if not path.exists():
        fail(f"no file {path}")

    if path.suffix == ".odb":
        path = odb_def(path)
    if path.suffix == ".def":
        masters = def_masters(path)
    elif path.suffix in (".v", ".sv"):
        masters = verilog_masters(path)
    else:
        fail(f"{path} is neither Verilog, DEF nor an OpenROAD database")

    # sort the masters
    design = json.loads((ROOT / "design.json").read_text())
    macros = set(design["macros"])
    flavours = Counter()
    physical = 0
    macro_count = 0
    unknown = Counter()
    for master, count in masters.items():
        match = CELL.match(master)
        if match and PHYSICAL.match(match.group(1)):
            physical += count
        elif match:
            flavours[FLAVOURS[match.group(2)]] += count
        elif master in macros:
            macro_count += count
        else:
            unknown[master] += count
    if unknown:
        fail("masters that are neither kit cells nor the design's macros: "
             + ", ".join(f"{name} ({count})" for name, count in unknown.most_common(10)))
    total = sum(flavours.values())
    if total == 0:
        fail(f"{path} holds no standard cell")

    print(f"{path}")
    print(f"standard cells {total}, left out: fill, tap and decap {physical}, macros {macro_count}")
    print(f"{'flavour':8s} {'cells':>8s} {'share':>7s}")
    for name in ["SLVT", "LVT", "RVT", "SRAM"]:
        print(f"{name:8s} {flavours[name]:8d} {100.0 * flavours[name] / total:6.2f}%")
    share = 100.0 * flavours["SLVT"] / total
    if share > options.limit:
        fail(f"SLVT share {share:.2f}% is over {options.limit:g}%")
    print(f"SLVT PASS: {share:.2f}% of standard cells, limit {options.limit:g}%")


if __name__ == "__main__":
    main()
