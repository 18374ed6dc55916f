"""Unit testbench of the core control, through run.sh."""

import os
import subprocess
from pathlib import Path

HERE = Path(__file__).resolve().parent
TESTS = "errors span closing timeouts timeout_gap reset drain latency stream random"


def test_core():
    environment = dict(os.environ, TESTS=TESTS)
    result = subprocess.run(["sh", str(HERE / "run.sh")], env=environment,
                            capture_output=True, text=True, timeout=1200)
    lines = result.stdout.splitlines()
    passed = [test for test in TESTS.split() if f"{test}: BENCH PASS" in lines]
    assert result.returncode == 0, "\n".join(lines[-30:]) + result.stderr[-2000:]
    assert passed == TESTS.split(), "\n".join(lines[-30:])
