import subprocess
import sys
from pathlib import Path

import klayout.db as db

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "drc_coverage"


def clip(path, column, row, metal=True):
    """A window clip: metal cut to the window and its margin, and a whole cell that reaches beyond it."""
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("top")
    left, bottom = column * 10.0, row * 10.0
    if metal:
        for y in (bottom - 0.5, bottom + 4.9, bottom + 10.3):
            cell.shapes(layout.layer(19, 0)).insert(db.DBox(left - 0.6, y, left + 10.6, y + 0.2))
        cell.shapes(layout.layer(20, 0)).insert(db.DBox(left + 2, bottom - 0.6, left + 2.1, bottom + 10.6))
    cell.shapes(layout.layer(1, 0)).insert(db.DBox(left - 8, bottom + 1, left + 3, bottom + 2))
    layout.write(str(path))


def draw(folder, windows):
    folder.mkdir()
    for index, (column, row) in enumerate(windows):
        clip(folder / f"window{index}.gds", column, row)
    return folder


def run(*draws, need=None, nets=True):
    command = [sys.executable, str(ROOT / "scripts" / "drc_coverage.py"), str(CASES / "floor.def"),
               "--macro-lef", str(CASES / "macros.lef"), "--columns", "10", "--rows", "5",
               "--buffer-macro", "buffer_ram", "--table-macro", "table_ram"]
    if nets:
        command += ["--nets", str(CASES / "nets.txt")]
    if need is not None:
        command += ["--need", str(need)]
    for name, folder in draws:
        command += ["--drc", f"{name}={folder}"]
    return subprocess.run(command, capture_output=True, text=True, timeout=120)


def region_row(output, region):
    for line in output.splitlines():
        if line.startswith(region + "  "):
            return line[len(region):].split()
    raise AssertionError(f"no row {region} in\n{output}")


def test_regions_and_union(tmp_path):
    first = draw(tmp_path / "first", [(0, 0), (1, 0), (2, 0), (0, 3), (2, 4), (8, 3), (7, 4)])
    second = draw(tmp_path / "second", [(3, 0), (3, 1), (1, 0), (5, 3), (4, 0)])
    result = run(("default", first), ("seed 2", second), need=0.2)
    assert result.returncode == 0, result.stdout
    assert region_row(result.stdout, "macro row, macros") == ["8", "1", "0", "1", "7"]
    assert region_row(result.stdout, "macro row, channels") == ["2", "1", "0", "1", "1"]
    assert region_row(result.stdout, "macro row, east end") == ["4", "0", "1", "1", "3"]
    assert region_row(result.stdout, "keep-out border") == ["2", "1", "0", "1", "1"]
    assert region_row(result.stdout, "keep-out") == ["4", "1", "0", "1", "3"]
    assert region_row(result.stdout, "south edge by the twiddle SRAM") == ["3", "0", "2", "2", "1"]
    assert region_row(result.stdout, "cell band") == ["27", "3", "2", "4", "23"]
    assert "drc_coverage: 11 of 50 windows (22.0%) judged by 2 draws" in result.stdout
    assert "drc_coverage: 5 of 5 windows with rewired wires judged" in result.stdout


def test_too_few_windows_or_a_rewired_window_missed_fails(tmp_path):
    first = draw(tmp_path / "first", [(0, 0), (1, 0), (2, 0), (3, 0)])
    result = run(("default", first))
    assert result.returncode == 1
    assert "below 90% of the windows" in result.stdout
    assert "4 of 5 windows with rewired wires judged, not judged: 3,1" in result.stdout


def test_clips_that_cannot_be_placed(tmp_path):
    same = draw(tmp_path / "same", [(1, 1), (1, 1)])
    result = run(("default", same), nets=False)
    assert result.returncode == 2 and "both place window (1, 1)" in result.stdout
    bare = tmp_path / "bare"
    bare.mkdir()
    clip(bare / "window0.gds", 2, 2, metal=False)
    result = run(("default", bare), nets=False)
    assert result.returncode == 2 and "no clipped metal" in result.stdout
    empty = tmp_path / "empty"
    empty.mkdir()
    result = run(("default", empty), nets=False)
    assert result.returncode == 2 and "no window clips" in result.stdout
