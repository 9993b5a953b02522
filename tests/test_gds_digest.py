import subprocess
import sys
from pathlib import Path

import klayout.db as db

ROOT = Path(__file__).resolve().parent.parent


def stream(path, shift=0.0):
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("top")
    cell.shapes(layout.layer(20, 0)).insert(db.DBox(0, 0, 1 + shift, 0.2))
    layout.write(str(path))


def run(*paths):
    command = [sys.executable, str(ROOT / "scripts" / "gds_digest.py")] + [str(path) for path in paths]
    return subprocess.run(command, capture_output=True, text=True, timeout=60)


def test_dates_do_not_count_and_shapes_do(tmp_path):
    first, second, moved = tmp_path / "first.gds", tmp_path / "second.gds", tmp_path / "moved.gds"
    stream(first)
    data = bytearray(first.read_bytes())
    # the BGNLIB record follows the 6-byte HEADER record; move its first date's year
    assert data[8:10] == b"\x01\x02"
    data[10:12] = (int.from_bytes(data[10:12], "big") + 1).to_bytes(2, "big")
    second.write_bytes(bytes(data))
    assert first.read_bytes() != second.read_bytes()
    assert run(first, second).returncode == 0
    stream(moved, shift=0.001)
    result = run(first, moved)
    assert result.returncode == 1 and "the streams differ" in result.stdout


def test_truncated_stream_cannot_be_judged(tmp_path):
    first = tmp_path / "first.gds"
    stream(first)
    cut = tmp_path / "cut.gds"
    cut.write_bytes(first.read_bytes()[:-6])
    result = run(first, cut)
    assert result.returncode == 2 and "cannot judge" in result.stdout
