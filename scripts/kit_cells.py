"""Simulation models of the kit cells that the RTL instantiates."""

import os
import re
from pathlib import Path

KIT = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "verilog" / "stdcell"

# The kit ships Verilog for its RVT cells only. The LVT cells have the same
# function, so their models are written under LVT names.
KIT_CELLS = {
    "AO22x2": "asap7sc7p5t_AO_RVT_TT_201020.v",
    "INVx2": "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "ICGx1": "asap7sc7p5t_SEQ_RVT_TT_220101.v",
}
KIT_PRIMITIVES = {"altos_latch": "asap7sc7p5t_SEQ_RVT_TT_220101.v"}


def extract(text, keyword, name):
    match = re.search(rf"^{keyword} {name}\b.*?^end{keyword}\b", text, re.S | re.M)
    if match is None:
        raise RuntimeError(f"{keyword} {name} not found in the kit's Verilog")
    return match.group(0)


def write_models(folder):
    """Write the kit's models of the cells in use to folder/kit_cells.v."""
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    parts = ["`timescale 1ns/10ps"]
    for cell, file_name in KIT_CELLS.items():
        body = extract((KIT / file_name).read_text(), "module", f"{cell}_ASAP7_75t_R")
        parts.append(body.replace("_ASAP7_75t_R", "_ASAP7_75t_L"))
    for primitive, file_name in KIT_PRIMITIVES.items():
        parts.append(extract((KIT / file_name).read_text(), "primitive", primitive))
    path = folder / "kit_cells.v"
    path.write_text("\n\n".join(parts) + "\n")
    return path
