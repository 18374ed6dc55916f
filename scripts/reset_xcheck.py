#!/usr/bin/env python3
"""Four-state power-up simulation of the gate-level netlist: no control output unknown after reset."""

import argparse
import gzip
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
BUILD = ROOT / "build" / "checks" / "xcheck"
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM = FLOW_HOME / "platforms" / "asap7"
FLOW_NETLIST = ROOT / "build/flow/results/asap7/mebsuta_cra/base/1_2_yosys.v"
BENCH = ROOT / "tests" / "xcheck" / "reset_xcheck_tb.v"
MACRO_MODELS = sorted((ROOT / "macros").glob("*.sv"))

LIBERTY_GROUPS = ["SEQ", "SIMPLE", "AO", "OA", "INVBUF"]
KIT_MODELS = [
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
]
FLAVOURS = ["R", "L", "SL"]

# Control outputs judged, with the domain whose check point applies
CONTROL_OUTPUTS = {
    "dec_ready": "core", "cmd_ready": "core", "div_phase": "core",
    "host_valid": "core", "host_sop": "core", "host_eop": "core",
    "host_keep": "core", "host_tag": "core", "host_addr": "core",
    "cpl_valid": "core", "ring_out_valid": "ring",
}
DATA_OUTPUTS = ["host_data", "cpl_data", "ring_out_data", "scan_out"]

STIMULUS_KEYS = {"sync_cycle", "release_cycle", "ring_release_cycle", "run_cycles"}
DEFAULT_STIMULUS = {"sync_cycle": "10", "release_cycle": "40", "ring_release_cycle": "40", "run_cycles": "200"}


def fail(message):
    print(f"XCHECK FAIL: {message}")
    sys.exit(1)


def run_tool(command, log, timeout):
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=timeout, env=dict(os.environ, TMPDIR="/tmp"))
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} timed out after {timeout} s, see {log}")
    except FileNotFoundError:
        fail(f"{command[0]} is not installed")
    return result.returncode


# Liberty, unpacked once
def liberty(group, flavour):
    name = {"SEQ": "220123", "INVBUF": "220122"}.get(group, "211120")
    source = PLATFORM / "lib" / "NLDM" / f"asap7sc7p5t_{group}_{flavour}VT_SS_nldm_{name}.lib"
    target = BUILD / "lib" / f"{group}_{flavour}VT_SS.lib"
    if not target.exists():
        target.parent.mkdir(parents=True, exist_ok=True)
        packed = source.with_name(source.name + ".gz")
        if packed.exists():
            target.write_bytes(gzip.decompress(packed.read_bytes()))
        elif source.exists():
            shutil.copy(source, target)
        else:
            fail(f"no Liberty {source}")
    return target


def synthesize():
    design = json.loads((ROOT / "design.json").read_text())
    sources = [ROOT / name for name in design["files"]]
    netlist = BUILD / "synth" / "mebsuta_cra.v"
    netlist.parent.mkdir(parents=True, exist_ok=True)

    libs = {group: liberty(group, "L") for group in LIBERTY_GROUPS}
    macros = [PLATFORM / "lib" / "NLDM" / f"{name}.lib" for name in design["macros"]]
    logic = " ".join(f"-liberty {libs[group]}" for group in ["SIMPLE", "INVBUF", "AO", "OA"])
    lines = [f"read_liberty -lib {path}" for path in list(libs.values()) + macros]
    lines += [
        f"read_slang {' '.join(str(path) for path in sources)} --top {design['top']}",
        f"hierarchy -check -top {design['top']}",
        f"synth -top {design['top']} -flatten",
        "opt -purge",
        f"dfflibmap -liberty {libs['SEQ']} -dont_use *ASYNC* -dont_use DFFHQx4* -dont_use SDF* -dont_use ICG*",
        f"abc {logic} -dont_use *x1p* -dont_use *xp*",
        "hilomap -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L",
        "setundef -zero",
        "opt_clean -purge",
        "stat",
        f"write_verilog -noattr {netlist}.part",
    ]
    # A netlist newer than the RTL and made by the same script is reused.
    script = netlist.parent / "synth.ys"
    text = "\n".join(lines) + "\n"
    inputs = sources + [ROOT / "design.json"]
    if (netlist.exists() and script.exists() and script.read_text() == text
            and netlist.stat().st_mtime > max(path.stat().st_mtime for path in inputs)):
        return netlist
    script.write_text(text)
    print(f"synthesizing {design['top']} into {netlist}")
    log = netlist.parent / "synth.log"
    if run_tool(["yosys", "-q", "-l", str(log), "-s", str(script)], os.devnull, 3600) != 0:
        fail(f"synthesis failed, see {log}")
    Path(f"{netlist}.part").rename(netlist)
    return netlist


# Cell models
# The kit ships RVT models only. The LVT and SLVT cells have the same
# function, so each model used is copied under the name of its flavour.
def extract(text, keyword, name):
    match = re.search(rf"^{keyword} {name}\b.*?^end{keyword}\b", text, re.S | re.M)
    return match.group(0) if match else None


def cell_models(netlist):
    used = set(re.findall(r"^\s*(\w+_ASAP7_75t_(?:R|L|SL))\s", netlist.read_text(), re.M))
    texts = {}
    for name in KIT_MODELS:
        path = PLATFORM / "verilog" / "stdcell" / name
        if not path.exists():
            fail(f"no kit model {path}")
        texts[name] = path.read_text()

    parts = ["`timescale 1ns/10ps"]
    missing = []
    for cell in sorted(used):
        base, flavour = re.match(r"(\w+)_ASAP7_75t_(R|L|SL)$", cell).groups()
        body = None
        for text in texts.values():
            body = extract(text, "module", f"{base}_ASAP7_75t_R")
            if body:
                break
        if body is None:
            missing.append(cell)
            continue
        body = body.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}")
        # A flop's output gets 10 ps, so that a zero-delay clock tree and the
        # divider flops cannot race the data they clock.
        if re.match(r"(DFF|SDF)", base):
            body = re.sub(r"buf \((Q|QN),", r"buf #0.01 (\1,", body)
        parts.append(body)
    if missing:
        fail(f"no kit model for {', '.join(missing)}")

    seen = set()
    for text in texts.values():
        for match in re.finditer(r"^primitive (\w+)\b.*?^endprimitive\b", text, re.S | re.M):
            if match.group(1) not in seen:
                seen.add(match.group(1))
                parts.append(match.group(0))
    path = BUILD / "kit_cells.v"
    path.write_text("\n\n".join(parts) + "\n")
    return path, len(used)


def bit_ranges(mask):
    bits = [bit for bit in range(mask.bit_length()) if mask >> bit & 1]
    ranges = []
    for bit in bits:
        if ranges and ranges[-1][1] == bit - 1:
            ranges[-1][1] = bit
        else:
            ranges.append([bit, bit])
    return ",".join(str(low) if low == high else f"{low}-{high}" for low, high in ranges)


def read_stimulus(path):
    stimulus = dict(DEFAULT_STIMULUS)
    if path is None:
        return stimulus
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        match = re.fullmatch(r"(\w+)\s*=\s*(\w+)", line)
        if not match or match.group(1) not in STIMULUS_KEYS:
            fail(f"{path}:{number}: cannot read '{line}'")
        key, value = match.groups()
        if value == "none":
            value = "-1"
        if not re.fullmatch(r"-?\d+", value):
            fail(f"{path}:{number}: {key} must be a core cycle or none")
        stimulus[key] = value
    return stimulus


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", type=Path, help="gate-level netlist (default: the flow's, else our own synthesis)")
    parser.add_argument("--case", type=Path, help="stimulus file of key = value lines")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for compile and run each")
    options = parser.parse_args()
    BUILD.mkdir(parents=True, exist_ok=True)

    # netlist
    if options.netlist:
        netlist = options.netlist.resolve()
    elif FLOW_NETLIST.exists():
        netlist = FLOW_NETLIST
    else:
        netlist = synthesize()
    if not netlist.exists():
        fail(f"no netlist {netlist}")
    print(f"netlist {netlist}")

    models, count = cell_models(netlist)
    for model in MACRO_MODELS:
        print(f"macro model {model.relative_to(ROOT)}")
    print(f"{count} kit cell types modelled in {models}")
    stimulus = read_stimulus(options.case)
    print("stimulus " + ", ".join(f"{key} {'none' if value == '-1' else value}" for key, value in sorted(stimulus.items())))

    # compile
    binary = BUILD / "reset_xcheck.vvp"
    binary.unlink(missing_ok=True)
    compile_log = BUILD / "compile.log"
    command = ["iverilog", "-g2012", "-o", str(binary), "-s", "reset_xcheck_tb",
               str(BENCH), str(netlist), *map(str, MACRO_MODELS), str(models)]
    code = run_tool(command, compile_log, options.timeout)
    errors = [line for line in compile_log.read_text().splitlines() if "error" in line.lower()]
    if code != 0 or errors or not binary.exists():
        print("\n".join(errors[:20]))
        fail(f"Icarus could not compile the netlist, its cells and the macro models, see {compile_log}")

    # run
    run_log = BUILD / ("run.log" if options.case is None else f"run_{options.case.stem}.log")
    plusargs = [f"+{key}={value}" for key, value in stimulus.items()]
    code = run_tool(["vvp", "-n", str(binary), *plusargs], run_log, options.timeout)
    if code != 0:
        fail(f"vvp exited with {code}, see {run_log}")

    # judge
    points = {}
    changes = {}
    end = None
    for line in run_log.read_text().splitlines():
        if not line.startswith("XCHECK"):
            if re.search(r"error|fatal", line, re.I):
                fail(f"simulator: {line}")
            continue
        fields = line.split()
        if len(fields) == 4 and fields[1] == "point" and fields[2] in ("core", "ring"):
            points[fields[2]] = int(fields[3])
        elif len(fields) == 5 and fields[1] == "mask" and re.fullmatch(r"[0-9a-f]+", fields[4]):
            changes.setdefault(fields[3], []).append((int(fields[2]), int(fields[4], 16)))
        elif len(fields) == 3 and fields[1] == "end":
            end = int(fields[2])
        else:
            fail(f"unparsed line '{line}' in {run_log}")
    if end is None:
        fail(f"the run ended early, no end line in {run_log}")
    if set(points) != {"core", "ring"}:
        fail(f"the run gave no check points in {run_log}")

    unknown = 0
    print(f"check from {points['core'] / 1000:.1f} ns (core and divided domains), "
          f"{points['ring'] / 1000:.1f} ns (ring), to {end / 1000:.1f} ns")
    for port in list(CONTROL_OUTPUTS) + DATA_OUTPUTS:
        history = changes.get(port)
        if not history:
            fail(f"no samples of {port}")
        point = points[CONTROL_OUTPUTS.get(port, "core")]
        # mask in force at the check point, then every later change
        window = [(max(time, point), mask) for time, mask in history if time <= point][-1:]
        window += [(time, mask) for time, mask in history if time > point]
        spans = []
        for index, (time, mask) in enumerate(window):
            if mask:
                until = window[index + 1][0] if index + 1 < len(window) else end
                spans.append((time, until, mask))
        known = next((time for time, mask in reversed(history) if not mask), None)
        if port in DATA_OUTPUTS:
            state = "unknown bits (data, not judged)" if spans else "known"
            print(f"  {port:15s} {state}")
            continue
        if not spans:
            settled = "at 0.0 ns" if known == history[0][0] else f"from {known / 1000:.1f} ns"
            print(f"  {port:15s} known {settled}")
            continue
        unknown += 1
        for start, until, mask in spans:
            print(f"  {port:15s} UNKNOWN bits {bit_ranges(mask)} from {start / 1000:.1f} ns to {until / 1000:.1f} ns")

    if unknown:
        fail(f"{unknown} control outputs unknown after reset")
    print("XCHECK PASS")


if __name__ == "__main__":
    main()
