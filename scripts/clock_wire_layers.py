#!/usr/bin/env python3
"""Routed wire length per layer of the clock tree's nets in a DEF.

clock_wire_layers.py DEF [NET ...]

Counts the nets that the tree step and the tree builder name (clknet_*,
clk_core*, delaybuf*, clkbuf*), sums the length of every routed segment by
layer and prints the totals, then the layers of each named net. Vias and
patches count nothing. Exits 1 if the DEF has no NETS section or no such net.
"""

import collections
import re
import sys

CLOCK_NET = re.compile(r"^(clknet|clk_core|delaybuf|clkbuf)")
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
SEGMENT = re.compile(r"(\+ ROUTED|\+ FIXED|NEW)\s+(\S+)\s+(.*)")


def layer_lengths(path):
    units = None
    in_nets = False
    current = None
    totals = collections.defaultdict(collections.Counter)
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("NETS "):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                return units, totals, True
            if not in_nets:
                continue
            text = line.strip()
            if text.startswith("- "):
                name = text.split()[1].replace("\\", "")
                current = name if CLOCK_NET.search(name) else None
                continue
            if current is None:
                continue
            match = SEGMENT.match(text)
            if not match:
                continue
            layer = match.group(2)
            previous = None
            for x, y in POINT.findall(match.group(3)):
                if previous is None:
                    previous = (int(x), int(y))
                    continue
                point = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
                totals[current][layer] += abs(point[0] - previous[0]) + abs(point[1] - previous[1])
                previous = point
    return units, totals, False


def main():
    if len(sys.argv) < 2:
        print(__doc__)
        return 2
    units, totals, complete = layer_lengths(sys.argv[1])
    if not complete or units is None:
        print("clock_wire_layers: no complete NETS section or no UNITS line")
        return 1
    if not totals:
        print("clock_wire_layers: no clock tree net in the DEF")
        return 1
    overall = collections.Counter()
    for lengths in totals.values():
        overall.update(lengths)
    whole = sum(overall.values())
    print(f"{len(totals)} clock tree nets, {whole / units:.1f} um of routed wire")
    for layer, length in sorted(overall.items()):
        print(f"{layer} {length / units:.1f} um ({100.0 * length / whole:.1f}%)")
    for name in sys.argv[2:]:
        lengths = totals.get(name.replace("\\", ""), {})
        print(name, " ".join(f"{layer} {length / units:.1f}" for layer, length in sorted(lengths.items())) or "not found")
    return 0


if __name__ == "__main__":
    sys.exit(main())
