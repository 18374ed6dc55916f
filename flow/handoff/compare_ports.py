"""Pins of the abstract, the timing models, the netlist and the netlist with physical cells.

compare_ports.py PORTS LAYOUT_FACTS NETLIST_PORTS LIBERTY...
PORTS is check_ports.tcl's dump, NETLIST_PORTS the port slack file that
check_timing.tcl writes of the netlist read in OpenSTA, with each port's direction.
"""
import re
import sys

DIRECTIONS = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout", "bidirect": "inout"}
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}

ports_path, facts_path, netlist_path, *liberty_paths = sys.argv[1:]
views = {}
lef_size = None
physical_instances = None
for line in open(ports_path):
    words = line.split()
    if words[:2] == ["lef", "size"]:
        lef_size = (float(words[2]), float(words[3]))
    elif words[:2] == ["phys", "instances"]:
        physical_instances = int(words[2])
    elif words[1] == "pin":
        view, _, name, direction, *use = words
        views.setdefault(view, {})[name] = (DIRECTIONS.get(direction, direction), use[0] if use else "SIGNAL")
netlist = {}
for line in open(netlist_path):
    name, direction = line.split()[:2]
    netlist[name] = (DIRECTIONS.get(direction, direction), "SIGNAL")
die = next([float(word) for word in line.split()[1:5]] for line in open(facts_path) if line.startswith("die "))
instances = sum(int(line.split()[2]) for line in open(facts_path) if line.startswith("master "))

failures = []


def compare(label, found, expected):
    for name in sorted(set(expected) - set(found)):
        failures.append(f"{label}: no pin {name}")
    for name in sorted(set(found) - set(expected)):
        failures.append(f"{label}: pin {name} is not a port of the netlist")
    for name in sorted(set(found) & set(expected)):
        if found[name] != expected[name]:
            failures.append(f"{label}: {name} is {found[name]}, the netlist's {expected[name]}")


signals = {name: pin for name, pin in views.get("lef", {}).items() if pin[1] not in ("POWER", "GROUND")}
compare("abstract", signals, netlist)
supplies = {name: pin[1] for name, pin in views.get("lef", {}).items() if pin[1] in ("POWER", "GROUND")}
if supplies != SUPPLIES:
    failures.append(f"abstract: supply pins {supplies}, expected {SUPPLIES}")
for view in sorted(name for name in views if name.startswith("lib_")):
    compare(f"model {view[4:]}", {name: (pin[0], "SIGNAL") for name, pin in views[view].items()}, netlist)
physical = {name: (pin[0], "SIGNAL") for name, pin in views.get("phys", {}).items() if name not in SUPPLIES}
compare("netlist with physical cells", physical, netlist)
for name in SUPPLIES:
    if name not in views.get("phys", {}):
        failures.append(f"netlist with physical cells: no supply port {name}")
for path in liberty_paths:
    text = open(path).read()
    for name, kind in SUPPLIES.items():
        if not re.search(r'pg_pin\("%s"\) \{[^}]*pg_type : primary_%s;' % (name, kind.lower()), text):
            failures.append(f"{path}: no pg_pin {name} of type primary_{kind.lower()}")

if physical_instances != instances:
    failures.append(f"netlist with physical cells: {physical_instances} instances, the database {instances}")
width, height = die[2] - die[0], die[3] - die[1]
print(f"abstract {lef_size[0]} x {lef_size[1]} um, die {width:.3f} x {height:.3f} um")
if abs(lef_size[0] - width) > 0.0005 or abs(lef_size[1] - height) > 0.0005:
    failures.append("abstract size differs from the die")
print(f"netlist ports {len(netlist)}: abstract {len(signals)} signal pins and {len(supplies)} supply pins, "
      + ", ".join(f"model {view[4:]} {len(views[view])}" for view in sorted(views) if view.startswith("lib_"))
      + f", netlist with physical cells {len(views.get('phys', {}))} ports and {physical_instances} instances")
if failures:
    print(f"ports: FAIL, {len(failures)} differences")
    for failure in failures[:30]:
        print("  " + failure)
    sys.exit(1)
print("ports: PASS")
