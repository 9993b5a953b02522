#!/usr/bin/env python3
import argparse
import fnmatch
import gzip
import re
import sys
from pathlib import Path


class Fault(Exception):
    pass


# cell pins from Liberty
def read_cells(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", text, re.M):
            name = match.group(1)
            following = re.search(r"^\s*cell\s*\(", text[match.end():], re.M)
            body = text[match.end():match.end() + following.start()] if following else text[match.end():]
            pins = {}
            for pin in re.finditer(r"\b(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{([^{}]*)", body):
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin.group(3))
                if direction:
                    pins[pin.group(2)] = direction.group(1)
            sequential = bool(re.search(r"\b(ff|latch|ff_bank|memory)\s*\(|clock\s*:\s*true", body))
            cells[name] = {"pins": pins, "sequential": sequential}
    if not cells:
        raise Fault("no cell read from the Liberty files")
    return cells


# flat netlist
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(rf"^\s*({IDENTIFIER})\s+({IDENTIFIER})\s*\((.*?)\)\s*;", re.S | re.M)
CONNECTION = re.compile(rf"\.({IDENTIFIER})\s*\(\s*([^()]*?)\s*\)", re.S)
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text.split()[0]
    return text


def read_netlist(path, cells):
    text = Path(path).read_text()
    if text.count("endmodule") != 1:
        raise Fault(f"{path}: expected one flat module, found {text.count('endmodule')}")
    if re.search(r"^\s*assign\b", text, re.M):
        raise Fault(f"{path}: assign statements are not read")
    body = text[text.index(";") + 1:text.rindex("endmodule")]
    ports = set()
    for match in re.finditer(r"^\s*input\s+(\[[^\]]*\]\s*)?([^;]+);", body, re.M):
        for name in match.group(2).split(","):
            ports.add(name.strip())
    instances = {}
    drivers = {}
    for match in INSTANCE.finditer(body):
        kind, name, connections = match.group(1), net_name(match.group(2)), match.group(3)
        if kind in KEYWORDS:
            continue
        if kind not in cells:
            raise Fault(f"{path}: cell {kind} of {name} is in no Liberty file")
        pins = {}
        for connection in CONNECTION.finditer(connections):
            pin, net = connection.group(1), connection.group(2)
            if not net or net.startswith("{"):
                continue
            pins[pin] = net_name(net)
        instances[name] = (kind, pins)
        for pin, net in pins.items():
            if cells[kind]["pins"].get(pin) == "output":
                drivers[net] = (name, pin)
    if not instances:
        raise Fault(f"{path}: no cell instance read")
    return ports, instances, drivers


def inputs_of(instance, instances, cells):
    kind, pins = instances[instance]
    return [(pin, net) for pin, net in pins.items() if cells[kind]["pins"].get(pin) == "input"]


def reaches(net, port, instances, drivers, cells):
    # whether the port is in the combinational fan-in of net
    stack = [net]
    seen = set()
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        if current == port:
            return True
        driver = drivers.get(current)
        if driver is None:
            continue
        instance = driver[0]
        if cells[instances[instance][0]]["sequential"]:
            continue
        stack.extend(input_net for _, input_net in inputs_of(instance, instances, cells))
    return False


def last_gate(net, instances, drivers, cells):
    # the gate that drives net, looking through buffers and inverters
    while True:
        driver = drivers.get(net)
        if driver is None:
            return None
        instance = driver[0]
        kind = instances[instance][0]
        if cells[kind]["sequential"]:
            return None
        inputs = inputs_of(instance, instances, cells)
        if len(inputs) != 1:
            return instance
        net = inputs[0][1]


def main():
    parser = argparse.ArgumentParser(description="Count the input pins of the last gate in front of a register "
                                     "through which a port reaches it.")
    parser.add_argument("netlist")
    parser.add_argument("--port", required=True)
    parser.add_argument("--register", action="append", required=True,
                        help="instance name pattern (fnmatch), for example 'u_ring_node.hold_valid*'")
    parser.add_argument("--data-pin", default="D")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--max-pins", type=int, default=1)
    args = parser.parse_args()

    try:
        cells = read_cells(args.lib)
        ports, instances, drivers = read_netlist(args.netlist, cells)
        if args.port not in ports:
            raise Fault(f"{args.port} is no input of {args.netlist}")
        failures = 0
        for pattern in args.register:
            names = sorted(name for name, (kind, _) in instances.items()
                           if cells[kind]["sequential"] and fnmatch.fnmatchcase(name.lstrip("\\"), pattern))
            if not names:
                raise Fault(f"no register matches {pattern}")
            reached = 0
            for name in names:
                kind, pins = instances[name]
                data = pins.get(args.data_pin)
                if data is None:
                    raise Fault(f"{name} ({kind}) has no {args.data_pin} connection")
                gate = last_gate(data, instances, drivers, cells)
                if gate is None:
                    print(f"{name}: {args.data_pin} is driven by no gate")
                    continue
                through = [pin for pin, net in inputs_of(gate, instances, cells)
                           if reaches(net, args.port, instances, drivers, cells)]
                if not through:
                    continue
                reached += 1
                verdict = "ok" if len(through) <= args.max_pins else "FAIL"
                failures += verdict == "FAIL"
                print(f"{verdict} {name.lstrip(chr(92))}: {args.port} reaches {gate.lstrip(chr(92))} ({instances[gate][0]}) "
                      f"on {len(through)} pin(s) {' '.join(through)}")
            if not reached:
                raise Fault(f"{args.port} reaches no register that matches {pattern}")
    except (Fault, OSError) as fault:
        print(f"port_reconvergence: FAIL cannot judge: {fault}")
        return 1
    if failures:
        print(f"port_reconvergence: FAIL ({failures} register(s) with {args.port} on more than {args.max_pins} pin(s))")
        return 1
    print("port_reconvergence: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
