import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"


def judge(folder, *options):
    return subprocess.run([sys.executable, str(ROOT / "scripts" / "clock_table.py"), "--tables", str(CASES / folder),
                           *options], capture_output=True, text=True)


def test_complete_table_passes():
    result = judge("clock_table_complete")
    assert result.returncode == 0, result.stdout
    assert "CLOCK TABLE PASS" in result.stdout
    assert result.stdout.count("PASS") > 20


def test_tightened_skew_fails():
    result = judge("clock_table_complete", "--target", "skew=40")
    assert result.returncode == 1
    assert "miss: SS: clk_core>clk_div2 skew 71.3 (<= 40) FAIL" in result.stdout


def test_missing_crossing_fails():
    result = judge("clock_table_no_crossing")
    assert result.returncode == 1
    assert "miss: SS: no register pairs on clk_div4>clk_core" in result.stdout
    assert "miss: FF: no register pairs on clk_div4>clk_core" in result.stdout


def test_missing_corner_fails(tmp_path):
    (tmp_path / "clock_table_ss.tsv").write_text((CASES / "clock_table_complete" / "clock_table_ss.tsv").read_text())
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "clock_table.py"), "--tables", str(tmp_path)],
                            capture_output=True, text=True)
    assert result.returncode == 1
    assert "miss: no FF table" in result.stdout


def test_truncated_table_fails(tmp_path):
    for corner in ["ss", "ff"]:
        text = (CASES / "clock_table_complete" / f"clock_table_{corner}.tsv").read_text()
        if corner == "ff":
            text = text.replace("# end\n", "")
        (tmp_path / f"clock_table_{corner}.tsv").write_text(text)
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "clock_table.py"), "--tables", str(tmp_path)],
                            capture_output=True, text=True)
    assert result.returncode == 1
    assert "is not a complete table" in result.stdout


def test_relaxed_target_is_refused():
    result = judge("clock_table_complete", "--target", "core_max=400")
    assert result.returncode == 1
    assert "relaxes the specification" in result.stdout
