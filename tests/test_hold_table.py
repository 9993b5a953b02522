import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASE = ROOT / "tests" / "cases" / "hold_table"


def run(*args):
    return subprocess.run([sys.executable, str(ROOT / "scripts" / "hold_table.py"), *map(str, args)],
                          capture_output=True, text=True, timeout=60)


def test_hold_table_counts_classes_and_stages():
    result = run(CASE / "cells.csv", "--before", CASE / "cells.csv", "--stage", f"cts={CASE / 'cts.names'}")
    assert result.returncode == 0, result.stdout + result.stderr
    lines = result.stdout.splitlines()
    assert lines[1].split(" | ") == ["scan_shift", "3", "1", "2", "2", "0/3", "0/3/0", "0", "1",
                                     "9.0", "7.0", "36.5", "14.0", "2", "2.0"]
    assert lines[2].split(" | ")[:9] == ["input_port", "1", "0", "1", "1", "0/1", "1/0/0", "1", "1"]
    assert lines[3] == "all | 4 | 1 | 3"


def test_hold_table_refuses_an_unknown_class():
    result = run(CASE / "bad_class.csv")
    assert result.returncode == 2
    assert "unknown class 'port_input'" in result.stdout


def test_hold_table_refuses_cells_without_timing_before_repair():
    result = run(CASE / "cells.csv", "--before", CASE / "missing_cell.csv")
    assert result.returncode == 2
    assert "1 cells have no timing before the repair" in result.stdout
