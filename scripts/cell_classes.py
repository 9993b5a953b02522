#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

UNITS = ["in_unit", "sched", "addr_gen", "compute_loop", "bfly_wfta5", "tw_gen", "tw_lane", "bfp", "buf_banks",
         "out_unit", "ring_node", "top"]
UNIT_CLASSES = ["registers", "flop-output inverters", "clock gates", "logic"]

# names the flow gives to the cells it inserts, with the masters each may take
INSERTED = [
    ("clock tree", re.compile(r"^(clkbuf_|sram_clock_buffer_)"), re.compile(r"^(BUF|INV|CKINV)")),
    ("port buffers", re.compile(r"^port_buffer\d+$"), re.compile(r"^BUF")),
    ("hold buffers", re.compile(r"^hold\d+$"), re.compile(r"^BUF")),
    ("hold delay cells", re.compile(r"^hold\d+$"), re.compile(r"^HB\d")),
    # hold repair resizes some repair buffers into delay cells and keeps their names
    ("repair buffers resized into delay cells", re.compile(r"^(rebuffer|load_slew)\d+$"), re.compile(r"^HB\d")),
    ("setup repair buffers", re.compile(r"^rebuffer\d+$"), re.compile(r"^(BUF|INV|CKINV)")),
    ("setup repair rebuilt logic", re.compile(r"^remap\d+$"), re.compile(r".")),
    ("design-rule repair buffers", re.compile(r"^load_slew\d+$"), re.compile(r"^(BUF|INV|CKINV)")),
    ("spare cells", re.compile(r"^spare_"), re.compile(r"^(INV|NAND|NOR|XOR|XNOR|AND|OR|AO|OA|SDF)")),
    ("spare tie cells", re.compile(r"^spare_"), re.compile(r"^TIE(HI|LO)x")),
]
PHYSICAL = [("tap cells", re.compile(r"^TAPCELL")), ("decap cells", re.compile(r"^DECAP")),
            ("fill cells", re.compile(r"^FILLER"))]
MACRO = re.compile(r"^fakeram_")
STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
REGISTER = re.compile(r"^(DFF|SDF)")
INVERTER = re.compile(r"^(INV|CKINV)")
BUFFER = re.compile(r"^(BUF|HB\d)")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
CLOCK_GATE = re.compile(r"^ICG")
PLACED = {"PLACED", "FIXED", "COVER"}


class CannotJudge(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    """Components with their status and place, the (instance, pin) pairs of every net, and the outline."""
    try:
        handle = open(path, errors="replace")
    except OSError as error:
        raise CannotJudge(f"cannot read {path}: {error}")
    components = {}
    declared = None
    nets = []
    outline = {"units": 1000, "die": None, "placement_blockages": []}
    section = None
    statement = []
    with handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "COMPONENTS":
                    section, declared = "components", int(words[1])
                elif words[0] in ("NETS", "BLOCKAGES"):
                    section = words[0].lower()
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    outline["units"] = int(words[3])
                elif words[0] == "DIEAREA":
                    outline["die"] = tuple(int(word) for word in words if word.lstrip("-").isdigit())
                continue
            if words[0] == "END":
                if statement:
                    raise CannotJudge(f"{path}: {section} ends inside a statement")
                section = None
                continue
            if section == "components":
                for word in words:
                    if word != ";":
                        statement.append(word)
                        continue
                    if len(statement) < 3 or statement[0] != "-":
                        raise CannotJudge(f"{path}: cannot read component '{' '.join(statement[:4])}'")
                    status = next((w for w in statement[3:] if w in PLACED or w == "UNPLACED"), "UNPLACED")
                    x, y, orient = 0, 0, "N"
                    if status in PLACED:
                        at = statement.index(status)
                        x, y, orient = int(statement[at + 2]), int(statement[at + 3]), statement[at + 5]
                    components[statement[1]] = (statement[2], status, x, y, orient)
                    statement = []
            elif section == "blockages":
                if words[:3] == ["-", "PLACEMENT", "RECT"]:
                    outline["placement_blockages"].append(tuple(int(word) for word in words[3:] if word.isdigit()))
            elif words[0] == "-":
                nets.append(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", line))
            elif words[0] == "(" and nets:
                nets[-1].extend(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", line))
    if declared is None or not components:
        raise CannotJudge(f"{path}: no components")
    return components, declared, nets, outline


def read_hierarchy(path, top):
    """Instance path of every unit, and the first name segments of the top module's own cells."""
    try:
        text = open(path, errors="replace").read()
    except OSError as error:
        raise CannotJudge(f"cannot read {path}: {error}")
    modules = {}
    for match in re.finditer(r"^module\s+(\\\S+|[\w$]+)\s*\((.*?)^endmodule", text, re.S | re.M):
        cells = re.findall(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", match.group(2), re.M)
        modules[match.group(1)] = [(kind, name.lstrip("\\")) for kind, name in cells
                                   if kind not in ("input", "output", "inout", "wire", "assign")]
    if top not in modules:
        raise CannotJudge(f"{path}: no module {top}")
    paths = {}

    def walk(module, prefix):
        for kind, name in modules[module]:
            if kind in modules:
                unit = re.sub(r"\$\d+$", "", kind)
                if unit not in UNITS:
                    raise CannotJudge(f"{path}: module {kind} is no unit of the table")
                paths[prefix + name] = unit
                walk(kind, prefix + name + ".")

    walk(top, "")
    top_names = {name.split(".")[0] for kind, name in modules[top] if kind not in modules}
    return sorted(paths.items(), key=lambda item: -len(item[0])), top_names


def flop_outputs(components, nets):
    """Inverters fed by a register's QN, directly or through buffers and delay cells."""
    net_of = {}
    driver = {}
    for index, pins in enumerate(nets):
        for instance, pin in pins:
            net_of[(instance, pin)] = index
            if pin in OUTPUT_PINS and instance in components:
                driver[index] = (instance, pin)

    def fed_by_flop(instance):
        for _ in range(64):
            source, pin = driver.get(net_of.get((instance, "A")), (None, None))
            if source is None:
                return False
            master = components[source][0]
            if REGISTER.match(master):
                return pin == "QN"
            if not BUFFER.match(master):
                return False
            instance = source
        return False

    return {name for name, (master, *_) in components.items() if INVERTER.match(master) and fed_by_flop(name)}


def unit_of(name, unit_paths, top_names):
    plain = unescape(name)
    for path, unit in unit_paths:
        if plain.startswith(path + "."):
            return unit
    if "." not in plain or plain.split(".")[0] in top_names:
        return "top"
    return None


def read_used_spares(path):
    """Spares that a metal fix uses, with the instance path of the unit they now belong to."""
    owners = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CannotJudge(f"cannot read {path}: {error}")
    for line in lines:
        words = line.split()
        if words[:1] == ["owner"]:
            if len(words) != 3:
                raise CannotJudge(f"{path}: cannot read '{line}'")
            owners[words[1]] = words[2]
    if not owners:
        raise CannotJudge(f"{path}: no used spares")
    return owners


def classify(name, master, unit_paths, top_names, inverters, used=None):
    for label, pattern in PHYSICAL:
        if pattern.match(master):
            return label
    if MACRO.match(master):
        return "SRAM macros"
    if not STANDARD_CELL.search(master):
        return None
    inserted = [(label, masters) for label, names, masters in INSERTED if names.match(name)]
    original = name
    if used and name in used:
        inserted = []
        name = used[name] + "." + name
    if inserted:
        return next((label for label, masters in inserted if masters.match(master)), None)
    unit = unit_of(name, unit_paths, top_names)
    if unit is None:
        return None
    if REGISTER.match(master):
        return (unit, "registers")
    if CLOCK_GATE.match(master):
        return (unit, "clock gates")
    if original in inverters:
        return (unit, "flop-output inverters")
    return (unit, "logic")


def table(classes, total):
    lines = ["| Unit | Registers | Flop-output inverters | Clock gates | Other logic | Total |",
             "|---|--:|--:|--:|--:|--:|"]
    sums = Counter()
    for unit in UNITS:
        row = [classes[(unit, label)] for label in UNIT_CLASSES]
        sums.update(dict(zip(UNIT_CLASSES, row)))
        lines.append(f"| {unit} | " + " | ".join(f"{count:,}" for count in row) + f" | {sum(row):,} |")
    logic = sum(sums.values())
    lines.append("| all units | " + " | ".join(f"{sums[label]:,}" for label in UNIT_CLASSES) + f" | {logic:,} |")
    lines += ["", "| Class | Cells |", "|---|--:|", f"| logic of the units (above) | {logic:,} |"]
    for label in [label for label, _, _ in INSERTED] + ["SRAM macros"] + [label for label, _ in PHYSICAL]:
        lines.append(f"| {label} | {classes[label]:,} |")
    lines.append(f"| all placed components | {total:,} |")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="placed cells of a routed DEF by unit and class")
    parser.add_argument("def_file")
    parser.add_argument("--hier", required=True, help="hierarchical synthesized netlist")
    parser.add_argument("--top", default="arganil_idft")
    parser.add_argument("--out", help="write the table here too")
    parser.add_argument("--used-spares", help="metal fix patch whose owner lines give the spares it uses; they "
                        "count as cells of their unit")
    args = parser.parse_args()
    try:
        components, declared, nets, _ = read_def(args.def_file)
        unit_paths, top_names = read_hierarchy(args.hier, args.top)
        used = read_used_spares(args.used_spares) if args.used_spares else {}
        missing = sorted(set(used) - set(components))
        if missing:
            raise CannotJudge(f"used spare {missing[0]} is not in {args.def_file}")
    except (CannotJudge, ValueError, IndexError) as error:
        print(f"cell_classes: cannot judge: {error}")
        return 2

    faults = []
    unplaced = [name for name, (_, status, *_) in components.items() if status not in PLACED]
    if unplaced:
        faults.append(f"{len(unplaced)} components are not placed, e.g. {unplaced[0]}")
    inverters = flop_outputs(components, nets)
    classes = Counter()
    unclassified = []
    for name, (master, *_) in components.items():
        label = classify(name, master, unit_paths, top_names, inverters, used)
        if label is None:
            unclassified.append(f"{name} ({master})")
        else:
            classes[label] += 1
    if unclassified:
        faults.append(f"{len(unclassified)} cells fit no class, e.g. " + ", ".join(unclassified[:5]))
    counted = sum(classes.values())
    if counted + len(unclassified) != declared:
        faults.append(f"COMPONENTS declares {declared}, {counted + len(unclassified)} read")
    if counted != declared:
        faults.append(f"{counted} cells in the table against {declared} components in the DEF")

    text = table(classes, counted)
    print(text)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text + "\n")
    for fault in faults:
        print(f"FAIL {fault}")
    print(f"cell_classes: {'FAIL' if faults else 'PASS'} ({counted} of {declared} components)")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
