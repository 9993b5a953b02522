#!/usr/bin/env python3
"""Depth of the register-to-register paths of a synthesized netlist, by unit and by register class.

Reads the table that scripts/depth_paths.tcl writes (one worst path per endpoint: start pin, end pin, gates,
arrival and slack in ps at SS without wires) and prints, in reStructuredText, for each unit the deepest path
in gates and the slowest path in ps, and the register classes (endpoint register less its bit index) whose
deepest path has at least --min-gates gates. The unit of an endpoint is its innermost u_* instance.
"""
import argparse
import re
import sys

REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")


# clock gates and macros are counted with the unit that holds them
NOT_UNITS = re.compile(r"^u_(icg|macro|sram|table|[a-z0-9_]*clock_gate)$")


def unit_of(instance):
    parts = instance.split(".")
    units = [i for i, part in enumerate(parts) if part.startswith("u_") and not NOT_UNITS.match(part)]
    if not units:
        return "(top level)"
    return ".".join(parts[: units[-1] + 1])


def register_class(instance):
    name = REGISTER_SUFFIX.sub("", instance)
    return re.sub(r"\[\d+\]$", "", name)


def read(path):
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["start", "end", "gates", "arrival_ps", "slack_ps"]:
            raise SystemExit(f"{path}: not a depth_paths table (header {header})")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                raise SystemExit(f"{path}:{number}: {len(fields)} fields, 5 expected")
            start, end, gates, arrival, slack = fields
            try:
                rows.append((start, end, int(gates), float(arrival), float(slack)))
            except ValueError as error:
                raise SystemExit(f"{path}:{number}: {error}")
    if not rows:
        raise SystemExit(f"{path}: no paths")
    return rows


def endpoint_instance(pin):
    return pin.rsplit("/", 1)[0]


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table")
    parser.add_argument("--min-gates", type=int, default=16)
    parser.add_argument("--label", default="")
    args = parser.parse_args(argv)
    rows = read(args.table)

    units = {}
    classes = {}
    for start, end, gates, arrival, slack in rows:
        instance = endpoint_instance(end)
        unit = unit_of(instance)
        entry = units.setdefault(unit, {"ends": 0, "deep": None, "slow": None, "over": 0})
        entry["ends"] += 1
        if gates >= args.min_gates:
            entry["over"] += 1
        if entry["deep"] is None or (gates, arrival) > (entry["deep"][0], entry["deep"][1]):
            entry["deep"] = (gates, arrival, start, end)
        if entry["slow"] is None or arrival > entry["slow"][1]:
            entry["slow"] = (gates, arrival, start, end)
        key = (unit, register_class(instance))
        group = classes.setdefault(key, {"ends": 0, "gates": 0, "arrival": 0.0, "start": ""})
        group["ends"] += 1
        if (gates, arrival) > (group["gates"], group["arrival"]):
            group.update(gates=gates, arrival=arrival, start=endpoint_instance(start))

    title = f"Register-to-register depth{(' of ' + args.label) if args.label else ''}"
    print(title)
    print("=" * len(title))
    print()
    print(f"{len(rows)} endpoints; gates and ps at SS, cells and pin loads only, no wires.")
    print()
    print(".. list-table::\n   :header-rows: 1\n")
    print("   * - Unit\n     - Endpoints\n     - Deepest path (gates, ps)\n     - Slowest path (gates, ps)\n"
          f"     - Endpoints of {args.min_gates} gates or more")
    for unit in sorted(units):
        entry = units[unit]
        deep, slow = entry["deep"], entry["slow"]
        print(f"   * - ``{unit}``\n     - {entry['ends']}\n     - {deep[0]}, {deep[1]:.0f}\n"
              f"     - {slow[0]}, {slow[1]:.0f}\n     - {entry['over']}")
    print()
    deep_classes = [(key, group) for key, group in classes.items() if group["gates"] >= args.min_gates]
    deep_classes.sort(key=lambda item: (-item[1]["gates"], -item[1]["arrival"]))
    print(f"Register classes with a path of {args.min_gates} gates or more:")
    print()
    print(".. list-table::\n   :header-rows: 1\n")
    print("   * - Unit\n     - Register\n     - Endpoints\n     - Deepest (gates, ps)\n     - From")
    for (unit, name), group in deep_classes:
        short = name[len(unit) + 1:] if name.startswith(unit + ".") else name
        print(f"   * - ``{unit}``\n     - ``{short}``\n     - {group['ends']}\n"
              f"     - {group['gates']}, {group['arrival']:.0f}\n     - ``{register_class(group['start'])}``")
    return 0


if __name__ == "__main__":
    sys.exit(main())
