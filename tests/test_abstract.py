import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "abstract"
MACRO_LEF = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef" / "fakeram_256x64.lef"


def check(abstract, *extra):
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "check_abstract.py"), str(abstract), "--def",
                             str(CASES / "small.def"), "--macro-lef", str(MACRO_LEF), *map(str, extra)],
                            capture_output=True, text=True, timeout=120)
    return result.returncode, result.stdout + result.stderr


def test_good_abstract_and_pin_map(tmp_path):
    status, output = check(CASES / "good.lef", "--pin-map", tmp_path / "pins.rst")
    assert status == 0, output
    assert "check_abstract: PASS (3 signal pins" in output
    pin_map = (tmp_path / "pins.rst").read_text()
    assert "   * - West\n     - M4\n     - 1\n     - ``desc_valid``" in pin_map
    assert "``VDD`` strap ends, 3.272 to 3.272 um" in pin_map


def test_bad_abstract_fails_on_every_fault():
    status, output = check(CASES / "bad.lef")
    assert status == 1, output
    for fault in ("M4: the obstruction does not cover the keep-out", "pin VDD has a shape off the edges",
                  "pin core_clk on M4 at the south edge, expected M5", "pin ring_clk has a shape on M8"):
        assert f"check_abstract: FAIL {fault}" in output
    assert "M3: the obstruction" not in output


def test_missing_layout_cannot_judge(tmp_path):
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "check_abstract.py"), str(CASES / "good.lef"),
                             "--def", str(tmp_path / "none.def"), "--macro-lef", str(MACRO_LEF)],
                            capture_output=True, text=True, timeout=120)
    assert result.returncode == 1 and "FAIL cannot judge" in result.stdout
