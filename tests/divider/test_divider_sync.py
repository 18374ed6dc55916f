"""Divided clocks of the whole block against a reference restarted by div_sync."""

import argparse
import functools
import json
import os
import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
BUILD = ROOT / os.environ.get("BUILD_DIR", "build") / "divider_sync"
MACRO_MODELS = ["macros/fakeram_256x128.sv", "macros/fakeram7_64x28.sv"]
FAULTS = {"sync_edge": ROOT / "tests" / "cases" / "cra_clock_divider_sync_edge.sv"}

sys.path.insert(0, str(ROOT / "tests" / "unit" / "periphery"))
from test_periphery import kit_models  # noqa: E402


@functools.lru_cache(maxsize=None)
def build(fault=None):
    sources = [ROOT / name for name in json.loads((ROOT / "design.json").read_text())["files"]]
    if fault is not None:
        sources = [FAULTS[fault] if path.name == "cra_clock_divider.sv" else path for path in sources]
    sources += [ROOT / name for name in MACRO_MODELS]
    sources += [kit_models(), HERE / "tb_divider_sync.sv"]
    out = BUILD / (fault or "design")
    out.mkdir(parents=True, exist_ok=True)

    # Unknown flops start at random values, so the divider wakes in any phase.
    command = [
        "verilator", "--binary", "--timing", "--trace", "-j", "2", "--threads", "1",
        "--timescale", "1ns/1ps", "--x-initial", "unique", "--x-assign", "unique",
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN", "-Wno-TIMESCALEMOD",
        "--top-module", "tb_divider_sync", "--Mdir", str(out), "-o", "tb_divider_sync",
    ] + [str(path) for path in sources]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=900)
    (out / "build.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        raise RuntimeError(f"verilator failed, see {out / 'build.log'}")
    return out / "tb_divider_sync"


def run(fault=None, seed=1, vcd=None, powerup_cycles=5):
    command = [str(build(fault)), f"+verilator+seed+{seed}", "+verilator+rand+reset+2",
               f"+powerup_cycles={powerup_cycles}"]
    if vcd is not None:
        command.append(f"+vcd={vcd}")
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=300)
    lines = [line for line in result.stdout.splitlines() if line.strip() and not line.startswith("- ")]
    return result.returncode, lines


def check_pass(lines):
    failures = [line for line in lines if line.startswith("FAIL") or "%Error" in line]
    assert not failures, "\n".join(failures[:20])
    assert lines and lines[-1] == "PASS", "\n".join(lines[-20:])
    summary = next(line for line in lines if line.startswith("divider sync:"))
    assert "19 pulses" in summary, summary


# The divider wakes in a random phase, and four power-up waits put the
# power-up pulse in each of the four phases.
def test_divider_sync():
    phases = set()
    for powerup_cycles in [5, 6, 7, 8]:
        returncode, lines = run(powerup_cycles=powerup_cycles)
        assert returncode == 0, "\n".join(lines[-20:])
        check_pass(lines)
        power_up = next(line for line in lines if line.startswith("pulse 0, power-up"))
        phases.add(int(re.search(r"block in (\d)", power_up).group(1)))
    assert phases == {0, 1, 2, 3}, f"power-up pulses in phases {sorted(phases)}"


def test_ignored_pulse_fails():
    returncode, lines = run(fault="sync_edge")
    wrong = [line for line in lines if re.match(r"FAIL at core edge \d+: clk_div[24] ", line)]
    ports = [line for line in lines if "edge of the reference" in line]
    assert returncode == 0, "\n".join(lines[-20:])
    assert lines and lines[-1] == "FAIL", "\n".join(lines[-20:])
    assert any("(pulse at" in line and ", one cycle apart, second)" in line for line in wrong), "\n".join(lines[-20:])
    assert any("traffic, one cycle apart, second" in line for line in wrong), "\n".join(lines[-20:])
    assert all("one cycle apart, second" in line for line in wrong), "\n".join(wrong[:20])
    assert ports, "\n".join(lines[-20:])


if __name__ == "__main__":
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--fault", choices=sorted(FAULTS))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--powerup-cycles", type=int, default=5)
    parser.add_argument("--vcd")
    arguments = parser.parse_args()
    code, output = run(arguments.fault, arguments.seed, arguments.vcd, arguments.powerup_cycles)
    print("\n".join(output))
    sys.exit(0 if code == 0 and output and output[-1] == "PASS" else 1)
