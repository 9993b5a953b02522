#!/usr/bin/env python3
import argparse
import csv
import json
import math
import re
import sys
import tomllib
from pathlib import Path

RAILS = {"VDD": "POWER", "VSS": "GROUND"}
# the activity must come from the workload for nearly every pin, as for sign-off's own power run
MIN_ANNOTATED_PCT = 95.0


class CannotJudge(Exception):
    pass


ROOT = Path(__file__).resolve().parent.parent


def read_toml(path):
    try:
        with open(path, "rb") as stream:
            return tomllib.load(stream)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise CannotJudge(f"cannot read {path}: {error}")


def merge(into, table, where):
    for key, value in table.items():
        if key not in into:
            into[key] = value
        elif isinstance(into[key], dict) and isinstance(value, dict):
            merge(into[key], value, f"{where}.{key}")
        elif isinstance(into[key], list) and isinstance(value, list) and all(isinstance(item, dict) for item in into[key] + value):
            into[key] = into[key] + value
        else:
            raise CannotJudge(f"{where}.{key} is given twice among the included files")


def read_config(path, seen=()):
    # Included files add up and none may override another, as sign-off reads them; paths are from the root.
    path = Path(path)
    if path.resolve() in seen:
        raise CannotJudge(f"{path} includes itself")
    table = read_toml(path)
    included = table.pop("include", [])
    if isinstance(included, str):
        included = [included]
    merged = {}
    for name in included:
        merge(merged, read_config(ROOT / name, seen + (path.resolve(),)), name)
    merge(merged, table, str(path))
    return merged


def number(value):
    return isinstance(value, (int, float)) and not isinstance(value, bool) and math.isfinite(value)


def feed_points(config):
    sources = config.get("power", {}).get("sources")
    if not isinstance(sources, dict):
        raise CannotJudge("the configuration has no [power] sources")
    points = {}
    for rail in RAILS:
        listed = sources.get(rail)
        if not isinstance(listed, list) or not listed:
            raise CannotJudge(f"the configuration gives no feed point of {rail}")
        for point in listed:
            if not (isinstance(point, list) and len(point) == 3 and isinstance(point[0], str)
                    and re.fullmatch(r"\w+", point[0]) and number(point[1]) and number(point[2])):
                raise CannotJudge(f"feed point {point!r} of {rail} is not [layer, x, y]")
        points[rail] = listed
    return points


def release_period_ns(limits):
    periods = [clock.get("period_ns") for clock in limits.get("timing", {}).get("clock", [])
               if clock.get("name") == "core_clk" and "func" in clock.get("modes", [])]
    if len(periods) != 1 or not number(periods[0]) or periods[0] <= 0:
        raise CannotJudge("the limits give no single functional core_clk period")
    return periods[0]


def macro_power(limits, period_ps, scale):
    # The specification's SRAM power holds at full load at the limits' period, and scales with the clock.
    stated = limits.get("power", {}).get("macro_mw")
    if not isinstance(stated, dict) or not stated:
        raise CannotJudge("the limits give no power.macro_mw")
    ratio = release_period_ns(limits) * 1000.0 / period_ps
    powers = {}
    for master, milliwatts in stated.items():
        if not number(milliwatts) or milliwatts <= 0:
            raise CannotJudge(f"power.macro_mw.{master} is not a power")
        powers[master] = milliwatts * ratio * scale
    return powers


def supply_volts(liberty):
    try:
        text = Path(liberty).read_text(errors="replace")
    except OSError as error:
        raise CannotJudge(f"cannot read {liberty}: {error}")
    found = re.search(r"\bnom_voltage\s*:\s*\"?([\d.]+)", text)
    if not found:
        raise CannotJudge(f"{liberty} states no nom_voltage")
    return float(found[1])


def ir_limit(limits):
    value = limits.get("limits", {}).get("ir_drop_pct")
    if not number(value) or value <= 0:
        raise CannotJudge("the limits give no ir_drop_pct")
    return value


def tcl_word(text):
    if not re.fullmatch(r"[\w.\-]+", text):
        raise CannotJudge(f"unexpected text {text!r} for the layout script")
    return text


def write_inputs(args):
    config = read_config(args.config)
    points = feed_points(config)
    macros = macro_power(config, args.period_ps, args.macro_scale)
    volts = supply_volts(args.liberty)
    limit = ir_limit(config)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    lines = [f"set supply_volts {volts:g}"]
    lines += [f"set macro_mw({tcl_word(master)}) {milliwatts:.6g}" for master, milliwatts in sorted(macros.items())]
    for rail, listed in points.items():
        words = " ".join(f"{{{tcl_word(layer)} {x:g} {y:g}}}" for layer, x, y in listed)
        lines.append(f"set feed_points({rail}) {{{words}}}")
    (out / "inputs.tcl").write_text("\n".join(lines) + "\n")
    settings = {"period_ps": args.period_ps, "supply_volts": volts, "limit_pct": limit, "macro_mw": macros,
                "macro_scale": args.macro_scale, "feed_points": {rail: len(listed) for rail, listed in points.items()},
                "config": str(args.config)}
    (out / "inputs.json").write_text(json.dumps(settings, indent=1) + "\n")
    print(f"inputs: {volts:g} V, limit {limit:g}% per rail, "
          + ", ".join(f"{master} {milliwatts:.4g} mW" for master, milliwatts in sorted(macros.items()))
          + ", feed points " + ", ".join(f"{rail} {len(listed)}" for rail, listed in points.items()))
    return 0


def read_summary(path):
    if not path.is_file():
        raise CannotJudge(f"no {path.name}: the layout script did not finish")
    summary = {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if len(fields) < 2:
            raise CannotJudge(f"{path.name}: unparsed line {line!r}")
        summary.setdefault(fields[0], []).append(fields[1:])
    for key in ("macro", "feed_points", "clock_period_ps", "done"):
        if key not in summary:
            raise CannotJudge(f"{path.name} has no {key} line")
    return summary


def read_activity(path):
    if not path.is_file():
        raise CannotJudge(f"no {path.name}")
    counts = {}
    for line in path.read_text().splitlines():
        found = re.fullmatch(r"\s*([\w ]+?)\s+(\d+)\s*", line)
        if found:
            counts[found[1]] = int(found[2])
    if not counts:
        raise CannotJudge(f"{path.name} counts no pins")
    total = sum(counts.values())
    read = sum(count for source, count in counts.items() if source != "unannotated")
    return 100.0 * read / total, counts


def read_power(path):
    if not path.is_file():
        raise CannotJudge(f"no {path.name}")
    groups = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) >= 5 and fields[0] in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
            try:
                groups[fields[0]] = [float(value) for value in fields[1:5]]
            except ValueError:
                raise CannotJudge(f"{path.name}: unparsed line {line!r}")
    if "Total" not in groups or "Macro" not in groups:
        raise CannotJudge(f"{path.name} has no Total or Macro row")
    return groups


def worst_drop(path, rail, volts):
    if not path.is_file():
        raise CannotJudge(f"no {path.name}: the analysis of {rail} did not finish")
    worst = None
    rows = 0
    with open(path, newline="") as stream:
        reader = csv.DictReader(stream)
        needed = {"Instance", "Voltage", "X location", "Y location"}
        if not reader.fieldnames or not needed <= set(reader.fieldnames):
            raise CannotJudge(f"{path.name} lacks the columns {', '.join(sorted(needed))}")
        for row in reader:
            try:
                voltage = float(row["Voltage"])
            except (TypeError, ValueError):
                raise CannotJudge(f"{path.name}: unparsed voltage {row['Voltage']!r} at {row['Instance']}")
            if not math.isfinite(voltage):
                raise CannotJudge(f"{path.name}: voltage {row['Voltage']} at {row['Instance']}")
            drop = volts - voltage if RAILS[rail] == "POWER" else voltage
            rows += 1
            if worst is None or drop > worst[0]:
                worst = (drop, row["Instance"], row["X location"], row["Y location"])
    if worst is None:
        raise CannotJudge(f"{path.name} holds no pin")
    return worst, rows


def workload_verdict(path):
    if not path.is_file():
        raise CannotJudge(f"no workload log {path}")
    lines = path.read_text(errors="replace").splitlines()
    failed = [line for line in lines if re.search(r"BENCH FAIL|\$error|Error|FATAL|Assertion", line)]
    if failed or not lines or "BENCH PASS" not in lines[-1] and not any(line.strip() == "BENCH PASS" for line in lines[-5:]):
        raise CannotJudge(f"the workload did not pass on the netlist: {(failed or lines[-1:] or ['empty log'])[0]}")
    return [line for line in lines if line.startswith("FIGURE ")]


def judge(args):
    folder = Path(args.dir)
    settings_path = folder / "inputs.json"
    if not settings_path.is_file():
        raise CannotJudge(f"no {settings_path}")
    settings = json.loads(settings_path.read_text())
    volts, limit = settings["supply_volts"], settings["limit_pct"]
    figures = workload_verdict(Path(args.workload_log))
    summary = read_summary(folder / "summary.tsv")
    annotated, counts = read_activity(folder / "activity.rpt")
    power = read_power(folder / "power.rpt")

    macros = {}
    for master, count, milliwatts in summary["macro"]:
        macros[master] = (int(count), float(milliwatts))
    if not macros or any(count == 0 for count, _ in macros.values()):
        raise CannotJudge("no SRAM was given its power")
    fed = {rail: int(count) for rail, count in summary["feed_points"]}
    for rail in RAILS:
        if fed.get(rail) != settings["feed_points"][rail]:
            raise CannotJudge(f"{fed.get(rail, 0)} of the {settings['feed_points'][rail]} feed points of {rail} were placed")
    period = float(summary["clock_period_ps"][0][0])
    if abs(period - settings["period_ps"]) > 0.05:
        raise CannotJudge(f"the constraints clock core_clk at {period:g} ps, not the grade's {settings['period_ps']:g} ps")

    cells_w = power["Total"][3] - power["Macro"][3]
    macro_w = sum(count * milliwatts for count, milliwatts in macros.values()) / 1000.0
    rails = {}
    for rail in RAILS:
        rails[rail] = worst_drop(folder / f"{rail}.voltage.csv", rail, volts)

    verdicts = []
    if annotated < MIN_ANNOTATED_PCT:
        verdicts.append(f"the workload gives the activity of only {annotated:.1f}% of the pins (at least {MIN_ANNOTATED_PCT:g}%)")
    for rail, ((drop, _, _, _), _) in rails.items():
        if 100.0 * drop / volts > limit:
            verdicts.append(f"{rail} drops {1000 * drop:.2f} mV, {100 * drop / volts:.2f}% of {volts:g} V (at most {limit:g}%)")

    lines = [f"Static IR drop at {settings['period_ps']:g} ps, fed at {fed['VDD']} VDD and {fed['VSS']} VSS points of "
             f"{settings['config']}", ""]
    lines.append(f"{'rail':6} {'worst mV':>9} {'% of supply':>12} {'limit %':>8}  {'verdict':8} worst pin (x, y um)")
    for rail, ((drop, instance, x, y), count) in rails.items():
        share = 100.0 * drop / volts
        lines.append(f"{rail:6} {1000 * drop:9.2f} {share:12.2f} {limit:8.2f}  {'pass' if share <= limit else 'FAIL':8} "
                     f"{instance} ({float(x):.1f}, {float(y):.1f}), {count} pins")
    lines += ["", f"supply {volts:g} V, cells {1000 * cells_w:.2f} mW at the workload's activity, SRAMs {1000 * macro_w:.2f} mW ("
              + ", ".join(f"{count} x {milliwatts:.4g} mW {master}" for master, (count, milliwatts) in sorted(macros.items()))
              + f"), total {1000 * (cells_w + macro_w):.2f} mW"]
    lines.append(f"activity from the workload for {annotated:.1f}% of the pins ("
                 + ", ".join(f"{source} {count}" for source, count in counts.items()) + ")")
    lines += [f"workload: {figure}" for figure in figures]
    if settings.get("macro_scale", 1) != 1:
        lines.append(f"SRAM power scaled by {settings['macro_scale']:g} against the specification")
    lines.append("")
    lines.append("IR GRADE " + ("FAIL: " + "; ".join(verdicts) if verdicts else "PASS"))
    text = "\n".join(lines) + "\n"
    (folder / "report.txt").write_text(text)
    print(text, end="")
    return 1 if verdicts else 0


def main(argv=None):
    parser = argparse.ArgumentParser(description="inputs and verdict of the static IR run of the 1,228.8 MHz grade")
    commands = parser.add_subparsers(dest="command", required=True)
    inputs = commands.add_parser("inputs", help="feed points, SRAM power and supply for the layout script")
    inputs.add_argument("--config", required=True,
                        help="sign-off configuration, whose own or included tables give the feed points and limits")
    inputs.add_argument("--period-ps", type=float, required=True, help="core clock period of the grade")
    inputs.add_argument("--liberty", required=True, help="a typical-corner Liberty file, for the supply voltage")
    inputs.add_argument("--macro-scale", type=float, default=1.0, help="factor on the SRAM power")
    inputs.add_argument("--out", required=True)
    verdict = commands.add_parser("judge", help="worst drop per rail against the limit")
    verdict.add_argument("--dir", required=True, help="folder of the layout script's outputs")
    verdict.add_argument("--workload-log", required=True)
    args = parser.parse_args(argv)
    try:
        return write_inputs(args) if args.command == "inputs" else judge(args)
    except CannotJudge as error:
        print(f"IR GRADE FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
