#!/usr/bin/env python3
"""Sustained throughput and refused words of the testbench's line-rate runs on many seeds."""

import argparse
import json
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import kit_cells

ROOT = Path(__file__).resolve().parents[1]
TARGET = 1000


def build(out, depth):
    design = json.loads((ROOT / "design.json").read_text())
    bench = design["bench"]
    macros = [ROOT / "macros" / f"{name}.sv" for name in design["macros"]]
    # Another staging depth is built from a copy of the top level with that
    # default, since the bench instantiates the design as it is.
    files = [ROOT / f for f in design["files"]]
    if depth != 2:
        top = ROOT / "rtl" / "mebsuta_cra.sv"
        text, count = re.subn(r"parameter int STAGE_DEPTH = 2\b", f"parameter int STAGE_DEPTH = {depth}", top.read_text())
        if count != 1:
            sys.exit("workload-seeds: the top level's STAGE_DEPTH default was not found")
        copy = out / "mebsuta_cra.sv"
        copy.write_text(text)
        files = [copy if f == top else f for f in files]
    sources = [kit_cells.write_models(out)] + macros + files + [ROOT / f for f in bench["files"]]
    obj = out / "obj"
    obj.mkdir(parents=True, exist_ok=True)
    # The bench's C++ is one large module; low optimisation builds it in
    # about 90 s instead of 17 minutes, and the figures are the same.
    command = ["verilator", "--binary", "--timing", "-j", "4",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-TIMESCALEMOD",
               "--top-module", bench["top"], f"-GSTAGE_DEPTH={depth}", "--Mdir", str(obj), "-o", bench["top"],
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
               "--output-split", "20000", "--output-split-cfuncs", "2000"]
    command += [f"-I{ROOT / d}" for d in bench["inc"]] + [str(s) for s in sources]
    log = out / "build.log"
    with open(log, "w") as handle:
        status = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT).returncode
    if status != 0:
        sys.exit(f"workload-seeds: the bench did not build (see {log})")
    return obj / bench["top"]


def run(binary, out, test, phases, tags, seed):
    log = out / (f"{test}_{seed}.log" if test == "workload" else f"{test}_{phases}_{tags}_{seed}.log")
    command = [str(binary), f"+test={test}", f"+seed={seed}", "+period_ns=1.0"]
    if test == "line_rate":
        command += [f"+phases={phases}", f"+tags={tags}"]
    with open(log, "w") as handle:
        status = subprocess.run(command, cwd=out, stdout=handle, stderr=subprocess.STDOUT, timeout=900).returncode
    text = log.read_text()
    figures = dict(re.findall(r"^FIGURE (\w+) (\d+)$", text, re.M))
    passed = status == 0 and re.search(r"^BENCH PASS", text, re.M) and "BENCH FAIL" not in text
    return seed, passed, figures, log


# Figures that each run must give, and their pass mark
WANTED = {
    "workload": {"sustained_permille": lambda value: value >= TARGET},
    "line_rate": {"line_rate_refused_1": lambda value: value == 0,
                  "line_rate_refused_2": lambda value: value == 0},
}


# The default plan: the workload run at the design's depth, and the line-rate
# run at depths 2, 3 and 4 with ports in random phases, in step and with the
# odd ports two beats behind, each with fixed, random and even tags.
PLAN = [("workload", "random", "fixed", 2, 30)] + [
    ("line_rate", phases, tags, depth, 20 if depth == 2 else 12)
    for depth in (2, 3, 4)
    for phases in ("random", "aligned", "staggered")
    for tags in ("fixed", "random", "even")]


def report(test, phases, tags, depth, results):
    wanted = WANTED[test]
    name = test if test == "workload" else f"{test}, {phases} phases, {tags} tags"
    failed = 0
    print(f"{name}, depth {depth}")
    print("seed  " + "  ".join(wanted))
    for seed, passed, figures, log in results:
        if any(key not in figures for key in wanted):
            print(f"{seed:4}  no figures (see {log})")
            failed += 1
            continue
        met = all(check(int(figures[key])) for key, check in wanted.items())
        verdict = "" if passed else f"  bench failed (see {log})"
        print(f"{seed:4}  " + "  ".join(f"{figures[key]:>{len(key)}}" for key in wanted) + verdict)
        if not (met and passed):
            failed += 1
    print(f"workload-seeds: {len(results) - failed} of {len(results)} seeds pass ({name}, depth {depth})")
    print()
    return failed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--test", choices=sorted(WANTED), help="one case instead of the whole plan")
    parser.add_argument("--seeds", type=int, default=30, help="seeds 1 to N of the one case")
    parser.add_argument("--phases", choices=["random", "aligned", "staggered"], default="random",
                        help="decoder port start phases of the line_rate run")
    parser.add_argument("--tags", choices=["fixed", "random", "even"], default="fixed",
                        help="command tags of the line_rate run")
    parser.add_argument("--depth", type=int, default=2, help="the design's STAGE_DEPTH")
    parser.add_argument("--out", default="build/workload_seeds")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    plan = PLAN if args.test is None else [(args.test, args.phases, args.tags, args.depth, args.seeds)]
    root = (ROOT / args.out).resolve()
    binaries = {}
    failed = 0
    for test, phases, tags, depth, seeds in plan:
        out = root / f"depth_{depth}"
        out.mkdir(parents=True, exist_ok=True)
        if depth not in binaries:
            binaries[depth] = build(out, depth)
        with ThreadPoolExecutor(args.jobs) as pool:
            results = list(pool.map(lambda seed: run(binaries[depth], out, test, phases, tags, seed),
                                    range(1, seeds + 1)))
        failed += report(test, phases, tags, depth, results)
    print(f"workload-seeds: {'pass' if failed == 0 else f'{failed} runs fail'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
