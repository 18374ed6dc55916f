#!/usr/bin/env python3
"""Write one content hash for each flow stage, rewriting a file only when its hash changes."""

import hashlib
import os
import re
import sys
from pathlib import Path

import yaml

PROJECT_ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))

# Stages in order, each with the ORFS stages whose settings it reads
STAGES = [
    ("yosys", ["synth"]),
    ("synth", ["synth"]),
    ("floorplan", ["floorplan"]),
    ("place", ["place"]),
    ("cts", ["cts"]),
    ("global_route", ["grt"]),
    ("route", ["route"]),
    ("route_eco", ["route", "route_eco"]),
    ("final", ["final"]),
]

# Stages that read the settings of the stages after placement (FLOW_STAGE in config.mk)
LATE_STAGES = {"cts", "global_route", "route", "route_eco", "final"}

# Our own settings, which ORFS does not know
OWN_SETTINGS = {
    "STAGE_DEPTH": "synth",
    "CORE_TARGET_UTILIZATION": "floorplan",
    "CORE_WIDTH_TO_HEIGHT": "floorplan",
    "CORE_MARGIN_UM": "floorplan",
    "CRA_DIE_AREA_MAX_UM2": "floorplan",
    "CRA_STACK_BAND_UM": "floorplan",
    "CRA_STACK_KEEP_EVERY": "floorplan",
    "CRA_LEAF_SPLIT": "cts",
    "CRA_LEAF_SPAN_UM": "cts",
    "CRA_HOLD_CELLS": "cts",
    "CRA_GRT_HOLD_TCL": "grt",
    "CRA_ROUTE_ECO_TCL": "route_eco",
    "CRA_ECO_ROUTE_END_ITERATION": "route_eco",
    "CRA_SLVT_SHARE_LIMIT": "route_eco",
    "CRA_VT_SWAP_APPLY_TCL": "route_eco",
    "CRA_HOLD_GUARD_TCL": "route_eco",
    "CRA_VT_SWAP_LIST_TCL": "route_eco",
    "CRA_VT_HOLD_GUARD_PS": "route_eco",
    "CRA_HOLD_ECO_TCL": "route_eco",
    "CRA_HOLD_ECO_MARGIN_PS": "route_eco",
    "CRA_DESIGN_ECO_SLEW_PS": "route_eco",
}

# Settings that name the constraints: the SDC of the flow, and the same file
# under the name that the tree step reads it by
CONSTRAINT_SETTINGS = {"SDC_FILE", "CRA_FUNC_SDC", "CRA_SHIFT_SDC"}

# Lists of result files, which change as the flow runs
VOLATILE = re.compile(r"^RESULTS_|^TIME_")


def read_settings(vars_file):
    settings = {}
    for line in Path(vars_file).read_text().splitlines():
        match = re.match(r'^export (\w+)="(.*)"$', line)
        if match and not VOLATILE.match(match.group(1)):
            settings[match.group(1)] = match.group(2)
    return settings


def setting_stages(settings):
    known = yaml.safe_load((FLOW_HOME / "scripts" / "variables.yaml").read_text())
    stages = {}
    for name in settings:
        if name in OWN_SETTINGS:
            stages[name] = {OWN_SETTINGS[name]}
        elif name in known and "stages" in known[name] and "All stages" not in known[name]["stages"]:
            stages[name] = set(known[name]["stages"])
        else:
            stages[name] = None
    return stages


def project_files(value):
    """Files named in a setting, except those of the installed flow and kit and
    the flow's own products (build/), which appear as the flow runs: a settings
    file that names clock_period.txt or 6_final.gds must hash the same before
    and after the stage that writes it."""
    files = []
    build = (PROJECT_ROOT / "build").resolve()
    for word in value.split():
        path = Path(word.replace("${FLOW_HOME}", str(FLOW_HOME)))
        if not path.is_absolute():
            path = PROJECT_ROOT / path
        resolved = path.resolve()
        if path.is_file() and FLOW_HOME.resolve() not in resolved.parents and build not in resolved.parents:
            files.append(path)
    return files


SOURCED = re.compile(r"^\s*source\s+\$::env\(FLOW_HOOKS\)/(\S+)", re.M)


def with_sourced(files):
    """The hook scripts and the scripts of the flow folder that they source, in turn."""
    found = []
    pending = list(files)
    while pending:
        path = pending.pop(0)
        if path in found:
            continue
        found.append(path)
        if path.suffix == ".tcl":
            for name in SOURCED.findall(path.read_text()):
                sourced = PROJECT_ROOT / "flow" / name
                if not sourced.is_file():
                    raise SystemExit(f"stage_hash: {path.name} sources {name}, which is missing")
                pending.append(sourced)
    return found


def file_digest(path):
    return hashlib.sha256(path.read_bytes()).hexdigest()


def stage_digest(stage, orfs_stages, settings, stages, previous):
    digest = hashlib.sha256(previous.encode())
    for name in sorted(settings):
        used = stages[name]
        if used is not None and not used & set(orfs_stages):
            continue
        # Synthesis reads no constraints (ABC has its own clock period), and
        # the synth stage rereads the netlist with them.
        if stage == "yosys" and name in CONSTRAINT_SETTINGS:
            continue
        value = settings[name]
        # A clone in another folder is the same design, so the checkout's own
        # path is left out of the hash.
        digest.update(f"{name}={value.replace(str(PROJECT_ROOT), '.')}\n".encode())
        # The settings in config.mk are hashed one by one, so an edit to a
        # later stage's settings leaves the earlier stages alone.
        files = with_sourced(project_files(value)) if name != "DESIGN_CONFIG" else []
        # The SDC may source other files next to it.
        if name == "SDC_FILE" and files:
            files = sorted(files[0].parent.glob("*"))
        for path in files:
            if path.is_file():
                digest.update(f"{path.name} {file_digest(path)}\n".encode())
    return digest.hexdigest()


def write_if_changed(path, text):
    if path.exists() and path.read_text() == text:
        return False
    path.write_text(text)
    return True


def main():
    vars_file, stamp_dir = sys.argv[1], Path(sys.argv[2])
    settings = read_settings(vars_file)
    stages = setting_stages(settings)
    late_settings = read_settings(sys.argv[3]) if len(sys.argv) > 3 else settings
    late_stages = setting_stages(late_settings)
    previous = ""
    for stage, orfs_stages in STAGES:
        if stage in LATE_STAGES:
            previous = stage_digest(stage, orfs_stages, late_settings, late_stages, previous)
        else:
            previous = stage_digest(stage, orfs_stages, settings, stages, previous)
        if write_if_changed(stamp_dir / f"{stage}.hash", previous + "\n"):
            print(f"flow: {stage} inputs changed")


if __name__ == "__main__":
    main()
