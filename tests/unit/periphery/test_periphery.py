"""Unit testbenches of the clocking, reset, output queue and ring units."""

import os
import re
import subprocess
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "scripts"))
import kit_cells  # noqa: E402

ROOT = Path(__file__).resolve().parents[3]
HERE = Path(__file__).resolve().parent
BUILD = ROOT / os.environ.get("BUILD_DIR", "build") / "periphery"
WRAPPERS = ["cra_sync", "cra_clock_gate", "cra_clock_mux"]

BENCHES = {
    "tb_clock_divider": ["cra_clock_divider"],
    "tb_reset_control": ["cra_clock_divider", "cra_reset_control"],
    "tb_output_queues": ["cra_clock_divider", "cra_reset_control", "cra_host_queue", "cra_completion_queue"],
    "tb_ring": ["cra_clock_divider", "cra_reset_control", "cra_ring_node", "cra_event_counters"],
}


def kit_models():
    return kit_cells.write_models(BUILD)


# A divider whose crossing step ignores a sync pulse taken in phase 2, so the
# reset registers step at the restart edge, which is a divided edge.
STEP_AT_RESTART = ("cra_clock_divider", "assign crossing_step = phase_two & ~sync_taken;",
                   "assign crossing_step = phase_two;")


def changed_source(name, old, new):
    """Write a copy of an RTL file with one line replaced, for a bad case."""
    text = (ROOT / "rtl" / f"{name}.sv").read_text()
    if old not in text:
        raise RuntimeError(f"{name}: '{old}' not found")
    path = BUILD / "changed" / f"{name}.sv"
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text(text.replace(old, new))
    return path


def build(bench, change=None):
    models = kit_models()
    sources = [ROOT / "rtl" / "cra_pkg.sv"]
    for name in WRAPPERS + BENCHES[bench]:
        if change is not None and change[0] == name:
            sources.append(changed_source(*change))
        else:
            sources.append(ROOT / "rtl" / f"{name}.sv")
    sources += [models, HERE / f"{bench}.sv"]
    out = BUILD / (bench if change is None else f"{bench}_changed")
    command = [
        "verilator", "--binary", "--timing", "-j", "2",
        "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
        "-Wno-SPECIFYIGN", "-Wno-TIMESCALEMOD",
        "--top-module", bench, "--Mdir", str(out), "-o", bench,
    ] + [str(path) for path in sources]
    subprocess.run(command, check=True, cwd=ROOT, capture_output=True, text=True)
    return out / bench


def run(bench, change=None):
    binary = build(bench, change)
    result = subprocess.run([str(binary)], cwd=ROOT, capture_output=True, text=True, timeout=300)
    lines = [line for line in result.stdout.splitlines() if line.strip() and not line.startswith("- ")]
    return result.returncode, lines


@pytest.mark.parametrize("bench", sorted(BENCHES))
def test_bench(bench):
    returncode, lines = run(bench)
    failures = [line for line in lines if "FAIL" in line or "%Error" in line]
    assert returncode == 0, "\n".join(lines[-20:])
    assert not failures, "\n".join(failures[:20])
    assert lines and lines[-1] == "PASS", "\n".join(lines[-20:])


@pytest.mark.parametrize("bench", ["tb_clock_divider", "tb_reset_control"])
def test_step_at_restart_fails(bench):
    returncode, lines = run(bench, STEP_AT_RESTART)
    assert returncode == 0, "\n".join(lines[-20:])
    assert lines and lines[-1] == "FAIL", "\n".join(lines[-20:])
    expected = "crossing_step 1 in phase 2" if bench == "tb_clock_divider" else "reset changed into phase 0"
    assert any(expected in line for line in lines), "\n".join(lines[-20:])


if __name__ == "__main__":
    names = sys.argv[1:] or sorted(BENCHES)
    verdict = 0
    for name in names:
        code, output = run(name)
        print("\n".join(output))
        passed = code == 0 and output and output[-1] == "PASS" and not any("FAIL" in line for line in output)
        print(f"{name}: {'passed' if passed else 'FAILED'}")
        verdict |= not passed
    sys.exit(verdict)
