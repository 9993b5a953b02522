#!/usr/bin/env python3
"""Setup repair cells of a placed or routed DEF by the registers whose paths they serve.

Every setup repair buffer and rebuilt gate (named as scripts/cell_classes.py names them) is followed forward
through the logic to the registers, macros and ports that it reaches. A cell that reaches k register classes
(a register less its bit index) counts 1/k towards each. With --depth, the table of scripts/depth_paths.tcl
on the synthesized netlist gives each class its deepest path in gates and ps.
"""
import argparse
import re
import sys
from collections import defaultdict

sys.path.insert(0, __import__("os").path.dirname(__file__))
import cell_classes  # noqa: E402
from depth_table import register_class, unit_of  # noqa: E402

SETUP = {"setup repair buffers", "setup repair rebuilt logic"}
INPUT_DATA = {"D"}


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--depth", help="table written by scripts/depth_paths.tcl")
    parser.add_argument("--top", type=int, default=40, help="classes to list")
    args = parser.parse_args(argv)

    try:
        components, _, nets, _ = cell_classes.read_def(args.def_file)
    except cell_classes.CannotJudge as error:
        print(f"error: {error}", file=sys.stderr)
        return 2
    masters = {cell_classes.unescape(name): entry[0] for name, entry in components.items()}

    # driver and sinks of every net, by pin name
    sinks_of = {}
    for pins in nets:
        driver = None
        sinks = []
        for instance, pin in pins:
            instance = cell_classes.unescape(instance)
            if instance == "PIN":
                sinks.append(("PIN", pin))
            elif pin in cell_classes.OUTPUT_PINS:
                driver = instance
            else:
                sinks.append((instance, pin))
        if driver is not None:
            sinks_of.setdefault(driver, []).extend(sinks)

    def is_register(master):
        return bool(cell_classes.REGISTER.match(master))

    memo = {}

    def reached(cell):
        if cell in memo:
            return memo[cell]
        memo[cell] = frozenset()
        found = set()
        for sink, pin in sinks_of.get(cell, []):
            if sink == "PIN":
                found.add(("(ports)", pin))
                continue
            master = masters.get(sink, "")
            if is_register(master):
                if pin in INPUT_DATA:
                    found.add((unit_of(sink), register_class(sink)))
                else:
                    found.add((unit_of(sink), "(register scan and clock pins)"))
            elif cell_classes.CLOCK_GATE.match(master):
                found.add((unit_of(sink), "(clock gate enables)"))
            elif cell_classes.MACRO.match(master):
                found.add((unit_of(sink), "(macro pins)"))
            elif master:
                found |= reached(sink)
        memo[cell] = frozenset(found)
        return memo[cell]

    setup_cells = []
    for name, master in masters.items():
        for label, pattern, kinds in cell_classes.INSERTED:
            if pattern.match(name) and kinds.match(master):
                if label in SETUP:
                    setup_cells.append(name)
                break
    if not setup_cells:
        print(f"{args.def_file}: no setup repair cells")

    weights = defaultdict(float)
    unreached = 0
    for cell in setup_cells:
        ends = reached(cell)
        if not ends:
            unreached += 1
            continue
        for end in ends:
            weights[end] += 1.0 / len(ends)

    depth = {}
    if args.depth:
        from depth_table import read, endpoint_instance
        for start, end, gates, arrival, slack in read(args.depth):
            instance = endpoint_instance(end)
            key = (unit_of(instance), register_class(instance))
            if key not in depth or (gates, arrival) > depth[key]:
                depth[key] = (gates, arrival)

    by_unit = defaultdict(float)
    for (unit, _), weight in weights.items():
        by_unit[unit] += weight
    print(f"{len(setup_cells)} setup repair cells in {args.def_file}, {unreached} reaching no register, "
          "macro or port")
    print()
    print(".. list-table:: Setup repair cells by unit of the registers they serve\n   :header-rows: 1\n")
    print("   * - Unit\n     - Cells")
    for unit, weight in sorted(by_unit.items(), key=lambda item: -item[1]):
        print(f"   * - ``{unit}``\n     - {weight:.0f}")
    print()
    print(".. list-table:: Register classes with the most setup repair cells\n   :header-rows: 1\n")
    print("   * - Unit\n     - Register\n     - Cells\n     - Deepest synthesized path (gates, ps)")
    for (unit, name), weight in sorted(weights.items(), key=lambda item: -item[1])[: args.top]:
        short = name[len(unit) + 1:] if name.startswith(unit + ".") else name
        gates = depth.get((unit, name))
        figure = f"{gates[0]}, {gates[1]:.0f}" if gates else "-"
        print(f"   * - ``{unit}``\n     - ``{short}``\n     - {weight:.0f}\n     - {figure}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
