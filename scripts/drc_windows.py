#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

import klayout.db as db


class CannotJudge(Exception):
    pass


def read_routes(path, names):
    """Die box and the points of the routes of the named nets, in DEF units."""
    wanted = set(names) | {name.replace("[", "\\[").replace("]", "\\]") for name in names}
    die, units, points = None, None, {}
    inside, current = False, None
    with open(path) as handle:
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif die is None and line.startswith("DIEAREA"):
                numbers = [int(word) for word in re.findall(r"-?\d+", line)]
                die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif line.startswith("NETS "):
                inside = True
            elif line.startswith("END NETS"):
                break
            elif inside:
                stripped = line.strip()
                if stripped.startswith("- "):
                    name = stripped.split()[1]
                    current = name if name in wanted else None
                    if current:
                        points[current] = []
                if current and re.search(r"\b(ROUTED|NEW)\b", line):
                    last = None
                    # a patch is RECT ( dx1 dy1 dx2 dy2 ) at the point before it, which holds it
                    path = re.sub(r"RECT\s*\([^)]*\)", " ", line)
                    for x, y in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)", path):
                        x = last[0] if x == "*" else int(x)
                        y = last[1] if y == "*" else int(y)
                        if last is not None:
                            points[current].append((last, (x, y)))
                        else:
                            points[current].append(((x, y), (x, y)))
                        last = (x, y)
    if die is None or units is None:
        raise CannotJudge(f"{path}: no DIEAREA or UNITS")
    missing = sorted(set(names) - {name.replace("\\", "") for name in points})
    if missing:
        raise CannotJudge(f"{path}: no route for {missing[0]}")
    return die, units, points


def windows_of(segments, die, columns, rows):
    width = (die[2] - die[0]) / columns
    height = (die[3] - die[1]) / rows
    cells = set()
    for (x1, y1), (x2, y2) in segments:
        steps = max(1, int(max(abs(x2 - x1) / width, abs(y2 - y1) / height) * 4))
        for step in range(steps + 1):
            x = x1 + (x2 - x1) * step / steps
            y = y1 + (y2 - y1) * step / steps
            cells.add((min(columns - 1, int((x - die[0]) / width)), min(rows - 1, int((y - die[1]) / height))))
    return cells


def judged_windows(folder, die, units, columns, rows):
    """Grid windows whose centre lies in a window that a draw of the deck clipped."""
    clips = sorted(Path(folder).glob("window*.gds"))
    if not clips:
        raise CannotJudge(f"{folder}: no window clips")
    width = (die[2] - die[0]) / columns
    height = (die[3] - die[1]) / rows
    judged = set()
    unplaced = []
    for clip in clips:
        layout = db.Layout()
        layout.read(str(clip))
        top_cell = layout.top_cell()
        # A clip keeps the grid's stripes cut to the window: the long and narrow upright ones give the window's
        # columns, the flat ones its rows.
        boxes = [db.Region(top_cell.begin_shapes_rec(index)).bbox().to_dtype(layout.dbu)
                 for index in layout.layer_indexes()]
        boxes = [box for box in boxes if not box.empty()]
        tall = [box for box in boxes if box.height() > max(20, 4 * box.width())]
        wide = [box for box in boxes if box.width() > max(20, 4 * box.height())]
        if not tall or not wide:
            # a clip of the keep-out or the macro field may hold no stripe; it is counted, and judges nothing
            unplaced.append(clip.name)
            continue
        # the longest of each are the grid's straps; a long signal wire may stand beside them
        upright = max(tall, key=lambda box: box.height())
        flat = max(wide, key=lambda box: box.width())
        left, right = upright.left * units, upright.right * units
        bottom, top = flat.bottom * units, flat.top * units
        if left >= right or bottom >= top:
            raise CannotJudge(f"{clip}: its stripes share no area")
        for column in range(columns):
            for row in range(rows):
                x = die[0] + (column + 0.5) * width
                y = die[1] + (row + 0.5) * height
                if left <= x <= right and bottom <= y <= top:
                    judged.add((column, row))
    if len(unplaced) == len(clips):
        raise CannotJudge(f"{folder}: no clip has stripes that give its window")
    return judged, len(clips), len(unplaced)


def main():
    parser = argparse.ArgumentParser(description="DRC windows that hold the rewired nets, judged or not")
    parser.add_argument("def_file")
    parser.add_argument("--nets", required=True, help="file with the names of the rewired nets")
    parser.add_argument("--drc", action="append", required=True, metavar="NAME=FOLDER",
                        help="a draw of the deck and the folder of its window clips")
    parser.add_argument("--columns", type=int, default=35)
    parser.add_argument("--rows", type=int, default=16)
    args = parser.parse_args()
    try:
        names = Path(args.nets).read_text().split()
        if not names:
            raise CannotJudge(f"{args.nets} names no net")
        die, units, routes = read_routes(args.def_file, names)
        rewired = set()
        for segments in routes.values():
            rewired |= windows_of(segments, die, args.columns, args.rows)
        draws = []
        for item in args.drc:
            name, _, folder = item.partition("=")
            judged, count, unplaced = judged_windows(folder, die, units, args.columns, args.rows)
            draws.append((name, judged, count, unplaced))
    except (CannotJudge, OSError, ValueError) as error:
        print(f"drc_windows: cannot judge: {error}")
        return 2

    header = ["Window (column, row)"] + [name for name, *_ in draws]
    rows = []
    for cell in sorted(rewired):
        rows.append([f"{cell[0]}, {cell[1]}"] + ["judged" if cell in judged else "-" for _, judged, *_ in draws])
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    print(rule)
    union = set().union(*(judged for _, judged, *_ in draws))
    for name, judged, count, unplaced in draws:
        print(f"{name}: {count} clips ({unplaced} without stripes, not placed), {len(judged & rewired)} of the "
              f"{len(rewired)} rewired windows judged")
    print(f"drc_windows: {len(rewired & union)} of {len(rewired)} windows with rewired wires judged by some draw, "
          f"{len(rewired - union)} by none ({args.columns} x {args.rows} windows over the die)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
