"""The hand-off GDS against the final database: outline and instances.

check_gds.py GDS LAYOUT_FACTS [ABSTRACT_MASTER ...]
LAYOUT_FACTS is views.tcl's layout.txt (die and instance count of each master).
An abstract master is one that the kit ships without layout; it may stay an empty cell.
"""
import sys
from collections import Counter

import klayout.db as kdb

gds, facts, *abstract = sys.argv[1:]
die = None
masters = Counter()
for line in open(facts):
    words = line.split()
    if words[0] == "die":
        die = [float(word) for word in words[1:5]]
    elif words[0] == "master":
        masters[words[1]] = int(words[2])

layout = kdb.Layout()
layout.read(gds)
failures = []
tops = [cell.name for cell in layout.top_cells()]
if tops != ["mebsuta_cra"]:
    failures.append(f"top cells {tops}, expected mebsuta_cra alone")
top = layout.cell("mebsuta_cra")
box = top.dbbox()
outline = [box.left, box.bottom, box.right, box.top]
print(f"top cell outline {outline} um, die {die} um")
if any(abs(ours - theirs) > 0.0005 for ours, theirs in zip(outline, die)):
    failures.append("top cell outline differs from the die")

placed = Counter()
for instance in top.each_inst():
    placed[instance.cell.name] += instance.size()
empty = [name for name in masters if layout.cell(name) is not None and layout.cell(name).bbox().empty()]
for name, count in sorted(masters.items()):
    if layout.cell(name) is None:
        failures.append(f"{name}: no cell in the GDS")
    elif placed[name] != count:
        failures.append(f"{name}: {placed[name]} instances in the GDS, {count} in the database")
# The stream writer puts each via of the routing in a cell of its own.
vias = sum(count for name, count in placed.items() if name.startswith("VIA_"))
placed = Counter({name: count for name, count in placed.items() if not name.startswith("VIA_")})
for name in sorted(set(placed) - set(masters)):
    failures.append(f"{name}: {placed[name]} instances in the GDS, none in the database")
for name in sorted(set(empty) & set(abstract)):
    print(f"note: {name} is an empty cell, as the kit has no layout for it")
empty = sorted(set(empty) - set(abstract))
if empty:
    failures.append(f"masters without layout: {', '.join(sorted(empty))}")

print(f"{len(masters)} masters, {sum(masters.values())} instances in the database; "
      f"{len(placed)} masters, {sum(placed.values())} instances and {vias} via cells in the GDS")
if failures:
    print(f"gds: FAIL, {len(failures)} differences")
    for failure in failures[:30]:
        print("  " + failure)
    sys.exit(1)
print("gds: PASS")
