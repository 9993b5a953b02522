#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

DRAWN = [f"M{n}" for n in range(1, 8)]
ABSENT = ["M8", "M9", "V7", "V8", "V9", "Pad"]
# edge and layer of each port group, as the floorplan places them
SIDES = [
    (r"(desc|smp)_\w+", "west", "M4"),
    (r"out_\w+", "east", "M4"),
    (r"(core_clk|ring_clk|core_rst_n|ring_rst_n|ring_\w+|scan_\w+)", "south", "M5"),
]
SUPPLY_LAYERS = {"north": "M7", "south": "M7", "east": "M6", "west": "M6"}


class Fault(Exception):
    pass


def rectangles(lines):
    # (layer, x1, y1, x2, y2) of LAYER and RECT statements
    shapes = []
    layer = None
    for line in lines:
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            values = [float(value) for value in words[1:] if value != "MASK"][-4:]
            shapes.append((layer, *values))
    return shapes


def read_abstract(path):
    lines = Path(path).read_text().split("\n")
    macros = [line.split()[1] for line in lines if line.startswith("MACRO ")]
    if len(macros) != 1:
        raise Fault(f"{path}: expected one MACRO, found {len(macros)}")
    size = next((re.findall(r"[\d.]+", line) for line in lines if line.strip().startswith("SIZE")), None)
    if not size:
        raise Fault(f"{path}: no SIZE")
    pins = {}
    obstructions = []
    index = 0
    while index < len(lines):
        words = lines[index].split()
        if words[:1] == ["PIN"]:
            name = words[1]
            end = next(i for i in range(index, len(lines)) if lines[i].split()[:2] == ["END", name])
            body = lines[index:end]
            use = next((line.split()[1] for line in body if line.split()[:1] == ["USE"]), "SIGNAL")
            pins[name] = {"use": use, "shapes": rectangles(body)}
            index = end
        elif words[:1] == ["OBS"]:
            end = next(i for i in range(index, len(lines)) if lines[i].strip() == "END")
            obstructions += rectangles(lines[index:end])
            index = end
        index += 1
    return float(size[0]), float(size[1]), pins, obstructions


def read_layout(def_path, macro_lefs):
    sizes = {}
    for path in macro_lefs:
        name = None
        for line in Path(path).read_text().split("\n"):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:1] == ["SIZE"] and name:
                sizes[name] = (float(words[1]), float(words[3]))
    units = None
    keepout = []
    macros = []
    section = None
    with open(def_path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] in ("COMPONENTS", "BLOCKAGES"):
                section = words[0]
            elif words[0] == "END" and words[1:2] == [section]:
                if section == "BLOCKAGES":
                    break
                section = None
            elif section == "COMPONENTS" and words[0] == "-" and words[2] in sizes:
                place = words.index("(")
                x, y = float(words[place + 1]) / units, float(words[place + 2]) / units
                width, height = sizes[words[2]]
                if words[place + 4] in ("E", "W", "FE", "FW"):
                    width, height = height, width
                macros.append((x, y, x + width, y + height))
            elif section == "BLOCKAGES" and words[:2] == ["-", "LAYER"]:
                points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if len(points) != 2:
                    raise Fault(f"{def_path}: blockage not read: {line.strip()}")
                values = [float(value) / units for point in points for value in point]
                keepout.append((words[2], *values))
    if units is None or not macros:
        raise Fault(f"{def_path}: no units or no macro placed")
    field = (min(m[0] for m in macros), min(m[1] for m in macros), max(m[2] for m in macros), max(m[3] for m in macros))
    return field, keepout


def covered(target, shapes, steps=40):
    x1, y1, x2, y2 = target
    for i in range(steps + 1):
        for j in range(steps + 1):
            x = x1 + (x2 - x1) * i / steps
            y = y1 + (y2 - y1) * j / steps
            if not any(s[0] <= x <= s[2] and s[1] <= y <= s[3] for s in shapes):
                return False
    return True


def edge_of(shape, width, height):
    _, x1, y1, x2, y2 = shape
    edges = [name for name, touches in (("west", x1 <= 0), ("east", x2 >= width), ("south", y1 <= 0),
                                         ("north", y2 >= height)) if touches]
    return edges[0] if len(edges) == 1 else None


def bus_ranges(names):
    groups = defaultdict(list)
    singles = []
    for name in names:
        match = re.match(r"(.+)\[(\d+)\]$", name)
        if match:
            groups[match.group(1)].append(int(match.group(2)))
        else:
            singles.append(f"``{name}``")
    for base, bits in groups.items():
        bits.sort()
        spans = []
        start = previous = bits[0]
        for bit in bits[1:] + [None]:
            if bit is not None and bit == previous + 1:
                previous = bit
                continue
            spans.append(f"{previous}:{start}" if previous != start else f"{start}")
            if bit is not None:
                start = previous = bit
        singles.append(f"``{base}[{', '.join(reversed(spans))}]``")
    return ", ".join(sorted(singles))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("abstract", type=Path)
    parser.add_argument("--def", dest="layout", type=Path, required=True)
    parser.add_argument("--macro-lef", type=Path, nargs="+", required=True)
    parser.add_argument("--pin-map", type=Path, help="reStructuredText table of the pins by edge and layer")
    parser.add_argument("--source", default="the routed build", help="what the pin map names as its source")
    args = parser.parse_args()

    try:
        width, height, pins, obstructions = read_abstract(args.abstract)
        field, keepout = read_layout(args.layout, args.macro_lef)
    except (Fault, OSError, ValueError, IndexError, StopIteration) as error:
        print(f"check_abstract: FAIL cannot judge: {error}")
        sys.exit(1)

    faults = []
    keepout_boxes = {shape[0]: shape[1:] for shape in keepout}
    if set(keepout_boxes) != set(DRAWN):
        faults.append(f"the layout's keep-out blocks {sorted(keepout_boxes)}, not M1 to M7")
    for layer in DRAWN:
        shapes = [shape[1:] for shape in obstructions if shape[0] == layer]
        if not covered(field, shapes):
            faults.append(f"{layer}: the obstruction does not cover the macro field {field}")
        if layer in keepout_boxes and not covered(keepout_boxes[layer], shapes):
            faults.append(f"{layer}: the obstruction does not cover the keep-out {keepout_boxes[layer]}")
    for shape in obstructions:
        if shape[0] in ABSENT:
            faults.append(f"obstruction on {shape[0]}")

    table = defaultdict(list)
    for name, pin in sorted(pins.items()):
        if not pin["shapes"]:
            faults.append(f"pin {name} has no shape")
            continue
        for shape in pin["shapes"]:
            if shape[0] in ABSENT:
                faults.append(f"pin {name} has a shape on {shape[0]}")
            edge = edge_of(shape, width, height)
            if edge is None:
                faults.append(f"pin {name} has a shape off the edges or on a corner ({shape[1:]})")
                continue
            if pin["use"] in ("POWER", "GROUND"):
                if shape[0] != SUPPLY_LAYERS[edge]:
                    faults.append(f"supply pin {name} on {shape[0]} at the {edge} edge")
                table[(edge, shape[0], name)].append(shape)
                continue
            expected = next(((side, layer) for pattern, side, layer in SIDES if re.fullmatch(pattern, name.split("[")[0])),
                            None)
            if expected is None:
                faults.append(f"pin {name} belongs to no port group")
            elif (edge, shape[0]) != expected:
                faults.append(f"pin {name} on {shape[0]} at the {edge} edge, expected {expected[1]} at the {expected[0]}")
            table[(edge, shape[0], "signal")].append(name)

    if args.pin_map:
        lines = [".. generated by scripts/check_abstract.py in 'make handoff-checks', copied by 'make views-commit'", "",
                 f"Pins of the abstract by edge and layer, from {args.source}.", "",
                 ".. list-table::", "   :header-rows: 1", "   :widths: 10 8 8 74", "",
                 "   * - Edge", "     - Layer", "     - Count", "     - Pins"]
        order = ["west", "east", "south", "north"]
        for edge, layer, kind in sorted(table, key=lambda key: (order.index(key[0]), key[1], key[2])):
            entries = table[(edge, layer, kind)]
            if kind == "signal":
                text = bus_ranges(entries)
            else:
                spread = sorted((shape[1] + shape[3]) / 2 if edge in ("north", "south") else (shape[2] + shape[4]) / 2
                                for shape in entries)
                text = f"``{kind}`` strap ends, {spread[0]:.3f} to {spread[-1]:.3f} um"
            lines += [f"   * - {edge.capitalize()}", f"     - {layer}", f"     - {len(entries)}", f"     - {text}"]
        args.pin_map.write_text("\n".join(lines) + "\n")

    signals = sum(1 for pin in pins.values() if pin["use"] not in ("POWER", "GROUND"))
    for fault in faults:
        print(f"check_abstract: FAIL {fault}")
    if faults:
        sys.exit(1)
    print(f"check_abstract: PASS ({signals} signal pins and the supply pins on their edges and layers, "
          f"M1 to M7 obstructed over the macro field and the keep-out, nothing above M7)")


if __name__ == "__main__":
    main()
