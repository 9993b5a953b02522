#!/usr/bin/env python3
import argparse
import collections
import gzip
import re
from pathlib import Path

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(\s*$")


def lib_areas(paths):
    areas = {}
    for path in paths:
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as handle:
            cell = None
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*area\s*:\s*([\d.eE+-]+)", line)
                if match and cell and cell not in areas:
                    areas[cell] = float(match.group(1))
    return areas


def read_netlist(path):
    modules = {}
    current = None
    for line in Path(path).read_text().split("\n"):
        match = re.match(r"\s*module\s+(\\\S+|[\w$]+)", line)
        if match:
            current = modules.setdefault(match.group(1).lstrip("\\"), [])
            continue
        if line.strip().startswith("endmodule"):
            current = None
            continue
        match = INSTANCE.match(line)
        if match and current is not None and match.group(1) not in ("module", "input", "output", "wire", "assign"):
            current.append((match.group(1), match.group(2).lstrip("\\")))
    return modules


def tally(module, modules, areas, memo):
    if module in memo:
        return memo[module]
    total = collections.Counter()
    for kind, _ in modules[module]:
        if kind in modules:
            total.update(tally(kind, modules, areas, memo))
        else:
            if kind not in areas:
                raise SystemExit(f"unit_report: cell {kind} has no area in the libraries given")
            total["cells"] += 1
            total["area"] += areas[kind]
            if kind.startswith("fakeram"):
                total["macros"] += 1
                total["macro_area"] += areas[kind]
            elif re.match(r"(DFF|SDF)", kind):
                total["registers"] += 1
            vt = re.search(r"_ASAP7_75t_(SL|L|R)$", kind)
            if vt:
                total["vt_" + vt.group(1)] += 1
    memo[module] = total
    return total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lib", action="append", type=Path, default=[])
    args = parser.parse_args()

    areas = lib_areas(args.lib)
    modules = read_netlist(args.netlist)
    if args.top not in modules:
        raise SystemExit(f"unit_report: {args.top} is not in {args.netlist}")
    memo = {}
    rows = []

    def walk(module, prefix, depth):
        for kind, name in modules[module]:
            if kind in modules:
                rows.append(("  " * depth + prefix + name, kind, tally(kind, modules, areas, memo)))
                walk(kind, prefix + name + ".", depth + 1)

    walk(args.top, "", 0)
    outside = tally(args.top, modules, areas, memo).copy()
    for kind, _ in modules[args.top]:
        if kind in modules:
            outside.subtract(tally(kind, modules, areas, memo))
    rows.append(("(top level)", args.top, outside))
    whole = tally(args.top, modules, areas, memo)

    def line(name, kind, count):
        standard = count["cells"] - count["macros"]
        return (f"{name:<48} {kind:<16} {standard:>8} {count['registers']:>8} {count['macros']:>6} "
                f"{count['area'] - count['macro_area']:>11.1f}")

    print(f"{'instance':<48} {'module':<16} {'cells':>8} {'flops':>8} {'macros':>6} {'cell um2':>11}")
    for name, kind, count in rows:
        print(line(name, kind, count))
    print(line("total", "", whole))
    standard = whole["cells"] - whole["macros"]
    print()
    print(f"standard cells {standard}, area {whole['area'] - whole['macro_area']:.1f} um2 "
          f"plus {whole['macros']} macros of {whole['macro_area']:.1f} um2")
    for vt, label in (("R", "RVT"), ("L", "LVT"), ("SL", "SLVT")):
        share = 100.0 * whole["vt_" + vt] / standard if standard else 0.0
        print(f"{label:<5} {whole['vt_' + vt]:>8} cells {share:5.1f}%")


if __name__ == "__main__":
    main()
