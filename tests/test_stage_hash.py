"""The flow's stage hashes follow file content, not the flow's own products."""

import importlib.util
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
spec = importlib.util.spec_from_file_location("stage_hash", ROOT / "flow" / "stage_hash.py")
stage_hash = importlib.util.module_from_spec(spec)
spec.loader.exec_module(stage_hash)


def digest(settings):
    stages = {name: None for name in settings}
    return stage_hash.stage_digest("place", ["place"], settings, stages, "")


def test_product_of_the_flow_does_not_change_the_hash():
    product = ROOT / "build" / "test_stage_hash" / "clock_period.txt"
    product.parent.mkdir(parents=True, exist_ok=True)
    product.unlink(missing_ok=True)
    settings = {"SDC_FILE_CLOCK_PERIOD": str(product.relative_to(ROOT))}
    before = digest(settings)
    product.write_text("1000\n")
    assert digest(settings) == before


def test_project_file_content_changes_the_hash():
    hook = ROOT / "tests" / "cases" / "stage_hash_hook.tcl"
    settings = {"POST_CTS_TCL": str(hook)}
    before = digest(settings)
    original = hook.read_text()
    try:
        hook.write_text(original + "# changed\n")
        assert digest(settings) != before
    finally:
        hook.write_text(original)
    assert digest(settings) == before


def test_sourced_script_changes_the_hash():
    hook = ROOT / "tests" / "cases" / "stage_hash_hook.tcl"
    found = stage_hash.with_sourced([hook])
    assert ROOT / "flow" / "scan_lib.tcl" in found


def test_constraints_do_not_reach_synthesis():
    settings = {"CRA_FUNC_SDC": str(ROOT / "tests" / "cases" / "stage_hash_hook.tcl")}
    stages = {"CRA_FUNC_SDC": None}
    yosys = stage_hash.stage_digest("yosys", ["synth"], settings, stages, "")
    assert yosys == stage_hash.stage_digest("yosys", ["synth"], {}, {}, "")
    assert stage_hash.stage_digest("synth", ["synth"], settings, stages, "") != \
        stage_hash.stage_digest("synth", ["synth"], {}, {}, "")



def test_checkout_folder_does_not_change_the_hash(tmp_path):
    hook = Path("tests/cases/stage_hash_hook.tcl")
    clone = tmp_path / "clone"
    for name in (hook, Path("flow/scan_lib.tcl")):
        (clone / name).parent.mkdir(parents=True, exist_ok=True)
        (clone / name).write_bytes((ROOT / name).read_bytes())
    here = digest({"POST_CTS_TCL": str(ROOT / hook)})
    root = stage_hash.PROJECT_ROOT
    try:
        stage_hash.PROJECT_ROOT = clone
        there = digest({"POST_CTS_TCL": str(clone / hook)})
    finally:
        stage_hash.PROJECT_ROOT = root
    assert there == here
