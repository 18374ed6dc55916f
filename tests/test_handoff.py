"""The hand-off's port check on a small block's views, and the model filter's operating point check on a short model."""

import gzip
import os
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASE = ROOT / "tests" / "cases" / "handoff_ports"
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef"


def check_ports(folder):
    environment = dict(os.environ, HANDOFF_DIR=str(folder), HANDOFF_CORNERS="SS",
                       HANDOFF_TECH_LEF=str(PLATFORM / "asap7_tech_1x_201209.lef"),
                       HANDOFF_CELL_LEFS=str(PLATFORM / "asap7sc7p5t_28_L_1x_220121a.lef"))
    read = subprocess.run(["openroad", "-exit", "-no_init", "-threads", "1", "flow/handoff/check_ports.tcl"],
                          cwd=ROOT, env=environment, capture_output=True, text=True, timeout=300)
    assert read.returncode == 0, read.stdout + read.stderr
    checks = folder / "checks"
    return subprocess.run([sys.executable, "flow/handoff/compare_ports.py", checks / "ports.txt",
                           checks / "layout.txt", checks / "netlist_SS.ports",
                           folder / "lib" / "mebsuta_cra_SS.lib"],
                          cwd=ROOT, capture_output=True, text=True, timeout=60)


def test_ports_agree(tmp_path):
    folder = tmp_path / "views"
    shutil.copytree(CASE, folder)
    result = check_ports(folder)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "ports: PASS" in result.stdout


def test_abstract_without_a_pin(tmp_path):
    folder = tmp_path / "views"
    shutil.copytree(CASE, folder)
    abstract = folder / "mebsuta_cra.lef"
    text = abstract.read_text()
    start = text.index("  PIN cmd_valid")
    end = text.index("  END cmd_valid") + len("  END cmd_valid\n")
    abstract.write_text(text[:start] + text[end:])
    result = check_ports(folder)
    assert result.returncode == 1, result.stdout + result.stderr
    assert "abstract: no pin cmd_valid" in result.stdout


def test_abstract_of_another_size(tmp_path):
    folder = tmp_path / "views"
    shutil.copytree(CASE, folder)
    abstract = folder / "mebsuta_cra.lef"
    abstract.write_text(abstract.read_text().replace("SIZE 10.8 BY 5.4", "SIZE 10.8 BY 6.48"))
    result = check_ports(folder)
    assert result.returncode == 1, result.stdout + result.stderr
    assert "abstract size differs from the die" in result.stdout


MODEL = """library (mebsuta_cra_FF) {
  time_unit : "1ps";

  nom_process                    : 1.0;
  nom_temperature                : %s;
  nom_voltage                    : %s;

  cell (mebsuta_cra) {
    pin("VDD") {
      direction : input;
      capacitance : 0.0000;
    }
    pin("VSS") {
      direction : input;
      capacitance : 0.0000;
    }
  }
}
"""

CELLS = """library (asap7sc7p5t_AO_LVT_FF_nldm_211120) {
  nom_process : 1;
  nom_temperature : 0;
  nom_voltage : 0.77;
}
"""


def filter_model(tmp_path, temperature, voltage):
    raw = tmp_path / "model_FF.raw.lib"
    raw.write_text(MODEL % (temperature, voltage))
    cells = tmp_path / "cells_FF.lib.gz"
    with gzip.open(cells, "wt") as stream:
        stream.write(CELLS)
    target = tmp_path / "mebsuta_cra_FF.lib"
    result = subprocess.run([sys.executable, "flow/handoff/liberty_filter.py", raw, target, cells],
                            cwd=ROOT, capture_output=True, text=True, timeout=60)
    return result, target


def test_model_at_its_corner(tmp_path):
    result, target = filter_model(tmp_path, "0.0", "0.77")
    assert result.returncode == 0, result.stdout + result.stderr
    text = target.read_text()
    assert "voltage_map (VDD, 0.77);" in text
    assert 'pg_pin("VSS") { voltage_name : VSS; pg_type : primary_ground; }' in text


def test_model_with_another_corners_header(tmp_path):
    # SS header over FF delays, as a session with SS read first and FF last writes it
    result, target = filter_model(tmp_path, "100.0", "0.63")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "the model's nom_voltage is 0.63, 0.77 in the corner's cells" in result.stderr
    assert not target.exists()
