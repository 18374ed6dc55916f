#!/usr/bin/env python3
"""Scan shift simulation of the gate-level netlist: a pattern flushed through every chain."""

import argparse
import gzip
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
DEFAULT_BUILD = ROOT / "build" / "checks" / "scan_flush"
BUILD = DEFAULT_BUILD
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
LIBERTY = FLOW_HOME / "platforms" / "asap7" / "lib" / "NLDM"
FLOW_NETLIST = ROOT / "build/flow/results/asap7/mebsuta_cra/base/6_final.v"
MACRO_MODELS = sorted((ROOT / "macros").glob("*.sv"))

LIBERTY_GROUPS = {"SEQ": "220123", "INVBUF": "220122", "SIMPLE": "211120", "AO": "211120", "OA": "211120"}
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
PHYSICAL_CELLS = re.compile(r"^(TAPCELL|FILLER|DECAP)")

# Each chain gets "0011" repeated, with a marker of five ones between zeros at
# its own cycle. No other run is longer than two, so the marker fixes the
# delay, and chains that were swapped show the wrong delay.
MARKER = "0111110"
MARKER_START = 4
MARKER_SPACING = 8
TAIL = 16


def fail(message):
    print(f"SCAN FAIL: {message}")
    sys.exit(1)


def run_tool(command, log, timeout):
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, cwd=BUILD, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} timed out after {timeout} s, see {log}")
    except FileNotFoundError:
        fail(f"{command[0]} is not installed")
    return result.returncode


# Chain list of the stitcher: chain, domain and flop on each line, in shift order
def read_chains(path):
    if not path.exists():
        fail(f"no chain list {path}")
    chains = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 3 or not fields[0].isdigit():
            fail(f"{path}:{number}: cannot read '{line}'")
        chain, domain, flop = int(fields[0]), fields[1], fields[2].replace("\\", "")
        chains.setdefault(chain, (domain, []))[1].append(flop)
    if sorted(chains) != list(range(len(chains))) or not chains:
        fail(f"{path} does not number its chains from 0 without a gap")
    return [chains[chain] for chain in range(len(chains))]


def write_netlist(database):
    netlist = BUILD / "netlist.v"
    script = BUILD / "write_netlist.tcl"
    script.write_text(f"read_db {database}\nwrite_verilog {netlist}\n")
    netlist.unlink(missing_ok=True)
    if run_tool(["openroad", "-no_init", "-no_splash", "-exit", str(script)], BUILD / "write_netlist.log", 600) != 0:
        fail(f"OpenROAD could not write a netlist from {database}")
    return netlist


def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else "\\" + name + " "


def instances(text):
    """Cell and instance name of every instance in the netlist."""
    found = {}
    for cell, name in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", text, re.M):
        if cell not in ("module", "input", "output", "inout", "wire", "assign"):
            found[name.lstrip("\\")] = cell
    return found


def top_ports(text, top):
    match = re.search(rf"^module {top}\b.*?^endmodule", text, re.S | re.M)
    if not match:
        fail(f"no module {top} in the netlist")
    ports = {}
    for direction, high, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):0\]\s*)?(\S+?)\s*;",
                                            match.group(0), re.M):
        ports[name] = (direction, int(high) + 1 if high else 1)
    return ports


# Cell models from the kit's Liberty functions, one file for each flavour in use
def cell_models(cells):
    flavours = sorted({re.search(r"_ASAP7_75t_(R|L|SL)$", cell).group(1) for cell in cells
                       if re.search(r"_ASAP7_75t_(R|L|SL)$", cell)})
    paths = []
    for flavour in flavours:
        models = BUILD / "cells" / f"cells_{flavour}.v"
        if not models.exists():
            models.parent.mkdir(parents=True, exist_ok=True)
            reads = []
            for group, date in LIBERTY_GROUPS.items():
                source = LIBERTY / f"asap7sc7p5t_{group}_{FLAVOURS[flavour]}_SS_nldm_{date}.lib"
                target = models.parent / source.name
                packed = source.with_name(source.name + ".gz")
                if packed.exists():
                    target.write_bytes(gzip.decompress(packed.read_bytes()))
                elif source.exists():
                    shutil.copy(source, target)
                else:
                    fail(f"no Liberty {source}")
                reads.append(f"read_liberty -ignore_miss_func {target}")
            script = "; ".join(reads + [f"write_verilog -noattr {models}.part"])
            if run_tool(["yosys", "-q", "-p", script], models.parent / f"cells_{flavour}.log", 600) != 0:
                fail(f"Yosys could not read the {FLAVOURS[flavour]} Liberty, see {models.parent}")
            Path(f"{models}.part").rename(models)
        paths.append(models)

    # Read_liberty leaves out the clock gates, whose state is a table, and
    # the layout-only cells have no Liberty.
    extra = []
    for cell in sorted(cells):
        if cell.startswith("ICG"):
            extra.append(f"module {cell} (output GCLK, input ENA, input SE, input CLK);\n"
                         f"    reg enable;\n"
                         f"    always_latch if (!CLK) enable = ENA | SE;\n"
                         f"    assign GCLK = CLK & enable;\nendmodule\n")
        elif PHYSICAL_CELLS.match(cell):
            extra.append(f"module {cell};\nendmodule\n")
    own = BUILD / "cells" / "own_cells.v"
    own.write_text("\n".join(extra))
    paths.append(own)

    modelled = set()
    for path in paths:
        modelled |= set(re.findall(r"^module (\w+)", path.read_text(), re.M))
    macros = {path.stem for path in MACRO_MODELS}
    missing = sorted(cells - modelled - macros)
    if missing:
        fail(f"no model for {', '.join(missing[:8])}")
    return paths


# Pattern of each chain, cycle by cycle
def pattern(chain, cycles):
    start = MARKER_START + MARKER_SPACING * chain
    bits = [(cycle >> 1) & 1 for cycle in range(cycles)]
    bits[start:start + len(MARKER)] = map(int, MARKER)
    return bits


def write_bench(ports, chains, cycles):
    count = len(chains)
    patterns = BUILD / "patterns.mem"
    streams = [pattern(chain, cycles) for chain in range(count)]
    patterns.write_text("".join("".join(str(streams[chain][cycle]) for chain in reversed(range(count))) + "\n"
                                for cycle in range(cycles)))

    held = {"scan_mode": "1'b1", "scan_en": "1'b1", "clk_core": "clk_core", "scan_in": "scan_in",
            "scan_out": "scan_out"}
    connections = []
    for name, (direction, width) in ports.items():
        if name in held:
            connections.append(f"        .{name} ({held[name]})")
        elif direction == "input":
            connections.append(f"        .{name} ({width}'d0)")
        else:
            connections.append(f"        .{name} ()")
    bench = BUILD / "scan_flush_tb.sv"
    bench.write_text(f"""// Shift mode held, one pattern bit into every chain each scan clock
`timescale 1ns/1ps
module scan_flush_tb;

    reg clk_core = 1'b0;
    reg [{count - 1}:0] patterns [0:{cycles - 1}];
    reg [{count - 1}:0] scan_in;
    wire [{count - 1}:0] scan_out;
    integer cycle;

    mebsuta_cra dut (
{(',' + chr(10)).join(connections)}
    );

    always #5 clk_core = ~clk_core;

    initial begin
        $readmemb("{patterns}", patterns);
        scan_in = patterns[0];
        for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
            @(posedge clk_core);
            @(negedge clk_core);
            $display("FLUSH %0d %b", cycle, scan_out);
            if (cycle + 1 < {cycles}) begin
                scan_in = patterns[cycle + 1];
            end
        end
        $display("FLUSH end");
        $finish;
    end

endmodule
""")
    return bench, streams


def cut_chain(text, chains, chain):
    """Tie the SI of the middle flop of one chain low."""
    flops = chains[chain][1]
    flop = flops[len(flops) // 2]
    match = re.search(re.escape(verilog_name(flop)) + r"\s*\((.*?)\);", text, re.S)
    if not match or not re.search(r"\.SI\(", match.group(1)):
        fail(f"cannot find the SI pin of {flop} in the netlist")
    body = re.sub(r"\.SI\((.*?)\)(\s*[,)]|$)", r".SI(1'b0)\2", match.group(1), count=1, flags=re.S)
    print(f"chain {chain} cut at flop {len(flops) // 2} of {len(flops)}, {flop}: SI tied low")
    return text[:match.start(1)] + body + text[match.end(1):]


def judge(chain, length, sent, seen):
    """Compare one scan_out stream with the pattern sent LENGTH cycles before, inverted at each flop."""
    inverted = length % 2
    expected = {cycle: sent[cycle - length + 1] ^ inverted for cycle in range(length - 1, len(seen))}
    wrong = [cycle for cycle, bit in expected.items() if seen[cycle] != str(bit)]

    # Length and polarity as seen, from the last marker, since the flops'
    # starting state comes out first
    stream = "".join(seen)
    stuck = re.search(r"(0+|1+)$", stream)
    inverse = MARKER.translate(str.maketrans("01", "10"))
    found = list(re.finditer(f"(?=({MARKER}|{inverse}))", stream))
    if len(stuck.group(0)) > TAIL:
        measured = f"scan_out stuck at {stuck.group(0)[0]} from cycle {stuck.start()}"
    elif found:
        start = found[-1].start()
        measured = (f"marker after {start - MARKER_START - MARKER_SPACING * chain + 1} flops, "
                    f"{'inverted' if seen[start] == '1' else 'true'}")
    else:
        measured = "no marker"
    return wrong, measured, len(expected)


def main():
    global BUILD
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", type=Path, default=FLOW_NETLIST,
                        help="gate-level netlist, or a placed database to write one from (default: the flow's 6_final.v)")
    parser.add_argument("--chains", type=Path, help="chain list (default: scan_chains.txt beside the netlist)")
    parser.add_argument("--break", dest="cut", type=int, metavar="CHAIN", help="cut this chain in the middle first")
    parser.add_argument("--build", type=Path, default=DEFAULT_BUILD, help="folder for the testbench, models and logs")
    parser.add_argument("--jobs", type=int, default=4, help="compile threads")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for compile and run each")
    options = parser.parse_args()
    BUILD = options.build.resolve()
    BUILD.mkdir(parents=True, exist_ok=True)

    source = options.netlist.resolve()
    if not source.exists():
        fail(f"no netlist {source}")
    chain_list = options.chains.resolve() if options.chains else source.parent / "scan_chains.txt"
    chains = read_chains(chain_list)
    netlist = write_netlist(source) if source.suffix == ".odb" else source
    print(f"netlist {source}")
    print(f"chain list {chain_list}: {len(chains)} chains, {sum(len(flops) for _, flops in chains)} flops")

    # Netlist, chain list and ports must agree
    text = netlist.read_text()
    ports = top_ports(text, "mebsuta_cra")
    for name in ("clk_core", "scan_mode", "scan_en", "scan_in", "scan_out"):
        if name not in ports:
            fail(f"the netlist has no port {name}")
    if ports["scan_out"][1] != len(chains) or ports["scan_in"][1] != len(chains):
        fail(f"{ports['scan_out'][1]} scan outputs in the netlist, {len(chains)} chains in the list")
    cells = instances(text)
    scan_flops = {name for name, cell in cells.items() if cell.startswith("SDF")}
    listed = [flop for _, flops in chains for flop in flops]
    unlisted = sorted(scan_flops - set(listed))
    unknown = sorted(set(listed) - scan_flops)
    if unlisted or unknown or len(listed) != len(set(listed)):
        fail(f"chain list and netlist differ: {len(unlisted)} scan flops not listed, such as {unlisted[:2]}, "
             f"{len(unknown)} listed flops not in the netlist, such as {unknown[:2]}, "
             f"{len(listed) - len(set(listed))} listed twice")

    if options.cut is not None:
        if not 0 <= options.cut < len(chains):
            fail(f"no chain {options.cut} to cut")
        netlist = BUILD / "netlist_cut.v"
        text = cut_chain(text, chains, options.cut)
        netlist.write_text(text)

    models = cell_models(set(cells.values()))
    cycles = max(len(flops) for _, flops in chains) + MARKER_START + MARKER_SPACING * len(chains) + len(MARKER) + TAIL
    bench, streams = write_bench(ports, chains, cycles)

    # compile
    binary = BUILD / "obj" / "Vscan_flush_tb"
    shutil.rmtree(BUILD / "obj", ignore_errors=True)
    command = ["verilator", "--binary", "-j", str(options.jobs), "--top-module", "scan_flush_tb",
               "--Mdir", str(BUILD / "obj"), "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
               "--x-assign", "unique", "--x-initial", "unique",
               str(bench), str(netlist), *map(str, MACRO_MODELS), *map(str, models)]
    compile_log = BUILD / "compile.log"
    if run_tool(command, compile_log, options.timeout) != 0 or not binary.exists():
        errors = [line for line in compile_log.read_text().splitlines() if "%Error" in line]
        print("\n".join(errors[:10]))
        fail(f"Verilator could not build the netlist with its cells, see {compile_log}")

    # run, with every flop starting from a random state
    run_log = BUILD / "run.log"
    if run_tool([str(binary), "+verilator+rand+reset+2", "+verilator+seed+7"], run_log, options.timeout) != 0:
        fail(f"the simulation exited with an error, see {run_log}")
    seen = [[] for _ in chains]
    ended = False
    for line in run_log.read_text().splitlines():
        fields = line.split()
        if fields[:1] != ["FLUSH"]:
            continue
        if fields[1:] == ["end"]:
            ended = True
        elif len(fields) == 3 and fields[1].isdigit() and re.fullmatch(rf"[01]{{{len(chains)}}}", fields[2]):
            for chain in range(len(chains)):
                seen[chain].append(fields[2][len(chains) - 1 - chain])
        else:
            fail(f"unparsed line '{line}' in {run_log}")
    if not ended or any(len(stream) != cycles for stream in seen):
        fail(f"the run ended early, see {run_log}")

    # judge
    failed = 0
    print(f"{cycles} shift cycles, chain: domain, listed length, result")
    for chain, (domain, flops) in enumerate(chains):
        wrong, measured, checked = judge(chain, len(flops), streams[chain], seen[chain])
        if wrong:
            failed += 1
            print(f"  {chain:2d}: {domain:8s} {len(flops):5d} FAIL {len(wrong)} of {checked} bits wrong "
                  f"from cycle {wrong[0]}, {measured}")
        else:
            print(f"  {chain:2d}: {domain:8s} {len(flops):5d} pass {checked} bits, {measured}")
    if failed:
        fail(f"{failed} of {len(chains)} chains do not shift the pattern")
    print(f"SCAN PASS: {len(chains)} chains shift the pattern")


if __name__ == "__main__":
    main()
