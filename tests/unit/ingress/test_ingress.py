"""Unit testbench of the ingress side, through run.sh, one staging depth at a time."""

import os
import re
import subprocess
from pathlib import Path

import pytest

HERE = Path(__file__).resolve().parent
TESTS = "latency stream aligned gaps holds late_slot framing reset"
SEEDS = "1 2"


@pytest.mark.parametrize("depth", [1, 2, 3, 4])
def test_depth(depth):
    environment = dict(os.environ, DEPTHS=str(depth), TESTS=TESTS, SEEDS=SEEDS)
    result = subprocess.run(["bash", str(HERE / "run.sh")], env=environment,
                            capture_output=True, text=True, timeout=1200)
    lines = result.stdout.splitlines()
    summary = re.fullmatch(r"(\d+) passed, (\d+) failed", lines[-1] if lines else "")
    expected = len(TESTS.split()) * len(SEEDS.split())
    assert result.returncode == 0, "\n".join(lines[-20:]) + result.stderr[-2000:]
    assert summary is not None, "\n".join(lines[-20:])
    assert (int(summary.group(1)), int(summary.group(2))) == (expected, 0), "\n".join(lines[-20:])
