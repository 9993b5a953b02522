import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "rerouted_layers"


def run(fixed, nets="nets.txt"):
    command = [sys.executable, str(ROOT / "scripts" / "rerouted_layers.py"), str(CASES / "base.def"),
               str(CASES / fixed), "--nets", str(CASES / nets), "--tech-lef", str(CASES / "tech.lef")]
    return subprocess.run(command, capture_output=True, text=True, timeout=60)


def test_masks_of_old_and_new_wiring():
    result = run("fixed.def")
    assert result.returncode == 0, result.stdout
    assert "n1: M1 M2 M3 V1 V2" in result.stdout
    assert "n2: M2" in result.stdout
    assert "n3: wiring unchanged" in result.stdout
    assert result.stdout.strip().endswith("rerouted_layers: masks changed M1 V1 M2 V2 M3")


def test_unknown_via_cannot_be_judged():
    result = run("unknown_via.def")
    assert result.returncode == 2
    assert "via VIA34 is not in" in result.stdout


def test_net_missing_from_the_fix_cannot_be_judged(tmp_path):
    nets = tmp_path / "nets.txt"
    nets.write_text("n1\nn9\n")
    result = run("fixed.def", nets=str(nets))
    assert result.returncode == 2
    assert "no net n9" in result.stdout
