#!/usr/bin/env python3
"""Share of the routing tracks on M6 and M7 that the power grid takes, read from a DEF.

A track is taken when a minimum-width wire on it would come closer to a supply shape
than the layer's spacing for that shape's width, anywhere along the track. Exit status 0
means every layer is within the limit, 1 that one is over, 2 that the DEF could not be
judged.
"""

import argparse
import bisect
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout_def import LayoutError, read_def, read_lef  # noqa: E402


def track_positions(layout, layer, axis):
    positions = set()
    for name, track_axis, start, number, step in layout.tracks:
        if name == layer and track_axis == axis:
            positions.update(start + k * step for k in range(number))
    return sorted(positions)


def layer_share(layout, rules, layer):
    rule = rules[layer]
    horizontal = rule.direction == "HORIZONTAL"
    # horizontal wires run on the Y tracks
    tracks = track_positions(layout, layer, "Y" if horizontal else "X")
    if not tracks:
        raise LayoutError(f"no {layer} tracks in the DEF")
    dbu = layout.units
    half_wire = rule.width * dbu / 2.0
    die_x0, die_y0, die_x1, die_y1 = layout.die
    length = (die_x1 - die_x0) if horizontal else (die_y1 - die_y0)
    supplies = {net for net, use in layout.special_uses.items() if use in ("POWER", "GROUND")}
    covered = {}
    shapes = 0
    for net, shape_layer, x0, y0, x1, y1 in layout.special_shapes:
        if shape_layer != layer or net not in supplies:
            continue
        shapes += 1
        low, high = (y0, y1) if horizontal else (x0, x1)
        along = (x0, x1) if horizontal else (y0, y1)
        width = min(x1 - x0, y1 - y0) / dbu
        reach = rule.spacing_for(width) * dbu + half_wire
        first = bisect.bisect_right(tracks, low - reach)
        last = bisect.bisect_left(tracks, high + reach)
        for index in range(first, last):
            covered.setdefault(index, []).append(along)
    if shapes == 0:
        raise LayoutError(f"no supply shape on {layer}")
    taken_length = 0
    for spans in covered.values():
        spans.sort()
        end = None
        for start, stop in spans:
            if end is None or start > end:
                taken_length += stop - start
                end = stop
            elif stop > end:
                taken_length += stop - end
                end = stop
    return {
        "tracks": len(tracks),
        "taken": len(covered),
        "share": len(covered) / len(tracks),
        "length_share": taken_length / (len(tracks) * length),
        "shapes": shapes,
    }


def print_sources(layout):
    """Supply block pins as [layer, x, y] feed points in microns, one TOML line a net."""
    points = {}
    for pin in layout.pins.values():
        if pin.use not in ("POWER", "GROUND"):
            continue
        for layer, x0, y0, x1, y1 in pin.shapes:
            points.setdefault(pin.net or pin.name, []).append(
                f'["{layer}", {(x0 + x1) / 2 / layout.units:.3f}, {(y0 + y1) / 2 / layout.units:.3f}]')
    if not points:
        raise LayoutError("no supply block pins")
    for net, feeds in sorted(points.items()):
        print(f"sources.{net} = [{', '.join(feeds)}]")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file", help="placed or routed DEF")
    parser.add_argument("--tech-lef", required=True, help="technology LEF of the stack")
    parser.add_argument("--layers", nargs="+", default=["M6", "M7"])
    parser.add_argument("--limit", type=float, default=0.25, help="largest share allowed on each layer")
    parser.add_argument("--sources", action="store_true",
                        help="also print the supply block pins as feed points for the IR analysis")
    args = parser.parse_args()
    try:
        _, rules, tech_vias = read_lef([args.tech_lef])
        layout = read_def(args.def_file, tech_vias, keep_nets=False)
        if layout.units != 1000:
            _, rules, tech_vias = read_lef([args.tech_lef], layout.units)
            layout = read_def(args.def_file, tech_vias, keep_nets=False)
        results = {}
        for layer in args.layers:
            if layer not in rules:
                raise LayoutError(f"{layer} is no routing layer of {args.tech_lef}")
            results[layer] = layer_share(layout, rules, layer)
    except (LayoutError, OSError, ValueError, IndexError, KeyError) as error:
        print(f"grid_share: cannot judge {args.def_file}: {error}", file=sys.stderr)
        return 2
    if args.sources:
        print_sources(layout)
    failed = False
    print(f"{'layer':6} {'tracks':>7} {'taken':>6} {'share':>7} {'by length':>10}  limit {args.limit:.0%}")
    for layer, result in results.items():
        over = result["share"] > args.limit
        failed |= over
        print(f"{layer:6} {result['tracks']:7d} {result['taken']:6d} {result['share']:7.1%} "
              f"{result['length_share']:10.1%}  {'OVER' if over else 'ok'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
