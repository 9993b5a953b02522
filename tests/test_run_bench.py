import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "scripts"))

import run_bench  # noqa: E402


def echo_bench(folder, last_line):
    binary = folder / "bench"
    binary.write_text("#!/bin/sh\necho \"$@\"\necho '%s'\n" % last_line)
    binary.chmod(0o755)
    return str(binary)


def test_case_root_reaches_the_run(tmp_path):
    binary = echo_bench(tmp_path, "BENCH PASS")
    name, passed, log, reason = run_bench.run_one(binary, "+test=workload", str(tmp_path), 10,
                                                  "tests/cases/worst_mix_lanes34/")
    assert passed, reason
    assert name == "workload_worst_mix_lanes34"
    assert Path(log).read_text().split("\n")[0] == "+test=workload +cases=tests/cases/worst_mix_lanes34/"


def test_default_root_keeps_the_log_name(tmp_path):
    binary = echo_bench(tmp_path, "BENCH PASS")
    name, passed, log, reason = run_bench.run_one(binary, "+test=mix +seeds=1,2", str(tmp_path), 10)
    assert passed and name == "mix_1,2"
    assert "+cases" not in Path(log).read_text()


def test_a_run_without_pass_fails(tmp_path):
    binary = echo_bench(tmp_path, "BENCH FAIL test=workload: 1 failures")
    name, passed, log, reason = run_bench.run_one(binary, "+test=workload", str(tmp_path), 10,
                                                  "tests/cases/worst_mix_lanes34")
    assert not passed and reason == "failure reported"


def test_a_folder_without_table_is_no_case_root(tmp_path):
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "run_bench.py"), "--out", str(tmp_path),
                             "--tests", "workload", "--cases", str(ROOT / "tests" / "cases" / "lone3240")],
                            capture_output=True, text=True, cwd=ROOT)
    assert result.returncode == 1
    assert "no case root" in result.stdout


def test_the_grade_period_reaches_the_run(tmp_path):
    binary = echo_bench(tmp_path, "BENCH PASS")
    name, passed, log, reason = run_bench.run_one(binary, "+test=workload", str(tmp_path), 10, None, 0.8138)
    assert passed and name == "workload"
    assert Path(log).read_text().split("\n")[0] == "+test=workload +period_ns=0.8138"


def test_each_design_file_gives_its_period():
    import json
    assert run_bench.core_period_ns(json.loads((ROOT / "design.json").read_text())) == 0.8138
    assert run_bench.core_period_ns(json.loads((ROOT / "design_1105.json").read_text())) == 0.904
