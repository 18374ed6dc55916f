#!/usr/bin/env python3
"""Gaps at short edges over the whole die: runs short_edge_gaps.drc on a GDS.

The flow's KLayout deck does not measure the design rule manual's tip rules
(short_edge_gaps.drc says which and why), and sign-off runs its deck on some
windows of a large die only. This check runs the tip rules over every shape
of the GDS and lists each gap with its place.

Exit status: 0 no gap, 1 gaps, 2 the check could not run (no GDS, no KLayout,
a crash, a time-out, or a report that cannot be read in full).
"""

import argparse
import os
import shutil
import subprocess
import sys
import tempfile
import xml.etree.ElementTree as ElementTree
from collections import Counter, defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
DECK = ROOT / "scripts" / "short_edge_gaps.drc"
RULES = ["M2.S.2", "M2.S.3", "M2.S.4", "M2.S.5", "M3.S.2", "M3.S.3", "M3.S.4", "M3.S.5", "M8.S.2", "M9.S.2"]


def cannot_run(message):
    print(f"SHORT-EDGE GAPS ERROR: {message}")
    sys.exit(2)


def top_cell(gds):
    """The GDS's one top cell, read with KLayout's Python module."""
    try:
        import klayout.db
    except ImportError as error:
        cannot_run(f"no KLayout Python module ({error})")
    layout = klayout.db.Layout()
    layout.read(str(gds))
    tops = layout.top_cells()
    if len(tops) != 1:
        cannot_run(f"{gds} has {len(tops)} top cells, not one")
    return tops[0].name


def edge_pair_centre(text):
    """Centre of a marker 'edge-pair: (x1,y1;x2,y2)/(x3,y3;x4,y4)' in um."""
    if not text.startswith("edge-pair: "):
        raise ValueError(text)
    points = []
    for edge in text[len("edge-pair: "):].replace("|", "/").split("/"):
        edge = edge.strip().strip("()")
        for point in edge.split(";"):
            x, y = point.split(",")
            points.append((float(x), float(y)))
    if len(points) != 4:
        raise ValueError(text)
    return sum(p[0] for p in points) / 4, sum(p[1] for p in points) / 4


def read_report(path):
    """Markers by rule from KLayout's report database (XML)."""
    root = ElementTree.parse(path).getroot()
    listed = root.find("categories")
    if listed is None:
        cannot_run(f"{path} lists no rules")
    categories = {category.findtext("name") for category in listed.findall("category")}
    unknown = categories - set(RULES)
    if unknown:
        cannot_run(f"the report names rules this check does not know: {sorted(unknown)}")
    markers = defaultdict(list)
    items = root.find("items")
    for item in ([] if items is None else items.findall("item")):
        rule = item.findtext("category").strip("'")
        if rule not in RULES:
            cannot_run(f"a marker of an unknown rule {rule!r}")
        values = [value.text for value in item.iter("value")]
        if len(values) != 1:
            cannot_run(f"a {rule} marker with {len(values)} values")
        try:
            markers[rule].append(edge_pair_centre(values[0]))
        except ValueError:
            cannot_run(f"cannot read the {rule} marker {values[0]!r}")
    return markers


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds", type=Path)
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds")
    parser.add_argument("--places", type=int, default=20, help="places listed for each rule")
    parser.add_argument("--report", type=Path, help="keep KLayout's report database here")
    arguments = parser.parse_args()

    gds = arguments.gds.resolve()
    if not gds.is_file():
        cannot_run(f"no GDS at {arguments.gds}")
    if shutil.which("klayout") is None:
        cannot_run("no klayout on PATH")
    top = top_cell(gds)

    with tempfile.TemporaryDirectory() as folder:
        report = (arguments.report or Path(folder) / "short_edge_gaps.lyrdb").resolve()
        report.unlink(missing_ok=True)
        command = ["klayout", "-b", "-r", str(DECK), "-rd", f"input={gds}", "-rd", f"top_cell={top}",
                   "-rd", f"report={report}", "-rd", f"threads={arguments.threads}"]
        try:
            run = subprocess.run(command, capture_output=True, text=True, timeout=arguments.timeout,
                                 env={**os.environ, "HOME": os.environ.get("HOME") or folder})
        except subprocess.TimeoutExpired:
            cannot_run(f"KLayout ran over {arguments.timeout} s")
        if run.returncode != 0:
            cannot_run(f"KLayout exited with {run.returncode}: {(run.stdout + run.stderr).strip()[-400:]}")
        if not report.is_file():
            cannot_run("KLayout wrote no report")
        markers = read_report(report)

    counts = Counter({rule: len(markers[rule]) for rule in RULES})
    total = sum(counts.values())
    print(f"short-edge gaps in {arguments.gds} (top cell {top}), the whole die")
    for rule in RULES:
        print(f"  {rule:7} {counts[rule]:7d}")
    for rule in RULES:
        for x, y in sorted(markers[rule], key=lambda place: (place[1], place[0]))[:arguments.places]:
            print(f"  {rule} at ({x:.3f}, {y:.3f}) um")
        if counts[rule] > arguments.places:
            print(f"  {rule}: {counts[rule] - arguments.places} more")
    if total:
        print(f"SHORT-EDGE GAPS FAIL: {total} gaps at short edges")
        return 1
    print("SHORT-EDGE GAPS PASS: no gap at a short edge")
    return 0


if __name__ == "__main__":
    sys.exit(main())
