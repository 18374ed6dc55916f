#!/usr/bin/env python3
"""Figures of the integration notes from a run's sign-off folder and flow results, as reStructuredText."""

import argparse
import json
import os
import re
import subprocess
import sys
import textwrap
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "scripts"))
from clock_table import TARGETS, read_table, rst_table  # noqa: E402

CORNERS = ["SS", "TT", "FF"]

# Port groups: name, clock, direction, port prefixes
PORT_GROUPS = [
    ("decoder inputs", "clk_div4", "in", ["dec_valid", "dec_first", "dec_data", "dec_tag", "dec_index"]),
    ("decoder ready", "clk_div4", "out", ["dec_ready"]),
    ("command inputs", "clk_core", "in", ["cmd_valid", "cmd_data"]),
    ("divider sync", "clk_core", "in", ["div_sync"]),
    ("command ready, divider phase", "clk_core", "out", ["cmd_ready", "div_phase"]),
    ("host ready", "clk_div2", "in", ["host_ready"]),
    ("host outputs", "clk_div2", "out", ["host_valid", "host_data", "host_keep", "host_tag", "host_addr",
                                         "host_sop", "host_eop"]),
    ("completion ready", "clk_div2", "in", ["cpl_ready"]),
    ("completion outputs", "clk_div2", "out", ["cpl_valid", "cpl_data"]),
    ("ring inputs", "clk_ring", "in", ["ring_in_valid", "ring_in_data", "ring_node_id"]),
    ("ring outputs", "clk_ring", "out", ["ring_out_valid", "ring_out_data"]),
]

# Pin groups as the pin script places them
PIN_GROUPS = [(f"decoder port {port}", None) for port in range(8)] + [
    ("completion port", ["cpl_"]),
    ("host port", ["host_"]),
    ("command port", ["cmd_"]),
    ("core clock", ["clk_core"]),
    ("divider sync and phase, datapath reset", ["div_", "rst_n"]),
    ("ring, ring clock and reset", ["ring_", "clk_ring", "rst_ring_n"]),
    ("scan control", ["scan_en", "scan_mode"]),
    ("scan chains 0 to 11", None),
    ("scan chains 12 to 23", None),
]


class FigureError(Exception):
    pass


def need(path):
    if not path.exists():
        raise FigureError(f"no {path}")
    return path


def port_base(name):
    return name.split("[")[0]


def bit(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else None


def pin_group(name):
    base = port_base(name)
    index = bit(name)
    if base in ("dec_valid", "dec_ready", "dec_first"):
        return f"decoder port {index}"
    if base == "dec_data":
        return f"decoder port {index // 128}"
    if base in ("dec_tag", "dec_index"):
        return f"decoder port {index // 6}"
    if base in ("scan_in", "scan_out"):
        return "scan chains 0 to 11" if index < 12 else "scan chains 12 to 23"
    for group, prefixes in PIN_GROUPS:
        if prefixes and any(name == prefix or (prefix.endswith("_") and name.startswith(prefix))
                            for prefix in prefixes):
            return group
    raise FigureError(f"port {name} is in no pin group")


def read_def_pins(path):
    """Die size in um, signal pins {name: (layer, x, y)} and supply shapes {net: [(layer, x0, x1, y0, y1)]}."""
    units = None
    die = None
    pins = {}
    supplies = defaultdict(list)
    with open(path) as handle:
        section = False
        name = None
        layers = []
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[2] / units, numbers[3] / units)
            elif line.startswith("PINS "):
                section = True
            elif line.startswith("END PINS"):
                break
            elif section:
                words = line.split()
                if words[:1] == ["-"]:
                    name = words[1]
                    layers = []
                elif words[:2] == ["+", "LAYER"]:
                    numbers = [int(value) for value in re.findall(r"-?\d+", " ".join(words[3:]))]
                    layers.append((words[2], numbers))
                elif words[:1] == ["+"] and words[1] in ("PLACED", "FIXED"):
                    x, y = int(words[3]), int(words[4])
                    if name in ("VDD", "VSS"):
                        for layer, (x0, y0, x1, y1) in layers:
                            supplies[name].append((layer, (x + x0) / units, (x + x1) / units, (y + y0) / units,
                                                   (y + y1) / units))
                    else:
                        pins[name] = (layers[0][0], x / units, y / units)
    if die is None or not pins:
        raise FigureError(f"{path} has no die area or no pins")
    return die, pins, supplies


def side(die, x, y):
    width, height = die
    distances = {"west": x, "east": width - x, "south": y, "north": height - y}
    return min(distances, key=distances.get)


def pins_table(die, pins):
    groups = defaultdict(list)
    for name, (layer, x, y) in pins.items():
        groups[pin_group(name)].append((name, layer, x, y))
    rows = []
    for group, _ in PIN_GROUPS:
        members = groups.get(group, [])
        if not members:
            raise FigureError(f"no pins in group {group}")
        sides = sorted({side(die, x, y) for _, _, x, y in members})
        if len(sides) != 1:
            raise FigureError(f"{group} has pins on {', '.join(sides)}")
        along = [x for _, _, x, _ in members] if sides[0] in ("south", "north") else [y for _, _, _, y in members]
        layers = defaultdict(int)
        for _, layer, _, _ in members:
            layers[layer] += 1
        rows.append([group, str(len(members)), sides[0], f"{min(along):.1f} to {max(along):.1f}",
                     ", ".join(f"{layer} ({count})" for layer, count in sorted(layers.items()))])
    return rst_table(["group", "pins", "edge", "span along the edge (um)", "layer (pins)"], rows)


def straps_table(supplies):
    rows = []
    for net in ("VDD", "VSS"):
        shapes = supplies.get(net)
        if not shapes:
            raise FigureError(f"no {net} pin shapes")
        layers = sorted({shape[0] for shape in shapes})
        widths = sorted({round(shape[2] - shape[1], 3) for shape in shapes})
        lengths = sorted({round(shape[4] - shape[3], 3) for shape in shapes})
        starts = sorted(shape[1] for shape in shapes)
        pitches = sorted({round(b - a, 3) for a, b in zip(starts, starts[1:])})
        rows.append([net, ", ".join(layers), str(len(shapes)), ", ".join(f"{w:g}" for w in widths),
                     ", ".join(f"{p:g}" for p in pitches), f"{starts[0]:.2f}", ", ".join(f"{l:g}" for l in lengths)])
    return rst_table(["net", "layer", "straps", "width (um)", "pitch (um)", "first at x (um)", "length (um)"],
                     rows)


def read_slacks(path):
    """{(check, group name): (slack ps, count, endpoint)} over endpoints whose worst path starts or ends at a port."""
    group_of = {}
    for name, _, direction, prefixes in PORT_GROUPS:
        for prefix in prefixes:
            group_of[(prefix, direction)] = name
    worst = {}
    with open(path) as handle:
        for line in handle:
            if not line.startswith("slack\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            if fields[2] == "output":
                fields = [fields[0], fields[1], f"output {fields[3]}"] + fields[4:]
            check, is_output, value, endpoint, startpoint = fields[2:7]
            port, direction = (endpoint, "out") if is_output == "1" else (startpoint, "in")
            group = group_of.get((port_base(port), direction))
            if group is None:
                continue
            slack = float(value) * 1000.0
            best, count, where = worst.get((check, group), (slack, 0, endpoint))
            worst[(check, group)] = (slack, count + 1, endpoint) if slack <= best else (best, count + 1, where)
    if not worst:
        raise FigureError(f"{path} has no port slack")
    return worst


def ring_crossings(path):
    """{(launch, capture): (worst setup slack ps, endpoints, path)} over endpoints whose worst path crosses clk_ring."""
    clocks = {}
    slack_lines = []
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "sink":
                clocks[fields[2].rsplit("/", 1)[0]] = fields[1]
            elif fields[0] == "slack" and fields[2] == "setup":
                slack_lines.append(fields)
    worst = {}
    for fields in slack_lines:
        capture = clocks.get(fields[5].rsplit("/", 1)[0])
        launch = clocks.get(fields[6].rsplit("/", 1)[0])
        if not capture or not launch or capture == launch or "clk_ring" not in (capture, launch):
            continue
        slack = float(fields[4]) * 1000.0
        best, count, where = worst.get((launch, capture), (slack, 0, ""))
        worst[(launch, capture)] = (slack, count + 1, f"{fields[6]} to {fields[5]}") if slack <= best or not where \
            else (best, count + 1, where)
    return worst


def ring_table(crossings):
    rows = []
    for corner in ("SS", "FF"):
        for (launch, capture), (slack, count, where) in sorted(crossings[corner].items()):
            rows.append([f"{launch} to {capture}", corner, str(count), f"{slack:.1f}", f"``{where}``"])
    if not rows:
        raise FigureError("no endpoint whose worst path crosses to or from clk_ring")
    return rst_table(["crossing", "corner", "endpoints", "setup slack (ps)", "worst path"], rows)


def clock_arrivals(report):
    figures = report["figures"]
    found = {}
    for corner in CORNERS:
        for clock in ("clk_core", "clk_div2", "clk_div4", "clk_ring"):
            key = f"clock_arrival_{clock}_func_{corner}_ns"
            if key in figures:
                found[(clock, corner)] = figures[key] * 1000.0
    if ("clk_core", "SS") not in found:
        raise FigureError("the sign-off report gives no clock arrival of clk_core at SS")
    return found


def arrivals_table(report):
    """Sign-off's mean clock arrival at the port registers, from which the port budgets count."""
    items = {item["name"]: item["text"] for item in report["checks"]["clocks"]["items"]}
    rows = []
    for clock in ("clk_core", "clk_div2", "clk_div4", "clk_ring"):
        cells = []
        for corner in CORNERS:
            match = re.search(r"mean ([\d.]+); \d+ of (\d+) port registers", items.get(f"port_skew/func/{corner}/{clock}", ""))
            if match is None:
                raise FigureError(f"the sign-off report gives no port mean of {clock} at {corner}")
            cells.append(f"{float(match.group(1)) * 1000.0:.1f}")
        rows.append([clock, match.group(2)] + cells)
    return rst_table(["clock", "port registers"] + [f"{corner} (ps)" for corner in CORNERS], rows)


def shift_table(report):
    rows = []
    for item in report["checks"]["slack"]["items"]:
        parts = item["name"].split("/")
        if len(parts) != 3 or parts[1] != "shift" or parts[0] not in ("setup", "hold", "output_setup", "output_hold"):
            continue
        match = re.match(r"(-?[\d.]+) ns \(at least 0\), (.+?)(?:; (\d+) of (\d+) endpoints miss.*)?$", item["text"])
        if match is None:
            raise FigureError(f"unparsed slack item {item['name']}: {item['text']}")
        slack, where, misses, endpoints = match.groups()
        rows.append([parts[0].replace("_", " "), parts[2], f"{float(slack) * 1000.0:.1f}",
                     f"{misses} of {endpoints}" if misses else "0", f"``{where}``"])
    if not rows:
        raise FigureError("the sign-off report has no shift-mode slack")
    return rst_table(["check", "corner", "worst slack (ps)", "endpoints missing", "worst path"], rows)


REFERENCED = re.compile(r"^(set_(input|output)_delay) (-?[\d.]+) -clock \[get_clocks \{(\S+)\}\] (.*)"
                        r" -reference_pin \[get_pins \{[^}]*\}\] (.*)$")


def neighbour_sdc(raw, latencies):
    """The written SDC with each referenced budget on a clock of latencies counted from a fixed latency instead."""
    lines = []
    moved = 0
    for line in raw.replace("\\\n", " ").splitlines():
        match = REFERENCED.match(re.sub(r"\s+", " ", line))
        if match is None or match.group(4) not in latencies:
            lines.append(line)
            continue
        command, direction, budget, clock, options, ports = match.groups()
        latency = latencies[clock]
        value = float(budget) + latency if direction == "input" else float(budget) - latency
        # The number holds the whole latency from the clk_core pin, so a divided
        # clock's source latency must not be added to it again.
        lines.append(f"{command} {value:.4f} -clock [get_clocks {{{clock}}}] {options} -source_latency_included {ports}")
        moved += 1
    if not moved:
        raise FigureError("the written SDC has no referenced budget on " + ", ".join(latencies))
    return "\n".join(lines) + "\n"


def sta_session(database, spef, output, sdc=None, threads=3, timeout=1800):
    environment = dict(os.environ, NEIGHBOUR_DB=str(database), NEIGHBOUR_SPEF=str(spef), NEIGHBOUR_OUT=str(output))
    if sdc is not None:
        environment["NEIGHBOUR_SDC"] = str(sdc)
    output.unlink(missing_ok=True)
    log = output.with_suffix(".log")
    try:
        with open(log, "w") as handle:
            result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", str(threads), "-exit",
                                     str(ROOT / "scripts" / "neighbour_slack.tcl")], cwd=ROOT, env=environment,
                                    stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
    except FileNotFoundError:
        raise FigureError("openroad is not installed")
    except subprocess.TimeoutExpired:
        raise FigureError(f"the port slack session timed out, see {log}")
    if result.returncode != 0 or not output.exists():
        raise FigureError(f"the port slack session ended with exit {result.returncode} and no table, see {log}")
    return read_port_table(output)


def read_port_table(path):
    lines = path.read_text().splitlines()
    if len(lines) < 2 or not lines[0].startswith("# ") or lines[-1] != "# end":
        raise FigureError(f"{path} is not a complete table")
    table = {}
    for line in lines[1:-1]:
        name, direction, setup, hold = line.split("\t")
        table[name] = (direction, float(setup), float(hold))
    return table


def timed_neighbour_table(base, moved, latencies):
    """Worst port slack per group at SS, under the SDC and with the neighbours at fixed latencies."""
    rows = []
    for name, clock, direction, prefixes in PORT_GROUPS:
        if clock not in latencies:
            continue
        ports = [port for port in base if port_base(port) in prefixes]
        if not ports:
            raise FigureError(f"no port of group {name} in the port slack table")
        cells = []
        for table in (base, moved):
            for index in (1, 2):
                worst = min(table[port][index] for port in ports)
                cells.append("-" if worst > 1e20 else f"{worst:.1f}")
        rows.append([name, clock, direction, f"{latencies[clock]:.0f}"] + cells)
    return rst_table(["group", "clock", "dir", "neighbour", "setup, SDC", "hold, SDC", "setup, neighbour",
                      "hold, neighbour"], rows)


def slack_text(entry):
    return "-" if entry is None else f"{entry[0]:.1f}"


def port_slack_table(slacks):
    rows = []
    for name, clock, direction, _ in PORT_GROUPS:
        setup, hold = ("output setup", "output hold") if direction == "out" else ("setup", "hold")
        rows.append([name, clock, direction] + [slack_text(slacks[corner].get((check, name)))
                                                for corner in CORNERS for check in (setup, hold)])
    header = ["group", "clock", "dir"] + [f"{check} {corner}" for corner in CORNERS for check in ("setup", "hold")]
    return rst_table(header, rows)


def sync_table(slacks):
    rows = []
    for corner in CORNERS:
        setup = slacks[corner].get(("setup", "divider sync"))
        hold = slacks[corner].get(("hold", "divider sync"))
        if setup is None or hold is None:
            raise FigureError(f"no div_sync slack at {corner}")
        rows.append([corner, f"{setup[0]:.1f}", f"{hold[0]:.1f}", f"``{setup[2]}``"])
    return rst_table(["corner", "setup slack (ps)", "hold slack (ps)", "endpoint"], rows)


def neighbour_table(slacks, arrivals, port_means):
    """Port slack at SS if the neighbours' trees sit at the target latencies instead of our port mean."""
    targets = {"clk_core": TARGETS["core_max"], "clk_div2": TARGETS["divided_max"], "clk_div4": TARGETS["divided_max"]}
    rows = []
    for name, clock, direction, _ in PORT_GROUPS:
        if clock not in targets:
            continue
        ours = arrivals[(clock, "SS")]
        shift = ours - targets[clock]
        setup, hold = ("output setup", "output hold") if direction == "out" else ("setup", "hold")
        # An earlier neighbour launches earlier (input setup gains, input hold loses) and
        # captures earlier (output setup loses, output hold gains).
        sign = 1 if direction == "in" else -1
        cells = []
        for check, factor in ((setup, sign), (hold, -sign)):
            entry = slacks["SS"].get((check, name))
            cells += ["-", "-"] if entry is None else [f"{entry[0]:.1f}", f"{entry[0] + factor * shift:.1f}"]
        table_mean = port_means.get(clock)
        rows.append([name, clock, direction, "-" if table_mean is None else f"{table_mean:.1f}", f"{ours:.1f}",
                     f"{targets[clock]:.0f}", f"{shift:+.1f}"] + cells)
    return rst_table(["group", "clock", "dir", "port mean, table", "port mean, sign-off", "neighbour", "shift",
                      "setup", "setup shifted", "hold", "hold shifted"], rows)


def scan_table(path):
    chains = defaultdict(int)
    domains = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            chain, domain = line.split()[:2]
            chains[int(chain)] += 1
            if domains.setdefault(int(chain), domain) != domain:
                raise FigureError(f"chain {chain} mixes {domains[int(chain)]} and {domain}")
    if not chains:
        raise FigureError(f"{path} lists no chain")
    by_domain = defaultdict(list)
    for chain in sorted(chains):
        by_domain[domains[chain]].append(chain)
    rows = []
    for domain, members in sorted(by_domain.items(), key=lambda item: item[1][0]):
        lengths = [chains[chain] for chain in members]
        span = f"{members[0]} to {members[-1]}" if len(members) > 1 else str(members[0])
        rows.append([domain, span, str(len(members)), f"{min(lengths)} to {max(lengths)}"
                     if min(lengths) != max(lengths) else str(min(lengths)), f"{sum(lengths):,}"])
    rows.append(["all", f"0 to {max(chains)}", str(len(chains)), f"{min(chains.values())} to "
                 f"{max(chains.values())}", f"{sum(chains.values()):,}"])
    return rst_table(["domain", "chains", "count", "flops a chain", "flops"], rows)


def ir_rows(run, report):
    check = report["checks"].get("ir")
    if check is None:
        raise FigureError(f"the sign-off report of {run} has no ir check")
    rows = []
    for item in check["items"]:
        if not item["name"].startswith("drop/"):
            continue
        match = re.match(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+) \(([\d.]+), ([\d.]+)\)", item["text"])
        if match is None:
            raise FigureError(f"unparsed ir item of {run}: {item['text']}")
        percent, limit, millivolts, where, x, y = match.groups()
        rows.append([run, item["name"].split("/")[1], f"{float(percent):.2f}", f"{float(millivolts):.1f}",
                     f"{float(limit) - float(percent):.2f}", f"``{where}`` ({x}, {y})"])
    if not rows:
        raise FigureError(f"the ir check of {run} gives no drop")
    return rows


def power_table(report):
    figures = report["figures"]
    keys = [("total", "power_mw"), ("SRAM macros", "macro_power_mw"), ("clock network", "clock_power_mw"),
            ("sequential cells", "sequential_power_mw"), ("combinational cells", "combinational_power_mw")]
    rows = []
    for label, key in keys:
        if key not in figures:
            raise FigureError(f"the sign-off report has no {key}")
        rows.append([label, f"{figures[key]:.1f}"])
    lines = rst_table(["part", "power (mW)"], rows)
    if "workload_ns" in figures:
        lines += ["", f"The workload run lasts {figures['workload_ns'] / 1000.0:.1f} us."]
    return lines


def section(lines, name, body):
    lines += [f".. begin {name}", ""] + body + ["", f".. end {name}", ""]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", type=Path, required=True, help="the run's sign-off folder")
    parser.add_argument("--results", type=Path, required=True, help="the run's flow results (6_final.def, "
                        "scan_chains.txt)")
    parser.add_argument("--clock-tables", type=Path, help="the run's clock table TSVs, for the table's port means")
    parser.add_argument("--ir-also", action="append", default=[], metavar="RUN=FOLDER",
                        help="another run's sign-off folder, for its static drop beside this run's")
    parser.add_argument("--sta-db", type=Path, help="the run's routed database, to time the ports at SS with the "
                        "neighbours at the target latencies (two OpenROAD sessions)")
    parser.add_argument("--sta-spef", type=Path, help="its SPEF (default: beside the database)")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--run", required=True)
    parser.add_argument("--run-commit", required=True)
    parser.add_argument("--output", type=Path, required=True)
    options = parser.parse_args()

    try:
        report = json.loads(need(options.signoff / "report.json").read_text())
        slacks = {corner: read_slacks(need(options.signoff / "timing" / "func" / corner / "sta.tsv"))
                  for corner in CORNERS}
        arrivals = clock_arrivals(report)
        port_means = {}
        if options.clock_tables:
            _, rows = read_table(need(options.clock_tables / "clock_table_ss.tsv"))
            port_means = {row["name"]: row["port_mean"] for row in rows if row.get("domain") == "domain"}
        die, pins, supplies = read_def_pins(need(options.results / "6_final.def"))
        ir = ir_rows(options.run, report)
        for item in options.ir_also:
            run, _, folder = item.partition("=")
            ir += ir_rows(run, json.loads(need(Path(folder) / "report.json").read_text()))
        scan = scan_table(need(options.results / "scan_chains.txt"))
        commit = subprocess.run(["git", "rev-parse", "--short=7", "HEAD"], cwd=ROOT, capture_output=True,
                                text=True).stdout.strip()
        if not commit:
            raise FigureError("the generator's commit is unknown (no git repository)")
        changed = subprocess.run(["git", "status", "--porcelain", "--", "scripts/integration_figures.py",
                                  "scripts/clock_table.py", "scripts/neighbour_slack.tcl"], cwd=ROOT,
                                 capture_output=True, text=True).stdout.strip()
        if changed:
            commit += " with local changes"
        lines = [f".. Generated by scripts/integration_figures.py at commit {commit} from the sign-off folder and "
                 f"flow results of run {options.run} (commit {options.run_commit}). Regenerate it rather than edit "
                 "it.", ""]
        lines += textwrap.wrap(f"Figures of run ``{options.run}`` (commit {options.run_commit}) for the "
                               "integration notes, which include each part where it is discussed.", 79) + [""]
        section(lines, "pins", pins_table(die, pins) + ["", f"Die {die[0]:g} x {die[1]:g} um."])
        section(lines, "straps", straps_table(supplies))
        section(lines, "port slack", port_slack_table(slacks))
        section(lines, "sync", sync_table(slacks))
        section(lines, "arrivals", arrivals_table(report))
        section(lines, "neighbours", neighbour_table(slacks, arrivals, port_means))
        section(lines, "ring", ring_table({corner: ring_crossings(options.signoff / "timing" / "func" / corner /
                                                                     "sta.tsv") for corner in ("SS", "FF")}))
        if options.sta_db:
            spef = options.sta_spef or options.sta_db.with_suffix(".spef")
            folder = ROOT / "build" / "checks" / "neighbours"
            folder.mkdir(parents=True, exist_ok=True)
            latencies = {"clk_core": TARGETS["core_max"], "clk_div2": TARGETS["divided_max"],
                         "clk_div4": TARGETS["divided_max"]}
            base = sta_session(need(options.sta_db), need(spef), folder / "sdc.tsv", threads=options.threads)
            (folder / "neighbours.sdc").write_text(neighbour_sdc(need(folder / "sdc.sdc").read_text(), latencies))
            moved = sta_session(options.sta_db, spef, folder / "neighbours.tsv", folder / "neighbours.sdc",
                                threads=options.threads)
            section(lines, "neighbours timed", timed_neighbour_table(base, moved, latencies))
        section(lines, "scan", scan)
        section(lines, "shift", shift_table(report))
        section(lines, "ir", rst_table(["run", "rail", "drop (%)", "drop (mV)", "left of 2% (points)", "worst at"],
                                       ir))
        section(lines, "power", power_table(report))
    except (FigureError, OSError, KeyError, ValueError, json.JSONDecodeError) as error:
        print(f"INTEGRATION FIGURES FAIL: {error}")
        return 1
    options.output.write_text("\n".join(lines).rstrip("\n") + "\n")
    print(f"wrote {options.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
