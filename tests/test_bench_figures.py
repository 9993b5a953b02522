import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "bench_figures"


WORST_MIX_ROOT = ROOT / "tests" / "cases" / "worst_mix_lanes34"


def check(log, lanes, *options):
    return subprocess.run([sys.executable, str(ROOT / "scripts" / "bench_figures.py"), str(CASES / log),
                           "--lanes", str(lanes)] + list(options), capture_output=True, text=True, cwd=ROOT)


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


def test_worst_mix_figures_agree_with_its_cases():
    result = check("worst_mix_lanes34.log", 4, "--cases", str(WORST_MIX_ROOT), "--worst-mix")
    assert result.returncode == 0, result.stdout
    assert "PASS symbol_cycles at 4 lanes: bench 30840, model 30933" in result.stdout


def test_worst_mix_figure_fails_against_the_lighter_mixes():
    result = check("worst_mix_lanes34.log", 4)
    assert result.returncode == 1, result.stdout
    assert "FAIL symbol_cycles at 4 lanes: bench 30840, model 29593" in result.stdout


def test_lighter_mix_figure_fails_against_the_worst_mix():
    result = check("good.log", 4, "--cases", str(WORST_MIX_ROOT))
    assert result.returncode == 1, result.stdout
    assert "FAIL symbol_cycles at 4 lanes: bench 29600, model 30933" in result.stdout


def test_a_root_without_the_kept_mix_fails():
    result = check("good.log", 4, "--worst-mix")
    assert result.returncode == 1, result.stdout
    assert "is not the worst mix kept for 4 lanes" in result.stdout
    result = check("worst_mix_lanes34.log", 2, "--cases", str(WORST_MIX_ROOT), "--worst-mix")
    assert "is not the worst mix kept for 2 lanes" in result.stdout


def test_a_missing_case_root_cannot_be_judged(tmp_path):
    result = check("worst_mix_lanes34.log", 4, "--cases", str(tmp_path))
    assert result.returncode == 2, result.stdout
    assert "cannot judge" in result.stdout

