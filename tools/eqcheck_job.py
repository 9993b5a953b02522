#!/usr/bin/env python3
import argparse
import re
import shutil
import sys
from pathlib import Path


def without_outputs(text, names):
    # the port becomes an unread wire, so its drivers stay but nothing is compared there
    for name in names:
        header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
        if not header:
            sys.exit("eqcheck_job: no module header in the netlist")
        ports = [port.strip() for port in header.group(1).split(",")]
        if name not in ports:
            sys.exit(f"eqcheck_job: the netlist has no port {name}")
        kept = ", ".join(port for port in ports if port != name)
        text = text[:header.start(1)] + kept + text[header.end(1):]
        text, count = re.subn(rf"^(\s*)output(\s+\[[^\]]+\])?\s+{re.escape(name)}\s*;", rf"\1wire\2 {name};", text, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"eqcheck_job: no output declaration of {name}")
    return text


def renamed(text, pairs):
    # a register of a metal fix sits on a spare cell; the copy gives it the synthesized name, which the
    # synthesis hints know
    for pair in pairs:
        old, _, new = pair.partition("=")
        if not new:
            sys.exit(f"eqcheck_job: --rename wants OLD=NEW, not {pair}")
        pattern = rf"(?<![\w$.\\])\\?{re.escape(old)}(?=[\s(])"
        text, count = re.subn(pattern, lambda match: f"\\{new} ", text)
        if count != 1:
            sys.exit(f"eqcheck_job: cell {old} is named {count} times in the netlist, not once")
    return text


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--stages", type=Path)
    parser.add_argument("--clocks", required=True)
    parser.add_argument("--hold", action="append", default=[])
    parser.add_argument("--remove-output", action="append", default=[])
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--wall", type=int, default=1800)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--paired", action="store_true")
    parser.add_argument("--reset", action="append", default=[])
    parser.add_argument("--reset-cycles", type=int, default=4)
    parser.add_argument("--rename", action="append", default=[], help="OLD=NEW: a cell's name in the copy")
    args = parser.parse_args()

    inputs = args.out / "in"
    if not (inputs / "ref.v").is_file() or not (inputs / "ref.v.boxes").is_file():
        sys.exit(f"eqcheck_job: {inputs} lacks the reference ref.v and ref.v.boxes")
    if not args.netlist.is_file():
        sys.exit(f"eqcheck_job: netlist {args.netlist} is missing")
    text = without_outputs(args.netlist.read_text(), args.remove_output)
    (inputs / "net.v").write_text(renamed(text, args.rename))

    # where the RTL leaves a value open, the netlist may take any value there
    open_values = {"x", "undriven", "full_case", "parallel_case"}
    findings = inputs / "ref.findings"
    kinds = {line.split()[0] for line in findings.read_text().split("\n") if line.strip()} if findings.is_file() else set()
    golden_x = "dont_care" if kinds & open_values else "free"
    if golden_x == "dont_care":
        print(f"eqcheck_job: the reference holds {', '.join(sorted(kinds & open_values))}, so golden_x is dont_care")

    job = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(args.lib)}",
        *(["registers: paired"] if args.paired else ["mode: replace"]),
        f"golden_x: {golden_x}",
        "coarse_cells: true",
        f"clock: {quoted(args.clocks.split())}",
        "control_rule: off",
        f"budget_wall_s: {args.wall}",
        f"threads: {args.threads}",
        "report_json: report.json",
    ]
    if args.reset:
        resets = ", ".join(f"{name}: {value}" for name, value in (item.split("=") for item in args.reset))
        job.append(f"reset: {{{resets}}}")
        job.append(f"reset_cycles: {args.reset_cycles}")
    if args.hold:
        held = ", ".join(f"{name}: {value}" for name, value in (item.split("=") for item in args.hold))
        job.append(f"constants: {{{held}}}")
    if args.stages:
        if not (args.stages / "hints.lec").is_file():
            sys.exit(f"eqcheck_job: {args.stages} holds no hints.lec")
        shutil.copytree(args.stages, inputs / "stages", dirs_exist_ok=True)
        job.append("hints: ['in/stages']")
    (args.out / "job.yaml").write_text("\n".join(job) + "\n")


if __name__ == "__main__":
    main()
