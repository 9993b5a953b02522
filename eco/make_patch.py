#!/usr/bin/env python3

import argparse
import gzip
import hashlib
import os
import re
import subprocess
import sys
import tempfile
from collections import defaultdict
from pathlib import Path


class PatchError(Exception):
    pass


def default_libraries():
    platform = Path(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    libs = []
    for vt in ("LVT", "RVT", "SLVT"):
        for kind in ("SEQ", "INVBUF", "AO", "OA", "SIMPLE"):
            libs += sorted(platform.glob(f"lib/NLDM/asap7sc7p5t_{kind}_{vt}_SS_nldm_*.lib*"))
    libs += sorted(platform.glob("lib/NLDM/fakeram_256x*.lib"))
    return [str(path) for path in libs]


# liberty

class Master:
    def __init__(self, name, source):
        self.name = name
        self.source = source
        self.directions = {}
        self.functions = {}
        self.clocks = set()
        self.sequential = False

    @property
    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]

    def is_boundary(self):
        return self.sequential or any(pin not in self.functions for pin in self.outputs)


def read_liberty(paths):
    masters = {}
    group = re.compile(r"^\s*(cell|pin|bus|ff|latch|statetable|memory)\s*\(\s*\"?([^\")]*)\"?")
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            depth = 0
            master = None
            cell_depth = pin_depth = None
            pin = None
            for line in handle:
                match = group.match(line)
                if match:
                    kind, name = match.groups()
                    if kind == "cell":
                        master = masters.setdefault(name.strip(), Master(name.strip(), str(path)))
                        cell_depth = depth
                    elif kind in ("pin", "bus") and master and pin is None:
                        pin, pin_depth = name.strip(), depth
                    elif kind in ("ff", "latch", "statetable", "memory") and master:
                        master.sequential = True
                elif master and "clock_gating_integrated_cell" in line:
                    master.sequential = True
                elif pin is not None:
                    setting = re.match(r'^\s*(direction|function|clock)\s*:\s*"?([^";]*)"?\s*;', line)
                    if setting:
                        key, value = setting.group(1), setting.group(2).strip()
                        if key == "direction":
                            master.directions[pin] = value
                        elif key == "function":
                            master.functions[pin] = value
                        elif value == "true":
                            master.clocks.add(pin)
                depth += line.count("{") - line.count("}")
                if pin is not None and depth <= pin_depth:
                    pin = None
                if master is not None and depth <= cell_depth:
                    master = None
    if not masters:
        raise PatchError("no Liberty cells read")
    return masters


# verilog

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:=#]")


def tokens_of(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    position = 0
    for match in TOKEN.finditer(text):
        gap = text[position:match.start()]
        if gap.strip():
            raise PatchError(f"unexpected text {gap.strip()[:40]!r}")
        position = match.end()
        token = match.group()
        yield token[1:] if token.startswith("\\") else token


def constant_bits(token):
    width, value = token.split("'")
    base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
    digits = value[1:].replace("_", "")
    if re.search(r"[xXzZ]", digits):
        raise PatchError(f"constant {token} has x or z bits")
    number = int(digits, base)
    return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(width)))]


class Netlist:
    def __init__(self, path, masters):
        self.path = path
        self.inputs = []
        self.outputs = []
        self.cells = {}
        self.ranges = {}
        self.alias = {}
        self.parse(Path(path).read_text(), masters)
        self.connect(masters)

    def parse(self, text, masters):
        stream = list(tokens_of(text))
        modules = [index for index, token in enumerate(stream) if token == "module"]
        if len(modules) != 1:
            raise PatchError(f"{self.path}: expected one flat module, found {len(modules)}")
        index = stream.index(";", modules[0]) + 1
        while index < len(stream):
            if stream[index] == "endmodule":
                return
            try:
                end = stream.index(";", index)
            except ValueError:
                raise PatchError(f"{self.path}: statement without ';' at the end") from None
            statement = stream[index:end]
            index = end + 1
            head = statement[0]
            if head in ("input", "output", "wire"):
                self.declare(head, statement[1:])
            elif head == "assign":
                equals = statement.index("=")
                left, right = self.bits(statement[1:equals]), self.bits(statement[equals + 1:])
                if len(left) != len(right):
                    raise PatchError(f"{self.path}: assign of unequal widths")
                for target, source in zip(left, right):
                    self.alias[target] = source
            else:
                self.instance(statement, masters)
        raise PatchError(f"{self.path}: no endmodule")

    def declare(self, kind, body):
        width = None
        if body and body[0] == "[":
            msb, lsb = int(body[1]), int(body[3])
            width = (msb, lsb)
            body = body[5:]
        for name in [token for token in body if token != ","]:
            if width:
                self.ranges[name] = width
                step = -1 if width[0] >= width[1] else 1
                bits = [f"{name}[{bit}]" for bit in range(width[0], width[1] + step, step)]
            else:
                bits = [name]
            if kind == "input":
                self.inputs += bits
            elif kind == "output":
                self.outputs += bits

    def bits(self, expression):
        """The nets of a connection, most significant first."""
        if not expression:
            return []
        if expression[0] == "{":
            items, depth, current = [], 0, []
            for token in expression[1:-1]:
                if token == "," and depth == 0:
                    items.append(current)
                    current = []
                    continue
                depth += (token in "{[") - (token in "}]")
                current.append(token)
            items.append(current)
            return [bit for item in items for bit in self.bits(item)]
        if "'" in expression[0]:
            return constant_bits(expression[0])
        name = expression[0]
        if len(expression) == 4 and expression[1] == "[":
            return [f"{name}[{expression[2]}]"]
        if len(expression) != 1:
            raise PatchError(f"{self.path}: cannot read connection {' '.join(expression)}")
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
        return [name]

    def instance(self, statement, masters):
        master, name = statement[0], statement[1]
        if master not in masters:
            raise PatchError(f"{self.path}: cell {name} is of {master}, which no Liberty file holds")
        if name in self.cells:
            raise PatchError(f"{self.path}: two cells named {name}")
        if statement[2] != "(" or statement[-1] != ")":
            raise PatchError(f"{self.path}: cell {name} is not connected by pin names")
        pins = {}
        index = 3
        while index < len(statement) - 1:
            if statement[index] == ",":
                index += 1
                continue
            if statement[index] != "." or statement[index + 2] != "(":
                raise PatchError(f"{self.path}: cell {name} is not connected by pin names")
            pin = statement[index + 1]
            depth, close = 0, index + 2
            while True:
                depth += (statement[close] == "(") - (statement[close] == ")")
                if depth == 0:
                    break
                close += 1
            nets = self.bits(statement[index + 3:close])
            if len(nets) == 1 and pin in masters[master].directions:
                pins[pin] = nets[0]
            else:
                for bit, net in enumerate(reversed(nets)):
                    pins[f"{pin}[{bit}]"] = net
            index = close + 1
        self.cells[name] = (master, pins)

    def resolve(self, net):
        seen = set()
        while net in self.alias:
            if net in seen:
                raise PatchError(f"{self.path}: assigns form a loop at {net}")
            seen.add(net)
            net = self.alias[net]
        return net

    def connect(self, masters):
        """Drivers and loads of every net after assigns are resolved."""
        self.driver = {}
        self.loads = defaultdict(list)
        for net in self.inputs:
            self.driver[net] = ("port", net)
        for name, (master, pins) in self.cells.items():
            library = masters[master]
            for pin, net in list(pins.items()):
                net = pins[pin] = self.resolve(net)
                direction = library.directions.get(pin.split("[")[0])
                if direction is None:
                    raise PatchError(f"{self.path}: {master} has no pin {pin} (cell {name})")
                if direction == "output":
                    if net in self.driver:
                        raise PatchError(f"{self.path}: net {net} has several drivers")
                    if not net.startswith("1'b"):
                        self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.port_net = {port: self.resolve(port) for port in self.outputs}
        for port, net in self.port_net.items():
            self.loads[net].append(("port", port))


# cone hashing

class Cones:
    """A structural hash of each net in terms of register outputs, ports and constants."""

    def __init__(self, netlist, masters):
        self.netlist = netlist
        self.masters = masters
        self.memo = {}
        self.inverse = {}

    def leaf(self, net):
        if net.startswith("1'b"):
            return ("const", net[-1])
        driver = self.netlist.driver.get(net)
        if driver is None:
            raise PatchError(f"{self.netlist.path}: net {net} has no driver")
        cell, pin = driver
        if cell == "port":
            return ("port", pin)
        master = self.masters[self.netlist.cells[cell][0]]
        if master.is_boundary():
            return ("reg", cell, pin)
        return None

    def gate(self, net):
        cell, pin = self.netlist.driver[net]
        master, pins = self.netlist.cells[cell]
        library = self.masters[master]
        inputs = sorted((name, value) for name, value in pins.items() if name not in library.outputs)
        return library.functions[pin], inputs

    def hash(self, net):
        stack = [(net, False)]
        open_nets = set()
        while stack:
            top, expanded = stack.pop()
            if top in self.memo:
                continue
            if expanded:
                open_nets.discard(top)
                function, inputs = self.gate(top)
                # buffers and inverter pairs are transparent, as repair adds and removes them
                single = inputs[0][0] if len(inputs) == 1 else None
                if single and function == single:
                    self.memo[top] = self.memo[inputs[0][1]]
                elif single and function in (f"!{single}", f"(!{single})"):
                    source = self.memo[inputs[0][1]]
                    self.memo[top] = self.inverse.get(source) or digest(("not", source))
                    self.inverse.setdefault(self.memo[top], source)
                    self.inverse.setdefault(source, self.memo[top])
                else:
                    self.memo[top] = digest(("gate", function, tuple((pin, self.memo[value]) for pin, value in inputs)))
                continue
            leaf = self.leaf(top)
            if leaf is not None:
                self.memo[top] = digest(leaf)
                continue
            if top in open_nets:
                raise PatchError(f"{self.netlist.path}: combinational loop through net {top}")
            open_nets.add(top)
            stack.append((top, True))
            stack.extend((value, False) for _, value in self.gate(top)[1] if value not in self.memo)
        return self.memo[net]


def digest(item):
    return hashlib.blake2b(repr(item).encode(), digest_size=12).hexdigest()


def endpoints(netlist, masters):
    points = {}
    for name, (master, pins) in netlist.cells.items():
        library = masters[master]
        if library.is_boundary():
            for pin, net in pins.items():
                if pin.split("[")[0] not in library.outputs:
                    points[f"{name}/{pin}"] = net
    for port, net in netlist.port_net.items():
        points[f"port:{port}"] = net
    return points


# proof with Yosys and ABC

def cone_cells(netlist, cones, nets):
    """Combinational cells in the cones of nets, down to the leaves."""
    cells, stack, seen = set(), list(nets), set()
    while stack:
        net = stack.pop()
        if net in seen or cones.leaf(net) is not None:
            continue
        seen.add(net)
        cell = netlist.driver[net][0]
        cells.add(cell)
        master, pins = netlist.cells[cell]
        outputs = cones.masters[master].outputs
        stack.extend(value for pin, value in pins.items() if pin not in outputs)
    return cells


def write_miter(path, sides, count):
    """One module with the old and new cones side by side and an output diff_N for each point."""
    leaves = {}
    wires, body, masters = set(), [], set()
    for side, netlist, cones, nets in sides:
        def wire(net):
            leaf = cones.leaf(net)
            if leaf is None:
                wires.add(f"\\{side}.{net} ")
                return f"\\{side}.{net} "
            if leaf[0] == "const":
                return f"1'b{leaf[1]}"
            return leaves.setdefault(leaf, f"leaf_{len(leaves)}")

        for cell in sorted(cone_cells(netlist, cones, nets)):
            master, pins = netlist.cells[cell]
            masters.add(cones.masters[master])
            connections = ", ".join(f".{pin}({wire(net)})" for pin, net in sorted(pins.items()))
            body.append(f"  {master} \\{side}.{cell}  ({connections});")
        for index, net in enumerate(nets):
            body.append(f"  assign {side}_{index} = {wire(net)};")
    ports = list(leaves.values()) + [f"diff_{index}" for index in range(count)]
    lines = [f"module miter({', '.join(ports)});"]
    lines += [f"  input {name};" for name in leaves.values()]
    lines += [f"  output diff_{index};" for index in range(count)]
    lines += [f"  wire {name};" for name in sorted(wires)]
    lines += [f"  wire {side}_{index};" for side, *_ in sides for index in range(count)]
    lines += body
    lines += [f"  assign diff_{index} = old_{index} ^ new_{index};" for index in range(count)]
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")
    return masters


def aiger_outputs(path):
    """Output literals of an AIGER file (ASCII or binary)."""
    with open(path, "rb") as handle:
        header = handle.readline().split()
        if len(header) < 6 or header[0] not in (b"aig", b"aag"):
            raise PatchError(f"{path} is no AIGER file")
        inputs, latches, outputs = int(header[2]), int(header[3]), int(header[4])
        if header[0] == b"aag":
            for _ in range(inputs):
                handle.readline()
        for _ in range(latches):
            handle.readline()
        return [int(handle.readline().split()[0]) for _ in range(outputs)]


def run(command, log):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise PatchError(f"{command[0]} failed (exit {result.returncode}), see {log}")


def prove_equal(old, old_cones, new, new_cones, candidates, work):
    """The candidate endpoints whose old and new cones compute the same function."""
    if not candidates:
        return set()
    work = Path(work)
    keys = sorted(candidates)
    masters = write_miter(work / "miter.v", [("old", old, old_cones, [candidates[key][0] for key in keys]),
                                   ("new", new, new_cones, [candidates[key][1] for key in keys])], len(keys))
    libraries = sorted({master.source for master in masters})
    script = [f"read_liberty -ignore_miss_func {path}" for path in libraries]
    script += [f"read_verilog {work / 'miter.v'}", "hierarchy -check -top miter", "flatten", "opt_clean",
               "aigmap", f"write_aiger -map {work / 'miter.map'} {work / 'miter.aig'}"]
    (work / "miter.ys").write_text("\n".join(script) + "\n")
    run(["yosys", "-q", "-s", str(work / "miter.ys")], work / "miter.log")

    order = {}
    for line in (work / "miter.map").read_text().splitlines():
        kind, index, _, name = line.split()
        if kind == "output":
            order[int(index)] = int(name.split("_")[1])

    # SAT sweeping merges equal nodes, so an output that becomes constant 0 is proved
    abc = f"&r {work / 'miter.aig'}; &fraig -x; &w {work / 'swept.aig'}"
    run(["yosys-abc", "-c", abc], work / "sweep.log")
    swept = aiger_outputs(work / "swept.aig")
    if len(swept) != len(keys) or sorted(order) != list(range(len(keys))):
        raise PatchError(f"the swept miter has {len(swept)} outputs for {len(keys)} points")
    return {keys[order[index]] for index, literal in enumerate(swept) if literal == 0}


def check_changes(old, old_cones, new, new_cones, work):
    """Endpoints whose function changed, and the counts behind them."""
    old_points, new_points = endpoints(old, old_cones.masters), endpoints(new, new_cones.masters)
    missing = sorted(set(old_points) ^ set(new_points))
    if missing:
        raise PatchError(f"registers, macros or outputs differ between the netlists: {', '.join(missing[:8])}")
    different = {key: (old_points[key], new_points[key]) for key in old_points
                 if old_cones.hash(old_points[key]) != new_cones.hash(new_points[key])}
    equal = prove_equal(old, old_cones, new, new_cones, different, work)
    changed = sorted(set(different) - equal)
    figures = {"endpoints": len(old_points), "different": len(different), "proved": len(equal), "changed": len(changed)}
    return {key: different[key] for key in changed}, figures


def confirm_changes(old, old_cones, new, new_cones, changed, work):
    """A counterexample for every point the sweep left open; an undecided point stops the patch."""
    if not changed:
        return
    work = Path(work)
    keys = sorted(changed)
    masters = write_miter(work / "open.v", [("old", old, old_cones, [changed[key][0] for key in keys]),
                                           ("new", new, new_cones, [changed[key][1] for key in keys])], len(keys))
    script = [f"read_liberty -ignore_miss_func {path}" for path in sorted({master.source for master in masters})]
    script += [f"read_verilog {work / 'open.v'}", "hierarchy -check -top miter", "flatten", "opt_clean"]
    script += [f"tee -o {work / f'open_{index}.log'} sat -prove diff_{index} 0 -timeout 600" for index in range(len(keys))]
    (work / "open.ys").write_text("\n".join(script) + "\n")
    run(["yosys", "-q", "-s", str(work / "open.ys")], work / "open.log")
    for index, key in enumerate(keys):
        text = (work / f"open_{index}.log").read_text()
        if "SAT proof finished - model found: FAIL!" in text:
            continue
        if "SAT proof finished - no model found: SUCCESS!" in text:
            raise PatchError(f"{key} is equal by SAT, though the sweep left it open")
        raise PatchError(f"{key} is undecided (see {work / f'open_{index}.log'})")


def shown(path):
    """A path as the patch header gives it: from the working folder where it lies below it."""
    relative = os.path.relpath(os.path.abspath(path))
    return path if relative.startswith("..") else relative


def eco_name(name):
    prefix, _, last = name.rpartition(".")
    last = f"eco_{last.lstrip('_')}"
    return f"{prefix}.{last}" if prefix else last


class Patch:
    def __init__(self, old, old_cones, new, new_cones, base_cones=None):
        self.old, self.old_cones = old, old_cones
        self.new, self.new_cones = new, new_cones
        self.base_cones = base_cones
        self.masters = old_cones.masters
        self.added = {}
        self.net_names = {}
        self.connections = []
        self.removed = []
        self.reused = set()
        self.taken = set(old.cells) | set(old.driver)
        self.old_by_hash = {}
        for net in sorted(old.driver):
            cell = old.driver[net][0]
            if cell != "port" and self.is_tie(old, cell):
                continue
            key = old_cones.hash(net)
            if base_cones and not self.in_base(net, key):
                continue
            if key not in self.old_by_hash or self.is_buffer(old, self.old_by_hash[key]) and not self.is_buffer(old, net):
                self.old_by_hash[key] = net

    def in_base(self, net, key):
        """Layout repair may rebuild logic under the old names, so a net is reused only where the base agrees."""
        base = self.base_cones.netlist
        cell, pin = self.old.driver[net]
        if cell == "port":
            return net in base.driver
        pins = base.cells.get(cell, (None, {}))[1]
        return pin in pins and self.base_cones.hash(pins[pin]) == key

    def is_tie(self, netlist, cell):
        library = self.masters[netlist.cells[cell][0]]
        return not library.is_boundary() and len(library.directions) == len(library.outputs)

    def is_buffer(self, netlist, net):
        cell, pin = netlist.driver[net]
        if cell == "port":
            return False
        library = self.masters[netlist.cells[cell][0]]
        return library.functions.get(pin) in library.directions

    def old_ref(self, net):
        self.reused.add(net)
        cell, pin = self.old.driver[net]
        return f"port:{pin}" if cell == "port" else f"pin:{cell}/{pin}"

    def ref(self, net):
        """The patch's name for the value of a new net: an old net where one hashes alike, else new cells."""
        if net.startswith("1'b"):
            raise PatchError(f"{self.new.path}: a changed cone reads the constant {net} without a tie cell")
        old_net = self.old_by_hash.get(self.new_cones.hash(net))
        if old_net is not None:
            return self.old_ref(old_net)
        if self.new_cones.leaf(net) is not None:
            raise PatchError(f"{net} in {self.new.path} has no counterpart in {self.old.path}")
        stack = [self.new.driver[net][0]]
        while stack:
            cell = stack[-1]
            if cell in self.added:
                stack.pop()
                continue
            master, pins = self.new.cells[cell]
            outputs = self.masters[master].outputs
            pending = [value for pin, value in pins.items() if pin not in outputs and not self.known(value)]
            for value in pending:
                if self.new_cones.leaf(value) is not None:
                    raise PatchError(f"{value} in {self.new.path} has no counterpart in {self.old.path}")
            if pending:
                stack.extend(self.new.driver[value][0] for value in pending)
                continue
            stack.pop()
            connections = {}
            for pin, value in sorted(pins.items()):
                if pin in outputs:
                    self.net_names[value] = self.net_names.get(value) or self.fresh(eco_name(value))
                    connections[pin] = f"net:{self.net_names[value]}"
                else:
                    connections[pin] = self.known(value)
            self.added[cell] = (self.fresh(eco_name(cell)), master, connections)
        return f"net:{self.net_names[net]}"

    def known(self, net):
        if net in self.net_names:
            return f"net:{self.net_names[net]}"
        if net.startswith("1'b"):
            raise PatchError(f"{self.new.path}: a changed cone reads the constant {net} without a tie cell")
        old_net = self.old_by_hash.get(self.new_cones.hash(net))
        if old_net is not None:
            return self.old_ref(old_net)
        return None

    def fresh(self, name):
        candidate, count = name, 1
        while candidate in self.taken:
            candidate, count = f"{name}_{count}", count + 1
        self.taken.add(candidate)
        return candidate

    def build(self, changed):
        for key in sorted(changed):
            if not key.startswith("port:"):
                cell, pin = key.rsplit("/", 1)
                if pin in self.masters[self.old.cells[cell][0]].clocks:
                    raise PatchError(f"the clock of {cell} changed, and the patch keeps the clock tree")
            self.connections.append((key, self.ref(changed[key][1])))
        self.sweep(changed)

    def sweep(self, changed):
        """Old gates left without loads once the changed endpoints move."""
        moved = {tuple(key.rsplit("/", 1)) if not key.startswith("port:") else ("port", key[5:]) for key in changed}
        removed = set()
        work = [old_net for old_net, _ in changed.values()]
        while work:
            net = work.pop()
            driver = self.old.driver.get(net)
            if driver is None or driver[0] == "port" or driver[0] in removed:
                continue
            cell = driver[0]
            master, pins = self.old.cells[cell]
            library = self.masters[master]
            if library.is_boundary() or self.is_tie(self.old, cell):
                continue
            outputs = [pins[pin] for pin in library.outputs if pin in pins]
            if any(value in self.reused or any(load not in moved and load[0] not in removed
                                                for load in self.old.loads.get(value, []))
                   for value in outputs):
                continue
            removed.add(cell)
            work.extend(value for pin, value in pins.items() if pin not in library.outputs)
        self.removed = sorted(removed)

    def write(self, path, old_path, new_path, figures):
        lines = [f"# generated by eco/make_patch.py from {shown(old_path)} (old) and {shown(new_path)} (new)"
                 + (f", checked against {shown(self.base_cones.netlist.path)} (base)" if self.base_cones else ""),
                 f"# endpoints {figures['endpoints']}, structurally different {figures['different']}, "
                 f"proved equal {figures['proved']}, changed {figures['changed']}",
                 "# net:NAME is a net this patch makes, pin:CELL/PIN the net an existing output drives, "
                 "port:NAME an input port", ""]
        lines.append(f"# cells to add ({len(self.added)})")
        for name, master, connections in sorted(self.added.values()):
            lines.append(" ".join(["add", name, master] + [f"{pin}={ref}" for pin, ref in connections.items()]))
        lines += ["", f"# endpoints to move ({len(self.connections)})"]
        lines += [f"connect {target} {ref}" for target, ref in self.connections]
        lines += ["", f"# cells to remove ({len(self.removed)})"]
        lines += [f"remove {cell}" for cell in self.removed]
        Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="functional ECO patch from two synthesized netlists")
    parser.add_argument("--old", required=True, help="netlist the layout was built from")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--out", required=True, help="patch file to write")
    parser.add_argument("--base", help="netlist of the layout the patch goes into; old nets are reused only "
                        "where it computes the same cone")
    parser.add_argument("--lib", action="append", help="Liberty file (default: the kit's slow corner)")
    parser.add_argument("--work", help="folder for the proof files (default: a temporary one)")
    args = parser.parse_args()
    try:
        masters = read_liberty(args.lib or default_libraries())
        old, new = Netlist(args.old, masters), Netlist(args.new, masters)
        old_cones, new_cones = Cones(old, masters), Cones(new, masters)
        with tempfile.TemporaryDirectory() as scratch:
            work = Path(args.work or scratch)
            work.mkdir(parents=True, exist_ok=True)
            changed, figures = check_changes(old, old_cones, new, new_cones, work)
            confirm_changes(old, old_cones, new, new_cones, changed, work)
        base_cones = Cones(Netlist(args.base, masters), masters) if args.base else None
        patch = Patch(old, old_cones, new, new_cones, base_cones)
        patch.build(changed)
        patch.write(args.out, args.old, args.new, figures)
    except (PatchError, OSError) as error:
        print(f"make_patch: {error}", file=sys.stderr)
        return 1
    print(f"make_patch: {figures['changed']} of {figures['endpoints']} endpoints changed "
          f"({figures['different']} differ in structure, {figures['proved']} of them proved equal); "
          f"{len(patch.added)} cells added, {len(patch.removed)} removed, {len(patch.connections)} endpoints moved")
    return 0


if __name__ == "__main__":
    sys.exit(main())
