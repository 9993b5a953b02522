import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "timing_model"


def check(tmp_path, models, *extra):
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "check_timing_model.py"), "--block",
                             str(CASES / "block_func_ss.csv"), "--models", str(models), "--modes", "func",
                             "--corners", "ss", "--out", str(tmp_path), *extra],
                            capture_output=True, text=True, timeout=300)
    return result.returncode, result.stdout + result.stderr


def test_model_agrees_with_the_block(tmp_path):
    status, output = check(tmp_path, CASES / "intact")
    assert status == 0, output
    assert "check_timing_model: PASS (36 figures within 3.0 ps)" in output
    assert "``out_data[127]``" in (tmp_path / "table.rst").read_text()


def test_doctored_hold_fails(tmp_path):
    status, output = check(tmp_path, CASES / "doctored")
    assert status == 1, output
    assert "FAIL func ss desc_valid hold: block 177.2 ps, model 157.6 ps" in output
    assert "FAIL (1 of 36 figures" in output


def test_missing_model_cannot_judge(tmp_path):
    status, output = check(tmp_path, tmp_path / "nowhere")
    assert status == 1, output
    assert "FAIL cannot judge" in output


def test_missing_pin_cannot_judge(tmp_path):
    models = tmp_path / "models"
    models.mkdir()
    text = (CASES / "intact" / "arganil_idft_func_ss.lib").read_text()
    (models / "arganil_idft_func_ss.lib").write_text(text.replace('pin("out_ready")', 'pin("out_ready_renamed")'))
    status, output = check(tmp_path / "out", models)
    assert status == 1, output
    assert "the model has no pin out_ready" in output


def shifted_hold(text, port, delta):
    # every value of the port's hold tables moved by delta ps, as an offset of the writer would move them
    start = text.index(f'pin("{port}")')
    end = text.index("timing_type : setup_rising", start)
    section = text[start:end]
    assert "timing_type : hold_rising" in section
    shift = lambda number: f"{float(number.group()) + delta:.2f}"
    moved = re.sub(r"values\(.*?\);", lambda table: re.sub(r"-?\d+(\.\d+)?", shift, table.group()), section,
                   flags=re.S)
    return text[:start] + moved + text[end:]


@pytest.mark.parametrize("delta, model", [(5.0, "182.6"), (-5.0, "172.6"), (2.0, None), (-2.0, None)])
def test_hold_moved_either_way(tmp_path, delta, model):
    models = tmp_path / "models"
    models.mkdir()
    text = (CASES / "intact" / "arganil_idft_func_ss.lib").read_text()
    (models / "arganil_idft_func_ss.lib").write_text(shifted_hold(text, "desc_valid", delta))
    status, output = check(tmp_path / "out", models)
    if model:
        assert status == 1, output
        assert f"FAIL func ss desc_valid hold: block 177.2 ps, model {model} ps" in output
        assert "FAIL (1 of 36 figures" in output
    else:
        assert status == 0, output
        assert "PASS (36 figures within 3.0 ps)" in output
