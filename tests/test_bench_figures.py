import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "bench_figures"


def check(log, lanes):
    return subprocess.run([sys.executable, str(ROOT / "scripts" / "bench_figures.py"), str(CASES / log),
                           "--lanes", str(lanes)], capture_output=True, text=True, cwd=ROOT)


def test_figures_agree_with_the_model():
    result = check("good.log", 4)
    assert result.returncode == 0, result.stdout
    assert result.stdout.count("PASS") == 2


def test_a_figure_away_from_the_model_fails():
    result = check("two_pass_at_four_lanes.log", 4)
    assert result.returncode == 1, result.stdout
    assert "FAIL transform_cycles at 4 lanes" in result.stdout


def test_the_same_figure_fits_two_lanes():
    result = check("two_pass_at_four_lanes.log", 2)
    assert "PASS transform_cycles at 2 lanes" in result.stdout, result.stdout


def test_a_figure_above_the_target_fails():
    result = check("above_target.log", 4)
    assert result.returncode == 1, result.stdout
    assert "above the target" in result.stdout


def test_a_missing_figure_cannot_be_judged():
    result = check("no_symbol.log", 4)
    assert result.returncode == 2, result.stdout
    assert "cannot judge" in result.stdout


def test_kept_mixes_match_the_lane_count():
    sys.path.insert(0, str(ROOT))
    from model import cycles
    for lanes, mix in cycles.WORST_MIXES.items():
        assert sum(sum(carrier) for carrier in mix) == 4 * 273
        assert cycles.symbol_cycles(mix, lanes) <= 39400
        assert cycles.transform_cycles(lanes=lanes) <= 7600
