import os
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "own_checks"
SCRIPTS = ROOT / "scripts"


def run(script, *args):
    result = subprocess.run([sys.executable, str(SCRIPTS / script), *map(str, args)],
                            capture_output=True, text=True, timeout=600)
    return result.returncode, result.stdout + result.stderr


@pytest.fixture(scope="module")
def simulator():
    # the command comes from the tools' make include, as in the top Makefile
    makefile = f"include {ROOT}/tools/tools.mk\nshow:\n\t@echo '$(call simulate,{{filelist}},{{top}})'\n"
    result = subprocess.run(["make", "-s", "-f", "-", "show"], input=makefile, capture_output=True, text=True)
    command = result.stdout.strip()
    assert result.returncode == 0 and "{filelist}" in command, result.stderr
    return command


def scan_shift(simulator, tmp_path, netlist, *extra):
    return run("scan_shift.py", CASES / netlist, "--simulator", simulator, "--out", tmp_path / "scan", "--chains", 2,
               *extra)


def test_scan_shift_passes_intact_chains(simulator, tmp_path):
    status, output = scan_shift(simulator, tmp_path, "scan_good.v")
    assert status == 0, output
    assert "chain 0: 3 registers, inverting" in output
    assert "chain 1: 2 registers, inverting" in output
    assert output.strip().endswith("scan_shift: PASS (2 chains, 5 registers traced)")
    observed = (tmp_path / "scan" / "observed.txt").read_text().split()
    assert len(observed) == 2 * 3 + 32 and "x" not in observed[-1]


@pytest.mark.parametrize("netlist, message", [
    ("scan_broken_link.v", "FAIL chain 0 cannot be traced past 2 registers"),
    ("scan_broken_enable.v", "FAIL chain 1 2 unknown bits (first in cycle 1) and"),
    ("scan_stopped_clock.v", "FAIL chain 0 36 unknown bits"),
    ("scan_falling_edge.v", "FAIL chain 0 shifts as 2 registers inverting, traced 3"),
])
def test_scan_shift_fails_broken_chain(simulator, tmp_path, netlist, message):
    status, output = scan_shift(simulator, tmp_path, netlist)
    assert status == 1, output
    assert message in output
    assert output.strip().splitlines()[-1].startswith("scan_shift: FAIL")


def test_scan_shift_fails_long_chain_and_chain_count(simulator, tmp_path):
    status, output = scan_shift(simulator, tmp_path, "scan_good.v", "--max-length", 2)
    assert status == 1 and "FAIL chain 0 holds 3 registers, more than 2" in output, output
    status, output = run("scan_shift.py", CASES / "scan_good.v", "--simulator", simulator, "--out", tmp_path / "scan",
                         "--chains", 16)
    assert status == 1 and "FAIL the netlist has 2 chains, 16 wanted" in output, output


def test_scan_shift_cannot_judge(simulator, tmp_path):
    status, output = scan_shift(simulator, tmp_path, "missing.v")
    assert status == 2 and "cannot judge" in output, output
    status, output = scan_shift("false {filelist} {top}", tmp_path, "scan_good.v")
    assert status == 2 and "the simulator ended with exit 1" in output, output
    status, output = scan_shift(simulator, tmp_path, "scan_good.v", "--cell-models", tmp_path)
    assert status == 2 and "no cell models" in output, output


@pytest.mark.parametrize("case, status, share", [
    ("placed_good.def", 0, "SLVT share 20.00%"),
    ("placed_slvt_high.def", 1, "SLVT share 30.00%"),
])
def test_slvt_share(case, status, share):
    result, output = run("slvt_share.py", CASES / case)
    assert result == status, output
    assert share in output
    assert "not counted: fill 1, tap 2, decap 3, macros 13, unplaced 0" in output
    assert output.strip().endswith("PASS" if status == 0 else "FAIL")


@pytest.mark.parametrize("case", ["placed_empty.def", "missing.def"])
def test_slvt_share_cannot_judge(case):
    status, output = run("slvt_share.py", CASES / case)
    assert status == 2 and "cannot judge" in output, output


@pytest.mark.parametrize("case, status, message", [
    ("placed_good.def", 0, "cell_count: PASS"),
    ("placed_macro_missing.def", 1, "FAIL 11 fakeram_256x128, 12 planned"),
    ("placed_unplaced.def", 1, "FAIL 1 components are not placed, e.g. u_c"),
    ("placed_empty.def", 2, "cannot judge"),
])
def test_cell_count(case, status, message):
    result, output = run("cell_count.py", CASES / case)
    assert result == status, output
    assert message in output
    if status == 0:
        assert "standard cells 10 " in output


def write_gds(path, layers):
    import klayout.db as db
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("top_block")
    child = layout.create_cell("strap")
    top.shapes(layout.layer(19, 0)).insert(db.Box(0, 0, 1000, 200))
    for layer, datatype in layers:
        child.shapes(layout.layer(layer, datatype)).insert(db.Box(0, 0, 500, 500))
    top.insert(db.CellInstArray(child.cell_index(), db.Trans(db.Point(2000, 0))))
    layout.write(str(path))


@pytest.mark.parametrize("layers, status, message", [
    ([(70, 0), (65, 0)], 0, "gds_layers: PASS (3 layers with shapes)"),
    ([(70, 0), (85, 0)], 1, "FAIL 1 shapes on 85/0, layer V8"),
    ([(80, 251)], 1, "FAIL 1 shapes on 80/251, layer M8"),
    ([(90, 0), (75, 0)], 1, "FAIL 1 shapes on 90/0, layer M9"),
])
def test_gds_layers(tmp_path, layers, status, message):
    gds = tmp_path / "block.gds"
    write_gds(gds, layers)
    result, output = run("gds_layers.py", gds)
    assert result == status, output
    assert message in output
    assert "layer 19/0 (M1): 1 shapes" in output


def test_gds_layers_cannot_judge(tmp_path):
    gds = tmp_path / "block.gds"
    write_gds(gds, [(70, 0)])
    status, output = run("gds_layers.py", gds, "--layer-map", tmp_path / "missing.lyt")
    assert status == 2 and "cannot read the layer map" in output, output
    partial = tmp_path / "partial.lyt"
    partial.write_text("<layer-map>layer_map('M8 : 80/0';'M9 : 90/0';'V7 : 75/0')</layer-map>\n")
    status, output = run("gds_layers.py", gds, "--layer-map", partial)
    assert status == 2 and "maps no V8" in output, output
    status, output = run("gds_layers.py", tmp_path / "missing.gds")
    assert status == 2 and "cannot judge" in output, output
    empty = tmp_path / "empty.gds"
    write_gds(empty, [])
    os.truncate(empty, 0)
    status, output = run("gds_layers.py", empty)
    assert status == 2 and "cannot judge" in output, output
