"""Four-state power-up of the flow's synthesized netlist, run once synthesis has written it."""

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
NETLIST = ROOT / "build/flow/results/asap7/mebsuta_cra/base/1_2_yosys.v"


def xcheck(*arguments):
    assert NETLIST.is_file(), f"no synthesized netlist at {NETLIST}"
    return subprocess.run([sys.executable, "scripts/reset_xcheck.py", "--netlist", str(NETLIST), *arguments],
                          cwd=ROOT, capture_output=True, text=True, timeout=900)


def test_no_control_output_unknown_after_reset():
    result = xcheck()
    assert result.returncode == 0, result.stdout + result.stderr
    assert "XCHECK PASS" in result.stdout


def test_power_up_without_divider_sync_fails():
    result = xcheck("--case", "tests/cases/xcheck_no_sync.txt")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "UNKNOWN" in result.stdout and "div_phase" in result.stdout
