import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "cell_classes"


def cell_classes(def_name):
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "cell_classes.py"), str(CASES / def_name),
                             "--hier", str(CASES / "hier.v"), "--top", "mini"],
                            capture_output=True, text=True, timeout=120)
    return result.returncode, result.stdout + result.stderr


def test_every_cell_lands_in_one_class():
    status, output = cell_classes("good.def")
    assert status == 0, output
    assert "| sched | 1 | 2 | 0 | 0 | 3 |" in output
    assert "| tw_lane | 0 | 0 | 0 | 1 | 1 |" in output
    assert "| top | 0 | 0 | 1 | 1 | 2 |" in output
    assert "| hold delay cells | 1 |" in output
    assert "| setup repair buffers | 1 |" in output
    assert "| port buffers | 1 |" in output
    assert output.strip().endswith("cell_classes: PASS (15 of 15 components)")


def test_spares_and_their_ties_are_a_class_of_their_own():
    status, output = cell_classes("spares.def")
    assert status == 0, output
    assert "| sched | 1 | 2 | 0 | 0 | 3 |" in output
    assert "| top | 0 | 0 | 1 | 1 | 2 |" in output
    assert "| spare cells | 2 |" in output
    assert "| spare tie cells | 2 |" in output
    assert output.strip().endswith("cell_classes: PASS (19 of 19 components)")


@pytest.mark.parametrize("def_name, message", [
    ("unclassified.def", "FAIL 1 cells fit no class, e.g. u_newblock._09_ (OR2x2_ASAP7_75t_R)"),
    ("wrong_master.def", "FAIL 1 cells fit no class, e.g. hold12 (NAND2x1_ASAP7_75t_R)"),
    ("count.def", "FAIL COMPONENTS declares 16, 15 read"),
    ("spare_delay.def", "FAIL 1 cells fit no class, e.g. spare_c0r0_0_delay_0 (HB1xp67_ASAP7_75t_R)"),
])
def test_fails_on_unclassified_cell_or_count(def_name, message):
    status, output = cell_classes(def_name)
    assert status == 1, output
    assert message in output
    assert output.strip().splitlines()[-1].startswith("cell_classes: FAIL")


def test_cannot_judge_without_hierarchy(tmp_path):
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "cell_classes.py"), str(CASES / "good.def"),
                             "--hier", str(tmp_path / "missing.v"), "--top", "mini"],
                            capture_output=True, text=True, timeout=120)
    assert result.returncode == 2 and "cannot judge" in result.stdout


def test_picture_refuses_a_floorplan_without_the_srams(tmp_path):
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "layout_picture.py"), str(CASES / "good.def"),
                             str(tmp_path / "layout.png"), "--hier", str(CASES / "hier.v"), "--top", "mini",
                             "--lef", str(CASES / "cells.lef"), "--caption", "case"],
                            capture_output=True, text=True, timeout=120)
    assert result.returncode == 1, result.stdout + result.stderr
    assert "0 data SRAMs and 0 twiddle SRAMs, 12 and 1 expected" in result.stdout
    assert not (tmp_path / "layout.png").exists()
