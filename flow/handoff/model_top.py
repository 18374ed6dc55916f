"""Wrapper around the timing model with the netlist's ports, for check_timing.tcl."""
import re
import sys

netlist, target = sys.argv[1:3]
declarations = []
names = []
with open(netlist) as stream:
    text = ""
    for line in stream:
        text += line
        if ");" in line and "module" in text:
            break
    header = re.search(r"module\s+mebsuta_cra\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit("model_top: no module mebsuta_cra in the netlist")
    names = [name.strip() for name in header.group(1).split(",")]
    for line in stream:
        words = line.split()
        if not words:
            continue
        if words[0] not in ("input", "output", "inout"):
            break
        declarations.append(line.strip())

lines = [f"module mebsuta_cra_top ({', '.join(names)});"]
lines += [f"  {declaration}" for declaration in declarations]
lines.append("  mebsuta_cra u_block (" + ", ".join(f".{name}({name})" for name in names) + ");")
lines.append("endmodule")
open(target, "w").write("\n".join(lines) + "\n")
