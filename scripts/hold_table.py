#!/usr/bin/env python3
import argparse
import re
import csv
import statistics
import sys
from collections import Counter, defaultdict
from pathlib import Path

CLASSES = ("scan_shift", "macro_input", "input_port", "output_port", "functional", "macro_output")
TIMED = ("slack", "launch", "capture", "crpr", "data", "hold_cells", "check")


class CannotJudge(Exception):
    pass


def read_rows(path, scenes):
    if not Path(path).is_file():
        raise CannotJudge(f"{path}: no such file")
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        needed = ["cell", "master", "start", "end", "class", "detail", "worst_scene", "same_leaf", "distance_um"]
        needed += [f"{name}_{scene}" for scene in scenes for name in TIMED]
        missing = [column for column in needed if column not in (reader.fieldnames or [])]
        if missing:
            raise CannotJudge(f"{path}: missing columns {', '.join(missing)}")
        rows = {}
        for number, row in enumerate(reader, start=2):
            if None in row or any(row[column] is None for column in needed):
                raise CannotJudge(f"{path}:{number}: wrong number of fields")
            if row["class"] not in CLASSES:
                raise CannotJudge(f"{path}:{number}: unknown class {row['class']!r}")
            if row["worst_scene"] not in scenes:
                raise CannotJudge(f"{path}:{number}: unknown scene {row['worst_scene']!r}")
            try:
                for scene in scenes:
                    for name in TIMED:
                        row[f"{name}_{scene}"] = float(row[f"{name}_{scene}"])
            except ValueError as error:
                raise CannotJudge(f"{path}:{number}: {error}") from None
            if row["cell"] in rows:
                raise CannotJudge(f"{path}:{number}: cell {row['cell']} listed twice")
            rows[row["cell"]] = row
    if not rows:
        raise CannotJudge(f"{path}: no hold cells")
    return rows


def stage_of(cell, stages, last):
    for name, cells in stages:
        if cell in cells:
            return name
    return last


# Sign-off times shift with scan_en and scan_mode held at 1 and mission mode with both at 0, so a
# path from those ports is timed in neither.
def mode_of(row):
    port = row["detail"].split("/")[0]
    if row["class"] == "scan_shift" or (row["class"] == "input_port" and port == "scan_in"):
        return "shift"
    if row["class"] == "input_port" and port in ("scan_en", "scan_mode"):
        return "constant"
    return "func"


def median(values):
    return statistics.median(values) if values else float("nan")


def main():
    parser = argparse.ArgumentParser(description="hold cells by the path they sit on")
    parser.add_argument("cells", help="hold cells of the finished database, with their paths")
    parser.add_argument("--before", help="the same start and end pairs timed before the repair")
    parser.add_argument("--stage", action="append", default=[], metavar="NAME=LIST",
                        help="cells present after a stage, earliest first")
    parser.add_argument("--last-stage", default="eco")
    parser.add_argument("--scene", default="ff", help="scene of the cause figures")
    parser.add_argument("--scenes", default="ss,ff")
    parser.add_argument("--margin", type=float, default=10.0, help="hold margin of the repair, ps")
    args = parser.parse_args()
    scenes = args.scenes.split(",")
    scene = args.scene
    if scene not in scenes:
        raise CannotJudge(f"scene {scene} is not among {scenes}")

    cells = read_rows(args.cells, scenes)
    stages = []
    for item in args.stage:
        name, _, path = item.partition("=")
        if not path or not Path(path).is_file():
            raise CannotJudge(f"--stage {item}: no list")
        stages.append((name, set(Path(path).read_text().split())))
    before = read_rows(args.before, scenes) if args.before else None
    if before is not None:
        absent = [cell for cell in cells if cell not in before]
        if absent:
            raise CannotJudge(f"{len(absent)} cells have no timing before the repair, {absent[0]} first")

    stage_names = [name for name, _ in stages] + [args.last_stage]
    # a stage's cells are those first present after it
    first_stage = {}
    for cell in cells:
        found = [name for name, listed in stages if cell in listed]
        first_stage[cell] = found[0] if found else args.last_stage

    by_class = defaultdict(list)
    for row in cells.values():
        by_class[row["class"]].append(row)

    modes = ("func", "shift", "constant")
    header = ["class", "cells"] + stage_names + ["endpoints", f"worst at {'/'.join(scenes)}", "/".join(modes)]
    if before is not None:
        header += ["under 0", f"under {args.margin:g}", "slack", "skew", "data", "check", "other leaf", "pair um"]
    print(" | ".join(header))
    total = Counter()
    for name in sorted(by_class, key=lambda key: -len(by_class[key])):
        rows = by_class[name]
        stage_count = Counter(first_stage[row["cell"]] for row in rows)
        scene_count = Counter(row["worst_scene"] for row in rows)
        fields = [name, str(len(rows))] + [str(stage_count[stage]) for stage in stage_names]
        mode_count = Counter(mode_of(row) for row in rows)
        fields += [str(len({row["end"] for row in rows})), "/".join(str(scene_count[item]) for item in scenes),
                   "/".join(str(mode_count[item]) for item in modes)]
        if before is not None:
            # Each end once, with the delay of hold cells already on its path taken out, so the figures
            # are those of the path as the logic and the tree left it.
            ends = {}
            for row in rows:
                ends.setdefault(row["end"], before[row["cell"]])
            timed = list(ends.values())
            slacks = [row[f"slack_{scene}"] - row[f"hold_cells_{scene}"] for row in timed]
            fields += [str(sum(1 for value in slacks if value < 0)), str(sum(1 for value in slacks if value < args.margin))]
            slack = median(slacks)
            skew = median([row[f"capture_{scene}"] - row[f"launch_{scene}"] + row[f"crpr_{scene}"] for row in timed])
            data = median([row[f"data_{scene}"] - row[f"hold_cells_{scene}"] for row in timed])
            check = median([row[f"check_{scene}"] for row in timed])
            fields += [f"{slack:.1f}", f"{skew:.1f}", f"{data:.1f}", f"{check:.1f}"]
            if name == "scan_shift":
                other = sum(1 for row in rows if row["same_leaf"] == "0")
                distance = median([float(row["distance_um"]) for row in rows])
                fields += [f"{other}", f"{distance:.1f}"]
            else:
                fields += ["-", "-"]
        print(" | ".join(fields))
        total.update(stage_count)
    print(" | ".join(["all", str(len(cells))] + [str(total[stage]) for stage in stage_names]))

    details = Counter((row["class"], re.sub(r"\[\d+\]$", "", row["detail"].split("/")[0])) for row in cells.values())
    print()
    for (name, detail), count in sorted(details.items(), key=lambda item: -item[1]):
        print(f"{name} {detail} {count}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CannotJudge as error:
        print(f"hold_table: cannot judge: {error}")
        sys.exit(2)
