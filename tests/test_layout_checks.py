import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"
PLATFORM = Path(os.environ.get("PLATFORM_DIR", Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"))
TECH_LEF = PLATFORM / "lef" / "asap7_tech_1x_201209.lef"


def run(script, *args):
    return subprocess.run([sys.executable, str(ROOT / "scripts" / script), *map(str, args)],
                          capture_output=True, text=True, timeout=120)


def test_grid_share_fails_on_a_dense_grid():
    result = run("grid_share.py", CASES / "grid_share" / "dense_grid.def", "--tech-lef", TECH_LEF)
    assert result.returncode == 1, result.stdout + result.stderr
    assert "M6" in result.stdout and "M7" in result.stdout
    assert result.stdout.count("OVER") == 2


def test_grid_share_passes_a_sparse_grid():
    result = run("grid_share.py", CASES / "grid_share" / "sparse_grid.def", "--tech-lef", TECH_LEF)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "OVER" not in result.stdout


def test_grid_share_cannot_judge_a_missing_layer():
    result = run("grid_share.py", CASES / "grid_share" / "sparse_grid.def", "--tech-lef", TECH_LEF,
                 "--layers", "M5")
    assert result.returncode == 2


def test_check_floorplan_reports_every_fault_of_the_bad_floorplan():
    case = CASES / "floorplan"
    lefs = [TECH_LEF] + [PLATFORM / "lef" / name for name in
                         ("asap7sc7p5t_28_R_1x_220121a.lef", "fakeram_256x128.lef", "fakeram_256x64.lef")]
    args = [case / "placed.def", "--start-def", case / "placed.def",
            "--flow-dir", case / "flow", "--rtl-dir", case / "rtl"]
    for lef in lefs:
        args += ["--lef", lef]
    result = run("check_floorplan.py", *args)
    assert result.returncode == 1, result.stdout + result.stderr
    expected = [
        "outline: 300.00 x 150.00 um is 2.000:1",
        "outline: 300.000 x 150.000 um is not the frozen 348.570 x 158.490 um",
        "utilization: starting utilization",
        "keep-out: no routing blockage on M7",
        "g_set[1].g_bank[1].u_sram.u_macro is N, pairs need FN",
        "u_core.stray_buf is placed in channel 0",
        "channel 1 has no hard placement blockage",
        "row ends 0.48 um west of the keep-out",
        "smp_data[0] is on the east edge, not west",
        "functional flop u_core.c_reg",
        "chain 0 ends at scan_out[1], not scan_out[0]",
        "set_routing_layers -signal M2-M9",
    ]
    for text in expected:
        assert text in result.stdout, f"missing fault: {text}\n{result.stdout}"
    assert "u_core_reset_sync.rst_reg" not in result.stdout


def test_check_floorplan_cannot_judge_without_the_macro_views():
    case = CASES / "floorplan"
    result = run("check_floorplan.py", case / "placed.def", "--start-def", case / "placed.def",
                 "--lef", TECH_LEF, "--flow-dir", case / "flow", "--rtl-dir", case / "rtl")
    assert result.returncode == 2
    assert "no LEF for" in result.stderr


def test_check_floorplan_finds_an_inverted_scan_enable(tmp_path):
    case = CASES / "floorplan"
    text = (case / "placed.def").read_text()
    count = int(text.split("COMPONENTS ", 1)[1].split(" ", 1)[0])
    text = text.replace(f"COMPONENTS {count} ;", f"COMPONENTS {count + 1} ;\n"
                        "- u_core.scan_inverter INVx1_ASAP7_75t_R + PLACED ( 64000 20000 ) N ;")
    count = int(text.split("\nNETS ", 1)[1].split(" ", 1)[0])
    text = text.replace("- scan_en ( PIN scan_en ) ( u_core.a_reg SE ) ( u_core.b_reg SE ) + USE SIGNAL ;",
                        "- scan_en ( PIN scan_en ) ( u_core.scan_inverter A ) + USE SIGNAL ;\n"
                        "- scan_en_inverted ( u_core.scan_inverter Y ) ( u_core.a_reg SE ) ( u_core.b_reg SE ) "
                        "+ USE SIGNAL ;")
    text = text.replace(f"\nNETS {count} ;", f"\nNETS {count + 1} ;")
    placed = tmp_path / "placed.def"
    placed.write_text(text)
    lefs = [TECH_LEF] + [PLATFORM / "lef" / name for name in
                         ("asap7sc7p5t_28_R_1x_220121a.lef", "fakeram_256x128.lef", "fakeram_256x64.lef")]
    args = [placed, "--start-def", placed, "--flow-dir", case / "flow", "--rtl-dir", case / "rtl"]
    for lef in lefs:
        args += ["--lef", lef]
    result = run("check_floorplan.py", *args)
    assert result.returncode == 1, result.stdout + result.stderr
    assert "SE of u_core.a_reg is driven by an inverted scan_en" in result.stdout, result.stdout
