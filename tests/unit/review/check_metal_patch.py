import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$\[\].]+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
OUTPUTS = {"Y", "QN", "Q", "H", "L", "CON", "SN", "GCLK"}
THROUGH = re.compile(r"^(BUF|HB|INV)")


def read(path):
    text = open(path).read()
    cells = {}
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        cells[name.strip()] = (master, {p.group(1): p.group(2).strip() for p in PIN.finditer(body)})
    if not cells:
        raise ValueError(f"{path}: no cells")
    return cells


def drivers(cells):
    found = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUTS:
                found[net] = (name, master, pin)
    return found


def to_reset(net, cells, driven, flop):
    """Inversions from the synchronizer register's stored value to net, or None if the net does not come from it."""
    inversions = 0
    for _ in range(64):
        if net not in driven:
            return None
        name, master, pin = driven[net]
        if name == flop:
            return inversions + (pin == "QN")
        if not THROUGH.match(master):
            return None
        inversions += master.startswith("INV")
        net = cells[name][1]["A"]
    return None


def main():
    parser = argparse.ArgumentParser(description="a metal-only patch of a routed netlist against its base: changed cells, spares used and patched register inputs")
    parser.add_argument("base")
    parser.add_argument("patched")
    parser.add_argument("--registers", required=True, help="regular expression of the patched registers")
    parser.add_argument("--spare-prefix", default="spare_")
    parser.add_argument("--reset-flop", default="\\u_core_reset_sync.rst$_DFF_P_")
    args = parser.parse_args()
    try:
        base = read(args.base)
        patched = read(args.patched)
    except (OSError, ValueError) as error:
        print(f"check_metal_patch: cannot judge: {error}")
        return 2
    faults = []
    if set(base) != set(patched):
        faults.append(f"cells differ: {sorted(set(base) ^ set(patched))[:5]}")
    changed = [n for n in base if n in patched and base[n] != patched[n]]
    registers = re.compile(args.registers)
    spares = [n for n in changed if n.startswith(args.spare_prefix)]
    flops = [n for n in changed if registers.search(n)]
    for name in changed:
        if name not in spares and name not in flops:
            faults.append(f"{name} changed, neither a spare nor a patched register")
    base_driven = drivers(base)
    driven = drivers(patched)
    for name in spares:
        master, pins = base[name]
        inputs = {p: n for p, n in pins.items() if p not in OUTPUTS}
        if any(not re.match(re.escape(args.spare_prefix) + r"\w+_(lo|hi)$", n) for n in inputs.values()):
            faults.append(f"spare {name} had a functional input in the base: {inputs}")
        if any(p in OUTPUTS for p in pins):
            faults.append(f"spare {name} drove a net in the base")
        if patched[name][0] != master:
            faults.append(f"spare {name} changed its master")
    for name in flops:
        master, pins = patched[name]
        old = base[name][1]
        moved = {p for p in pins if pins[p] != old.get(p)}
        if moved != {"D"}:
            faults.append(f"{name}: pins {sorted(moved)} changed, only D may")
            continue
        spare, spare_master, _ = driven.get(pins["D"], (None, None, None))
        if spare not in spares or not spare_master.startswith("AO22"):
            faults.append(f"{name}: D not driven by a used AO22 spare")
            continue
        gate = patched[spare][1]
        tied = [gate["B1"], gate["B2"]]
        if any(t not in base_driven or not base_driven[t][1].startswith("TIELO") for t in tied):
            faults.append(f"{name}: {spare} B inputs not tied low")
        if gate["A2"] != old["D"]:
            faults.append(f"{name}: {spare} A2 is {gate['A2']}, not the base's D {old['D']}")
        inversions = to_reset(gate["A1"], patched, driven, args.reset_flop)
        if inversions is None:
            faults.append(f"{name}: {spare} A1 ({gate['A1']}) does not come from {args.reset_flop}")
        elif inversions % 2 == 0:
            faults.append(f"{name}: {spare} A1 ({gate['A1']}) is the core reset, not its inverse")
        else:
            print(f"{name}: D = {gate['A1']} (not reset, {inversions} inversions) AND {old['D']} (base D), through {spare}")
    if not flops:
        faults.append("no patched register changed")
    for fault in faults:
        print(f"FAIL {fault}")
    print(f"{len(changed)} cells changed: {len(spares)} spares, {len(flops)} registers; {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
