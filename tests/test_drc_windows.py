import subprocess
import sys
from pathlib import Path

import klayout.db as db

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "drc_windows"


def clip(path, left, bottom, right, top, stripes=True):
    """A window clip as the deck gets it: the grid's stripes cut to the window, and a cell shape inside."""
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("top")
    tall = layout.layer(70, 0)
    wide = layout.layer(60, 0)
    small = layout.layer(18, 0)
    if stripes:
        cell.shapes(tall).insert(db.DBox(left, 0, right, 50))
        cell.shapes(wide).insert(db.DBox(0, bottom, 100, top))
    cell.shapes(small).insert(db.DBox(left + 1, bottom + 1, left + 1.1, bottom + 1.3))
    # a long signal wire beside the strap, which must not narrow the window
    cell.shapes(layout.layer(30, 0)).insert(db.DBox(left + 0.2, 0, left + 0.4, 30))
    layout.write(str(path))


def run(tmp_path, *draws):
    command = [sys.executable, str(ROOT / "scripts" / "drc_windows.py"), str(CASES / "route.def"),
               "--nets", str(CASES / "nets.txt"), "--columns", "10", "--rows", "5"]
    for draw in draws:
        command += ["--drc", draw]
    return subprocess.run(command, capture_output=True, text=True, timeout=120)


def test_rewired_windows_judged_or_not(tmp_path):
    # n1 runs along row 0 from column 0 to 3 and up column 3 to row 1: windows (0..3, 0) and (3, 1)
    first = tmp_path / "first"
    first.mkdir()
    clip(first / "window0.gds", 9.5, -0.5, 20.5, 10.5)
    clip(first / "window1.gds", 69.5, 29.5, 80.5, 40.5)
    second = tmp_path / "second"
    second.mkdir()
    clip(second / "window0.gds", 29.5, 9.5, 40.5, 20.5)
    result = run(tmp_path, f"default={first}", f"seed 2={second}")
    assert result.returncode == 0, result.stdout
    rows = [line.split() for line in result.stdout.splitlines()]
    assert ["1,", "0", "judged", "-"] in rows
    assert ["3,", "1", "-", "judged"] in rows
    assert ["0,", "0", "-", "-"] in rows
    assert "default: 2 clips (0 without stripes, not placed), 1 of the 5 rewired windows judged" in result.stdout
    assert "drc_windows: 2 of 5 windows with rewired wires judged by some draw, 3 by none" in result.stdout


def test_clip_without_stripes_cannot_be_judged(tmp_path):
    folder = tmp_path / "bad"
    folder.mkdir()
    clip(folder / "window0.gds", 9.5, -0.5, 20.5, 10.5, stripes=False)
    result = run(tmp_path, f"default={folder}")
    assert result.returncode == 2
    assert "no clip has stripes that give its window" in result.stdout
    clip(folder / "window1.gds", 29.5, 9.5, 40.5, 20.5)
    result = run(tmp_path, f"default={folder}")
    assert result.returncode == 0, result.stdout
    assert "default: 2 clips (1 without stripes, not placed), 1 of the 5 rewired windows judged" in result.stdout
    empty = tmp_path / "empty"
    empty.mkdir()
    result = run(tmp_path, f"default={empty}")
    assert result.returncode == 2 and "no window clips" in result.stdout
