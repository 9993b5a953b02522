#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

import klayout.db as db

sys.path.insert(0, str(Path(__file__).resolve().parent))
from drc_windows import CannotJudge, read_routes, windows_of  # noqa: E402

REGIONS = ["macro row, macros", "macro row, channels", "macro row, east end", "keep-out border", "keep-out",
           "south edge by the twiddle SRAM", "cell band"]
# A clip holds the metal and cuts of its window and a margin of about 0.6 um, while cell layers keep whole
# cells. The routing layers and cuts of ASAP7 in the GDS, M1 to M7:
METAL_LAYERS = "19/0,21/0,20/0,25/0,30/0,35/0,40/0,45/0,50/0,55/0,60/0,65/0,70/0"
CLIPPED = 12.5
# a clip whose metal centre lies further than this share of a window from its window's centre is listed
OFF_CENTRE = 0.25


def macro_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:1] == ["SIZE"] and name:
                sizes[name] = (float(words[1]), float(words[3]))
    if not sizes:
        raise CannotJudge("no macro sizes in the macro LEFs")
    return sizes


def read_floorplan(path, sizes):
    """Die, macros by master, channel and keep-out boxes of a DEF, in um."""
    die, units = None, None
    macros, channels, keepouts = defaultdict(list), [], []
    section = None
    with open(path) as handle:
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif die is None and line.startswith("DIEAREA"):
                numbers = [int(word) for word in re.findall(r"-?\d+", line)]
                die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif line.startswith(("COMPONENTS", "BLOCKAGES")):
                section = line.split()[0]
            elif line.startswith("END "):
                section = None
            elif section == "COMPONENTS":
                match = re.match(r"\s*-\s+\S+\s+(\S+)\s.*(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match and match.group(1) in sizes:
                    width, height = sizes[match.group(1)]
                    x, y = int(match.group(2)) / units, int(match.group(3)) / units
                    macros[match.group(1)].append((x, y, x + width, y + height))
            elif section == "BLOCKAGES":
                match = re.match(r"\s*-\s+(LAYER\s+(\S+)|PLACEMENT).*RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)", line)
                if match:
                    box = tuple(int(match.group(index)) / units for index in range(3, 7))
                    if match.group(1) == "PLACEMENT":
                        channels.append(box)
                    elif match.group(2) == "M1":
                        keepouts.append(box)
    if die is None or units is None:
        raise CannotJudge(f"{path}: no DIEAREA or UNITS")
    die = tuple(value / units for value in die)
    return die, units, macros, channels, keepouts


def inside(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def contains(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and inner[2] <= outer[2] and inner[3] <= outer[3]


def classify(die, columns, rows, macros, channels, keepouts, buffer_master, table_master):
    width = (die[2] - die[0]) / columns
    height = (die[3] - die[1]) / rows
    buffers = macros.get(buffer_master, [])
    tables = macros.get(table_master, [])
    if not buffers or not tables:
        raise CannotJudge(f"the DEF places no {buffer_master if not buffers else table_master}")
    row_bottom = min(box[1] for box in buffers)
    regions = {}
    for column in range(columns):
        for row in range(rows):
            box = (die[0] + column * width, die[1] + row * height, die[0] + (column + 1) * width,
                   die[1] + (row + 1) * height)
            centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
            if any(contains(keepout, box) for keepout in keepouts):
                region = "keep-out"
            elif any(overlap(keepout, box) for keepout in keepouts):
                region = "keep-out border"
            elif any(inside(centre, macro) for macro in buffers):
                region = "macro row, macros"
            elif any(inside(centre, channel) for channel in channels):
                region = "macro row, channels"
            elif centre[1] >= row_bottom:
                region = "macro row, east end"
            elif any(overlap((table[0] - width, table[1], table[2] + width, table[3]), box) for table in tables):
                region = "south edge by the twiddle SRAM"
            else:
                region = "cell band"
            regions[(column, row)] = region
    return regions


def weighted_median(values):
    values = sorted(values)
    half = sum(weight for _, weight in values) / 2
    total = 0
    for value, weight in values:
        total += weight
        if total >= half:
            return value
    raise CannotJudge("no values")


def place_clip(path, die, columns, rows, metals):
    """The window of a clip and how far off its centre the clip's metal lies. Each metal layer that the clip cuts
    in a direction gives the centre of its shapes there, weighted by their count, so that a few shapes of a
    cell at the edge of a sparse window do not move it."""
    layout = db.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    xs, ys = [], []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) not in metals:
            continue
        region = db.Region(top.begin_shapes_rec(index))
        if region.is_empty():
            continue
        box = region.bbox().to_dtype(layout.dbu)
        if box.width() < CLIPPED:
            xs.append(((box.left + box.right) / 2, region.count()))
        if box.height() < CLIPPED:
            ys.append(((box.bottom + box.top) / 2, region.count()))
    if not xs or not ys:
        raise CannotJudge(f"{path}: no clipped metal that places the window")
    width = (die[2] - die[0]) / columns
    height = (die[3] - die[1]) / rows
    x = (weighted_median(xs) - die[0]) / width
    y = (weighted_median(ys) - die[1]) / height
    column, row = min(columns - 1, max(0, int(x))), min(rows - 1, max(0, int(y)))
    return (column, row), max(abs(x - column - 0.5), abs(y - row - 0.5))


def table(header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


def main():
    parser = argparse.ArgumentParser(description="DRC windows judged by the draws of the deck, by region of the die")
    parser.add_argument("def_file")
    parser.add_argument("--macro-lef", action="append", required=True)
    parser.add_argument("--drc", action="append", required=True, metavar="NAME=FOLDER",
                        help="a draw of the deck and the folder of its window clips")
    parser.add_argument("--nets", help="file with the names of the rewired nets, whose windows must be judged")
    parser.add_argument("--columns", type=int, default=35)
    parser.add_argument("--rows", type=int, default=16)
    parser.add_argument("--buffer-macro", default="fakeram_256x128")
    parser.add_argument("--table-macro", default="fakeram_256x64")
    parser.add_argument("--metal-layers", default=METAL_LAYERS, help="GDS layers of the metals and cuts, as L/D,...")
    parser.add_argument("--need", type=float, default=0.9, help="share of the windows that must be judged")
    args = parser.parse_args()
    try:
        metals = {tuple(int(part) for part in item.split("/")) for item in args.metal_layers.split(",")}
        sizes = macro_sizes(args.macro_lef)
        die, units, macros, channels, keepouts = read_floorplan(args.def_file, sizes)
        if not keepouts or not channels:
            raise CannotJudge(f"{args.def_file}: no keep-out or channel blockage")
        regions = classify(die, args.columns, args.rows, macros, channels, keepouts, args.buffer_macro,
                           args.table_macro)
        draws = []
        for item in args.drc:
            name, _, folder = item.partition("=")
            clips = sorted(Path(folder).glob("window*.gds"))
            if not clips:
                raise CannotJudge(f"{folder}: no window clips")
            placed = {}
            for clip in clips:
                window, offset = place_clip(clip, die, args.columns, args.rows, metals)
                if window in placed:
                    raise CannotJudge(f"{clip} and {placed[window][0]} both place window {window}")
                placed[window] = (clip.name, offset)
            draws.append((name, placed))
        rewired = set()
        if args.nets:
            names = Path(args.nets).read_text().split()
            if not names:
                raise CannotJudge(f"{args.nets} names no net")
            def_die, _, routes = read_routes(args.def_file, names)
            for segments in routes.values():
                rewired |= windows_of(segments, def_die, args.columns, args.rows)
    except (CannotJudge, OSError, ValueError) as error:
        print(f"drc_coverage: cannot judge: {error}")
        return 2

    union = set().union(*(placed for _, placed in draws))
    header = ["Region", "Windows"] + [name for name, _ in draws] + ["Judged once or more", "Never"]
    rows = []
    for region in REGIONS + ["all"]:
        members = {window for window, kind in regions.items() if kind == region or region == "all"}
        if not members:
            continue
        counts = [len(members & set(placed)) for _, placed in draws]
        judged = len(members & union)
        rows.append([region, len(members)] + counts + [judged, len(members) - judged])
    print("\n".join(table(header, rows)))
    for name, placed in draws:
        doubtful = sorted((offset, window, clip) for window, (clip, offset) in placed.items() if offset > OFF_CENTRE)
        for offset, window, clip in doubtful:
            print(f"{name}: {clip} placed at {window[0]}, {window[1]} with its metal {offset:.2f} of a window off centre")
    never = sorted(set(regions) - union)
    print("never judged: " + (" ".join(f"{column},{row}" for column, row in never) or "none"))
    total, judged = len(regions), len(union)
    print(f"drc_coverage: {judged} of {total} windows ({100.0 * judged / total:.1f}%) judged by {len(draws)} draws")
    status = 0
    if judged < args.need * total:
        print(f"drc_coverage: below {100.0 * args.need:.0f}% of the windows")
        status = 1
    if args.nets:
        missing = sorted(rewired - union)
        print(f"drc_coverage: {len(rewired) - len(missing)} of {len(rewired)} windows with rewired wires judged"
              + (", not judged: " + " ".join(f"{column},{row}" for column, row in missing) if missing else ""))
        if missing:
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
