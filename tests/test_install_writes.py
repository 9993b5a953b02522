import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "install_writes"
SCRIPT = ROOT / "scripts" / "check_install_writes.py"


def run(*args):
    result = subprocess.run([sys.executable, str(SCRIPT), *map(str, args)], capture_output=True, text=True,
                            timeout=300, cwd=ROOT)
    return result.returncode, result.stdout + result.stderr


def test_repository_writes_nothing_under_installed_folders():
    status, output = run(".", "--skip", "tests/cases")
    assert status == 0, output
    assert "PASS" in output
    assert " 0 make" not in output and " 0 python" not in output


def test_good_cases_pass():
    status, output = run(CASES / "good")
    assert status == 0, output
    assert "read 1 make, 1 shell, 1 tcl, 1 python" in output


@pytest.mark.parametrize("case, lines", [
    ("Makefile", ["Makefile:6: rule target $(PLATFORM_DIR)/lib/NLDM/patched.lib",
                  "Makefile:10: cp writes to $(CELL_MODELS)/asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
                  "Makefile:13: sed writes to $(PLATFORM_DIR)/openRoad/make_tracks.tcl",
                  "Makefile:16: redirection writes to $(FLOW_HOME)/logs/$(1).log",
                  "Makefile:20: touch writes to lef/stamp"]),
    ("wrappers.py", ["wrappers.py:16: write_wrappers() parameter target"]),
    ("copy_models.sh", ["copy_models.sh:6: cp writes to $kit/verilog/stdcell/",
                        "copy_models.sh:8: touch writes to verilog/stamp"]),
    ("export.tcl", ["export.tcl:3: write_def writes to $platform/final.def"]),
])
def test_bad_cases_fail(case, lines):
    status, output = run(CASES / "bad" / case)
    assert status == 1, output
    for line in lines:
        assert line in output, output
    assert output.count("check_install_writes: FAIL") == len(lines) + 1


def test_unreadable_input_cannot_be_judged():
    status, output = run(CASES / "unreadable.py")
    assert status == 2, output
    status, output = run(CASES / "missing")
    assert status == 2, output
