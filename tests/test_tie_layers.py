import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "tie_layers"


def run(def_name):
    return subprocess.run([sys.executable, str(ROOT / "scripts" / "tie_layers.py"), str(CASES / def_name),
                           "--tech-lef", str(CASES / "tech.lef")], capture_output=True, text=True)


def test_ties_on_m2_m3_pass():
    result = run("low.def")
    assert result.returncode == 0, result.stdout
    assert "2 tie nets, 0 with wires above M3" in result.stdout


def test_tie_via_to_m4_fails():
    result = run("high.def")
    assert result.returncode == 1
    assert "spare_c1r0_0_lo: M4 V3" in result.stdout


def test_no_tie_net_cannot_judge(tmp_path):
    bad = tmp_path / "none.def"
    bad.write_text((CASES / "low.def").read_text().replace("spare_c1r0_0", "other"))
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "tie_layers.py"), str(bad),
                             "--tech-lef", str(CASES / "tech.lef")], capture_output=True, text=True)
    assert result.returncode == 2
    assert "cannot judge" in result.stdout
