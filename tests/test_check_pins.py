import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "pins"


def check(new, reference=CASES / "reference.lef"):
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "check_pins.py"), str(new), str(reference)],
                            capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout + result.stderr


def test_equal_pins_pass():
    status, output = check(CASES / "equal.def")
    assert status == 0, output
    assert "check_pins: PASS (4 pins and 5 shapes in the reference, 0 differences)" in output
    status, output = check(CASES / "reference.lef")
    assert status == 0, output


def test_moved_and_renamed_pins_fail():
    status, output = check(CASES / "moved_renamed.def")
    assert status == 1, output
    assert "FAIL desc_data[0] differs: only in the new M4 (0.000 12.384 0.084 12.408); " \
           "only in the reference M4 (0.000 12.192 0.084 12.216)" in output
    assert "FAIL out_data[0] is missing" in output
    assert "FAIL out_data[1] is not in the reference" in output
    assert "core_clk" not in output and "VDD" not in output
    assert "3 differences" in output


def test_unreadable_input_cannot_judge(tmp_path):
    status, output = check(tmp_path / "absent.def")
    assert status == 2, output
    no_pins = tmp_path / "no_pins.def"
    no_pins.write_text("DESIGN small_block ;\nUNITS DISTANCE MICRONS 1000 ;\nEND DESIGN\n")
    status, output = check(CASES / "equal.def", no_pins)
    assert status == 2 and "no UNITS or no PINS section" in output, output
