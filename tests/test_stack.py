import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "stack"
KIT = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
KIT_FILES = {"lef": "lef/asap7_tech_1x_201209.lef", "tracks": "openRoad/make_tracks.tcl", "rc": "setRC.tcl",
             "rules": "rcx_patterns.rules"}


def run(script, *args):
    result = subprocess.run([sys.executable, str(ROOT / "flow" / "stack" / script), *map(str, args)],
                            capture_output=True, text=True, timeout=300)
    return result.returncode, result.stdout + result.stderr


def platform(tmp_path, **replaced):
    # the installed kit, with some files swapped for the case's own
    folder = tmp_path / "platform"
    for key, name in KIT_FILES.items():
        target = folder / name
        target.parent.mkdir(parents=True, exist_ok=True)
        target.symlink_to(replaced.get(key, KIT / name))
    for name in ("asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
                 "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x128.lef", "fakeram_256x64.lef"):
        (folder / "lef" / name).symlink_to(KIT / "lef" / name)
    return folder


def test_stack_from_the_known_kit(tmp_path):
    status, output = run("derive_stack.py", "--platform", platform(tmp_path), "--out", tmp_path / "stack")
    assert status == 0, output
    assert "removed V7 M8 V8 M9" in output
    status, output = run("check_stack.py", tmp_path / "stack", "--platform", platform(tmp_path / "again"))
    assert status == 0, output
    assert "holds M1 to M7 only" in output


def test_stack_refuses_an_unknown_technology_lef(tmp_path):
    status, output = run("derive_stack.py", "--platform", platform(tmp_path, lef=CASES / "unknown_kit" / "tech.lef"),
                         "--out", tmp_path / "stack")
    assert status == 1, output
    assert "kit not recognised" in output and "asap7_tech_1x_201209.lef" in output
    assert not (tmp_path / "stack" / "asap7_tech_7m.lef").exists()


def test_stack_refuses_changed_rules(tmp_path):
    rules = tmp_path / "rules"
    rules.write_text((KIT / KIT_FILES["rules"]).read_text() + "\n")
    status, output = run("derive_stack.py", "--platform", platform(tmp_path, rules=rules), "--out", tmp_path / "stack")
    assert status == 1, output
    assert "kit not recognised" in output and "rcx_patterns.rules" in output


def test_check_finds_layers_above_m7(tmp_path):
    status, output = run("check_stack.py", CASES / "stack_with_m8", "--platform", platform(tmp_path))
    assert status == 1, output
    assert "asap7_tech_7m.lef still names M8 M9 V7 V8" in output
    assert "make_tracks.tcl still sets M8" in output
