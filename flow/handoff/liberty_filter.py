"""Supply pins of the timing model as pg_pins, and its operating point against its corner.

liberty_filter.py RAW_MODEL TARGET CELL_LIBERTY

The model writer lists the block's VDD and VSS ports as plain inputs, which a
top-level netlist without supplies would leave unconnected.
"""
import gzip
import re
import sys

OPERATING_POINT = ("nom_voltage", "nom_temperature", "nom_process")


def operating_point(text):
    found = {}
    for name in OPERATING_POINT:
        match = re.search(r"\b%s\s*:\s*(-?[\d.]+)" % name, text)
        if match:
            found[name] = float(match.group(1))
    return found


source, target, cells = sys.argv[1:4]
text = open(source).read()
voltage = re.search(r"nom_voltage\s*:\s*([\d.]+)", text)
if not voltage:
    sys.exit("liberty_filter: no nom_voltage in the model")

# Operating point
# The model writer takes the header from the first library that the session
# read and the delays from the cells it linked, so a session with two corners
# loaded can write one corner's delays under another's voltage and temperature.
# The timing check compares delays only, so the header is compared here with a
# cell library of the model's own corner.
opener = gzip.open if cells.endswith(".gz") else open
with opener(cells, "rt") as stream:
    expected = operating_point(stream.read(20000))
model = operating_point(text)
for name in OPERATING_POINT:
    if name not in expected:
        sys.exit(f"liberty_filter: no {name} in {cells}")
    if model.get(name) != expected[name]:
        sys.exit(f"liberty_filter: the model's {name} is {model.get(name)}, "
                 f"{expected[name]:g} in the corner's cells ({cells})")

supplies = {"VDD": ("primary_power", voltage.group(1)), "VSS": ("primary_ground", "0.0")}

for name, (kind, _) in supplies.items():
    pin = re.compile(r'(\n\s*)pin\("%s"\) \{[^{}]*\}' % name)
    if len(pin.findall(text)) != 1:
        sys.exit(f"liberty_filter: no single pin {name} in the model")
    text = pin.sub(lambda match: f'{match.group(1)}pg_pin("{name}") {{ voltage_name : {name}; pg_type : {kind}; }}', text)

maps = "".join(f"  voltage_map ({name}, {value});\n" for name, (_, value) in supplies.items())
text = re.sub(r"(\n  nom_voltage\s*:[^\n]*\n)", lambda match: match.group(1) + maps, text, count=1)
open(target, "w").write(text)
