"""Supply pins of the timing model as pg_pins.

The model writer lists the block's VDD and VSS ports as plain inputs, which a
top-level netlist without supplies would leave unconnected.
"""
import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
voltage = re.search(r"nom_voltage\s*:\s*([\d.]+)", text)
if not voltage:
    sys.exit("liberty_filter: no nom_voltage in the model")
supplies = {"VDD": ("primary_power", voltage.group(1)), "VSS": ("primary_ground", "0.0")}

for name, (kind, _) in supplies.items():
    pin = re.compile(r'(\n\s*)pin\("%s"\) \{[^{}]*\}' % name)
    if len(pin.findall(text)) != 1:
        sys.exit(f"liberty_filter: no single pin {name} in the model")
    text = pin.sub(lambda match: f'{match.group(1)}pg_pin("{name}") {{ voltage_name : {name}; pg_type : {kind}; }}', text)

maps = "".join(f"  voltage_map ({name}, {value});\n" for name, (_, value) in supplies.items())
text = re.sub(r"(\n  nom_voltage\s*:[^\n]*\n)", lambda match: match.group(1) + maps, text, count=1)
open(target, "w").write(text)
