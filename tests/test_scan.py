"""The scan checks pass on good chains and fail on broken ones."""

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"
FLUSH_BUILD = ROOT / "build" / "checks" / "scan_flush_small"


def run(*arguments):
    return subprocess.run([sys.executable, *map(str, arguments)], cwd=ROOT, capture_output=True, text=True,
                          timeout=900)


def flush(*arguments):
    return run("scripts/scan_flush.py", "--netlist", CASES / "scan_flush_small.v", "--build", FLUSH_BUILD,
               *arguments)


def test_floorplan_check_scan_faults():
    result = run("scripts/check_floorplan.py", "--config", "flow/config.mk", CASES / "scan_chain_faults.def")
    assert result.returncode == 1, result.stdout + result.stderr
    for line in [
        "FAIL  3 of 24 chains run from scan_in to scan_out, not chains 3 (1 flops, scan_out from scan_tie_3)",
        "FAIL  7 of 8 scan flops on a chain, not ['u_core.spare_reg']",
        "FAIL  each chain within one clock domain, not chains 0 (clk_core, clk_div2)",
        "FAIL  clk_core: 6 scan flops, chain lengths 1 to 3 over 2 chains (at most 1 apart)",
        "FAIL  no chain ends on a synchronizer's first stage, not chains 2 (u_reset.u_core_sync.first_stage$_DFF_P_)",
        f"FAIL  chain list {CASES / 'scan_chains.txt'} present",
    ]:
        assert line in result.stdout, result.stdout


def test_scan_flush_small_netlist():
    result = flush("--chains", CASES / "scan_flush_small.txt")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "0: clk_core     4 pass 44 bits, marker after 4 flops, true" in result.stdout
    assert "1: clk_div2     3 pass 45 bits, marker after 3 flops, inverted" in result.stdout
    assert "SCAN PASS: 2 chains shift the pattern" in result.stdout


def test_scan_flush_cut_chain():
    result = flush("--chains", CASES / "scan_flush_small.txt", "--break", "1")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "0: clk_core     4 pass" in result.stdout
    assert "1: clk_div2     3 FAIL" in result.stdout
    assert "SCAN FAIL: 1 of 2 chains do not shift the pattern" in result.stdout


def test_scan_flush_without_chain_list():
    result = flush("--chains", CASES / "no_such_chains.txt")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "SCAN FAIL: no chain list" in result.stdout
