#!/usr/bin/env python3
"""Hold a placed Mebsuta-CRA and its flow settings to the floorplan and scan targets."""

import argparse
import math
import os
import re
import subprocess
import sys
from pathlib import Path

try:
    import odb
except ImportError:
    # odb lives inside OpenROAD's own interpreter.
    os.execvp("openroad", ["openroad", "-no_init", "-no_splash", "-exit", "-python", *sys.argv])

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")

START_UTILIZATION_TOLERANCE = 1.5
WIDTH_TO_HEIGHT = 1.5
CHANNEL_UM = 12.0
WEST_COLUMN_UM = 45.0
SIGNAL_LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
CHAINS = 24
LENGTH_TOLERANCE = 1

# Clock roots by instance path, as the specification names them
CLOCK_ROOTS = {
    "clk_core": "clk_core",
    "u_divider/u_div2_mux/u_cell": "clk_div2",
    "u_divider/u_div4_mux/u_cell": "clk_div4",
    "u_ring_mux/u_cell": "clk_ring",
}

# First stage of a two-flop synchronizer (cra_sync)
FIRST_STAGE = re.compile(r"_sync[./]first_stage\b")

# Expected pin side of each interface, by port name
PIN_SIDES = [
    (r"^dec_", "south"),
    (r"^(host|cpl)_", "north"),
    (r"^(cmd|div|ring)_|^(clk_core|clk_ring|rst_n|rst_ring_n)$", "west"),
    (r"^scan_", "east"),
]

# Cells that pass a net through unchanged or inverted, clock gates included
PASS_THROUGH = re.compile(r"^(BUF|INV|HB|CKINV|ICG)")


class Report:
    def __init__(self):
        self.violations = []

    def check(self, ok, text):
        print(("pass  " if ok else "FAIL  ") + text)
        if not ok:
            self.violations.append(text)

    def note(self, text):
        print("note  " + text)


def flow_settings(config, variant, names):
    command = ["make", "--no-print-directory", "-f", f"{FLOW_HOME}/Makefile", f"DESIGN_CONFIG={config}",
               f"FLOW_VARIANT={variant}"]
    command += [f"print-{name}" for name in names]
    output = subprocess.run(command, check=True, capture_output=True, text=True).stdout
    settings = {}
    for line in output.splitlines():
        name, _, value = line.partition(": ")
        if name in names:
            settings[name] = value.strip()
    missing = [name for name in names if name not in settings]
    if missing:
        raise RuntimeError(f"settings not printed by the flow: {missing}")
    return settings


def load(path, settings):
    db = odb.dbDatabase.create()
    if path.endswith(".odb"):
        odb.read_db(db, path)
    else:
        flow_path = lambda value: value.replace("${FLOW_HOME}", FLOW_HOME)
        for lef in [settings["TECH_LEF"], settings["SC_LEF"], *settings["ADDITIONAL_LEFS"].split()]:
            odb.read_lef(db, flow_path(lef))
        odb.read_def(db.getTech(), path)
    block = db.getChip().getBlock()
    return db, block


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def area(master):
    return master.getWidth() * master.getHeight()


def is_tap(master):
    return master.getName().startswith("TAPCELL")


# Utilization and outline

def check_start(report, block, target):
    core = block.getCoreArea()
    cells = sum(area(inst.getMaster()) for inst in block.getInsts() if not is_tap(inst.getMaster()))
    utilization = 100.0 * cells / (core.dx() * core.dy())
    report.check(abs(utilization - target) <= START_UTILIZATION_TOLERANCE,
                 f"start utilization {utilization:.1f}% (target {target:g} +/- {START_UTILIZATION_TOLERANCE})")
    ratio = core.dx() / core.dy()
    report.check(abs(ratio - WIDTH_TO_HEIGHT) <= 0.01 * WIDTH_TO_HEIGHT,
                 f"core {um(block, core.dx()):.2f} x {um(block, core.dy()):.2f} um, width to height {ratio:.3f}")


# Macros

def check_macros(report, block, halo):
    core = block.getCoreArea()
    rows = list(block.getRows())
    site = rows[0].getSite() if rows else None
    tracks = block.findTrackGrid(block.getDataBase().getTech().findLayer("M4"))
    m4_tracks = set(tracks.getGridY()) if tracks else set()

    banks = {}
    context = []
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        match = re.search(r"u_bank_([0-3])_(low|high)", inst.getName())
        if master == "fakeram_256x128" and match:
            banks[(int(match.group(1)), match.group(2))] = inst
        elif master == "fakeram7_64x28":
            context.append(inst)
    report.check(len(banks) == 8 and len(context) == 1,
                 f"macros found: {len(banks)} chunk-buffer halves, {len(context)} context macro")
    macros = list(banks.values()) + context

    for inst in macros:
        box = inst.getBBox()
        name = inst.getName()
        report.check(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"),
                     f"{name} fixed ({inst.getPlacementStatus()})")
        if site:
            on_grid = ((box.xMin() - core.xMin()) % site.getWidth() == 0
                       and (box.yMin() - core.yMin()) % site.getHeight() == 0)
            report.check(on_grid, f"{name} on the placement grid at "
                         f"({um(block, box.xMin()):.3f}, {um(block, box.yMin()):.3f})")
        off_track = []
        for mterm in inst.getMaster().getMTerms():
            if mterm.getSigType() in ("POWER", "GROUND"):
                continue
            for mpin in mterm.getMPins():
                for shape in mpin.getGeometry():
                    if shape.getTechLayer().getName() != "M4":
                        continue
                    center = (shape.yMin() + shape.yMax()) // 2
                    origin = inst.getTransform()
                    point = odb.Point(shape.xMin(), center)
                    origin.apply(point)
                    if point.y() not in m4_tracks:
                        off_track.append(mterm.getName())
        report.check(not off_track, f"{name} pins on M4 tracks"
                     + (f", not {off_track[:3]}" if off_track else ""))

        # Keep-out: no row and no cell within the halo
        keep_out = odb.Rect(box.xMin() - halo[0], box.yMin() - halo[1],
                            box.xMax() + halo[0], box.yMax() + halo[1])
        rows_inside = [row.getName() for row in rows if overlaps(row.getBBox(), keep_out)]
        cells_inside = [cell.getName() for cell in block.getInsts()
                        if not cell.isBlock() and cell.isPlaced() and overlaps(cell.getBBox(), keep_out)]
        report.check(not rows_inside and not cells_inside,
                     f"{name} keep-out of {um(block, halo[0]):g} x {um(block, halo[1]):g} um clear"
                     + (f", rows {rows_inside[:2]} cells {cells_inside[:2]}" if rows_inside or cells_inside else ""))

    if len(banks) != 8:
        return
    row_y = {inst.getBBox().yMin() for inst in banks.values()}
    report.check(len(row_y) == 1, "chunk-buffer macros in one row")
    macro_height = banks[(0, "low")].getBBox().getDY()
    middle = (core.yMin() + core.yMax() - macro_height) / 2
    report.check(abs(min(row_y) - middle) <= 2 * block.getDbUnitsPerMicron(),
                 f"row {um(block, min(row_y) - core.yMin()):.2f} um above the core bottom, centred")
    for bank in range(4):
        low, high = banks[(bank, "low")], banks[(bank, "high")]
        report.check(low.getOrient() == "MY" and high.getOrient() == "R0",
                     f"bank {bank} orientation {low.getOrient()}/{high.getOrient()} (MY/R0)")
        channel = um(block, high.getBBox().xMin() - low.getBBox().xMax())
        report.check(abs(channel - CHANNEL_UM) <= 0.1, f"bank {bank} channel {channel:.3f} um")
        if bank > 0:
            report.check(banks[(bank - 1, "high")].getBBox().xMax() <= low.getBBox().xMin(),
                         f"bank {bank} east of bank {bank - 1}")
    west = um(block, banks[(0, "low")].getBBox().xMin() - core.xMin())
    report.check(abs(west - WEST_COLUMN_UM) <= 2.0, f"row starts {west:.2f} um off the west edge")
    east = um(block, core.xMax() - banks[(3, "high")].getBBox().xMax())
    report.check(0 <= east <= 0.5, f"row ends {east:.3f} um from the east edge")
    if context:
        box = context[0].getBBox()
        report.check(box.xMax() <= banks[(0, "low")].getBBox().xMin(),
                     "context macro in the west column")


def overlaps(a, b):
    """Boxes that share area, not only an edge."""
    return a.xMax() > b.xMin() and a.xMin() < b.xMax() and a.yMax() > b.yMin() and a.yMin() < b.yMax()


# Pins

def check_pins(report, block, layers):
    die = block.getDieArea()
    width = die.dx()
    height = die.dy()
    sides = {}
    wrong = []
    unplaced = []
    bad_layer = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if not boxes or not any(bpin.getPlacementStatus() != "NONE" for bpin in bterm.getBPins()):
            unplaced.append(name)
            continue
        box = boxes[0]
        side = min([("west", box.xMin() - die.xMin()), ("east", die.xMax() - box.xMax()),
                    ("south", box.yMin() - die.yMin()), ("north", die.yMax() - box.yMax())],
                   key=lambda item: item[1])[0]
        x = (box.xMin() + box.xMax()) / 2
        y = (box.yMin() + box.yMax()) / 2
        sides[name] = (side, x, y)
        if box.getTechLayer().getName() not in layers:
            bad_layer.append(name)
        expected = next((want for pattern, want in PIN_SIDES if re.search(pattern, name)), None)
        if expected != side:
            wrong.append(f"{name} on {side} (want {expected})")
    report.check(not unplaced, f"every signal pin placed" + (f", not {unplaced[:3]}" if unplaced else ""))
    report.check(not wrong, f"pin sides by interface ({len(sides)} pins)"
                 + (f": {len(wrong)} wrong, such as {wrong[:3]}" if wrong else ""))
    report.check(not bad_layer, "pin layers within M2 to M7" + (f", not {bad_layer[:3]}" if bad_layer else ""))

    if "clk_core" in sides:
        offset = um(block, sides["clk_core"][2] - height / 2)
        report.check(abs(offset) <= 2.0, f"clk_core {offset:+.2f} um from mid-height")
    host = [x for name, (side, x, y) in sides.items() if name.startswith("host_") and side == "north"]
    completion = [x for name, (side, x, y) in sides.items() if name.startswith("cpl_") and side == "north"]
    if host and completion:
        report.check(max(completion) < min(host), "completion pins west of the host pins")
        report.check(min(host) >= 0.2 * width, "host pins in the centre and east")
    misplaced = []
    for name, (side, x, y) in sides.items():
        match = re.match(r"^dec_(data|tag|index|valid|ready|first)\[(\d+)\]$", name)
        if not match or side != "south":
            continue
        bits = {"data": 128, "tag": 6, "index": 6}.get(match.group(1), 1)
        port = int(match.group(2)) // bits
        if not port * width / 8 <= x <= (port + 1) * width / 8:
            misplaced.append(name)
    report.check(not misplaced, "decoder pins under their port's eighth of the south edge, port 0 west"
                 + (f", not {misplaced[:3]}" if misplaced else ""))


# Scan

def driver(net):
    if net is None:
        return None
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm
    return None


def source(net):
    """The driver behind buffers and inverters: an instance pin or a port."""
    while True:
        pin = driver(net)
        if pin is None or isinstance(pin, odb.dbBTerm):
            return pin
        inst = pin.getInst()
        if not PASS_THROUGH.match(inst.getMaster().getName()):
            return pin
        inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal() and iterm.getNet()]
        clock = [iterm for iterm in inputs if iterm.getMTerm().getName() in ("A", "CLK")]
        net = (clock or inputs)[0].getNet() if inputs else None
        if net is None:
            return None


def name_of(pin):
    if pin is None:
        return "none"
    if isinstance(pin, odb.dbBTerm):
        return pin.getName()
    return pin.getInst().getName()


def domain_of(flop):
    root = source(flop.findITerm("CLK").getNet())
    return CLOCK_ROOTS.get(re.sub(r"\\?[./]", "/", name_of(root)), f"unknown root {name_of(root)}")


def read_chain_list(path):
    chains = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 3 or not fields[0].isdigit():
            raise ValueError(f"{path}:{number}: cannot read '{line}'")
        chains.setdefault(int(fields[0]), []).append(fields[2])
    return chains


def check_scan(report, block, chain_list):
    scan = []
    plain = []
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if master.startswith("SDF"):
            scan.append(inst)
        elif re.match(r"^(DFF|ASYNC_DFF)", master):
            plain.append(inst.getName())
    report.check(scan and not plain, f"scan flops {len(scan)}, plain flops {len(plain)}"
                 + (f", such as {plain[:3]}" if plain else ""))

    enables = [inst.getName() for inst in scan if name_of(source(inst.findITerm("SE").getNet())) != "scan_en"]
    report.check(not enables, "every SE driven from scan_en" + (f", not {enables[:3]}" if enables else ""))

    # Each SI by the flop or port behind it
    successor = {}
    forks = set()
    for inst in scan:
        previous = name_of(source(inst.findITerm("SI").getNet()))
        if previous in successor:
            forks.add(previous)
        successor[previous] = inst
    report.check(not forks, "no scan output feeds two SI pins" + (f", not {sorted(forks)[:3]}" if forks else ""))
    if all(successor.get(inst.getName()) is inst for inst in scan):
        report.check(False, "chains stitched (every SI still takes its own flop's QN)")
        return

    # Chains from scan_in[c] to scan_out[c]
    chains = []
    broken = []
    on_chain = {}
    for chain in range(CHAINS):
        flops = []
        current = successor.get(f"scan_in[{chain}]")
        while current is not None and current.getName() not in on_chain:
            on_chain[current.getName()] = chain
            flops.append(current)
            current = successor.get(current.getName())
        out = block.findBTerm(f"scan_out[{chain}]")
        end = name_of(source(out.getNet())) if out else "none"
        ends_right = bool(flops) and end == flops[-1].getName()
        domains = {domain_of(flop) for flop in flops}
        chains.append((chain, flops, ends_right, domains))
        if not ends_right:
            broken.append(f"{chain} ({len(flops)} flops, scan_out from {end})")
    report.check(not broken, f"{CHAINS - len(broken)} of {CHAINS} chains run from scan_in to scan_out"
                 + (f", not chains {', '.join(broken[:4])}" if broken else ""))
    missing = [inst.getName() for inst in scan if inst.getName() not in on_chain]
    report.check(not missing, f"{len(on_chain)} of {len(scan)} scan flops on a chain"
                 + (f", not {missing[:3]}" if missing else ""))

    mixed = [f"{chain} ({', '.join(sorted(domains))})" for chain, flops, ends_right, domains in chains if len(domains) > 1]
    report.check(not mixed, "each chain within one clock domain" + (f", not chains {', '.join(mixed)}" if mixed else ""))
    unknown = sorted({domain for chain in chains for domain in chain[3] if domain not in CLOCK_ROOTS.values()})
    report.check(not unknown, "every chain on a clock of the specification" + (f", not {unknown[:3]}" if unknown else ""))

    # Balance within each domain
    lengths = {}
    for chain, flops, ends_right, domains in chains:
        if len(domains) == 1:
            lengths.setdefault(next(iter(domains)), []).append(len(flops))
    flops_by_domain = {}
    for inst in scan:
        flops_by_domain.setdefault(domain_of(inst), 0)
        flops_by_domain[domain_of(inst)] += 1
    for domain, count in sorted(flops_by_domain.items()):
        found = lengths.get(domain, [])
        report.check(found and max(found) - min(found) <= LENGTH_TOLERANCE,
                     f"{domain}: {count} scan flops, chain lengths {min(found, default=0)} to {max(found, default=0)}"
                     f" over {len(found)} chains (at most {LENGTH_TOLERANCE} apart)")

    ends = [f"{chain} ({flops[-1].getName()})" for chain, flops, ends_right, domains in chains
            if flops and FIRST_STAGE.search(flops[-1].getName())]
    report.check(not ends, "no chain ends on a synchronizer's first stage" + (f", not chains {', '.join(ends)}" if ends else ""))

    # The chain list that the flush simulation reads
    if chain_list is None or not chain_list.exists():
        report.check(False, f"chain list {chain_list} present")
        return
    try:
        listed = read_chain_list(chain_list)
    except ValueError as error:
        report.check(False, str(error))
        return
    differ = [chain for chain, flops, ends_right, domains in chains
              if listed.get(chain) != [flop.getName() for flop in flops]]
    report.check(not differ and len(listed) == CHAINS, f"chain list {chain_list} matches the database"
                 + (f", not chains {differ[:6]}" if differ else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", nargs="?", help="placed database (.odb) or DEF, as --placed")
    parser.add_argument("--placed", help="placed database (.odb) or DEF")
    parser.add_argument("--floorplan", help="database at the end of the floorplan, for the start utilization")
    parser.add_argument("--config", default="flow/config.mk", help="the flow's config.mk")
    parser.add_argument("--variant", default="base", help="the flow variant")
    parser.add_argument("--chains", help="chain list of the stitcher (default: scan_chains.txt beside the placed design)")
    args = parser.parse_args()
    placed = args.placed or args.design
    report = Report()

    names = ["MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "IO_PLACER_H", "IO_PLACER_V", "CORE_TARGET_UTILIZATION",
             "MACRO_ROWS_HALO_X", "MACRO_ROWS_HALO_Y", "TECH_LEF", "SC_LEF", "ADDITIONAL_LEFS"]
    settings = flow_settings(args.config, args.variant, names)

    # Routing layers in the settings
    report.check(settings["MIN_ROUTING_LAYER"] == "M2" and settings["MAX_ROUTING_LAYER"] == "M7",
                 f"routing layers {settings['MIN_ROUTING_LAYER']} to {settings['MAX_ROUTING_LAYER']}")
    pin_layers = (settings["IO_PLACER_H"] + " " + settings["IO_PLACER_V"]).split()
    report.check(all(layer in SIGNAL_LAYERS for layer in pin_layers), f"pin layers {' '.join(pin_layers)}")
    halo_um = (float(settings["MACRO_ROWS_HALO_X"]), float(settings["MACRO_ROWS_HALO_Y"]))
    report.check(min(halo_um) > 0, f"macro halo {halo_um[0]:g} x {halo_um[1]:g} um")

    target = float(settings["CORE_TARGET_UTILIZATION"])
    report.check(target == 53, f"target utilization {target:g}%")

    if not placed:
        raise SystemExit("no placed design given")
    if not os.path.exists(placed):
        raise SystemExit(f"no placed design {placed}")
    db, block = load(placed, settings)
    print(f"design {block.getName()} from {placed}")
    if args.floorplan:
        _, start = load(args.floorplan, settings)
        check_start(report, start, target)
    else:
        check_start(report, block, target)
    halo = tuple(int(round(value * block.getDbUnitsPerMicron())) for value in halo_um)
    check_macros(report, block, halo)
    check_pins(report, block, SIGNAL_LAYERS)
    chain_list = Path(args.chains) if args.chains else Path(placed).parent / "scan_chains.txt"
    check_scan(report, block, chain_list)

    if report.violations:
        print(f"floorplan check: {len(report.violations)} violations")
        sys.exit(1)
    print("floorplan check: clean")


if __name__ == "__main__":
    main()
