#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# DEF pin orientations, as maps of a point relative to the placement point
ORIENT = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "E": lambda x, y: (y, -x), "W": lambda x, y: (-y, x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FE": lambda x, y: (y, x), "FW": lambda x, y: (-y, -x),
}


class Unreadable(Exception):
    pass


def nanometres(value, per_micron):
    return round(float(value) * 1000 / per_micron)


def lef_pins(text, path):
    """Shapes of every PIN of the one MACRO, in nm: {name: {(layer, x0, y0, x1, y1)}}."""
    if len(re.findall(r"^\s*MACRO\s", text, re.M)) != 1:
        raise Unreadable(f"{path}: not an abstract of one MACRO")
    pins = {}
    name = layer = None
    for line in text.splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "PIN":
            name, layer = words[1], None
            pins[name] = set()
        elif name and words == ["END", name]:
            name = None
        elif name and words[0] == "LAYER":
            layer = words[1]
        elif name and words[0] == "RECT":
            values = [word for word in words[1:] if word != "MASK"][-4:]
            if layer is None or len(values) != 4:
                raise Unreadable(f"{path}: cannot read '{line.strip()}' of pin {name}")
            x0, y0, x1, y1 = (nanometres(value, 1) for value in values)
            pins[name].add((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        elif name and words[0] == "POLYGON":
            raise Unreadable(f"{path}: pin {name} has a polygon")
    return pins


def def_pins(text, path):
    """Shapes of every pin of the PINS section, placed and in nm."""
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
    section = re.search(r"^\s*PINS\s+\d+\s*;(.*?)^\s*END\s+PINS", text, re.M | re.S)
    if not units or not section:
        raise Unreadable(f"{path}: no UNITS or no PINS section")
    per_micron = int(units.group(1))
    pins = {}
    for statement in section.group(1).split(";"):
        words = statement.replace("(", " ").replace(")", " ").split()
        if not words:
            continue
        if words[0] != "-":
            raise Unreadable(f"{path}: cannot read pin '{' '.join(words[:4])}'")
        name = words[1]
        shapes = pins.setdefault(name, set())
        pending = []
        at = 2
        while at < len(words):
            if words[at] == "LAYER":
                values = words[at + 2:at + 10]
                while values and values[0] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    values = values[2:]
                values = values[:4]
                if not all(re.fullmatch(r"-?\d+", word) for word in values) or len(values) != 4:
                    raise Unreadable(f"{path}: cannot read the layer shape of pin {name}")
                pending.append((words[at + 1], *map(int, values)))
            elif words[at] in ("PLACED", "FIXED", "COVER"):
                x, y, orient = int(words[at + 1]), int(words[at + 2]), words[at + 3]
                if orient not in ORIENT:
                    raise Unreadable(f"{path}: pin {name} has orientation {orient}")
                for layer, x0, y0, x1, y1 in pending:
                    ax, ay = ORIENT[orient](x0, y0)
                    bx, by = ORIENT[orient](x1, y1)
                    box = (x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by))
                    shapes.add((layer, *(nanometres(value, per_micron) for value in box)))
                pending = []
            elif words[at] == "POLYGON":
                raise Unreadable(f"{path}: pin {name} has a polygon")
            at += 1
        if pending:
            raise Unreadable(f"{path}: pin {name} is not placed")
    return pins


def read_pins(path):
    try:
        text = Path(path).read_text(errors="replace")
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    pins = def_pins(text, path) if re.search(r"^\s*DESIGN\s", text, re.M) else lef_pins(text, path)
    if not pins:
        raise Unreadable(f"{path}: no pins")
    return pins


def shown(shapes):
    return ", ".join(f"{layer} ({x0 / 1000:.3f} {y0 / 1000:.3f} {x1 / 1000:.3f} {y1 / 1000:.3f})"
                     for layer, x0, y0, x1, y1 in sorted(shapes))


def main():
    parser = argparse.ArgumentParser(description="compare the pins of a block abstract or DEF with a reference")
    parser.add_argument("new", help="LEF abstract or DEF of the new layout")
    parser.add_argument("reference", help="LEF abstract or DEF of the released block")
    args = parser.parse_args()
    try:
        new = read_pins(args.new)
        reference = read_pins(args.reference)
    except Unreadable as error:
        print(f"check_pins: cannot judge: {error}")
        return 2

    faults = []
    for name in sorted(set(reference) - set(new)):
        faults.append(f"{name} is missing ({shown(reference[name])})")
    for name in sorted(set(new) - set(reference)):
        faults.append(f"{name} is not in the reference ({shown(new[name])})")
    for name in sorted(set(new) & set(reference)):
        if new[name] != reference[name]:
            faults.append(f"{name} differs: only in the new {shown(new[name] - reference[name])}; "
                          f"only in the reference {shown(reference[name] - new[name])}")
    for fault in faults:
        print(f"FAIL {fault}")
    shapes = sum(len(shapes) for shapes in reference.values())
    print(f"check_pins: {'FAIL' if faults else 'PASS'} ({len(reference)} pins and {shapes} shapes in the reference, "
          f"{len(faults)} differences)")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
