#!/usr/bin/env python3
import argparse
import os
import random
import re
import signal
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TEMPLATE = Path(__file__).resolve().parent / "scan_shift_tb.sv.in"
TB_TOP = "scan_shift_tb"
KIT_MODELS = ("asap7sc7p5t_*_RVT_*.v", "empty.v")
THROUGH = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTING = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF[HL]x")
RISING_SCAN_FLOP = re.compile(r"^SDFHx")
OTHER_VT = re.compile(r"^(\w+_ASAP7_75t_)(L|SL)$")
TOKEN = re.compile(r"//[^\n]*|/\*.*?\*/|\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S", re.S)
KEYWORDS = {"wire", "reg", "logic", "signed", "supply0", "supply1", "tri"}


class CannotJudge(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.order = []
        self.instances = {}
        self.assigns = []


def parse_refs(tokens):
    refs = []
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token in "{},":
            position += 1
        elif token == "[" or token == "]":
            raise CannotJudge(f"unexpected '{token}' in {' '.join(tokens)}")
        elif re.match(r"\d", token):
            refs.append(None)
            position += 1
        elif tokens[position + 1:position + 2] == ["["]:
            close = tokens.index("]", position)
            index = "".join(tokens[position + 2:close])
            if ":" in index:
                high, low = (int(part) for part in index.split(":"))
                step = 1 if high >= low else -1
                refs.extend(f"{token}[{bit}]" for bit in range(high, low - step, -step))
            else:
                refs.append(f"{token}[{index}]")
            position = close + 1
        else:
            refs.append(token)
            position += 1
    return refs


def read_netlist(path):
    try:
        text = Path(path).read_text(errors="replace")
    except OSError as error:
        raise CannotJudge(f"cannot read {path}: {error}")
    tokens = [t for t in TOKEN.findall(text) if not t.startswith(("//", "/*"))]
    modules = {}
    module = None
    statement = []
    for token in tokens:
        if token == "endmodule" and not statement:
            module = None
            continue
        if token != ";":
            statement.append(token)
            continue
        if not statement:
            continue
        head = statement[0]
        if head == "module":
            module = Module(statement[1])
            modules[module.name] = module
        elif module is None:
            raise CannotJudge(f"{path}: statement outside a module: {' '.join(statement[:6])}")
        elif head in ("input", "output", "inout"):
            words = [w for w in statement[1:] if w not in KEYWORDS]
            width = None
            if words and words[0] == "[":
                close = words.index("]")
                high, low = int(words[1]), int(words[3])
                width = (high, low)
                words = words[close + 1:]
            for name in words:
                if name != ",":
                    module.ports[name] = (head, width)
                    module.order.append(name)
        elif head in KEYWORDS or head in ("parameter", "localparam", "timescale"):
            pass
        elif head == "assign":
            equal = statement.index("=")
            left, right = parse_refs(statement[1:equal]), parse_refs(statement[equal + 1:])
            if len(left) != len(right):
                raise CannotJudge(f"{path}: assign of unequal widths: {' '.join(statement)}")
            module.assigns.extend(zip(left, right))
        else:
            master, rest = head, statement[1:]
            if rest and rest[0] == "#":
                depth = 0
                for position, token in enumerate(rest[1:], 1):
                    depth += (token == "(") - (token == ")")
                    if depth == 0:
                        break
                rest = rest[position + 1:]
            if len(rest) < 3 or rest[1] != "(" or rest[-1] != ")":
                raise CannotJudge(f"{path}: cannot read '{' '.join(statement[:8])}'")
            name = rest[0]
            pins = {}
            body = rest[2:-1]
            position = 0
            while position < len(body):
                if body[position] == ",":
                    position += 1
                    continue
                if body[position] != "." or body[position + 2] != "(":
                    raise CannotJudge(f"{path}: {name} is connected by position")
                pin = body[position + 1]
                depth = 0
                for end in range(position + 2, len(body)):
                    depth += (body[end] == "(") - (body[end] == ")")
                    if depth == 0:
                        break
                pins[pin] = parse_refs(body[position + 3:end])
                position = end + 1
            module.instances[name] = (master, pins)
        statement = []
    if not modules:
        raise CannotJudge(f"{path}: no module")
    return modules


def read_models(files):
    models = {}
    for path in files:
        text = Path(path).read_text(errors="replace")
        for match in re.finditer(r"^\s*module\s+(\w+)\s*(\([^)]*\))?\s*;(.*?)^\s*endmodule", text, re.M | re.S):
            name, header, body = match.groups()
            directions = {}
            for declaration in re.finditer(r"^\s*(input|output|inout)\b([^;]*);", body, re.M):
                names = re.sub(r"\[[^\]]*\]|\b(wire|reg|logic)\b", "", declaration.group(2))
                for port in names.split(","):
                    directions[port.strip()] = declaration.group(1)
            ports = [p.strip() for p in (header or "()")[1:-1].split(",") if p.strip()]
            models.setdefault(name, (Path(path), ports, directions))
        for match in re.finditer(r"^\s*module\s+(\w+)", text, re.M):
            models.setdefault(match.group(1), (Path(path), None, {}))
    return models


class Chains:
    def __init__(self, top, models):
        self.top = top
        self.masters = {name: master for name, (master, _) in top.instances.items()}
        self.pins = {name: pins for name, (_, pins) in top.instances.items()}
        self.loads = defaultdict(list)
        for name, (master, pins) in top.instances.items():
            match = OTHER_VT.match(master)
            model = models.get(master) or models.get(f"{match.group(1)}R" if match else None)
            directions = model[2] if model else {}
            for pin, refs in pins.items():
                if directions.get(pin) == "output":
                    continue
                for ref in refs:
                    if ref is not None:
                        self.loads[ref].append((name, pin))
        for left, right in top.assigns:
            if right is not None:
                self.loads[right].append(("=", left))
        self.outputs = {name for name, (direction, _) in top.ports.items() if direction == "output"}

    def is_output(self, ref):
        return ref.split("[")[0] in self.outputs

    def output_net(self, instance, pin):
        refs = self.pins[instance].get(pin, [])
        return refs[0] if len(refs) == 1 else None

    def downstream(self, net, parity=0, depth=0):
        reached = []
        if self.is_output(net):
            reached.append(("port", net, parity))
        for owner, pin in self.loads.get(net, ()):
            if owner == "=":
                reached += self.downstream(pin, parity, depth + 1)
                continue
            master = self.masters[owner]
            if THROUGH.match(master) and pin == "A" and depth < 64:
                out = self.output_net(owner, "Y")
                if out is not None:
                    reached += self.downstream(out, parity ^ bool(INVERTING.match(master)), depth + 1)
            else:
                reached.append((owner, pin, parity))
        return reached

    def trace(self, index, scan_in, scan_out, seen):
        net = f"{scan_in}[{index}]"
        wanted = f"{scan_out}[{index}]"
        flops = []
        parity = 0
        while True:
            reached = self.downstream(net)
            inputs = [(o, p) for o, pin, p in reached if pin == "SI" and SCAN_FLOP.match(self.masters.get(o, ""))]
            if len(inputs) > 1:
                return flops, parity, f"forks into {len(inputs)} scan inputs after {len(flops)} registers"
            if not inputs:
                ports = [(o, p) for kind, o, p in reached if kind == "port" and o == wanted]
                if not ports:
                    ends = sorted({o if kind == "port" else f"{kind}/{o}" for kind, o, _ in reached})
                    where = ", ".join(ends[:3]) or "nothing"
                    return flops, parity, f"cannot be traced past {len(flops)} registers (net {net} reaches {where})"
                if not flops:
                    return flops, parity, "holds no register"
                return flops, parity ^ ports[0][1], None
            flop, path_parity = inputs[0]
            if flop in seen:
                return flops, parity, f"reaches {flop}, already on chain {seen[flop]}"
            if not RISING_SCAN_FLOP.match(self.masters[flop]):
                return flops, parity, f"holds {flop} ({self.masters[flop]}), not a rising-edge scan register"
            seen[flop] = index
            flops.append(flop)
            parity ^= path_parity ^ 1
            net = self.output_net(flop, "QN")
            if net is None:
                return flops, parity, f"{flop} has no QN net"


def model_files(models_dir, extra_dirs):
    files = []
    for pattern in KIT_MODELS:
        files += sorted(Path(models_dir).glob(pattern))
    if not files:
        raise CannotJudge(f"no cell models in {models_dir}")
    for folder in extra_dirs:
        found = sorted(Path(folder).glob("*.sv")) + sorted(Path(folder).glob("*.v"))
        if not found:
            raise CannotJudge(f"no models in {folder}")
        files += found
    return files


def write_wrappers(target, used, models):
    # LVT and SLVT cells take the RVT model, which the kit alone ships
    wrappers = []
    needed = set()
    missing = []
    for master in used:
        if master in models:
            needed.add(models[master][0])
            continue
        match = OTHER_VT.match(master)
        base = f"{match.group(1)}R" if match else None
        if base in models and models[base][1] is not None:
            path, ports, directions = models[base]
            needed.add(path)
            lines = [f"module {master} ({', '.join(ports)});"]
            lines += [f"  {directions[p]} {p};" for p in ports]
            lines.append(f"  {base} rvt ({', '.join(f'.{p}({p})' for p in ports)});")
            lines.append("endmodule")
            wrappers.append("\n".join(lines))
            continue
        missing.append(master)
    if missing:
        raise CannotJudge(f"no simulation model for {', '.join(missing[:5])}")
    Path(target).write_text("`timescale 1ns/10ps\n" + "\n\n".join(wrappers) + "\n")
    return needed


def write_bench(out, netlist_path, top, models, clocks, held, chain_count, cycles, patterns):
    used = sorted({master for master, _ in top.instances.values()})
    needed = write_wrappers(out / "vt_wrappers.v", used, models)

    msb = chain_count - 1
    declarations = []
    connections = []
    for name in top.order:
        direction, width = top.ports[name]
        if name in ("scan_in", "scan_out"):
            connections.append(f"    .{name}({name})")
            continue
        if direction != "input":
            connections.append(f"    .{name}()")
            continue
        bits = f"[{width[0]}:{width[1]}] " if width else ""
        value = "'1" if held.get(name) else "'0"
        if name not in clocks:
            declarations.append(f"  logic {bits}{name} = {value};")
        connections.append(f"    .{name}({name})")
    text = TEMPLATE.read_text()
    replacements = {
        "@CYCLES@": str(cycles),
        "@CHAIN_MSB@": str(msb),
        "@CLOCKS@": "\n".join(f"  logic {clock} = 1'b0;" for clock in clocks),
        "@HELD@": "\n".join(declarations),
        "@TOP@": top.name,
        "@CONNECTIONS@": ",\n".join(connections),
        "@RISE@": "\n".join(f"      {clock} = 1'b1;" for clock in clocks),
        "@FALL@": "\n".join(f"      {clock} = 1'b0;" for clock in clocks),
    }
    for key, value in replacements.items():
        text = text.replace(key, value)
    (out / f"{TB_TOP}.sv").write_text(text)

    with open(out / "stimulus.mem", "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(patterns[index][cycle]) for index in range(msb, -1, -1)) + "\n")
    sources = [out / f"{TB_TOP}.sv"] + sorted(needed) + [out / "vt_wrappers.v", Path(netlist_path).resolve()]
    (out / "files.f").write_text("".join(f"{path}\n" for path in sources))


def judge(observed, pattern, length, parity):
    cycles = len(pattern)
    checked = range(length - 1, cycles)
    unknown = [k for k in checked if observed[k] not in "01"]
    wrong = [k for k in checked if observed[k] in "01" and int(observed[k]) != pattern[k - length + 1] ^ parity]
    if not unknown and not wrong:
        return None
    if not unknown:
        for delay in range(1, cycles // 2):
            for flip in (0, 1):
                if all(observed[k] == str(pattern[k - delay + 1] ^ flip) for k in range(delay - 1, cycles)):
                    inverted = "inverting" if flip else "not inverting"
                    return f"shifts as {delay} registers {inverted}, traced {length}"
    faults = []
    if unknown:
        faults.append(f"{len(unknown)} unknown bits (first in cycle {unknown[0]})")
    if wrong:
        faults.append(f"{len(wrong)} wrong bits (first in cycle {wrong[0]})")
    return f"{' and '.join(faults)} of {len(checked)} at scan_out"


def main():
    parser = argparse.ArgumentParser(description="scan shift simulation through every chain of a layout netlist")
    parser.add_argument("netlist")
    parser.add_argument("--simulator", required=True,
                        help="command with {filelist} and {top} (and optionally {dir}), run in the build folder")
    parser.add_argument("--out", required=True, help="build folder")
    parser.add_argument("--chains", type=int, help="number of chains the netlist must have")
    parser.add_argument("--max-length", type=int, help="longest chain allowed")
    parser.add_argument("--clock", action="append", help="clock port (default core_clk and ring_clk)")
    parser.add_argument("--high", action="append",
                        help="input held at 1 (default scan_en, scan_mode, core_rst_n, ring_rst_n)")
    parser.add_argument("--cell-models", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                              "platforms/asap7/verilog/stdcell"))
    parser.add_argument("--macro-models", action="append", help="folder of macro models (default tb/models)")
    parser.add_argument("--timeout", type=int, default=900, help="seconds the simulator may take")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--spare-prefix", help="name prefix of spare flip-flops, which stay off the chains")
    args = parser.parse_args()
    clocks = args.clock or ["core_clk", "ring_clk"]
    high = args.high or ["scan_en", "scan_mode", "core_rst_n", "ring_rst_n"]
    out = Path(args.out).resolve()

    try:
        if "{filelist}" not in args.simulator:
            raise CannotJudge("the simulator command has no {filelist}")
        modules = read_netlist(args.netlist)
        instantiated = {master for module in modules.values() for master, _ in module.instances.values()}
        tops = [m for m in modules.values() if m.name not in instantiated]
        if len(tops) != 1:
            raise CannotJudge(f"{args.netlist}: {len(tops)} top modules")
        top = tops[0]
        for name in clocks + high + ["scan_in", "scan_out"]:
            if name not in top.ports:
                raise CannotJudge(f"{top.name} has no port {name}")
        width = top.ports["scan_in"][1]
        if width is None or width[1] != 0 or top.ports["scan_out"][1] != width:
            raise CannotJudge("scan_in and scan_out must both be [N-1:0] buses")
        chain_count = width[0] + 1
        models = read_models(model_files(args.cell_models, args.macro_models or [ROOT / "tb/models"]))
    except (CannotJudge, OSError, ValueError, IndexError) as error:
        print(f"scan_shift: cannot judge: {error}")
        return 2

    faults = []
    if args.chains is not None and chain_count != args.chains:
        faults.append(f"the netlist has {chain_count} chains, {args.chains} wanted")
    chains = Chains(top, models)
    seen = {}
    traced = {}
    bad = set()
    for index in range(chain_count):
        flops, parity, fault = chains.trace(index, "scan_in", "scan_out", seen)
        if fault:
            faults.append(f"chain {index} {fault}")
            continue
        traced[index] = (len(flops), parity)
        if args.max_length is not None and len(flops) > args.max_length:
            faults.append(f"chain {index} holds {len(flops)} registers, more than {args.max_length}")
            bad.add(index)
    scan_flops = [n for n, m in chains.masters.items() if SCAN_FLOP.match(m)]
    stray = [n for n in scan_flops if n not in seen]
    if args.spare_prefix:
        spares = [n for n in stray if n.startswith(args.spare_prefix)]
        stray = [n for n in stray if not n.startswith(args.spare_prefix)]
        print(f"{len(spares)} spare scan flip-flops ({args.spare_prefix}*) off the chains")
    if stray:
        faults.append(f"{len(stray)} scan registers on no chain, e.g. {stray[0]}")

    if traced:
        longest = max(length for length, _ in traced.values())
        cycles = 2 * longest + 32
        patterns = []
        for index in range(chain_count):
            generator = random.Random(args.seed * 1000003 + index)
            patterns.append([generator.getrandbits(1) for _ in range(cycles)])
        if len({tuple(p) for p in patterns}) != chain_count:
            faults.append("two chains got the same pattern")
        try:
            out.mkdir(parents=True, exist_ok=True)
            (out / "observed.txt").unlink(missing_ok=True)
            held = {name: name in high for name in top.ports}
            write_bench(out, args.netlist, top, models, clocks, held, chain_count, cycles, patterns)
            command = (args.simulator.replace("{filelist}", "files.f").replace("{top}", TB_TOP)
                       .replace("{dir}", str(out)))
            with open(out / "sim.log", "w") as log:
                process = subprocess.Popen(command, shell=True, cwd=out, stdout=log, stderr=subprocess.STDOUT,
                                           start_new_session=True)
                try:
                    status = process.wait(timeout=args.timeout)
                except subprocess.TimeoutExpired:
                    os.killpg(process.pid, signal.SIGKILL)
                    process.wait()
                    raise CannotJudge(f"the simulator ran past {args.timeout} s")
            if status != 0:
                raise CannotJudge(f"the simulator ended with exit {status} (see {out / 'sim.log'})")
            observed = (out / "observed.txt").read_text().split() if (out / "observed.txt").exists() else []
            if len(observed) != cycles or any(len(line) != chain_count for line in observed):
                raise CannotJudge(f"the testbench recorded {len(observed)} of {cycles} cycles (see {out / 'sim.log'})")
        except (CannotJudge, OSError) as error:
            for fault in faults:
                print(f"FAIL {fault}")
            print(f"scan_shift: cannot judge: {error}")
            return 2
        for index, (length, parity) in traced.items():
            column = [line[chain_count - 1 - index].lower() for line in observed]
            fault = judge(column, patterns[index], length, parity)
            if fault:
                faults.append(f"chain {index} {fault}")
                bad.add(index)

    for index in range(chain_count):
        if index in traced and index not in bad:
            length, parity = traced[index]
            print(f"chain {index}: {length} registers, {'inverting' if parity else 'not inverting'}, shifted {cycles} bits")
    for fault in faults:
        print(f"FAIL {fault}")
    registers = sum(length for length, _ in traced.values())
    print(f"scan_shift: {'FAIL' if faults else 'PASS'} ({chain_count} chains, {registers} registers traced)")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
