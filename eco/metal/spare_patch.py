#!/usr/bin/env python3

import argparse
import gzip
import itertools
import math
import random
import re
import subprocess
import sys
import tempfile
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
from make_patch import (Cones, Netlist, PatchError, cone_cells, confirm_changes, default_libraries, endpoints,  # noqa: E402
                        prove_equal, read_liberty, shown)

# spare kinds as eco/spares.tcl places them, and the cell that each maps to
SPARE_MASTERS = {
    "sdfh": "SDFHx1_ASAP7_75t_R",
    "xor2": "XOR2x2_ASAP7_75t_R",
    "ao22": "AO22x1_ASAP7_75t_R",
    "nand2": "NAND2x1_ASAP7_75t_R",
    "nor2": "NOR2x1_ASAP7_75t_R",
    "inv": "INVx2_ASAP7_75t_R",
}
SPARE_NAME = re.compile(r"^spare_(c\d+r\d+_\d+)_(sdfh|xor2|ao22|nand2|nor2|inv)_\d+$")


def run(command, log):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise PatchError(f"{command[0]} failed (exit {result.returncode}), see {log}")


# placement

def read_placement(path):
    """Cell origins in microns from a DEF's COMPONENTS."""
    places, units = {}, None
    inside = False
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as handle:
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\S+\s+)?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    name = match.group(1).replace("\\", "")
                    places[name] = (int(match.group(3)) / units, int(match.group(4)) / units, match.group(2))
    if not places:
        raise PatchError(f"{path}: no placed components")
    return places


def nets_on_layers(path, layers):
    """Signal nets of a DEF with wires on any of the layers."""
    found, name, inside = set(), None, False
    pattern = re.compile(r"(?:ROUTED|NEW|FIXED|COVER)\s+(\S+)")
    with open(path) as handle:
        for line in handle:
            if not inside:
                inside = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                break
            stripped = line.lstrip()
            if stripped.startswith("- "):
                name = stripped.split()[1].replace("\\", "")
            for layer in pattern.findall(line):
                if layer in layers:
                    found.add(name)
    return found


def short(name):
    """A register's name without its hierarchy and synthesis suffix, for the nets the patch makes."""
    name = name.rsplit("/", 1)[0].rsplit(".", 1)[-1]
    return re.sub(r"\[(\d+)\]", r"\1", name.split("$")[0])


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


# clock groups and scan chains of the base

class Base:
    def __init__(self, netlist, masters, places):
        self.netlist = netlist
        self.masters = masters
        self.places = places

    def master(self, cell):
        return self.masters[self.netlist.cells[cell][0]]

    def clock_root(self, net):
        """The port or clock gate at the head of a clock net, through the tree's buffers and inverters."""
        seen = set()
        while True:
            if net in seen:
                raise PatchError(f"clock loop at {net}")
            seen.add(net)
            cell, pin = self.netlist.driver.get(net, (None, None))
            if cell is None:
                raise PatchError(f"clock net {net} has no driver")
            if cell == "port":
                return f"port:{pin}"
            library = self.master(cell)
            inputs = [value for name, value in self.netlist.cells[cell][1].items() if name not in library.outputs]
            if library.is_boundary() or len(inputs) != 1:
                return f"cell:{cell}"
            net = inputs[0]

    def registers(self):
        for name, (master, pins) in self.netlist.cells.items():
            library = self.masters[master]
            if library.sequential and library.clocks and not name.startswith("spare_"):
                clock_pin = sorted(library.clocks)[0]
                if clock_pin in pins and "SI" in pins:
                    yield name, pins[clock_pin]

    def chain_source(self, net):
        """The scan flip-flop whose output reaches net through buffers and inverters only."""
        while True:
            cell, pin = self.netlist.driver.get(net, (None, None))
            if cell is None or cell == "port":
                return None
            library = self.master(cell)
            if library.sequential:
                return cell
            inputs = [value for name, value in self.netlist.cells[cell][1].items() if name not in library.outputs]
            if len(inputs) != 1:
                return None
            net = inputs[0]


# simulation

class Simulation:
    """Bit-parallel values of a netlist's nets for random register, macro and input values."""

    def __init__(self, netlist, masters, bits, fixed):
        self.netlist, self.masters = netlist, masters
        self.bits = bits
        self.mask = (1 << bits) - 1
        self.fixed = fixed
        self.memo = {}
        self.compiled = {}

    def leaf_value(self, key):
        return random.Random(repr(key)).getrandbits(self.bits)

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.compiled:
            text = self.masters[master].functions[pin]
            expression = re.sub(r"\b1\b", "MASK", text).replace("!", "~").replace("*", "&").replace("+", "|")
            self.compiled[key] = compile(expression, f"{master}/{pin}", "eval")
        return self.compiled[key]

    def leaf(self, net):
        if net.startswith("1'b"):
            return self.mask if net.endswith("1") else 0
        driver = self.netlist.driver.get(net)
        if driver is None:
            raise PatchError(f"{self.netlist.path}: net {net} has no driver")
        cell, pin = driver
        if cell == "port":
            return self.fixed[pin] if pin in self.fixed else self.leaf_value(("port", pin))
        if self.masters[self.netlist.cells[cell][0]].is_boundary():
            return self.leaf_value(("reg", cell, pin))
        return None

    def value(self, net):
        stack = [(net, False)]
        while stack:
            top, expanded = stack.pop()
            if top in self.memo:
                continue
            if expanded:
                cell, pin = self.netlist.driver[top]
                master, pins = self.netlist.cells[cell]
                outputs = self.masters[master].outputs
                env = {name: self.memo[value] for name, value in pins.items() if name not in outputs}
                env["MASK"] = self.mask
                self.memo[top] = eval(self.function(master, pin), {}, env) & self.mask
                continue
            leaf = self.leaf(top)
            if leaf is not None:
                self.memo[top] = leaf
                continue
            stack.append((top, True))
            cell = self.netlist.driver[top][0]
            master, pins = self.netlist.cells[cell]
            outputs = self.masters[master].outputs
            stack.extend((value, False) for name, value in pins.items() if name not in outputs and value not in self.memo)
        return self.memo[net]


def split(classes, value, mask):
    result = {}
    for code, members in classes.items():
        high, low = members & value, members & ~value & mask
        if high:
            result[code * 2 + 1] = high
        if low:
            result[code * 2] = low
    return result


def conflicts(values, target, mask):
    """Patterns that the values leave undecided, the entropy that is left, and the classes."""
    classes = {0: mask}
    for value in values:
        classes = split(classes, value, mask)
    total, entropy = 0, 0.0
    for members in classes.values():
        size = members.bit_count()
        ones = (members & target).bit_count()
        total += min(ones, size - ones)
        for part in (ones, size - ones):
            if part and part != size:
                entropy -= part * math.log2(part / size)
    return total, entropy, classes


# Gates the mapper may use: each spare kind, and an AO22 with some inputs on its cluster's tie nets
GENLIB = """GATE ZERO 1 Y=CONST0;
GATE ONE 1 Y=CONST1;
GATE BUF 1 Y=A; PIN * NONINV 1 999 1 0 1 0
GATE INVx2_ASAP7_75t_R 1 Y=!A; PIN * INV 1 999 1 0 1 0
GATE NAND2x1_ASAP7_75t_R 1 Y=!(A*B); PIN * INV 1 999 1 0 1 0
GATE NOR2x1_ASAP7_75t_R 1 Y=!(A+B); PIN * INV 1 999 1 0 1 0
GATE XOR2x2_ASAP7_75t_R 1 Y=A*!B+!A*B; PIN * UNKNOWN 1 999 1 0 1 0
GATE AO22x1_ASAP7_75t_R 1 Y=A1*A2+B1*B2; PIN * NONINV 1 999 1 0 1 0
GATE AO22_AND2 1 Y=A1*A2; PIN * NONINV 1 999 1 0 1 0
GATE AO22_OR2 1 Y=A1+B1; PIN * NONINV 1 999 1 0 1 0
GATE AO22_AO21 1 Y=A1*A2+B1; PIN * NONINV 1 999 1 0 1 0
"""
# the tie nets that complete each such AO22
AO22_TIES = {"AO22_AND2": {"B1": "1'b0", "B2": "1'b0"}, "AO22_OR2": {"A2": "1'b1", "B2": "1'b1"},
             "AO22_AO21": {"B2": "1'b1"}}


class SparePatch:
    def __init__(self, old, new, base, masters, places, work, bits, avoid):
        self.old, self.new, self.base = old, new, base
        self.avoid = avoid
        self.masters = masters
        self.places = places
        self.work = Path(work)
        self.bits = bits
        self.old_cones, self.new_cones = Cones(old, masters), Cones(new, masters)
        self.base_cones = Cones(base, masters)
        self.base_info = Base(base, masters, places)

    def changes(self):
        """Changed endpoints of the old registers, and the new registers."""
        old_points, new_points = endpoints(self.old, self.masters), endpoints(self.new, self.masters)
        missing = sorted(set(old_points) - set(new_points))
        if missing:
            raise PatchError(f"endpoints of the old netlist missing in the new: {', '.join(missing[:8])}")
        self.new_registers = sorted({key.rsplit("/", 1)[0] for key in set(new_points) - set(old_points)})
        for cell in self.new_registers:
            if cell.startswith("port:") or not self.masters[self.new.cells[cell][0]].sequential:
                raise PatchError(f"new endpoint {cell} is not a register")
        different = {key: (old_points[key], new_points[key]) for key in old_points
                     if self.old_cones.hash(old_points[key]) != self.new_cones.hash(new_points[key])}
        equal = prove_equal(self.old, self.old_cones, self.new, self.new_cones, different, self.work)
        changed = {key: different[key] for key in sorted(set(different) - equal)}
        confirm_changes(self.old, self.old_cones, self.new, self.new_cones, changed, self.work)
        self.figures = {"endpoints": len(old_points), "different": len(different), "proved": len(equal),
                        "changed": len(changed), "new_registers": len(self.new_registers)}
        self.targets = {}
        for key, (_, net) in changed.items():
            cell, pin = key.rsplit("/", 1) if not key.startswith("port:") else ("port", key[5:])
            if cell != "port" and pin in self.masters[self.new.cells[cell][0]].clocks:
                raise PatchError(f"the clock of {cell} changed, and a metal fix keeps the clock tree")
            if cell == "port":
                raise PatchError(f"output {pin} changed; the patch moves register inputs only")
            self.targets[key] = net
        for cell in self.new_registers:
            master, pins = self.new.cells[cell]
            if set(pins) - {"CLK", "D", "QN"}:
                raise PatchError(f"new register {cell} ({master}) has pins other than CLK, D and QN")
            self.targets[f"{cell}/D"] = pins["D"]

    def simulate(self):
        fixed = {"scan_en": 0, "scan_mode": 0}
        self.new_sim = Simulation(self.new, self.masters, self.bits, fixed)
        self.base_sim = Simulation(self.base, self.masters, self.bits, fixed)
        self.mask = self.new_sim.mask
        self.base_by_value = defaultdict(list)
        for net, (cell, pin) in sorted(self.base.driver.items()):
            if cell != "port" and (cell.startswith("spare_") or self.is_tie(self.base, cell)):
                continue
            if net in self.avoid:
                continue
            self.base_by_value[self.base_sim.value(net)].append(net)
        self.register_outputs = {}
        for cell in self.new_registers:
            net = self.new.cells[cell][1]["QN"]
            self.register_outputs[self.new_sim.value(net)] = (cell, net)

    def is_tie(self, netlist, cell):
        library = self.masters[netlist.cells[cell][0]]
        return not library.is_boundary() and len(library.directions) == len(library.outputs)

    def select(self):
        """For each target, a few base nets (or new register outputs) whose values determine it."""
        self.leaf_sets = {}
        self.classes = {}
        for key, net in sorted(self.targets.items()):
            # the new cone, with each net's depth below the target
            depth, order = {net: 0}, [net]
            for item in order:
                if self.new_sim.leaf(item) is not None:
                    continue
                cell = self.new.driver[item][0]
                master, pins = self.new.cells[cell]
                for name, value in pins.items():
                    if name not in self.masters[master].outputs and value not in depth:
                        depth[value] = depth[item] + 1
                        order.append(value)
            pool = {}
            for item in order:
                value = self.new_sim.value(item)
                for candidate in (value, value ^ self.mask):
                    if candidate in self.base_by_value or candidate in self.register_outputs:
                        if candidate not in pool or depth[item] < pool[candidate]:
                            pool[candidate] = depth[item]
            target = self.new_sim.value(net)
            chosen = []
            cell, pin = key.rsplit("/", 1)
            if cell in self.base.cells:
                chosen.append(self.base_sim.value(self.base.cells[cell][1][pin]))
            count, entropy, _ = conflicts(chosen, target, self.mask)
            ranked = [value for value, _ in sorted(pool.items(), key=lambda item: item[1])]
            while count:
                # the candidate that leaves the least entropy, the highest in the cone on a tie
                scored = sorted((conflicts(chosen + [value], target, self.mask)[1], pool[value], index)
                                for index, value in enumerate(ranked) if value not in chosen)
                if not scored or scored[0][0] >= entropy:
                    raise PatchError(f"{key}: no base net separates the remaining {count} patterns")
                chosen.append(ranked[scored[0][2]])
                count, entropy, _ = conflicts(chosen, target, self.mask)
            # drop any leaf that the others make redundant
            for value in list(chosen):
                rest = [other for other in chosen if other != value]
                if conflicts(rest, target, self.mask)[0] == 0:
                    chosen = rest
            self.leaf_sets[key] = chosen
            self.classes[key] = conflicts(chosen, target, self.mask)[2], target

    def build_logic(self):
        """The patch logic as sums of products over the chosen nets, mapped onto the spare kinds."""
        from sympy import symbols
        from sympy.logic import SOPform
        leaves = []
        for key in sorted(self.leaf_sets):
            for value in self.leaf_sets[key]:
                if value not in leaves:
                    leaves.append(value)
        self.leaves = leaves
        names = symbols(" ".join(f"leaf_{index}" for index in range(len(leaves))) + " unused")[:len(leaves)]
        lines = [f"module patch({', '.join([f'leaf_{i}' for i in range(len(leaves))] + [f'out_{i}' for i in range(len(self.leaf_sets))])});"]
        lines += [f"  input leaf_{index};" for index in range(len(leaves))]
        lines += [f"  output out_{index};" for index in range(len(self.leaf_sets))]
        self.outputs = sorted(self.leaf_sets)
        complements = set()
        body = []
        for index, key in enumerate(self.outputs):
            chosen = self.leaf_sets[key]
            classes, target = self.classes[key]
            ones, seen = [], set()
            for code, members in classes.items():
                bits = [(code >> (len(chosen) - 1 - position)) & 1 for position in range(len(chosen))]
                seen.add(tuple(bits))
                if members & target:
                    ones.append(bits)
            dont_care = [list(bits) for bits in itertools.product((0, 1), repeat=len(chosen)) if bits not in seen]
            variables = [names[leaves.index(value)] for value in chosen]
            expression = SOPform(variables, ones, dont_care) if ones else False
            text = str(expression).replace("True", "1'b1").replace("False", "1'b0")
            # a complement that the base already has is read, not made by an inverter
            for value in chosen:
                number = leaves.index(value)
                if value ^ self.mask in self.base_by_value:
                    text = re.sub(rf"~leaf_{number}\b", f"leaf_{number}_n", text)
                    complements.add(number)
            body.append(f"  assign out_{index} = {text};")
        lines[0] = lines[0].replace(", out_0", "".join(f", leaf_{number}_n" for number in sorted(complements)) + ", out_0")
        lines += [f"  input leaf_{number}_n;" for number in sorted(complements)]
        lines += body
        lines.append("endmodule")
        self.complements = complements
        self.input_value = {f"leaf_{number}": value for number, value in enumerate(leaves)}
        self.input_value.update({f"leaf_{number}_n": leaves[number] ^ self.mask for number in complements})
        (self.work / "patch.v").write_text("\n".join(lines) + "\n")
        (self.work / "spares.genlib").write_text(GENLIB)
        script = [f"read_verilog {self.work / 'patch.v'}", "hierarchy -top patch", "proc", "opt", "techmap", "opt -fast",
                  f"abc -genlib {self.work / 'spares.genlib'} -script +strash;dch,-f;amap;", "opt_clean -purge",
                  f"write_verilog -noattr {self.work / 'mapped.v'}"]
        (self.work / "map.ys").write_text("\n".join(script) + "\n")
        run(["yosys", "-q", "-s", str(self.work / "map.ys")], self.work / "map.log")

        text = (self.work / "mapped.v").read_text()
        kind_of = {master: kind for kind, master in SPARE_MASTERS.items()}
        self.gates, self.aliases = [], {}
        for match in re.finditer(r"^\s*(\w+)\s+(\S+)\s*\((.*?)\);", text, flags=re.M | re.S):
            master, body = match.group(1), match.group(3)
            if master in ("module", "input", "output", "wire", "assign"):
                continue
            if master in ("ZERO", "ONE", "BUF"):
                pins = {pin: value.strip() for pin, value in re.findall(r"\.(\w+)\(\s*([^)]*?)\s*\)", body)}
                self.aliases[pins["Y"]] = {"ZERO": "1'b0", "ONE": "1'b1"}.get(master) or pins["A"]
                continue
            pins = {pin: value.strip() for pin, value in re.findall(r"\.(\w+)\(\s*([^)]*?)\s*\)", body)}
            if master in AO22_TIES:
                pins.update(AO22_TIES[master])
                master = SPARE_MASTERS["ao22"]
            if master not in kind_of:
                raise PatchError(f"the mapper used {master}, which is no spare kind")
            self.gates.append((kind_of[master], pins))
        for match in re.finditer(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", text, flags=re.M):
            self.aliases[match.group(1)] = match.group(2)

    def resolve(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net

    def leaf_members(self, value):
        """Base nets with a leaf's value, or the new register whose output it is."""
        if value in self.register_outputs:
            return ("register", self.register_outputs[value][0])
        return ("base", self.base_by_value[value])

    def assign(self):
        """Each gate and new register on a spare of its kind, by the distance to the pins it connects."""
        # A used spare leaves its cluster's tie nets, which are then routed again, so a cluster whose tie nets
        # have wires on a held layer offers no spare.
        free = defaultdict(list)
        self.held_clusters = set()
        for name in self.places:
            match = SPARE_NAME.match(name)
            if match:
                cluster = match.group(1)
                if {f"spare_{cluster}_lo", f"spare_{cluster}_hi"} & self.avoid:
                    self.held_clusters.add(cluster)
                    continue
                free[match.group(2)].append(name)
        for kind in free:
            free[kind].sort()
        self.driver_gate = {}
        self.load_gates = defaultdict(list)
        for index, (kind, pins) in enumerate(self.gates):
            for pin, net in pins.items():
                net = self.resolve(net)
                if pin == "Y":
                    self.driver_gate[net] = index
                else:
                    self.load_gates[net].append(index)

        def base_points(value):
            kind, members = self.leaf_members(value)
            if kind != "base":
                return []
            points = []
            for net in members:
                cell = self.base.driver[net][0]
                if cell != "port":
                    points.append(self.places[cell][:2])
            return points[:1] if points else []

        anchors = defaultdict(list)
        for index, (kind, pins) in enumerate(self.gates):
            for pin, net in pins.items():
                net = self.resolve(net)
                if net in self.input_value:
                    anchors[index] += base_points(self.input_value[net])
        for position, key in enumerate(self.outputs):
            net = self.resolve(f"out_{position}")
            cell = key.rsplit("/", 1)[0]
            if net in self.driver_gate and cell in self.places:
                anchors[self.driver_gate[net]].append(self.places[cell][:2])
        points = [point for values in anchors.values() for point in values]
        if not points:
            points = [self.places[key.rsplit("/", 1)[0]][:2] for key in self.outputs if key.rsplit("/", 1)[0] in self.places]
        centre = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

        self.register_spare = {}
        register_place = {}
        for cell in self.new_registers:
            choice = min(free["sdfh"], key=lambda name: (distance(self.places[name], centre), name))
            free["sdfh"].remove(choice)
            self.register_spare[cell] = choice
            register_place[cell] = self.places[choice][:2]
        for position, key in enumerate(self.outputs):
            cell = key.rsplit("/", 1)[0]
            net = self.resolve(f"out_{position}")
            if cell in register_place and net in self.driver_gate:
                anchors[self.driver_gate[net]].append(register_place[cell])
        for index, (kind, pins) in enumerate(self.gates):
            for pin, net in pins.items():
                net = self.resolve(net)
                if net in self.input_value:
                    members = self.leaf_members(self.input_value[net])
                    if members[0] == "register":
                        anchors[index].append(register_place[members[1]])

        position, chosen = {}, {}

        def cost(index, name):
            place = self.places[name]
            total = sum(distance(place, point) for point in anchors[index])
            kind, pins = self.gates[index]
            for pin, net in pins.items():
                net = self.resolve(net)
                others = ([self.driver_gate[net]] if net in self.driver_gate else []) + self.load_gates.get(net, [])
                total += sum(distance(place, position[other]) for other in others if other != index and other in position)
            return total

        for _ in range(4):
            for index, (kind, _) in enumerate(self.gates):
                options = free[kind] + ([chosen[index]] if index in chosen else [])
                if not options:
                    raise PatchError(f"no free spare {kind} left")
                choice = min(options, key=lambda name: (cost(index, name), name))
                if chosen.get(index) != choice:
                    if index in chosen:
                        free[kind].append(chosen[index])
                    free[kind].remove(choice)
                    chosen[index] = choice
                position[index] = self.places[choice][:2]
        self.chosen = chosen

        # each leaf takes the equal base net whose driver lies nearest the spares that read it
        self.leaf_net = {}
        for name, value in sorted(self.input_value.items()):
            kind, members = self.leaf_members(value)
            if kind == "register":
                self.leaf_net[name] = ("register", members)
                continue
            readers = [position[index] for index in self.load_gates.get(name, [])]
            for place_index, key in enumerate(self.outputs):
                if self.resolve(f"out_{place_index}") == name:
                    cell = key.rsplit("/", 1)[0]
                    readers.append(register_place.get(cell) or self.places[cell][:2])
            if not readers:
                readers = [centre]

            def spread(net):
                cell = self.base.driver[net][0]
                place = self.places[cell][:2] if cell != "port" else (1e6, 1e6)
                return (sum(distance(place, reader) for reader in readers), net)
            self.leaf_net[name] = ("base", min(members, key=spread))

    def clock_and_scan(self):
        """Clock net, scan enable and chain link for each new register's spare."""
        info = self.base_info
        self.register_hookup = {}
        registers = list(info.registers())
        for cell, spare in self.register_spare.items():
            master, pins = self.new.cells[cell]
            clock_net = pins["CLK"]
            if self.new.driver.get(clock_net, (None,))[0] != "port":
                raise PatchError(f"{cell} is clocked by {clock_net}, not by an input; its clock group is not known")
            group = f"port:{self.new.driver[clock_net][1]}"
            place = self.places[spare][:2]
            same_group = [(name, net) for name, net in registers if info.clock_root(net) == group
                          and net not in self.avoid and self.base.cells[name][1]["SE"] not in self.avoid]
            if not same_group:
                raise PatchError(f"no base register is clocked from {group}")
            nearest, leaf_net = min(same_group, key=lambda item: (distance(self.places[item[0]], place), item[0]))
            on_leaf = {name for name, net in registers if net == leaf_net}
            links = []
            for name in on_leaf:
                si_net = self.base.cells[name][1]["SI"]
                source = info.chain_source(si_net)
                if source in on_leaf and si_net not in self.avoid:
                    links.append((distance(self.places[name], place), name, si_net, source))
            if not links:
                raise PatchError(f"no chain link between two flip-flops on {leaf_net}")
            links.sort()
            _, next_flop, si_net, source = links[0]
            self.register_hookup[cell] = {"spare": spare, "nearest": nearest, "clock": leaf_net,
                                          "se": self.base.cells[nearest][1]["SE"], "next": next_flop,
                                          "si": si_net, "source": source}

    def prove(self):
        """The patch, on the nets chosen, against the new netlist's cones, by SAT for each target."""
        work = self.work
        leaves, wires, body, masters = {}, set(), [], set()

        def wire(side, netlist, cones, net):
            if net.startswith("1'b"):
                return net
            leaf = cones.leaf(net)
            if leaf is None:
                name = f"\\{side}.{net} "
                wires.add(name)
                return name
            if leaf[0] == "const":
                return f"1'b{leaf[1]}"
            if leaf == ("port", "scan_en") or leaf == ("port", "scan_mode"):
                return "1'b0"
            return leaves.setdefault(leaf, f"leaf_{len(leaves)}_")

        def add_cone(side, netlist, cones, nets):
            for cell in sorted(cone_cells(netlist, cones, nets)):
                master, pins = netlist.cells[cell]
                masters.add(cones.masters[master])
                connections = ", ".join(f".{pin}({wire(side, netlist, cones, net)})" for pin, net in sorted(pins.items()))
                body.append(f"  {master} \\{side}.{cell}  ({connections});")

        new_nets = [self.targets[key] for key in self.outputs]
        add_cone("new", self.new, self.new_cones, new_nets)
        base_nets = [net for kind, net in self.leaf_net.values() if kind == "base"]
        add_cone("base", self.base, self.base_cones, base_nets)
        connections = []
        for name in sorted(self.input_value):
            kind, item = self.leaf_net[name]
            if kind == "base":
                connections.append(f".{name}({wire('base', self.base, self.base_cones, item)})")
            else:
                connections.append(f".{name}({wire('new', self.new, self.new_cones, self.new.cells[item][1]['QN'])})")
        connections += [f".out_{index}(patched_{index})" for index in range(len(self.outputs))]
        body.append(f"  patch u_patch ({', '.join(connections)});")
        targets = [wire("new", self.new, self.new_cones, net) for net in new_nets]
        ports = sorted(leaves.values(), key=lambda name: int(name.split("_")[1])) + \
            [f"diff_{index}" for index in range(len(self.outputs))]
        lines = [f"module miter({', '.join(ports)});"]
        lines += [f"  input {name};" for name in sorted(leaves.values())]
        lines += [f"  output diff_{index};" for index in range(len(self.outputs))]
        lines += [f"  wire {name};" for name in sorted(wires)]
        lines += [f"  wire patched_{index};" for index in range(len(self.outputs))]
        lines += body
        lines += [f"  assign diff_{index} = patched_{index} ^ {target};" for index, target in enumerate(targets)]
        lines.append("endmodule")
        (work / "proof.v").write_text("\n".join(lines) + "\n")
        # the patch as the spares build it, ties included
        ports = sorted(self.input_value) + [f"out_{index}" for index in range(len(self.outputs))]
        text = [f"module patch({', '.join(ports)});"]
        text += [f"  input {name};" for name in sorted(self.input_value)]
        text += [f"  output out_{index};" for index in range(len(self.outputs))]
        nets = {self.resolve(net) for _, pins in self.gates for net in pins.values()}
        text += [f"  wire {net};" for net in sorted(nets) if net.startswith("_")]
        for index, (kind, pins) in enumerate(self.gates):
            master = SPARE_MASTERS[kind]
            masters.add(self.masters[master])
            connections = ", ".join(f".{pin}({self.resolve(net)})" for pin, net in sorted(pins.items()))
            text.append(f"  {master} gate_{index} ({connections});")
        for index in range(len(self.outputs)):
            net = self.resolve(f"out_{index}")
            if net != f"out_{index}":
                text.append(f"  assign out_{index} = {net};")
        text.append("endmodule")
        (work / "patch_final.v").write_text("\n".join(text) + "\n")
        script = [f"read_liberty -ignore_miss_func {path}" for path in sorted({master.source for master in masters})]
        script += [f"read_verilog {work / 'patch_final.v'}",
                   f"read_verilog {work / 'proof.v'}", "hierarchy -check -top miter", "flatten", "opt_clean"]
        script += [f"tee -o {work / f'proof_{index}.log'} sat -prove diff_{index} 0 -timeout 600"
                   for index in range(len(self.outputs))]
        (work / "proof.ys").write_text("\n".join(script) + "\n")
        run(["yosys", "-q", "-s", str(work / "proof.ys")], work / "proof.log")
        for index, key in enumerate(self.outputs):
            text = (work / f"proof_{index}.log").read_text()
            if "SAT proof finished - no model found: SUCCESS!" not in text:
                raise PatchError(f"the patch for {key} is not proved equal to the new netlist (proof_{index}.log)")
        self.proved = len(self.outputs)

    def write(self, path, args):
        def base_ref(net):
            cell, pin = self.base.driver[net]
            return f"port:{pin}" if cell == "port" else f"pin:{cell}/{pin}"

        def ref(net, spare):
            net = self.resolve(net)
            if net.startswith("1'b"):
                cluster = SPARE_NAME.match(spare).group(1) if spare else None
                if cluster is None:
                    raise PatchError("a constant reaches an endpoint directly")
                return f"tie:spare_{cluster}_{'hi' if net.endswith('1') else 'lo'}"
            if net in self.input_value:
                kind, item = self.leaf_net[net]
                if kind == "register":
                    return f"net:{self.net_prefix}_{short(item)}_qn"
                return base_ref(item)
            if net.startswith("out_"):
                return f"net:{self.net_prefix}_{short(self.outputs[int(net[4:])])}_d"
            return f"net:{self.net_prefix}_n{int(net.strip('_'))}"

        lines = [f"# generated by eco/metal/spare_patch.py from {shown(args.old)} (old) and {shown(args.new)} (new), "
                 f"on {shown(args.base)} and {shown(args.def_file)} (base)",
                 f"# endpoints {self.figures['endpoints']}, structurally different {self.figures['different']}, "
                 f"proved equal {self.figures['proved']}, changed {self.figures['changed']}, "
                 f"new registers {self.figures['new_registers']}",
                 f"# base nets with wires on held layers, which the patch does not read: {len(self.avoid)}",
                 f"# spare clusters whose tie nets have wires on held layers, which offer no spare: "
                 f"{' '.join(sorted(self.held_clusters)) or 'none'}",
                 f"# patch logic over {len(self.input_value)} nets on {len(self.gates)} spare gates, "
                 f"proved equal to the new netlist at {self.proved} register inputs",
                 "# pin:CELL/PIN is the net on a base cell's pin, net:NAME a net the patch makes, tie:NAME a spare tie net",
                 ""]
        lines.append(f"# nets of the base that the patch reads ({len(self.input_value)})")
        for name in sorted(self.input_value, key=lambda text: [int(part) if part.isdigit() else part for part in text.split("_")]):
            kind, item = self.leaf_net[name]
            if kind == "register":
                lines.append(f"# {name}: QN of the new register {item}")
            else:
                members = self.leaf_members(self.input_value[name])[1]
                lines.append(f"# {name}: {base_ref(item)}, nearest of {len(members)} equal nets")
        lines += ["", f"# spare gates ({len(self.gates)})"]
        used = []
        for index, (kind, pins) in enumerate(self.gates):
            spare = self.chosen[index]
            parts = [f"{pin}={ref(net, spare)}" for pin, net in sorted(pins.items())]
            lines.append(" ".join(["use", spare, SPARE_MASTERS[kind]] + parts))
            used.append(spare)
        lines += ["", f"# new registers on spare flip-flops ({len(self.register_spare)})"]
        for cell, hookup in sorted(self.register_hookup.items()):
            spare = hookup["spare"]
            position = self.outputs.index(f"{cell}/D")
            lines.append(f"# {cell}: the clock net of {hookup['nearest']}, the nearest register of its clock group, "
                         f"and the scan chain between {hookup['source']} and {hookup['next']}")
            lines.append(" ".join(["use", spare, SPARE_MASTERS["sdfh"], f"CLK=pin:{hookup['nearest']}/CLK",
                                   f"D={ref(f'out_{position}', spare)}", f"QN=net:{self.net_prefix}_{short(cell)}_qn",
                                   f"SE=pin:{hookup['nearest']}/SE", f"SI=pin:{hookup['next']}/SI"]))
            lines.append(f"connect {hookup['next']}/SI net:{self.net_prefix}_{short(cell)}_qn")
            used.append(spare)
        # each spare joins the unit whose registers it feeds
        reaches = defaultdict(set)
        for position, key in enumerate(self.outputs):
            stack = [self.resolve(f"out_{position}")]
            while stack:
                net = stack.pop()
                if net in self.driver_gate:
                    index = self.driver_gate[net]
                    if key not in reaches[index]:
                        reaches[index].add(key)
                        stack.extend(self.resolve(value) for pin, value in self.gates[index][1].items() if pin != "Y")
        owners = []
        for index in range(len(self.gates)):
            units = sorted({key.split(".")[0] for key in reaches[index]})
            owners.append((self.chosen[index], units[0] if units else "top"))
        owners += [(hookup["spare"], cell.split(".")[0]) for cell, hookup in sorted(self.register_hookup.items())]
        lines += ["", "# spares used, with the unit whose registers they feed"]
        lines += [f"owner {spare} {unit}" for spare, unit in owners]
        lines += ["", "# spare flip-flops that hold new registers, with the register's synthesized name"]
        lines += [f"holds {hookup['spare']} {cell}" for cell, hookup in sorted(self.register_hookup.items())]
        lines += ["", "# registers that the new netlist names by a new kind, kept as the base's cells (base name, new name)"]
        lines += [f"renamed {name} {match}" for name, match in sorted(self.renamed.items())]
        lines += ["", "# register inputs moved to the patch"]
        for position, key in enumerate(self.outputs):
            cell = key.rsplit("/", 1)[0]
            if cell in self.new_registers:
                continue
            lines.append(f"connect {key} {ref(f'out_{position}', None)}")
        Path(path).write_text("\n".join(lines) + "\n")
        self.used = used


def pair_renamed(old, new, masters):
    """Registers that synthesis names by their new kind (an added reset, say) take their old names in the new
    netlist, since the base keeps its cells. Pairs are made by the register name before the kind suffix."""
    gone = [name for name in old.cells if name not in new.cells and "$" in name and masters[old.cells[name][0]].sequential]
    added = defaultdict(list)
    for name in new.cells:
        if name not in old.cells and "$" in name and masters[new.cells[name][0]].sequential:
            added[name.split("$")[0]].append(name)
    renamed = {}
    for name in gone:
        matches = added.get(name.split("$")[0], [])
        if len(matches) != 1:
            continue
        match = matches[0]
        if new.cells[match][0] != old.cells[name][0]:
            raise PatchError(f"register {name} became {match} of another kind ({new.cells[match][0]})")
        new.cells[name] = new.cells.pop(match)
        for pin, net in new.cells[name][1].items():
            if new.driver.get(net) == (match, pin):
                new.driver[net] = (name, pin)
            if (match, pin) in new.loads.get(net, []):
                new.loads[net] = [(name, pin) if load == (match, pin) else load for load in new.loads[net]]
        renamed[name] = match
    return renamed


def main():
    parser = argparse.ArgumentParser(description="metal-only ECO patch wired from spare cells")
    parser.add_argument("--old", required=True, help="synthesized netlist of the released RTL")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--base", required=True, help="routed netlist of the release")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the release")
    parser.add_argument("--out", required=True, help="patch file to write")
    parser.add_argument("--work", help="folder for the proof and mapping files")
    parser.add_argument("--held-layers", help="layers whose wires the fix keeps: base nets with wires on them "
                        "are not read, since every net the fix touches is routed again (comma-separated)")
    parser.add_argument("--net-prefix", default="eco", help="first part of the names of the nets that the patch makes")
    parser.add_argument("--patterns", type=int, default=1 << 16, help="random patterns for the net matching")
    args = parser.parse_args()
    try:
        libraries = default_libraries()
        masters = read_liberty(libraries)
        old, new, base = Netlist(args.old, masters), Netlist(args.new, masters), Netlist(args.base, masters)
        renamed = pair_renamed(old, new, masters)
        places = read_placement(args.def_file)
        with tempfile.TemporaryDirectory() as scratch:
            work = Path(args.work or scratch)
            work.mkdir(parents=True, exist_ok=True)
            avoid = nets_on_layers(args.def_file, set(args.held_layers.split(","))) if args.held_layers else set()
            patch = SparePatch(old, new, base, masters, places, work, args.patterns, avoid)
            patch.changes()
            patch.simulate()
            patch.select()
            patch.build_logic()
            patch.assign()
            patch.clock_and_scan()
            patch.prove()
            patch.renamed = renamed
            patch.net_prefix = args.net_prefix
            patch.write(args.out, args)
    except (PatchError, OSError) as error:
        print(f"spare_patch: {error}", file=sys.stderr)
        return 1
    print(f"spare_patch: {patch.figures['changed']} endpoints changed and {patch.figures['new_registers']} new "
          f"registers; {len(patch.input_value)} nets read, {len(patch.gates)} spare gates")
    return 0


if __name__ == "__main__":
    sys.exit(main())
