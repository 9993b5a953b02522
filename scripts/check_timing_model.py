#!/usr/bin/env python3
import argparse
import bisect
import csv
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# a few ports at each interface, with their clock
PORTS = {
    "func": [
        ("in", "desc_valid", "core_clk"), ("in", "desc_data[31]", "core_clk"), ("in", "desc_data[3]", "core_clk"),
        ("in", "smp_valid", "core_clk"), ("in", "smp_data[0]", "core_clk"), ("in", "smp_data[127]", "core_clk"),
        ("in", "out_ready", "core_clk"),
        ("out", "desc_ready", "core_clk"), ("out", "smp_ready", "core_clk"),
        ("out", "out_valid", "core_clk"), ("out", "out_hdr", "core_clk"), ("out", "out_last", "core_clk"),
        ("out", "out_data[0]", "core_clk"), ("out", "out_data[127]", "core_clk"),
        ("in", "ring_in_valid", "ring_clk"), ("in", "ring_in_data[0]", "ring_clk"),
        ("out", "ring_out_valid", "ring_clk"), ("out", "ring_out_data[31]", "ring_clk"),
    ],
    "shift": [
        ("in", "scan_in[0]", "core_clk"), ("in", "scan_in[14]", "core_clk"), ("in", "scan_in[15]", "ring_clk"),
        ("out", "scan_out[0]", "core_clk"), ("out", "scan_out[14]", "core_clk"), ("out", "scan_out[15]", "ring_clk"),
    ],
}
CHECKS = {"in": ("setup", "hold"), "out": ("clock to output, late", "clock to output, early")}
# port groups for the budget table: (interface, mode, direction, clock, name pattern)
INTERFACES = [
    ("Descriptor and sample inputs", "func", "in", "core_clk", r"(desc_valid|desc_data|smp_valid|smp_data)(\[\d+\])?"),
    ("Output stream back-pressure", "func", "in", "core_clk", r"out_ready"),
    ("Descriptor and sample ready", "func", "out", "core_clk", r"(desc_ready|smp_ready)"),
    ("Output stream", "func", "out", "core_clk", r"(out_valid|out_hdr|out_last|out_data)(\[\d+\])?"),
    ("Ring in", "func", "in", "ring_clk", r"(ring_in_valid|ring_in_data)(\[\d+\])?"),
    ("Ring out", "func", "out", "ring_clk", r"(ring_out_valid|ring_out_data)(\[\d+\])?"),
    ("Scan in, chains 0 to 14", "shift", "in", "core_clk", r"scan_in\[([0-9]|1[0-4])\]"),
    ("Scan in, chain 15", "shift", "in", "ring_clk", r"scan_in\[15\]"),
    ("Scan out, chains 0 to 14", "shift", "out", "core_clk", r"scan_out\[([0-9]|1[0-4])\]"),
    ("Scan out, chain 15", "shift", "out", "ring_clk", r"scan_out\[15\]"),
]
KEPT_CONSTRAINTS = re.compile(r"^\s*(create_clock|set_clock_uncertainty|set_propagated_clock|set_timing_derate|"
                              r"set_case_analysis|set_load)\b")


class Fault(Exception):
    pass


# liberty reading
def groups(text, start=0, end=None):
    # (kind, argument, body start, body end) of each group directly inside text[start:end]
    end = len(text) if end is None else end
    pattern = re.compile(r'(\w+)\s*\(([^()]*)\)\s*\{')
    found = []
    position = start
    while True:
        match = pattern.search(text, position, end)
        if not match:
            return found
        depth = 1
        index = match.end()
        while depth and index < end:
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
            index += 1
        if depth:
            raise Fault(f"liberty group {match.group(1)}({match.group(2)}) is not closed")
        found.append((match.group(1), match.group(2).strip().strip('"'), match.end(), index - 1))
        position = index


def attribute(text, name):
    match = re.search(rf"^\s*{name}\s*:\s*\"?([^;\"]+)\"?\s*;", text, re.M)
    return match.group(1).strip() if match else None


def numbers(text, name):
    match = re.search(rf"{name}\s*\(\s*((?:\"[^\"]*\"\s*,?\s*\\?\s*)+)\)", text)
    if not match:
        return None
    rows = re.findall(r'"([^"]*)"', match.group(1))
    return [[float(value) for value in row.split(",")] for row in rows]


def interpolate(axis, point):
    if len(axis) == 1:
        return 0, 0, 0.0
    index = min(max(bisect.bisect_right(axis, point) - 1, 0), len(axis) - 2)
    return index, index + 1, (point - axis[index]) / (axis[index + 1] - axis[index])


def read_model(path):
    text = Path(path).read_text()
    library = groups(text)
    if len(library) != 1 or library[0][0] != "library":
        raise Fault(f"{path}: no library group")
    _, _, body_start, body_end = library[0]
    templates = {}
    cells = []
    for kind, name, start, end in groups(text, body_start, body_end):
        body = text[start:end]
        if kind == "lu_table_template":
            templates[name] = {"variables": [attribute(body, "variable_1"), attribute(body, "variable_2")],
                               "index": [(numbers(body, "index_1") or [[]])[0], (numbers(body, "index_2") or [[]])[0]]}
        elif kind == "cell":
            cells.append((start, end))
    if len(cells) != 1:
        raise Fault(f"{path}: expected one cell, found {len(cells)}")

    pins = {}

    def visit(start, end):
        for kind, name, inner_start, inner_end in groups(text, start, end):
            if kind == "bus":
                visit(inner_start, inner_end)
            elif kind == "pin":
                pins[name] = (inner_start, inner_end)

    visit(*cells[0])
    model = {}
    for name, (start, end) in pins.items():
        arcs = []
        capacitance = attribute(text[start:end], "capacitance")
        for kind, _, arc_start, arc_end in groups(text, start, end):
            if kind != "timing":
                continue
            body = text[arc_start:arc_end]
            tables = {}
            for table_kind, template, table_start, table_end in groups(text, arc_start, arc_end):
                values = numbers(text[table_start:table_end], "values")
                if values is None:
                    raise Fault(f"{path}: pin {name}, table {table_kind} has no values")
                tables[table_kind] = (template, values)
            arcs.append({"related": attribute(body, "related_pin"), "type": attribute(body, "timing_type"),
                         "early": attribute(body, "sdf_cond") is not None, "tables": tables})
        model[name] = {"capacitance": float(capacitance) if capacitance else 0.0, "arcs": arcs}
    return templates, model


def lookup(templates, template, values, conditions):
    if template == "scalar":
        return values[0][0]
    if template not in templates:
        raise Fault(f"table template {template} is not defined")
    setting = templates[template]
    points = []
    for variable, axis in zip(setting["variables"], setting["index"]):
        if variable is None:
            continue
        if variable not in conditions:
            raise Fault(f"no probe condition for the table variable {variable}")
        points.append(interpolate(axis, conditions[variable]))
    if len(points) == 1:
        low, high, weight = points[0]
        row = values[0]
        return row[low] + weight * (row[high] - row[low])
    (low_1, high_1, weight_1), (low_2, high_2, weight_2) = points
    corner = lambda a, b: values[a][b]
    near = corner(low_1, low_2) + weight_2 * (corner(low_1, high_2) - corner(low_1, low_2))
    far = corner(high_1, low_2) + weight_2 * (corner(high_1, high_2) - corner(high_1, low_2))
    return near + weight_1 * (far - near)


def model_figures(templates, model, direction, port, clock, load, derates):
    # ideal edges at the ports, so every transition axis is read at 0
    if port not in model:
        raise Fault(f"the model has no pin {port}")
    arcs = [arc for arc in model[port]["arcs"] if arc["related"] == clock]
    if direction == "in":
        conditions = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0}
        figures = []
        for wanted in ("setup_rising", "hold_rising"):
            values = [lookup(templates, *table, conditions) for arc in arcs if arc["type"] == wanted
                      for kind, table in arc["tables"].items() if kind in ("rise_constraint", "fall_constraint")]
            if not values:
                raise Fault(f"the model has no {wanted} arc from {clock} at {port}")
            figures.append(max(values))
        return figures
    conditions = {"input_net_transition": 0.0, "total_output_net_capacitance": model[port]["capacitance"] + load}
    # The model's delays carry no on-chip variation, which the SoC applies to the instance as to any cell.
    # Its constraints already hold the block's own.
    figures = []
    for early, pick in ((False, max), (True, min)):
        values = [lookup(templates, *table, conditions) for arc in arcs
                  if arc["type"] == "rising_edge" and arc["early"] == early
                  for kind, table in arc["tables"].items() if kind in ("cell_rise", "cell_fall")]
        if not values:
            raise Fault(f"the model has no {'early' if early else 'late'} rising_edge arc from {clock} to {port}")
        figures.append(pick(values) * derates[1 if early else 0])
    return figures


# the block's own figures
def probe_constraints(view_sdc, ports):
    lines = [line for line in Path(view_sdc).read_text().split("\n") if KEPT_CONSTRAINTS.match(line)]
    if not any(line.startswith("create_clock") for line in lines):
        raise Fault(f"{view_sdc} creates no clock")
    uncertainty = {}
    for line in lines:
        match = re.match(r"set_clock_uncertainty\s+-(setup|hold)\s+(\S+)\s+(?:\[get_clocks\s+\{?)?(\w+)", line)
        if match:
            uncertainty[(match.group(3), match.group(1))] = float(match.group(2))
    derates = {}
    for line in lines:
        match = re.match(r"set_timing_derate\s+-(early|late)\s+(\S+)\s*$", line)
        if match:
            derates[match.group(1)] = float(match.group(2))
    if set(derates) != {"early", "late"}:
        raise Fault(f"{view_sdc} sets no global early and late derate")
    loads = {}
    for line in lines:
        match = re.match(r"set_load\s+-pin_load\s+(\S+)\s+\[get_ports\s+\{(.+?)\}\]", line)
        if match:
            loads[match.group(2)] = float(match.group(1))
    for direction, port, clock in ports:
        command = "set_input_delay" if direction == "in" else "set_output_delay"
        lines.append(f"{command} 0 -clock [get_clocks {clock}] [get_ports {{{port}}}]")
    return "\n".join(lines) + "\n", uncertainty, loads, derates


def measure_block(runner, mode, corner, views, database, spef, work):
    ports = PORTS[mode]
    sdc, uncertainty, loads, derates = probe_constraints(views / f"arganil_idft_{mode}.sdc", ports)
    work.mkdir(parents=True, exist_ok=True)
    probe_sdc = work / f"probe_{mode}_{corner}.sdc"
    probe_sdc.write_text(sdc)
    raw = work / f"block_{mode}_{corner}.raw"
    raw.unlink(missing_ok=True)
    environment = dict(os.environ, FLOW_DIR=str(ROOT / "flow"), IN_DB=str(database), PROBE_CORNER=corner,
                       PROBE_SDC=str(probe_sdc), PROBE_SPEF=str(spef), PROBE_OUT=str(raw),
                       PROBE_PORTS=" ".join(f"{d} {{{p}}} {c}" for d, p, c in ports))
    log = work / f"block_{mode}_{corner}.log"
    command = shlex.split(runner) + [str(ROOT / "scripts" / "timing_model_probe.tcl")]
    with open(log, "w") as handle:
        status = subprocess.run(command, cwd=ROOT, env=environment, stdout=handle, stderr=subprocess.STDOUT,
                                timeout=1800).returncode
    if status != 0 or not raw.is_file():
        raise Fault(f"the block's timing session for {mode} {corner} failed (exit {status}, see {log})")

    rows = []
    for line in raw.read_text().split("\n"):
        if not line.strip():
            continue
        direction, port, clock, period, late_slack, early_slack, late_arrival, early_arrival = \
            re.findall(r"\{[^}]*\}|\S+", line)
        port = port.strip("{}")
        if "none" in (late_slack, early_slack):
            raise Fault(f"the block has no timed path at {port} in {mode} {corner}")
        if direction == "in":
            # the model's constraints leave the clock uncertainty to the user, so it comes off here too
            setup = float(period) - float(late_slack) - uncertainty.get((clock, "setup"), 0.0)
            hold = -float(early_slack) - uncertainty.get((clock, "hold"), 0.0)
            figures = (setup, hold)
        else:
            figures = (float(late_arrival), float(early_arrival))
        rows.append({"mode": mode, "corner": corner, "direction": direction, "port": port, "clock": clock,
                     "load": loads.get(port, 0.0), "late_derate": derates["late"], "early_derate": derates["early"],
                     "first": figures[0], "second": figures[1]})
    if len(rows) != len(ports):
        raise Fault(f"the block's timing session for {mode} {corner} gave {len(rows)} of {len(ports)} ports")
    return rows


def write_block(rows, path):
    with open(path, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=list(rows[0]))
        writer.writeheader()
        writer.writerows(rows)


def read_block(path):
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle))
    if not rows:
        raise Fault(f"{path} holds no rows")
    for row in rows:
        for key in ("load", "late_derate", "early_derate", "first", "second"):
            row[key] = float(row[key])
    return rows


def table(results, corners, build):
    lines = [".. generated by scripts/check_timing_model.py in 'make handoff-checks', copied by 'make views-commit'", "",
             f"Figures in ps from the {build}. The block is timed on the routed database with its SPEF, the model "
             "read from its Liberty view with the block's derate on its delays.", "",
             ".. list-table::", "   :header-rows: 1", "", "   * - Port", "     - Check"]
    for corner in corners:
        lines += [f"     - {corner.upper()} block", f"     - {corner.upper()} model"]
    lines.append("     - Largest difference")
    keys = []
    for result in results:
        key = (result["port"], result["check"])
        if key not in keys:
            keys.append(key)
    for port, check in keys:
        found = {r["corner"]: r for r in results if r["port"] == port and r["check"] == check}
        lines += [f"   * - ``{port}``", f"     - {check}"]
        for corner in corners:
            row = found.get(corner)
            lines += [f"     - {row['block']:.1f}" if row else "     - ", f"     - {row['model']:.1f}" if row else "     - "]
        lines.append(f"     - {max(abs(r['block'] - r['model']) for r in found.values()):.1f}")
    return "\n".join(lines) + "\n"


def budgets(models, corners, load, build):
    # the model's own figures, with no derate, for every pin of each interface
    lines = [".. generated by scripts/check_timing_model.py in 'make handoff-checks', copied by 'make views-commit'", "",
             f"Figures in ps from the Liberty views of the {build}, at ideal edges and {load:g} fF on outputs. "
             "Inputs give the worst setup and hold over the group's pins, outputs the latest and earliest "
             "clock to output.", "", ".. list-table::", "   :header-rows: 1", "", "   * - Interface", "     - Pins",
             "     - Figure"]
    lines += [f"     - {corner.upper()}" for corner in corners]
    for interface, mode, direction, clock, pattern in INTERFACES:
        figures = {}
        count = 0
        for corner in corners:
            templates, model = read_model(models / f"arganil_idft_{mode}_{corner}.lib")
            # unread pins (the reserved descriptor bits) have no arc
            names = [name for name in model if re.fullmatch(pattern, name)
                     and any(arc["related"] == clock for arc in model[name]["arcs"])]
            if not names:
                raise Fault(f"no pin of the model matches {interface}")
            count = len(names)
            values = [model_figures(templates, model, direction, name, clock, load, (1.0, 1.0)) for name in names]
            figures[corner] = (max(v[0] for v in values), max(v[1] for v in values) if direction == "in"
                               else min(v[1] for v in values))
        labels = ("setup", "hold") if direction == "in" else ("clock to output, late", "clock to output, early")
        for index, label in enumerate(labels):
            lines += [f"   * - {interface}" if index == 0 else "   * -", f"     - {count}" if index == 0 else "     -",
                      f"     - {label}"]
            lines += [f"     - {figures[corner][index]:.1f}" for corner in corners]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", type=Path, default=ROOT / "build" / "pnr" / "views")
    parser.add_argument("--models", type=Path, help="folder of the Liberty views to judge (default: --views)")
    parser.add_argument("--database", type=Path, default=ROOT / "build" / "pnr" / "final.odb")
    parser.add_argument("--spef", type=Path, default=ROOT / "build" / "pnr" / "final.spef")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["ss", "tt", "ff"])
    parser.add_argument("--runner", help="command that runs a layout Tcl script")
    parser.add_argument("--block", type=Path, nargs="*", help="block figures written by an earlier run, in place of new sessions")
    parser.add_argument("--tolerance", type=float, default=3.0)
    parser.add_argument("--budget-load", type=float, help="output load in fF for a table of every port's budget")
    parser.add_argument("--build", default="build not named")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "checks" / "timing_model")
    args = parser.parse_args()

    models = args.models or args.views
    results = []
    faults = []
    try:
        blocks = []
        if args.block:
            for path in args.block:
                blocks += read_block(path)
        else:
            if not args.runner:
                raise Fault("no --runner to time the block and no --block figures")
            for mode in args.modes:
                for corner in args.corners:
                    rows = measure_block(args.runner, mode, corner, args.views, args.database, args.spef, args.out)
                    write_block(rows, args.out / f"block_{mode}_{corner}.csv")
                    blocks += rows
        for mode in args.modes:
            for corner in args.corners:
                rows = [row for row in blocks if row["mode"] == mode and row["corner"] == corner]
                if not rows:
                    raise Fault(f"no block figures for {mode} {corner}")
                templates, model = read_model(models / f"arganil_idft_{mode}_{corner}.lib")
                for row in rows:
                    figures = model_figures(templates, model, row["direction"], row["port"], row["clock"], row["load"],
                                            (row["late_derate"], row["early_derate"]))
                    for check, block, value in zip(CHECKS[row["direction"]], (row["first"], row["second"]), figures):
                        results.append({"mode": mode, "corner": corner, "port": row["port"], "check": check,
                                        "block": block, "model": value})
                        if abs(block - value) > args.tolerance:
                            faults.append(f"{mode} {corner} {row['port']} {check}: block {block:.1f} ps, "
                                          f"model {value:.1f} ps")

        if args.budget_load is not None:
            args.out.mkdir(parents=True, exist_ok=True)
            (args.out / "budgets.rst").write_text(budgets(models, args.corners, args.budget_load, args.build))
    except (Fault, OSError, ValueError, subprocess.TimeoutExpired) as error:
        print(f"check_timing_model: FAIL cannot judge: {error}")
        sys.exit(1)

    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / "table.rst").write_text(table(results, args.corners, args.build))
    for result in results:
        print(f"{result['mode']:5} {result['corner']} {result['port']:18} {result['check']:24} "
              f"block {result['block']:8.1f} model {result['model']:8.1f}")
    for fault in faults:
        print(f"check_timing_model: FAIL {fault}")
    if faults:
        print(f"check_timing_model: FAIL ({len(faults)} of {len(results)} figures differ by more than "
              f"{args.tolerance} ps)")
        sys.exit(1)
    print(f"check_timing_model: PASS ({len(results)} figures within {args.tolerance} ps)")


if __name__ == "__main__":
    main()
