"""Keep the abstract's obstructions on M1 to M7 only."""
import re
import sys

KEPT = {f"M{index}" for index in range(1, 8)}

source, target = sys.argv[1:3]
lines = open(source).read().splitlines()
result = []
in_obstruction = False
keep_layer = True
for line in lines:
    stripped = line.strip()
    if stripped == "OBS":
        in_obstruction = True
    elif in_obstruction and stripped == "END":
        in_obstruction = False
    elif in_obstruction:
        layer = re.match(r"LAYER (\S+) ;", stripped)
        if layer:
            keep_layer = layer.group(1) in KEPT
        if not keep_layer:
            continue
    result.append(line)
open(target, "w").write("\n".join(result) + "\n")
