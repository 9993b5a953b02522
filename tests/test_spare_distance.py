import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "spare_distance"


def spare_distance(def_name, hier=CASES / "hier.v"):
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "spare_distance.py"), str(CASES / def_name),
                             "--hier", str(hier), "--top", "mini"],
                            capture_output=True, text=True, timeout=120)
    return result.returncode, result.stdout + result.stderr


def test_distances_by_unit_and_kind():
    status, output = spare_distance("good.def")
    assert status == 0, output
    lines = output.splitlines()
    assert lines[1].split() == ["Unit", "Registers", "NAND2", "(2)", "SDFH", "(1)"]
    # sched: registers at (10, 0) and (30, 2.97); NAND2 spares at (12, 0) and (48, 0.54), SDFH at (20, 0)
    assert lines[3].split() == ["sched", "2", "20.4", "/", "11.2", "13.0", "/", "11.5"]
    assert lines[4].split() == ["ring_node", "1", "2.5", "/", "2.5", "30.0", "/", "30.0"]
    assert lines[5].split() == ["all", "units", "3", "20.4", "/", "8.3", "30.0", "/", "17.7"]
    assert output.strip().splitlines()[-1].startswith("spare_distance: PASS (3 spares of 2 kinds")


def test_table_is_a_simple_restructuredtext_table():
    status, output = spare_distance("good.def")
    assert status == 0, output
    lines = output.splitlines()[:7]
    rule = lines[0]
    assert set(rule) == {"=", " "} and lines[2] == rule and lines[6] == rule
    gaps = {index for index, character in enumerate(rule) if character == " "}
    for line in lines[1:6]:
        if line != rule:
            assert len(line) <= len(rule), line
            assert all(line[index] == " " for index in gaps if index < len(line)), line


@pytest.mark.parametrize("def_name, message", [
    ("unplaced.def", "FAIL spare spare_c1r0_0_nand2_0 is not placed"),
    ("delay_spare.def", "FAIL spare_c1r0_0_delay_0 (HB1xp67_ASAP7_75t_R) is named as a spare but is of no spare class"),
])
def test_fails_on_a_bad_spare(def_name, message):
    status, output = spare_distance(def_name)
    assert status == 1, output
    assert message in output
    assert output.strip().splitlines()[-1].startswith("spare_distance: FAIL")


def test_cannot_judge_without_spares_or_hierarchy(tmp_path):
    status, output = spare_distance("no_spares.def")
    assert status == 2 and "cannot judge: no spare cells" in output
    status, output = spare_distance("good.def", hier=tmp_path / "missing.v")
    assert status == 2 and "cannot judge" in output


def test_used_spares_leave_the_distances_and_count_as_their_unit(tmp_path):
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "spare_distance.py"), str(CASES / "good.def"),
                             "--hier", str(CASES / "hier.v"), "--top", "mini", "--used-spares", str(CASES / "used.txt")],
                            capture_output=True, text=True, timeout=120)
    assert result.returncode == 0, result.stdout + result.stderr
    lines = result.stdout.splitlines()
    # the NAND2 at (12, 0) and the SDFH are used: the one NAND2 left is at (48, 0.54), and no SDFH is left
    assert lines[1].split() == ["Unit", "Registers", "NAND2", "(1)"]
    assert lines[4].split()[:2] == ["ring_node", "2"]
    assert ["c0r0", "1", "/", "0", "1", "/", "0"] in [line.split() for line in lines]
    assert ["all", "regions", "1", "/", "1", "1", "/", "0"] in [line.split() for line in lines]
    classes = subprocess.run([sys.executable, str(ROOT / "scripts" / "cell_classes.py"), str(CASES / "good.def"),
                              "--hier", str(CASES / "hier.v"), "--top", "mini", "--used-spares", str(CASES / "used.txt")],
                             capture_output=True, text=True, timeout=120)
    assert "| ring_node | 2 | 0 | 0 | 1 | 3 |" in classes.stdout, classes.stdout
    assert "| spare cells | 1 |" in classes.stdout, classes.stdout


def test_used_spare_missing_from_the_layout_cannot_be_judged():
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "spare_distance.py"), str(CASES / "good.def"),
                             "--hier", str(CASES / "hier.v"), "--top", "mini",
                             "--used-spares", str(CASES / "used_absent.txt")],
                            capture_output=True, text=True, timeout=120)
    assert result.returncode == 2
    assert "used spare spare_c9r0_0_nand2_0 is not in" in result.stdout
