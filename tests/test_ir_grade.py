import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASE = ROOT / "tests" / "cases" / "ir_grade"

POWER_REPORT = """Group                  Internal  Switching    Leakage      Total
                          Power      Power      Power      Power (Watts)
----------------------------------------------------------------
Sequential             1.00e-02   2.00e-03   1.00e-05   1.20e-02  20.0%
Combinational          5.00e-03   1.00e-02   5.00e-05   1.51e-02  25.0%
Clock                  1.00e-03   2.00e-03   0.00e+00   3.00e-03   5.0%
Macro                  3.00e-02   0.00e+00   1.00e-03   3.10e-02  50.0%
Pad                    0.00e+00   0.00e+00   0.00e+00   0.00e+00   0.0%
----------------------------------------------------------------
Total                  4.60e-02   1.40e-02   1.06e-03   6.11e-02 100.0%
"""


def run(*args):
    return subprocess.run([sys.executable, str(ROOT / "scripts" / "ir_grade.py"), *map(str, args)],
                          capture_output=True, text=True, timeout=60)


def inputs(folder, config="config.toml", scale=1):
    return run("inputs", "--config", CASE / config, "--period-ps", 813.8,
               "--liberty", CASE / "typical.lib", "--macro-scale", scale, "--out", folder)


def voltages(rail, values):
    lines = ["Instance,Terminal,Layer,X location,Y location,Voltage"]
    lines += [f"cell_{index},{rail},M1,{10.0 + index},20.0,{value}" for index, value in enumerate(values)]
    return "\n".join(lines) + "\n"


def make_run(tmp_path, vdd=(0.69, 0.6851), vss=(0.004, 0.0149), unannotated=10, done=True,
             log="FIGURE transform_cycles 7449\nBENCH PASS\n"):
    folder = tmp_path / "run"
    assert inputs(folder).returncode == 0
    summary = ["clock_period_ps\t813.800000", "macro\tfakeram_256x128\t12\t6.66503", "macro\tfakeram_256x64\t1\t6.66503",
               "feed_points\tVDD\t2", "feed_points\tVSS\t1"]
    if done:
        summary.append("done\t1")
    (folder / "summary.tsv").write_text("\n".join(summary) + "\n")
    (folder / "activity.rpt").write_text(f"vcd         990\nunannotated {unannotated:5d}\n")
    (folder / "power.rpt").write_text(POWER_REPORT)
    (folder / "VDD.voltage.csv").write_text(voltages("VDD", vdd))
    (folder / "VSS.voltage.csv").write_text(voltages("VSS", vss))
    (tmp_path / "workload.log").write_text(log)
    return folder


def judge(tmp_path, folder):
    return run("judge", "--dir", folder, "--workload-log", tmp_path / "workload.log")


def test_inputs_scale_the_sram_power_to_the_grade(tmp_path):
    result = inputs(tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    text = (tmp_path / "inputs.tcl").read_text()
    assert "set supply_volts 0.7\n" in text
    assert "set macro_mw(fakeram_256x128) 6.66503\n" in text
    assert "set feed_points(VDD) {{M7 3.088 0.5} {M6 0.5 2.064}}\n" in text
    assert "set feed_points(VSS) {{M7 6.16 0.5}}\n" in text
    settings = json.loads((tmp_path / "inputs.json").read_text())
    assert settings["limit_pct"] == 2.5
    assert settings["feed_points"] == {"VDD": 2, "VSS": 1}


def test_inputs_fail_on_feed_points_given_twice(tmp_path):
    result = inputs(tmp_path, config="twice.toml")
    assert result.returncode == 1
    assert "power.sources.VSS is given twice" in result.stdout


def test_inputs_fail_without_feed_points_of_a_rail(tmp_path):
    result = inputs(tmp_path, config="no_ground.toml")
    assert result.returncode == 1
    assert "no feed point of VSS" in result.stdout


def test_inputs_fail_on_a_point_without_its_layer_and_place(tmp_path):
    result = inputs(tmp_path, config="bad_point.toml")
    assert result.returncode == 1
    assert "is not [layer, x, y]" in result.stdout


def test_judge_passes_drops_within_the_limit(tmp_path):
    result = judge(tmp_path, make_run(tmp_path))
    assert result.returncode == 0, result.stdout
    assert "VDD        14.90         2.13     2.50  pass" in result.stdout
    assert "VSS        14.90         2.13     2.50  pass" in result.stdout
    assert "SRAMs 86.65 mW" in result.stdout
    assert result.stdout.rstrip().endswith("IR GRADE PASS")


def test_judge_fails_a_rail_above_the_limit(tmp_path):
    result = judge(tmp_path, make_run(tmp_path, vss=(0.004, 0.0176)))
    assert result.returncode == 1
    assert "VSS        17.60         2.51     2.50  FAIL" in result.stdout
    assert "IR GRADE FAIL: VSS drops 17.60 mV" in result.stdout


def test_judge_fails_without_a_rail_file(tmp_path):
    folder = make_run(tmp_path)
    (folder / "VDD.voltage.csv").unlink()
    result = judge(tmp_path, folder)
    assert result.returncode == 1
    assert "no VDD.voltage.csv" in result.stdout


def test_judge_fails_on_an_unparsed_voltage(tmp_path):
    result = judge(tmp_path, make_run(tmp_path, vdd=(0.69, "nan?")))
    assert result.returncode == 1
    assert "unparsed voltage" in result.stdout


def test_judge_fails_an_unfinished_layout_run(tmp_path):
    result = judge(tmp_path, make_run(tmp_path, done=False))
    assert result.returncode == 1
    assert "no done line" in result.stdout


def test_judge_fails_when_the_workload_failed(tmp_path):
    result = judge(tmp_path, make_run(tmp_path, log="BENCH FAIL output beat 3\n"))
    assert result.returncode == 1
    assert "the workload did not pass" in result.stdout


def test_judge_fails_on_activity_of_too_few_pins(tmp_path):
    result = judge(tmp_path, make_run(tmp_path, unannotated=100))
    assert result.returncode == 1
    assert "only 90.8% of the pins" in result.stdout
