#!/usr/bin/env python3
"""Clock table at SS and FF, one openroad session a corner, with targets beside the figures."""

import argparse
import os
import subprocess
import sys
import textwrap
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
BUILD = ROOT / "build" / "checks" / "clock"
FLOW_RESULTS = ROOT / "build/flow/results/asap7/mebsuta_cra/base"

CORNERS = ["SS", "FF"]
DOMAINS = ["clk_core", "clk_core macros", "clk_div2", "clk_div4", "clk_ring"]
CROSSINGS = ["clk_core>clk_div2", "clk_div2>clk_core", "clk_core>clk_div4", "clk_div4>clk_core"]
DOMAIN_COLUMNS = ["domain", "name", "corner", "sinks", "min", "max", "mean", "skew", "port_sinks", "port_mean",
                  "min_pin", "max_pin"]
CROSSING_COLUMNS = ["crossing", "name", "corner", "endpoints", "pairs", "min", "max", "worst", "launch_pin",
                    "capture_pin"]

# Targets in ps from the specification's clock tree section. Insertion delay is
# judged at SS, skew at SS and FF; a *_mean target is a lower bound.
TARGETS = {"core_max": 350.0, "core_port_mean": 310.0, "divided_max": 420.0, "divided_port_mean": 370.0,
           "skew": 80.0}


class TableError(Exception):
    pass


def session(database, corner, spef, threads, timeout):
    output = BUILD / f"clock_table_{corner.lower()}.tsv"
    log = BUILD / f"clock_table_{corner.lower()}.log"
    output.unlink(missing_ok=True)
    environment = dict(os.environ, CLOCK_TABLE_DB=str(database), CLOCK_TABLE_CORNER=corner,
                       CLOCK_TABLE_OUT=str(output), CLOCK_TABLE_SPEF=str(spef or ""))
    command = ["openroad", "-no_init", "-no_splash", "-threads", str(threads), "-exit",
               str(ROOT / "scripts" / "clock_table.tcl")]
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, cwd=ROOT, env=environment, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=timeout)
    except FileNotFoundError:
        raise TableError("openroad is not installed")
    except subprocess.TimeoutExpired:
        raise TableError(f"the {corner} session timed out after {timeout} s, see {log}")
    if result.returncode != 0 or not output.exists():
        print("\n".join(log.read_text().splitlines()[-15:]))
        raise TableError(f"the {corner} session ended with exit {result.returncode} and no table, see {log}")
    return output


def read_table(path):
    lines = path.read_text().splitlines()
    if len(lines) < 2 or not lines[0].startswith("# ") or lines[-1] != "# end":
        raise TableError(f"{path} is not a complete table")
    rows = []
    for line in lines[1:-1]:
        fields = line.split("\t")
        if fields[1] == "name":
            if fields != (DOMAIN_COLUMNS if fields[0] == "domain" else CROSSING_COLUMNS):
                raise TableError(f"{path}: unexpected columns '{line}'")
            continue
        columns = {"domain": DOMAIN_COLUMNS, "crossing": CROSSING_COLUMNS}.get(fields[0])
        if columns is None or len(fields) != len(columns):
            raise TableError(f"{path}: unparsed line '{line}'")
        row = dict(zip(columns, fields))
        for key in ["sinks", "port_sinks", "endpoints", "pairs"]:
            if key in row:
                row[key] = int(row[key])
        for key in ["min", "max", "mean", "skew", "worst"]:
            if key in row:
                row[key] = float(row[key])
        if "port_mean" in row:
            row["port_mean"] = None if row["port_mean"] == "-" else float(row["port_mean"])
        rows.append(row)
    return lines[0][2:], rows


def judge(value, target, sense):
    """Figure with its target and verdict, and whether it passes."""
    if target is None:
        return ("-" if value is None else f"{value:.1f}"), True
    if value is None:
        return f"none (>= {target:.0f}) FAIL", False
    passed = value <= target if sense == "max" else value >= target
    bound = "<=" if sense == "max" else ">="
    return f"{value:.1f} ({bound} {target:.0f}) {'PASS' if passed else 'FAIL'}", passed


def domain_targets(name, corner, targets):
    """{figure: (target, sense)} for a domain row."""
    found = {"skew": (targets["skew"], "max")} if name != "clk_core macros" else {}
    if corner == "SS" and name in ("clk_core", "clk_core macros"):
        found["max"] = (targets["core_max"], "max")
    if corner == "SS" and name == "clk_core":
        found["port_mean"] = (targets["core_port_mean"], "min")
    if corner == "SS" and name in ("clk_div2", "clk_div4"):
        found["max"] = (targets["divided_max"], "max")
        found["port_mean"] = (targets["divided_port_mean"], "min")
    return found


def rst_table(header, rows):
    widths = [max(len(header[column]), *(len(row[column]) for row in rows)) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def evaluate(tables, targets):
    """Table lines and the list of failures, from {corner: (source, rows)}."""
    failures = []
    domain_rows = []
    crossing_rows = []
    for corner in CORNERS:
        if corner not in tables:
            failures.append(f"no {corner} table")
            continue
        source, rows = tables[corner]
        domains = {row["name"]: row for row in rows if row.get("domain") == "domain"}
        crossings = {row["name"]: row for row in rows if row.get("crossing") == "crossing"}
        for name in DOMAINS:
            row = domains.get(name)
            if row is None or row["sinks"] == 0:
                failures.append(f"{corner}: no sinks on {name}")
                continue
            found = domain_targets(name, corner, targets)
            cells = {}
            for figure in ["max", "skew", "port_mean"]:
                target, sense = found.get(figure, (None, None))
                cells[figure], passed = judge(row[figure], target, sense)
                if not passed:
                    failures.append(f"{corner}: {name} {figure} {cells[figure]}")
            domain_rows.append([name, corner, str(row["sinks"]), f"{row['min']:.1f}", cells["max"],
                                f"{row['mean']:.1f}", cells["port_mean"], str(row["port_sinks"]), cells["skew"]])
        for name in CROSSINGS:
            row = crossings.get(name)
            if row is None or row["pairs"] == 0:
                failures.append(f"{corner}: no register pairs on {name}")
                continue
            cell, passed = judge(abs(row["worst"]), targets["skew"], "max")
            if not passed:
                failures.append(f"{corner}: {name} skew {cell}")
            crossing_rows.append([name.replace(">", " to "), corner, str(row["endpoints"]), str(row["pairs"]),
                                  f"{row['min']:.1f} to {row['max']:.1f}", cell])

    lines = ["Insertion delay from the clk_core port (clk_ring port for clk_ring), in ps", ""]
    if domain_rows:
        lines += rst_table(["sinks", "corner", "count", "min", "max", "mean", "port mean", "ports", "skew"],
                           domain_rows)
    lines += ["", "Skew on crossing register pairs (capture minus launch), in ps, worst by magnitude", ""]
    if crossing_rows:
        lines += rst_table(["crossing", "corner", "endpoints", "pairs", "range", "worst"], crossing_rows)
    lines += [""] + [tables[corner][0] for corner in CORNERS if corner in tables]
    return lines, failures


FIGURE_NAMES = {"max": "insertion delay", "port_mean": "port mean", "skew": "skew"}


def rst_cell(value, target, sense):
    """Figure with its target beside it, a marked miss, and the miss in words."""
    if value is None:
        return "none", False, f"none against {'at least' if sense == 'min' else 'at most'} {target:.0f} ps"
    if target is None:
        return f"{value:.1f}", True, ""
    passed = value <= target if sense == "max" else value >= target
    bound = "≤" if sense == "max" else "≥"
    if passed:
        return f"{value:.1f} ({bound} {target:.0f})", True, ""
    words = f"{value:.1f} ps against {'at most' if sense == 'max' else 'at least'} {target:.0f} ps"
    return f"**{value:.1f}** ({bound} {target:.0f}, miss)", False, words


def rst_document(tables, targets, run, run_commit, generator_commit):
    """The clock table as reStructuredText, for a run record that the integration notes include."""
    lines = [f".. Generated by scripts/clock_table.py at commit {generator_commit} from the routed database of run "
             f"{run} (commit {run_commit}). Regenerate it rather than edit it.", ""]
    lines += textwrap.wrap(f"Clock table of run ``{run}`` (commit {run_commit}), from its routed database with the "
                           "extracted parasitics, one OpenROAD session a corner. Insertion delay is counted from the "
                           "``clk_core`` port (``clk_ring`` from its own port) as the midpoint of the early and late "
                           "rising arrivals, without derates. Each target stands beside its figure, and a figure "
                           "that misses it is in bold. Insertion delay is judged at SS, skew at SS and FF.", 79)
    lines.append("")

    misses = []
    domain_rows = []
    crossing_rows = []
    for corner in CORNERS:
        if corner not in tables:
            misses.append(f"no {corner} table")
            continue
        rows = tables[corner][1]
        domains = {row["name"]: row for row in rows if row.get("domain") == "domain"}
        crossings = {row["name"]: row for row in rows if row.get("crossing") == "crossing"}
        for name in DOMAINS:
            row = domains.get(name)
            if row is None or row["sinks"] == 0:
                misses.append(f"{corner}: no sinks on {name}")
                continue
            found = domain_targets(name, corner, targets)
            cells = {}
            for figure in ["max", "port_mean", "skew"]:
                target, sense = found.get(figure, (None, None))
                if row[figure] is None and target is None:
                    cells[figure] = "-"
                    continue
                cells[figure], passed, words = rst_cell(row[figure], target, sense)
                if not passed:
                    misses.append(f"{corner}: {name} {FIGURE_NAMES[figure]} {words}")
            domain_rows.append([name, corner, f"{row['sinks']:,}", f"{row['min']:.1f}", cells["max"],
                                f"{row['mean']:.1f}", f"{row['port_sinks']:,}", cells["port_mean"], cells["skew"]])
        for name in CROSSINGS:
            label = name.replace(">", " to ")
            row = crossings.get(name)
            if row is None or row["pairs"] == 0:
                misses.append(f"{corner}: no register pairs on {label}")
                continue
            cell, passed, words = rst_cell(abs(row["worst"]), targets["skew"], "max")
            if not passed:
                misses.append(f"{corner}: {label} skew {words}")
            crossing_rows.append([label, corner, f"{row['endpoints']:,}", f"{row['pairs']:,}",
                                  f"{row['min']:.1f} to {row['max']:.1f}", cell])

    if domain_rows:
        lines += ["Insertion delay and skew in each domain, in ps:", ""]
        lines += rst_table(["sinks", "corner", "count", "min", "max", "mean", "port registers", "port mean",
                            "skew"], domain_rows)
        lines += [""] + textwrap.wrap("The row ``clk_core macros`` holds the clock pins of the SRAM macros alone, "
                                      "which ``clk_core`` also counts.", 79) + [""]
    if crossing_rows:
        lines += textwrap.wrap("Skew on the core-to-divided crossings (capture minus launch latency over every "
                               "register pair that a timed path joins, the worst by magnitude), in ps:", 79) + [""]
        lines += rst_table(["crossing", "corner", "endpoints", "pairs", "range", "worst"], crossing_rows)
        lines.append("")
    if misses:
        lines += [f"Misses ({len(misses)}):", ""] + [f"- {miss}" for miss in misses]
    else:
        lines.append("Every figure meets its target.")
    # The database's folder is a build folder of this machine, so only its name is kept.
    sessions = [tables[corner][0] for corner in CORNERS if corner in tables]
    lines += ["", "Sessions:", ""] + [f"- ``{Path(text.split(',')[0]).name},{text.partition(',')[2]}``" for text in sessions]
    return lines


def generator_commit():
    try:
        head = subprocess.run(["git", "rev-parse", "--short=7", "HEAD"], cwd=ROOT, capture_output=True, text=True,
                              check=True).stdout.strip()
        changed = subprocess.run(["git", "status", "--porcelain", "--", "scripts/clock_table.py",
                                  "scripts/clock_table.tcl"], cwd=ROOT, capture_output=True, text=True,
                                 check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        raise TableError("the generator's commit is unknown (no git repository)")
    return f"{head} with local changes" if changed else head


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--db", type=Path, help="database with a clock tree (default: the flow's 6_final.odb)")
    parser.add_argument("--spef", type=Path, help="parasitics for both corners (default: the SPEF beside the "
                        "database, as the flow writes 6_final.spef, else estimated from placement)")
    parser.add_argument("--tables", type=Path, help="judge the SS and FF tables already written in this folder")
    parser.add_argument("--target", action="append", default=[], metavar="KEY=PS",
                        help="tighten a target: " + ", ".join(TARGETS))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each session")
    parser.add_argument("--rst", type=Path, help="also write the table as reStructuredText here")
    parser.add_argument("--run", help="run name of the database, for --rst")
    parser.add_argument("--run-commit", help="commit the run's database was built from, for --rst")
    options = parser.parse_args()

    targets = dict(TARGETS)
    try:
        if options.rst and not (options.run and options.run_commit):
            raise TableError("--rst needs --run and --run-commit, which its first line names")
        commit = generator_commit() if options.rst else None
        for item in options.target:
            key, _, value = item.partition("=")
            if key not in targets:
                raise TableError(f"unknown target '{key}'")
            value = float(value)
            looser = value < targets[key] if key.endswith("_mean") else value > targets[key]
            if looser:
                raise TableError(f"{key}={value:g} relaxes the specification's {targets[key]:g} ps")
            targets[key] = value

        tables = {}
        if options.tables:
            for corner in CORNERS:
                path = options.tables / f"clock_table_{corner.lower()}.tsv"
                if path.exists():
                    tables[corner] = read_table(path)
        else:
            database = (options.db or FLOW_RESULTS / "6_final.odb").resolve()
            if not database.exists():
                raise TableError(f"no database {database}")
            # The flow writes the extracted parasitics beside the final database.
            spef = options.spef
            if spef is None and database.with_suffix(".spef").exists():
                spef = database.with_suffix(".spef")
            if spef is not None and not spef.exists():
                raise TableError(f"no SPEF {spef}")
            BUILD.mkdir(parents=True, exist_ok=True)
            for corner in CORNERS:
                tables[corner] = read_table(session(database, corner, spef, options.threads, options.timeout))
    except TableError as error:
        print(f"CLOCK TABLE FAIL: {error}")
        return 1

    lines, failures = evaluate(tables, targets)
    print("\n".join(lines))
    if not options.tables:
        (BUILD / "clock_table.rst").write_text("\n".join(lines) + "\n")
    if options.rst:
        options.rst.write_text("\n".join(rst_document(tables, targets, options.run, options.run_commit, commit)) + "\n")
        print(f"wrote {options.rst}")
    if failures:
        print("\n".join(f"miss: {failure}" for failure in failures))
        print(f"CLOCK TABLE FAIL: {len(failures)} misses")
        return 1
    print("CLOCK TABLE PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
