#!/usr/bin/env python3
"""Hold the placed design and the flow's settings to the floorplan and scan targets.

Reads the placed DEF, the DEF of the scan-inserted netlist on the bare floorplan (for the
starting utilization), the LEF files, the flow scripts (routing layers) and the RTL
(synchronizer instances). Prints every fault found; exit status 0 means none, 1 that some
target is missed, 2 that the inputs could not be read.
"""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout_def import LayoutError, read_def, read_lef, unescape  # noqa: E402

ASPECT = 2.2
ASPECT_TOLERANCE = 0.005
UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.01
FROZEN_DIE_UM = (348.570, 158.490)
KEEPOUT_FRACTION = 0.25
ROW_SPARE_UM = 5.0
CHANNEL_UM = (9.0, 11.0)
PAIR_GAP_UM = 0.5
DATA_SRAM = "fakeram_256x128"
TABLE_SRAM = "fakeram_256x64"
DATA_SRAMS = 12
CORE_CHAINS = 15
RING_CHAIN = 15
SIGNAL_LAYERS = "M2-M7"
CLOCK_LAYERS = "M4-M7"
STACK_LAYERS = {f"M{k}" for k in range(1, 8)}
UPRIGHT = {"N", "FN"}
SPARE_TIE = re.compile(r"^spare_\w+_lo$")
EDGE_OF_PORT = [
    (re.compile(r"^(desc|smp)_"), "west"),
    (re.compile(r"^out_"), "east"),
    (re.compile(r".*"), "south"),
]


class Design:
    """A placed DEF with the LEF views it was made from."""

    def __init__(self, def_path, macros, tech_vias, keep_nets=True):
        self.layout = read_def(def_path, tech_vias, keep_nets=keep_nets)
        self.macros = macros
        self.dbu = self.layout.units
        missing = {c.master for c in self.layout.components.values()} - set(macros)
        if missing:
            raise LayoutError(f"{def_path}: no LEF for {', '.join(sorted(missing)[:5])}")

    def um(self, value):
        return value / self.dbu

    def box(self, component):
        macro = self.macros[component.master]
        width = round(macro.width * self.dbu)
        height = round(macro.height * self.dbu)
        if component.orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (component.x, component.y, component.x + width, component.y + height)

    def is_block(self, component):
        return self.macros[component.master].kind.startswith("BLOCK")

    def is_tap(self, component):
        kind = self.macros[component.master].kind
        return "WELLTAP" in kind or "ENDCAP" in kind

    def core(self):
        if not self.layout.rows:
            raise LayoutError("no rows in the DEF")
        x0 = min(r[2] for r in self.layout.rows)
        y0 = min(r[3] for r in self.layout.rows)
        x1 = max(r[2] + r[4] * r[6] for r in self.layout.rows)
        height = round(self.row_height() * self.dbu)
        y1 = max(r[3] + height for r in self.layout.rows)
        return (x0, y0, x1, y1)

    def row_height(self):
        site = self.layout.rows[0][1]
        for macro in self.macros.values():
            if macro.name == site:
                return macro.height
        return 0.27


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def area(box):
    return max(0, box[2] - box[0]) * max(0, box[3] - box[1])


def intersection(a, b):
    return (max(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]), min(a[3], b[3]))


def find_keepout(design):
    die = design.layout.die
    for box, soft in design.layout.placement_blockages:
        if not soft and box[2] == die[2] and box[3] == die[3]:
            return box
    return None


def check_outline(design, faults):
    x0, y0, x1, y1 = design.layout.die
    aspect = (x1 - x0) / (y1 - y0)
    if abs(aspect - ASPECT) > ASPECT_TOLERANCE:
        faults.append(f"outline: {design.um(x1 - x0):.2f} x {design.um(y1 - y0):.2f} um is {aspect:.3f}:1, not {ASPECT}:1")
    size = (design.um(x1 - x0), design.um(y1 - y0))
    if any(abs(a - b) > 0.0005 for a, b in zip(size, FROZEN_DIE_UM)):
        faults.append(f"outline: {size[0]:.3f} x {size[1]:.3f} um is not the frozen {FROZEN_DIE_UM[0]:.3f} x {FROZEN_DIE_UM[1]:.3f} um")
    return aspect


def check_utilization(start, faults):
    core = start.core()
    keepout = find_keepout(start)
    free = area(core) - (area(intersection(core, keepout)) if keepout else 0)
    cells = 0
    for component in start.layout.components.values():
        if start.is_tap(component):
            continue
        macro = start.macros[component.master]
        cells += macro.width * macro.height * start.dbu * start.dbu
    utilization = cells / free
    # the outline was sized to 52% at the RTL freeze and stays; a later netlist may only be smaller
    if utilization > UTILIZATION + UTILIZATION_TOLERANCE:
        faults.append(f"utilization: starting utilization {utilization:.1%}, target {UTILIZATION:.0%}")
    return utilization


def check_keepout(design, faults):
    layout = design.layout
    die = layout.die
    keepout = find_keepout(design)
    if keepout is None:
        faults.append("keep-out: no hard placement blockage at the north-east corner")
        return None
    width, height = keepout[2] - keepout[0], keepout[3] - keepout[1]
    die_height = die[3] - die[1]
    row = design.row_height() * design.dbu
    if width != height:
        faults.append(f"keep-out: {design.um(width):.3f} x {design.um(height):.3f} um is not square")
    if not KEEPOUT_FRACTION * die_height <= height <= KEEPOUT_FRACTION * die_height + row:
        faults.append(f"keep-out: side {design.um(height):.3f} um is not a quarter of the height "
                      f"({design.um(KEEPOUT_FRACTION * die_height):.3f} um)")
    blocked = {layer for layer, box in layout.routing_blockages if box == keepout}
    for layer in sorted(STACK_LAYERS - blocked):
        faults.append(f"keep-out: no routing blockage on {layer}")
    for component in layout.components.values():
        if component.status != "UNPLACED" and overlaps(design.box(component), keepout):
            faults.append(f"keep-out: {unescape(component.name)} lies in it")
    for name, site, x, y, columns, rows, step_x, step_y in layout.rows:
        row_box = (x, y, x + columns * step_x, y + round(row))
        if overlaps(row_box, keepout):
            faults.append(f"keep-out: row {name} runs into it")
    for net, layer, x0, y0, x1, y1 in layout.special_shapes:
        if overlaps((x0, y0, x1, y1), keepout):
            faults.append(f"keep-out: {net} has a {layer} shape in it")
            break
    for pin in layout.pins.values():
        for layer, *box in pin.shapes:
            if overlaps(tuple(box), keepout):
                faults.append(f"keep-out: pin {pin.name} lies in it")
    return keepout


def bank_order(name):
    match = re.search(r"set\D*?(\d+).*bank\D*?(\d+)", unescape(name), re.IGNORECASE)
    if not match:
        return None
    return int(match.group(2)), int(match.group(1))


def check_macros(design, keepout, faults):
    layout = design.layout
    die = layout.die
    core = design.core()
    row = design.row_height() * design.dbu
    placed = [c for c in layout.components.values() if design.is_block(c)]
    for component in placed:
        box = design.box(component)
        if component.status not in ("FIXED", "COVER", "PLACED"):
            faults.append(f"macros: {unescape(component.name)} is not placed")
        if box[0] < die[0] or box[1] < die[1] or box[2] > die[2] or box[3] > die[3]:
            faults.append(f"macros: {unescape(component.name)} lies outside the outline")
        if keepout and overlaps(box, keepout):
            faults.append(f"macros: {unescape(component.name)} overlaps the keep-out")
    for i, first in enumerate(placed):
        for second in placed[i + 1:]:
            if overlaps(design.box(first), design.box(second)):
                faults.append(f"macros: {unescape(first.name)} overlaps {unescape(second.name)}")

    banks = [c for c in placed if c.master == DATA_SRAM]
    if len(banks) != DATA_SRAMS:
        faults.append(f"macros: {len(banks)} data SRAMs, not {DATA_SRAMS}")
        return
    for component in banks:
        if bank_order(component.name) is None:
            faults.append(f"macros: no set and bank index in {unescape(component.name)}")
            return
    by_x = sorted(banks, key=lambda c: c.x)
    if [bank_order(c.name) for c in by_x] != sorted(bank_order(c.name) for c in banks):
        faults.append("macros: row is not ordered by bank and then set from west to east")
    if len({c.y for c in banks}) != 1:
        faults.append("macros: data SRAMs do not stand in one row")
    top = max(design.box(c)[3] for c in banks)
    if top > core[3] or core[3] - top > row:
        faults.append(f"macros: row top {design.um(top):.3f} um is not at the north edge of the core "
                      f"({design.um(core[3]):.3f} um)")
    for position, component in enumerate(by_x):
        expected = "FN" if position % 2 == 0 else "N"
        if component.orient != expected:
            faults.append(f"macros: {unescape(component.name)} is {component.orient}, pairs need {expected} "
                          f"so that pin edges face the shared channel")
    blockages = [box for box, soft in layout.placement_blockages if not soft]
    for pair in range(DATA_SRAMS // 2):
        west, east = design.box(by_x[2 * pair]), design.box(by_x[2 * pair + 1])
        channel = (west[2], west[1], east[0], west[3])
        width = design.um(east[0] - west[2])
        if not CHANNEL_UM[0] <= width <= CHANNEL_UM[1]:
            faults.append(f"macros: channel {pair} is {width:.2f} um wide, not {CHANNEL_UM[0]} to {CHANNEL_UM[1]} um")
        if not any(b[0] <= channel[0] and b[2] >= channel[2] and b[1] <= channel[1] and b[3] >= channel[3]
                   for b in blockages):
            faults.append(f"macros: channel {pair} has no hard placement blockage")
        for component in layout.components.values():
            if not design.is_block(component) and component.status != "UNPLACED" \
                    and overlaps(design.box(component), channel):
                faults.append(f"macros: {unescape(component.name)} is placed in channel {pair}")
                break
        if pair > 0:
            gap = design.um(west[0] - design.box(by_x[2 * pair - 1])[2])
            if gap > PAIR_GAP_UM:
                faults.append(f"macros: pairs {pair - 1} and {pair} stand {gap:.2f} um apart")
    end = max(design.box(c)[2] for c in banks)
    if keepout and design.um(keepout[0] - end) < ROW_SPARE_UM:
        faults.append(f"macros: row ends {design.um(keepout[0] - end):.2f} um west of the keep-out, "
                      f"{ROW_SPARE_UM} um needed")

    tables = [c for c in placed if c.master == TABLE_SRAM]
    if len(tables) != 1:
        faults.append(f"macros: {len(tables)} twiddle SRAMs, not 1")
    for component in tables:
        if component.orient not in UPRIGHT:
            faults.append(f"macros: {unescape(component.name)} is {component.orient}, not upright")
        if design.box(component)[3] > min(c.y for c in banks):
            faults.append(f"macros: {unescape(component.name)} is not in the logic band")


def edge_of(box, die):
    x0, y0, x1, y1 = box
    edges = []
    if x0 <= die[0]:
        edges.append("west")
    if x1 >= die[2]:
        edges.append("east")
    if y0 <= die[1]:
        edges.append("south")
    if y1 >= die[3]:
        edges.append("north")
    return edges


def check_pins(design, faults):
    layout = design.layout
    die = layout.die
    supply_edges = defaultdict(set)
    for pin in layout.pins.values():
        name = unescape(pin.name)
        if not pin.shapes:
            faults.append(f"pins: {name} is not placed")
            continue
        if pin.use in ("POWER", "GROUND"):
            for layer, *box in pin.shapes:
                edges = edge_of(box, die)
                wanted = {"M7": {"north", "south"}, "M6": {"east", "west"}}.get(layer, set())
                if not edges or not set(edges) <= wanted:
                    faults.append(f"pins: {name} has a {layer} pin on the {'/'.join(edges) or 'inside'}, "
                                  f"supplies join at M7 strap ends north and south and M6 strap ends east and west")
                    break
                supply_edges[name].update(edges)
            continue
        wanted = next(edge for pattern, edge in EDGE_OF_PORT if pattern.match(name))
        for layer, *box in pin.shapes:
            edges = edge_of(box, die)
            if edges != [wanted]:
                faults.append(f"pins: {name} is on the {'/'.join(edges) or 'inside'} edge, not {wanted}")
                break
    for name in ("VDD", "VSS"):
        if supply_edges[name] != {"north", "south", "east", "west"}:
            faults.append(f"pins: {name} has block pins on {sorted(supply_edges[name])}, not on all four edges")


def synchronizer_instances(rtl_dir):
    pattern = re.compile(r"\b(sync_2ff|reset_sync)\b\s*(?:#\s*\([^;]*?\)\s*)?(\w+)\s*\(")
    names = set()
    for path in sorted(Path(rtl_dir).glob("*.sv")):
        names.update(match.group(2) for match in pattern.finditer(path.read_text()))
    if not names:
        raise LayoutError(f"no sync_2ff or reset_sync instance in {rtl_dir}")
    return names


def is_synchronizer(name, sync_names):
    parts = re.split(r"[./]", unescape(name))
    return any(re.sub(r"\[\d+\]$", "", part) in sync_names for part in parts)


class Netlist:
    """Drivers and loads of the placed DEF, with the pass-through cells of a chain or clock."""

    THROUGH = [
        (re.compile(r"^(BUF|HB)"), "A", "Y"),
        (re.compile(r"^(INV|CKINVDC)"), "A", "Y"),
        (re.compile(r"^ICG"), "CLK", "GCLK"),
        (re.compile(r"^DLL"), "D", "Q"),
    ]

    def __init__(self, design):
        self.design = design
        self.pin_net = {}
        self.drivers = {}
        self.loads = defaultdict(list)
        self.ports = defaultdict(list)
        components = design.layout.components
        for net, connections in design.layout.nets.items():
            for owner, pin in connections:
                if owner == "PIN":
                    port = design.layout.pins.get(pin)
                    self.ports[net].append(unescape(pin))
                    if port is not None and port.direction == "INPUT":
                        self.drivers[net] = ("PIN", unescape(pin))
                    continue
                master = design.macros[components[owner].master]
                direction = master.pins.get(pin, {}).get("direction", "")
                self.pin_net[(owner, pin)] = net
                if direction == "OUTPUT":
                    self.drivers[net] = (owner, pin)
                else:
                    self.loads[net].append((owner, pin))

    def through(self, owner):
        master = self.design.layout.components[owner].master
        for pattern, entry, exit_pin in self.THROUGH:
            if pattern.match(master):
                return entry, exit_pin
        return None

    def downstream(self, net, depth=0):
        """Loads and ports reached from a net across buffers, inverters and lockup latches."""
        loads = []
        ports = list(self.ports.get(net, []))
        for owner, pin in self.loads.get(net, []):
            passage = self.through(owner)
            master = self.design.layout.components[owner].master
            if passage and pin == passage[0] and not master.startswith("ICG") and depth < 32:
                out_net = self.pin_net.get((owner, passage[1]))
                if out_net:
                    more_loads, more_ports = self.downstream(out_net, depth + 1)
                    loads += more_loads
                    ports += more_ports
            else:
                loads.append((owner, pin))
        return loads, ports

    def root(self, net):
        """The port that drives a net, across buffers, inverters and clock gates."""
        port, _ = self.root_and_inversions(net)
        return port

    def root_and_inversions(self, net):
        inversions = 0
        for _ in range(64):
            driver = self.drivers.get(net)
            if driver is None:
                return None, inversions
            owner, pin = driver
            if owner == "PIN":
                return pin, inversions
            passage = self.through(owner)
            if not passage or pin != passage[1]:
                return None, inversions
            if re.match(r"^(INV|CKINVDC)", self.design.layout.components[owner].master):
                inversions += 1
            net = self.pin_net.get((owner, passage[0]))
        return None, inversions


def check_chains(design, rtl_dir, faults):
    components = design.layout.components
    netlist = Netlist(design)
    sync_names = synchronizer_instances(rtl_dir)
    scan_flops = {n for n, c in components.items() if re.match(r"^SDF[HL]x\d", c.master)}
    # a spare flop has its clock on its cluster's TIELO net and stands on no chain until a fix takes it
    for name in sorted(n for n in scan_flops if SPARE_TIE.match(netlist.pin_net.get((n, "CLK"), ""))):
        scan_flops.discard(name)
        tie = netlist.pin_net[(name, "CLK")]
        loose = [pin for pin in ("D", "SE", "SI") if netlist.pin_net.get((name, pin)) != tie]
        if not name.startswith("spare_") or loose:
            faults.append(f"chains: {unescape(name)} has its clock on {tie} but {', '.join(loose) or 'its name'} "
                          f"not as a spare flop")
    for name, component in components.items():
        if re.match(r"^DFF", component.master) and not is_synchronizer(name, sync_names):
            faults.append(f"chains: functional flop {unescape(name)} ({component.master}) is not scanned")
        if name in scan_flops and is_synchronizer(name, sync_names):
            faults.append(f"chains: synchronizer stage {unescape(name)} is scanned")
    for name in sorted(scan_flops):
        net = netlist.pin_net.get((name, "SE"))
        port, inversions = netlist.root_and_inversions(net) if net else (None, 0)
        if port != "scan_en":
            faults.append(f"chains: SE of {unescape(name)} is not driven by scan_en")
            break
        if inversions % 2:
            faults.append(f"chains: SE of {unescape(name)} is driven by an inverted scan_en")
            break

    seen = {}
    lengths = {}
    for index in range(CORE_CHAINS + 1):
        source = next((n for n, ports in netlist.ports.items() if f"scan_in[{index}]" in ports), None)
        if source is None:
            faults.append(f"chains: scan_in[{index}] drives nothing")
            continue
        net = source
        chain = []
        end_port = None
        while True:
            loads, ports = netlist.downstream(net)
            inputs = [owner for owner, pin in loads if pin == "SI" and owner in scan_flops]
            outputs = [p for p in ports if p.startswith("scan_out[")]
            if len(inputs) > 1:
                faults.append(f"chains: chain {index} forks into {len(inputs)} scan inputs")
                break
            if not inputs:
                end_port = outputs[0] if len(outputs) == 1 else None
                break
            flop = inputs[0]
            if flop in seen or flop in chain:
                faults.append(f"chains: {unescape(flop)} is on chain {index} and chain {seen.get(flop, index)}")
                break
            chain.append(flop)
            net = netlist.pin_net.get((flop, "QN"))
            if net is None:
                break
        for flop in chain:
            seen[flop] = index
        lengths[index] = len(chain)
        if end_port != f"scan_out[{index}]":
            faults.append(f"chains: chain {index} ends at {end_port or 'no port'}, not scan_out[{index}]")
        if not chain:
            faults.append(f"chains: chain {index} holds no register")
            continue
        clocks = {netlist.root(netlist.pin_net.get((flop, "CLK"))) for flop in chain}
        wanted = "ring_clk" if index == RING_CHAIN else "core_clk"
        if clocks != {wanted}:
            faults.append(f"chains: chain {index} is clocked by {sorted(str(c) for c in clocks)}, not {wanted} alone")
        last = chain[-1]
        if is_synchronizer(last, sync_names):
            faults.append(f"chains: chain {index} ends on synchronizer {unescape(last)}")
    missing = scan_flops - set(seen)
    if missing:
        faults.append(f"chains: {len(missing)} scan flops on no chain, e.g. {unescape(sorted(missing)[0])}")
    core_lengths = [lengths[i] for i in range(CORE_CHAINS) if i in lengths]
    if core_lengths and max(core_lengths) - min(core_lengths) > 1:
        faults.append(f"chains: core chains hold {min(core_lengths)} to {max(core_lengths)} registers, not balanced")
    return lengths


def check_routing_layers(design, flow_dir, faults):
    settings = []
    for path in sorted(Path(flow_dir).glob("*.tcl")):
        for line in path.read_text().splitlines():
            if re.match(r"^\s*set_routing_layers\b", line):
                settings.append((path.name, line.strip()))
    if not settings:
        faults.append(f"routing layers: no set_routing_layers in {flow_dir}")
    for name, line in settings:
        signal = re.search(r"-signal\s+(\S+)", line)
        clock = re.search(r"-clock\s+(\S+)", line)
        if not signal or signal.group(1) != SIGNAL_LAYERS or not clock or clock.group(1) != CLOCK_LAYERS:
            faults.append(f"routing layers: {name} sets '{line}', not -signal {SIGNAL_LAYERS} -clock {CLOCK_LAYERS}")
    layout = design.layout
    used = {t[0] for t in layout.tracks} | {s[1] for s in layout.special_shapes} | layout.net_layers
    used |= {shape[0] for pin in layout.pins.values() for shape in pin.shapes}
    for layer in sorted(used):
        if layer.startswith("M") and layer not in STACK_LAYERS:
            faults.append(f"routing layers: the DEF uses {layer}, which the stack does not have")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("placed_def", help="DEF after detailed placement")
    parser.add_argument("--start-def", required=True, help="DEF of the scan-inserted netlist on the floorplan")
    parser.add_argument("--lef", action="append", required=True, help="technology, cell and macro LEF files")
    parser.add_argument("--flow-dir", required=True, help="folder of the layout scripts")
    parser.add_argument("--rtl-dir", required=True, help="folder of the RTL")
    args = parser.parse_args()
    faults = []
    try:
        macros, _, tech_vias = read_lef(args.lef)
        start = Design(args.start_def, macros, tech_vias, keep_nets=False)
        design = Design(args.placed_def, macros, tech_vias)
        aspect = check_outline(design, faults)
        utilization = check_utilization(start, faults)
        keepout = check_keepout(design, faults)
        check_macros(design, keepout, faults)
        check_pins(design, faults)
        lengths = check_chains(design, args.rtl_dir, faults)
        check_routing_layers(design, args.flow_dir, faults)
    except (LayoutError, OSError, ValueError, IndexError, KeyError) as error:
        print(f"check_floorplan: cannot judge: {error}", file=sys.stderr)
        return 2
    die = design.layout.die
    print(f"outline {design.um(die[2] - die[0]):.3f} x {design.um(die[3] - die[1]):.3f} um, aspect {aspect:.4f}")
    print(f"starting utilization {utilization:.2%}")
    print(f"chains {len(lengths)}, lengths {[lengths[i] for i in sorted(lengths)]}")
    for fault in faults:
        print(f"FAIL {fault}")
    print(f"check_floorplan: {'FAIL' if faults else 'PASS'} ({len(faults)} faults)")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
