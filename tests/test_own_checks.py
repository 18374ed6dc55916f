"""The project's own layout checks fail on their bad inputs."""

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"


def run(*arguments):
    return subprocess.run([sys.executable, *map(str, arguments)], cwd=ROOT, capture_output=True, text=True,
                          timeout=600)


def test_slvt_share_over_limit():
    result = run("scripts/slvt_share.py", CASES / "slvt_over_limit.def")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "SLVT FAIL: SLVT share 30.00% is over 25%" in result.stdout


def test_slvt_share_missing_layout():
    result = run("scripts/slvt_share.py", CASES / "no_such_layout.def")
    assert result.returncode != 0


def test_floorplan_pin_on_wrong_side():
    result = run("scripts/check_floorplan.py", "--config", "flow/config.mk", "--placed",
                 CASES / "floorplan_pin_side.def")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "host_valid on south (want north)" in result.stdout
