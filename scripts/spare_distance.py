#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from cell_classes import PLACED, UNITS, CannotJudge, classify, read_def, read_hierarchy, read_used_spares  # noqa: E402

KIND = re.compile(r"^([A-Z][A-Z0-9]*?)x(p?\d)")
REGION = re.compile(r"^spare_(c\d+r\d+)_")


def spare_kind(master):
    match = KIND.match(master)
    return match.group(1) if match else None


def nearest(point, targets):
    x, y = point
    return min(abs(x - tx) + abs(y - ty) for tx, ty in targets)


def rst_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        cells = [str(cell).ljust(width) if column == 0 else str(cell).rjust(width)
                 for column, (cell, width) in enumerate(zip(row, widths))]
        lines.append("  ".join(cells).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="distance from unit registers to the nearest spare of each kind")
    parser.add_argument("def_file")
    parser.add_argument("--hier", required=True, help="hierarchical synthesized netlist")
    parser.add_argument("--top", default="arganil_idft")
    parser.add_argument("--out", help="write the table here too")
    parser.add_argument("--used-spares", help="metal fix patch whose owner lines give the spares it uses; "
                        "distances are then to the spares left")
    args = parser.parse_args()
    try:
        components, _, _, outline = read_def(args.def_file)
        unit_paths, top_names = read_hierarchy(args.hier, args.top)
        used = read_used_spares(args.used_spares) if args.used_spares else {}
        missing = sorted(set(used) - set(components))
        if missing:
            raise CannotJudge(f"used spare {missing[0]} is not in {args.def_file}")
    except (CannotJudge, ValueError, IndexError) as error:
        print(f"spare_distance: cannot judge: {error}")
        return 2

    faults = []
    per_micron = outline["units"]
    registers = defaultdict(list)
    spares = defaultdict(list)
    regions = defaultdict(lambda: defaultdict(lambda: [0, 0]))
    for name, (master, status, x, y, _) in components.items():
        if name in used:
            kind = spare_kind(master)
            region = REGION.match(name)
            if kind is None or region is None:
                faults.append(f"used spare {name} ({master}) is of no kind or region")
            else:
                regions[region.group(1)][kind][0] += 1
            if master.startswith("SDF"):
                unit = classify(used[name] + "." + name, master, unit_paths, top_names, set())
                if isinstance(unit, tuple):
                    registers[unit[0]].append((x / per_micron, y / per_micron))
            continue
        label = classify(name, master, unit_paths, top_names, set())
        if label == "spare cells":
            if used and spare_kind(master) and REGION.match(name):
                regions[REGION.match(name).group(1)][spare_kind(master)][1] += 1
            kind = spare_kind(master)
            if kind is None:
                faults.append(f"spare {name} ({master}) is of no kind")
            elif status not in PLACED:
                faults.append(f"spare {name} is not placed")
            else:
                spares[kind].append((x / per_micron, y / per_micron))
        elif name.startswith("spare_") and label != "spare tie cells":
            faults.append(f"{name} ({master}) is named as a spare but is of no spare class")
        elif isinstance(label, tuple) and label[1] == "registers":
            if status not in PLACED:
                faults.append(f"register {name} is not placed")
            else:
                registers[label[0]].append((x / per_micron, y / per_micron))
    if not spares:
        print(f"spare_distance: cannot judge: no spare cells in {args.def_file}")
        return 2
    if not registers:
        print(f"spare_distance: cannot judge: no register of a unit in {args.def_file}")
        return 2

    kinds = sorted(spares)
    header = ["Unit", "Registers"] + [f"{kind} ({len(spares[kind])})" for kind in kinds]
    rows = []
    all_distances = defaultdict(list)
    for unit in [unit for unit in UNITS if registers[unit]]:
        row = [unit, len(registers[unit])]
        for kind in kinds:
            distances = [nearest(point, spares[kind]) for point in registers[unit]]
            all_distances[kind] += distances
            row.append(f"{max(distances):.1f} / {sum(distances) / len(distances):.1f}")
        rows.append(row)
    rows.append(["all units", sum(len(points) for points in registers.values())]
                + [f"{max(all_distances[kind]):.1f} / {sum(all_distances[kind]) / len(all_distances[kind]):.1f}"
                   for kind in kinds])

    text = rst_table(header, rows)
    if used:
        used_kinds = sorted({kind for counts in regions.values() for kind in counts})
        usage = [[region] + [f"{regions[region][kind][0]} / {regions[region][kind][1]}" for kind in used_kinds]
                 for region in sorted(regions, key=lambda item: [int(part) for part in re.findall(r"\d+", item)])
                 if any(regions[region][kind][0] for kind in used_kinds)]
        totals = ["all regions"] + [f"{sum(regions[r][kind][0] for r in regions)} / "
                                    f"{sum(regions[r][kind][1] for r in regions)}" for kind in used_kinds]
        text += "\n\nSpares used / left in the regions that gave spares, and over all regions\n\n"
        text += rst_table(["Region"] + used_kinds, usage + [totals])
    print(text)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text + "\n")
    for fault in faults:
        print(f"FAIL {fault}")
    spare_count = sum(len(points) for points in spares.values())
    print(f"spare_distance: {'FAIL' if faults else 'PASS'} ({spare_count} spares of {len(kinds)} kinds; "
          "um from each register to the nearest spare, Manhattan between cell origins, max / mean)")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
