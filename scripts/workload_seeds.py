#!/usr/bin/env python3
"""Sustained throughput of the testbench's workload run on many seeds."""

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


def build(out):
    design = json.loads((ROOT / "design.json").read_text())
    bench = design["bench"]
    macros = [ROOT / "macros" / f"{name}.sv" for name in design["macros"]]
    sources = [kit_cells.write_models(out)] + macros + [ROOT / f for f in design["files"]] + [ROOT / f for f in bench["files"]]
    obj = out / "obj"
    obj.mkdir(parents=True, exist_ok=True)
    # The bench's C++ is one large module; low optimisation builds it in
    # about 90 s instead of 17 minutes, and the figures are the same.
    command = ["verilator", "--binary", "--timing", "-j", "4",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-TIMESCALEMOD",
               "--top-module", bench["top"], "--Mdir", str(obj), "-o", bench["top"],
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
               "--output-split", "20000", "--output-split-cfuncs", "2000"]
    command += [f"-I{ROOT / d}" for d in bench["inc"]] + [str(s) for s in sources]
    log = out / "build.log"
    with open(log, "w") as handle:
        status = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT).returncode
    if status != 0:
        sys.exit(f"workload-seeds: the bench did not build (see {log})")
    return obj / bench["top"]


def run(binary, out, seed):
    log = out / f"seed_{seed}.log"
    with open(log, "w") as handle:
        status = subprocess.run([str(binary), "+test=workload", f"+seed={seed}", "+period_ns=1.0"],
                                cwd=out, stdout=handle, stderr=subprocess.STDOUT, timeout=600).returncode
    text = log.read_text()
    figures = dict(re.findall(r"^FIGURE (sustained_permille|idle_host_cycles) (\d+)$", text, re.M))
    passed = status == 0 and re.search(r"^BENCH PASS", text, re.M) and "BENCH FAIL" not in text
    return seed, passed, figures, log


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seeds", type=int, default=30, help="seeds 1 to N")
    parser.add_argument("--out", default="build/workload_seeds")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    out = (ROOT / args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    binary = build(out)
    with ThreadPoolExecutor(args.jobs) as pool:
        results = list(pool.map(lambda seed: run(binary, out, seed), range(1, args.seeds + 1)))

    failed = 0
    print("seed  permille  idle host cycles")
    for seed, passed, figures, log in results:
        if "sustained_permille" not in figures or "idle_host_cycles" not in figures:
            print(f"{seed:4}  no figures (see {log})")
            failed += 1
            continue
        permille = int(figures["sustained_permille"])
        verdict = "" if passed else f"  bench failed (see {log})"
        print(f"{seed:4}  {permille:8}  {figures['idle_host_cycles']:>16}{verdict}")
        if permille < TARGET or not passed:
            failed += 1
    print(f"workload-seeds: {args.seeds - failed} of {args.seeds} seeds at {TARGET} permille")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
