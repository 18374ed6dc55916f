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


def write_gds(case, path):
    """A GDS of the rectangles that a case file lists, in nm, on a 0.25 nm grid."""
    import klayout.db
    layout = klayout.db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("CASE")
    for line in case.read_text().splitlines():
        line = line.split("#", 1)[0].split()
        if not line:
            continue
        layer, datatype = map(int, line[0].split("/"))
        x1, y1, x2, y2 = (4 * int(value) for value in line[1:])
        top.shapes(layout.layer(layer, datatype)).insert(klayout.db.Box(x1, y1, x2, y2))
    layout.write(str(path))
    return path


def test_short_edge_gaps_found(tmp_path):
    gds = write_gds(CASES / "short_edge_gaps" / "gaps.txt", tmp_path / "gaps.gds")
    result = run("scripts/short_edge_gaps.py", gds, "--threads", "2")
    assert result.returncode == 1, result.stdout + result.stderr
    # one gap in each of blocks 1 to 6, none in the clean blocks 7 and 8
    for rule, place in [("M2.S.2", "(0.210, 0.009)"), ("M2.S.3", "(2.213, 0.014)"),
                        ("M2.S.4", "(4.214, 0.009)"), ("M2.S.5", "(6.215, 0.014)"),
                        ("M3.S.2", "(8.029, 0.117)"), ("M8.S.2", "(10.130, 0.100)")]:
        assert f"{rule} at {place} um" in result.stdout, result.stdout
    assert "SHORT-EDGE GAPS FAIL: 6 gaps at short edges" in result.stdout, result.stdout


def test_short_edge_gaps_at_limits(tmp_path):
    gds = write_gds(CASES / "short_edge_gaps" / "clean.txt", tmp_path / "clean.gds")
    result = run("scripts/short_edge_gaps.py", gds, "--threads", "2")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "SHORT-EDGE GAPS PASS" in result.stdout


def test_short_edge_gaps_missing_layout(tmp_path):
    result = run("scripts/short_edge_gaps.py", tmp_path / "no_such_layout.gds")
    assert result.returncode == 2, result.stdout + result.stderr
    assert "SHORT-EDGE GAPS ERROR: no GDS" in result.stdout
