#!/usr/bin/env python3
import argparse
import json
import os
import shutil
import signal
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(ROOT / "scripts"))

from scan_shift import CannotJudge, model_files, read_models, read_netlist, write_wrappers  # noqa: E402

BENCH = HERE / "gate_cut_tb.sv"
TB_TOP = "gate_cut_tb"
CASE = "cuts"
RELEASE_2_0 = "1ed9160"


def simulate(template, folder, sources, plusargs, timeout):
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "files.f").write_text("".join(f"{item}\n" for item in list(sources) + list(plusargs)))
    command = template.replace("{filelist}", "files.f").replace("{top}", TB_TOP).replace("{dir}", str(folder))
    began = time.monotonic()
    with open(folder / "sim.log", "w") as log:
        process = subprocess.Popen(command, shell=True, cwd=folder, stdout=log, stderr=subprocess.STDOUT,
                                   start_new_session=True)
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise CannotJudge(f"the simulator ran past {timeout} s in {folder}")
    seconds = time.monotonic() - began
    text = (folder / "sim.log").read_text(errors="replace")
    return status, text, seconds


def verdict(text, where):
    passed = "GATE CUT PASS" in text
    failed = [line for line in text.splitlines() if line.startswith("GATE CUT FAIL")]
    differ = [line for line in text.splitlines() if line.startswith("table cut:") and "output beats differ" in line]
    if passed == bool(failed) or not differ:
        raise CannotJudge(f"no verdict in {where}/sim.log")
    words = differ[-1].split()
    beats = set()
    for line in text.splitlines():
        if line.startswith("table cut: beats that differ:"):
            beats = {int(word) for word in line.split(":", 2)[2].split()}
    if len(beats) != int(words[2]):
        raise CannotJudge(f"the list of differing beats in {where}/sim.log does not match their count")
    return passed, beats, int(words[4]), failed


def stimulus(path):
    # the port log up to the start of the judged case
    lines = Path(path).read_text().splitlines() if Path(path).exists() else []
    for position, line in enumerate(lines):
        if line.split()[1:] == ["case"]:
            return lines[:position + 1]
    raise CannotJudge(f"{path} has no case mark")


def reference_rtl(commit, folder):
    folder.mkdir(parents=True, exist_ok=True)
    design = subprocess.run(["git", "show", f"{commit}:design.json"], cwd=ROOT, capture_output=True, text=True)
    if design.returncode != 0:
        raise CannotJudge(f"no design.json at {commit}: {design.stderr.strip()}")
    files = []
    for name in json.loads(design.stdout)["files"]:
        shown = subprocess.run(["git", "show", f"{commit}:{name}"], cwd=ROOT, capture_output=True, text=True)
        if shown.returncode != 0:
            raise CannotJudge(f"no {name} at {commit}")
        target = folder / Path(name).name
        target.write_text(shown.stdout)
        files.append(target)
    return files


def main():
    parser = argparse.ArgumentParser(description="table_cut of the review bench on a layout netlist")
    parser.add_argument("netlist")
    parser.add_argument("--simulator", required=True,
                        help="command with {filelist} and {top} (and optionally {dir}), run in the build folder")
    parser.add_argument("--out", required=True, help="build folder")
    parser.add_argument("--rtl-commit", default=RELEASE_2_0, help="RTL that records the schedule (release 2.0)")
    parser.add_argument("--cell-models", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                              "platforms/asap7/verilog/stdcell"))
    parser.add_argument("--macro-models", default=str(ROOT / "tb/models"))
    parser.add_argument("--timeout", type=int, default=1800, help="seconds each simulation may take")
    args = parser.parse_args()
    out = Path(args.out).resolve()
    macros = sorted(Path(args.macro_models).glob("fakeram_*.sv"))

    try:
        netlist = Path(args.netlist)
        if not netlist.is_file() or netlist.stat().st_size == 0:
            raise CannotJudge(f"no netlist {netlist}")
        if "{filelist}" not in args.simulator or "{top}" not in args.simulator:
            raise CannotJudge("the simulator command needs {filelist} and {top}")
        if not macros:
            raise CannotJudge(f"no macro models in {args.macro_models}")
        if out.exists():
            shutil.rmtree(out)
        out.mkdir(parents=True)

        # the case from the model
        cases = out / "cases"
        made = subprocess.run([sys.executable, str(HERE / "cases.py"), str(cases)], capture_output=True, text=True)
        if made.returncode != 0 or not (cases / CASE / "lengths" / "out.hex").exists():
            raise CannotJudge(f"cases.py failed: {(made.stdout + made.stderr).strip()[-400:]}")
        case = [f"+cases={cases / CASE}"]

        # The schedule is recorded on release 2.0's RTL, which carries V1, so the recording itself must show it.
        rtl = reference_rtl(args.rtl_commit, out / "rtl_source")
        clock_gates = next(iter(sorted(Path(args.cell_models).glob("asap7sc7p5t_SEQ_RVT_*.v"))), None)
        if clock_gates is None:
            raise CannotJudge(f"no sequential cell models in {args.cell_models}")
        schedule = out / "schedule.txt"
        recorded = out / "rtl"
        status, text, rtl_seconds = simulate(
            args.simulator, recorded, ["-v", clock_gates] + [BENCH] + rtl + macros,
            ["+define+GATE_CUT_PEEK"] + case + [f"+schedule={schedule}", "+record",
                                                f"+port_log={recorded / 'ports.log'}"], args.timeout)
        rtl_passed, rtl_differ, beats, _ = verdict(text, recorded)
        cuts = schedule.read_text().split("\n") if schedule.exists() else []
        cuts = [line for line in cuts if line.startswith("cut ")]
        print(f"rtl {args.rtl_commit}: {len(rtl_differ)} of {beats} output beats differ, {len(cuts)} cuts "
              f"({', '.join(line[4:] for line in cuts)}), exit {status}, {rtl_seconds:.0f} s")
        print("\n".join(f"  {line}" for line in text.splitlines() if line.startswith("table cut: window cycles")))
        if not cuts:
            raise CannotJudge("the recording wrote no cut")
        if rtl_passed or not rtl_differ:
            raise CannotJudge(f"the schedule does not show V1 on the RTL of {args.rtl_commit}")
        expected_stimulus = stimulus(recorded / "ports.log")

        # the netlist with the kit's cell models, replaying the schedule
        replay = out / "netlist"
        replay.mkdir()
        copy = replay / "netlist.v"
        shutil.copyfile(netlist, copy)
        modules = read_netlist(copy)
        instantiated = {master for module in modules.values() for master, _ in module.instances.values()}
        tops = [m for m in modules.values() if m.name not in instantiated]
        if len(tops) != 1 or tops[0].name != "arganil_idft":
            raise CannotJudge(f"{netlist}: top modules {[m.name for m in tops]}, arganil_idft wanted")
        models = read_models(model_files(args.cell_models, [args.macro_models]))
        used = sorted(instantiated - set(modules))
        needed = write_wrappers(replay / "vt_wrappers.v", used, models)
        sources = [BENCH] + sorted(needed) + [replay / "vt_wrappers.v", copy]
        status, text, net_seconds = simulate(
            args.simulator, replay, sources, case + [f"+schedule={schedule}", f"+port_log={replay / 'ports.log'}"],
            args.timeout)
        net_passed, net_differ, beats, failures = verdict(text, replay)
        got_stimulus = stimulus(replay / "ports.log")
    except (CannotJudge, OSError, ValueError, IndexError) as error:
        print(f"table_cut netlist: FAIL (cannot judge: {error})")
        return 2

    faults = []
    if status != 0:
        faults.append(f"the simulator ended with exit {status}")
    if got_stimulus != expected_stimulus:
        position = next((k for k, (a, b) in enumerate(zip(got_stimulus, expected_stimulus)) if a != b),
                        min(len(got_stimulus), len(expected_stimulus)))
        got = got_stimulus[position] if position < len(got_stimulus) else "end"
        want = expected_stimulus[position] if position < len(expected_stimulus) else "end"
        faults.append(f"the port sequence left the recording at line {position + 1}: '{got}', recorded '{want}'")
    if not net_passed:
        faults.append(f"the bench failed, {len(net_differ)} of {beats} output beats differing from the model")
        faults += [f"  {line}" for line in failures[:5] if " at cycle " in line]
    print(f"netlist {netlist}: {len(net_differ)} of {beats} output beats differ, port sequence "
          f"{'as recorded' if got_stimulus == expected_stimulus else 'different'} "
          f"({len(expected_stimulus)} events), exit {status}, {net_seconds:.0f} s")
    if net_differ:
        print(f"beats that differ on the netlist and not on the RTL: {sorted(net_differ - rtl_differ) or 'none'}, "
              f"on the RTL and not on the netlist: {sorted(rtl_differ - net_differ) or 'none'}")
    for fault in faults:
        print(f"FAIL {fault}")
    print(f"table_cut netlist: {'FAIL' if faults else 'PASS'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
