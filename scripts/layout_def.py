"""Readers for the DEF and LEF files that the layout checks hold to the floorplan."""

import gzip
import re
from dataclasses import dataclass, field


class LayoutError(Exception):
    pass


@dataclass
class Component:
    name: str
    master: str
    status: str = "UNPLACED"
    x: int = 0
    y: int = 0
    orient: str = "N"


@dataclass
class Pin:
    name: str
    net: str = ""
    direction: str = ""
    use: str = "SIGNAL"
    # each port: (layer, x0, y0, x1, y1) in die coordinates
    shapes: list = field(default_factory=list)


@dataclass
class Layout:
    units: int = 0
    die: tuple = ()
    rows: list = field(default_factory=list)
    tracks: list = field(default_factory=list)
    vias: dict = field(default_factory=dict)
    components: dict = field(default_factory=dict)
    pins: dict = field(default_factory=dict)
    placement_blockages: list = field(default_factory=list)
    routing_blockages: list = field(default_factory=list)
    special_shapes: list = field(default_factory=list)
    special_uses: dict = field(default_factory=dict)
    nets: dict = field(default_factory=dict)
    net_layers: set = field(default_factory=set)


def _open(path):
    if str(path).endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def _tokens(path):
    with _open(path) as handle:
        text = handle.read()
    text = re.sub(r"#[^\n]*", "", text) if "#" in text else text
    return text.split()


def _statement(tokens, i):
    end = i
    while tokens[end] != ";":
        end += 1
    return tokens[i:end], end + 1


def _points(items, start):
    """Read '( x y [ext] )' groups with '*' repeats; return points and the next index."""
    points = []
    i = start
    while i < len(items) and items[i] == "(":
        close = items.index(")", i)
        values = items[i + 1:close]
        previous = points[-1] if points else (0, 0)
        x = previous[0] if values[0] == "*" else int(values[0])
        y = previous[1] if values[1] == "*" else int(values[1])
        points.append((x, y))
        i = close + 1
    return points, i


def _via_shapes(name, params):
    """Metal and cut rectangles of a generated via, relative to its origin."""
    shapes = []
    if "RECT" in params or "POLYGON" in params:
        i = 0
        while i < len(params):
            if params[i] == "RECT":
                layer = params[i + 1]
                points, i = _points(params, i + 2)
                (x0, y0), (x1, y1) = points
                shapes.append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
            else:
                i += 1
        return shapes
    if "VIARULE" not in params:
        raise LayoutError(f"via {name} has neither rectangles nor a via rule")

    def value(key, count):
        if key not in params:
            return [0] * count
        at = params.index(key)
        return [int(v) for v in params[at + 1:at + 1 + count]]

    cut_width, cut_height = value("CUTSIZE", 2)
    at = params.index("LAYERS")
    bottom, cut, top = params[at + 1:at + 4]
    spacing_x, spacing_y = value("CUTSPACING", 2)
    enclosure = value("ENCLOSURE", 4)
    rows, columns = value("ROWCOL", 2) if "ROWCOL" in params else (1, 1)
    origin_x, origin_y = value("ORIGIN", 2)
    offset = value("OFFSET", 4)
    array_width = columns * cut_width + (columns - 1) * spacing_x
    array_height = rows * cut_height + (rows - 1) * spacing_y
    for layer, ex, ey, ox, oy in ((bottom, enclosure[0], enclosure[1], offset[0], offset[1]),
                                  (top, enclosure[2], enclosure[3], offset[2], offset[3])):
        x0 = origin_x + ox - array_width // 2 - ex
        y0 = origin_y + oy - array_height // 2 - ey
        shapes.append((layer, x0, y0, x0 + array_width + 2 * ex, y0 + array_height + 2 * ey))
    return shapes


def _wire_shapes(items, start, vias, tech_vias):
    """Shapes of a routed special wire: 'LAYER WIDTH [+ SHAPE s] [+ STYLE n] points [via]'."""
    layer = items[start]
    width = int(items[start + 1])
    i = start + 2
    while i < len(items) and items[i] == "+" and items[i + 1] in ("SHAPE", "STYLE", "MASK"):
        i += 3
    points, i = _points(items, i)
    shapes = []
    if len(points) >= 2:
        half = width // 2
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            if x0 == x1:
                shapes.append((layer, x0 - half, min(y0, y1), x0 + half, max(y0, y1)))
            elif y0 == y1:
                shapes.append((layer, min(x0, x1), y0 - half, max(x0, x1), y0 + half))
            else:
                raise LayoutError(f"diagonal special wire on {layer}")
    if i < len(items) and items[i] not in ("+", "NEW", ";"):
        via = items[i]
        relative = vias.get(via) or tech_vias.get(via)
        if relative is None:
            raise LayoutError(f"via {via} is defined neither in the DEF nor in the LEF")
        x, y = points[-1]
        for via_layer, x0, y0, x1, y1 in relative:
            shapes.append((via_layer, x + x0, y + y0, x + x1, y + y1))
        i += 1
        while i < len(items) and items[i] == "DO":
            raise LayoutError("via arrays in special wiring are not read")
    return shapes, i


def _transform(orient, x0, y0, x1, y1):
    """Orient a pin rectangle given relative to its placement point."""
    table = {
        "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
        "E": lambda x, y: (y, -x), "W": lambda x, y: (-y, x),
        "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
        "FE": lambda x, y: (y, x), "FW": lambda x, y: (-y, -x),
    }
    ax, ay = table[orient](x0, y0)
    bx, by = table[orient](x1, y1)
    return min(ax, bx), min(ay, by), max(ax, bx), max(ay, by)


def read_def(path, tech_vias=None, keep_nets=True):
    tech_vias = tech_vias or {}
    tokens = _tokens(path)
    layout = Layout()
    i = 0
    count = len(tokens)
    while i < count:
        word = tokens[i]
        if word == "UNITS":
            items, i = _statement(tokens, i)
            layout.units = int(items[3])
        elif word == "DIEAREA":
            items, i = _statement(tokens, i)
            points, _ = _points(items, 1)
            xs = [p[0] for p in points]
            ys = [p[1] for p in points]
            layout.die = (min(xs), min(ys), max(xs), max(ys))
        elif word == "ROW":
            items, i = _statement(tokens, i)
            x, y = int(items[3]), int(items[4])
            columns, rows = int(items[7]), int(items[9])
            step_x = int(items[11]) if len(items) > 11 else 0
            step_y = int(items[12]) if len(items) > 12 else 0
            layout.rows.append((items[1], items[2], x, y, columns, rows, step_x, step_y))
        elif word == "TRACKS":
            items, i = _statement(tokens, i)
            axis, start, number, step = items[1], int(items[2]), int(items[4]), int(items[6])
            layers = items[items.index("LAYER") + 1:]
            for layer in layers:
                layout.tracks.append((layer, axis, start, number, step))
        elif word == "VIAS":
            i = tokens.index(";", i) + 1
            while tokens[i] == "-":
                items, i = _statement(tokens, i)
                layout.vias[items[1]] = _via_shapes(items[1], items[2:])
            i += 2
        elif word == "COMPONENTS":
            i = tokens.index(";", i) + 1
            while tokens[i] == "-":
                items, i = _statement(tokens, i)
                component = Component(items[1], items[2])
                for status in ("PLACED", "FIXED", "COVER"):
                    if status in items:
                        at = items.index(status)
                        component.status = status
                        component.x, component.y = int(items[at + 2]), int(items[at + 3])
                        component.orient = items[at + 5]
                layout.components[component.name] = component
            i += 2
        elif word == "PINS":
            i = tokens.index(";", i) + 1
            while tokens[i] == "-":
                items, i = _statement(tokens, i)
                pin = Pin(items[1])
                rects = []
                j = 2
                while j < len(items):
                    key = items[j]
                    if key == "NET":
                        pin.net = items[j + 1]
                    elif key == "DIRECTION":
                        pin.direction = items[j + 1]
                    elif key == "USE":
                        pin.use = items[j + 1]
                    elif key == "LAYER":
                        points, after = _points(items, j + 2)
                        rects.append((items[j + 1], points))
                        j = after
                        continue
                    elif key in ("PLACED", "FIXED", "COVER"):
                        x, y, orient = int(items[j + 2]), int(items[j + 3]), items[j + 5]
                        for layer, ((x0, y0), (x1, y1)) in rects:
                            a, b, c, d = _transform(orient, x0, y0, x1, y1)
                            pin.shapes.append((layer, x + a, y + b, x + c, y + d))
                        rects = []
                        j += 6
                        continue
                    j += 1
                layout.pins[pin.name] = pin
            i += 2
        elif word == "BLOCKAGES":
            i = tokens.index(";", i) + 1
            while tokens[i] == "-":
                items, i = _statement(tokens, i)
                kind = items[1]
                layer = items[2] if kind == "LAYER" else None
                j = 0
                while j < len(items):
                    if items[j] == "RECT":
                        points, j = _points(items, j + 1)
                        (x0, y0), (x1, y1) = points
                        box = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
                        if kind == "PLACEMENT":
                            soft = "+" in items and ("SOFT" in items or "PARTIAL" in items)
                            layout.placement_blockages.append((box, soft))
                        else:
                            layout.routing_blockages.append((layer, box))
                    else:
                        j += 1
            i += 2
        elif word == "SPECIALNETS":
            i = tokens.index(";", i) + 1
            while tokens[i] == "-":
                items, i = _statement(tokens, i)
                name = items[1]
                if "USE" in items:
                    layout.special_uses[name] = items[items.index("USE") + 1]
                j = 2
                while j < len(items):
                    if items[j] in ("ROUTED", "FIXED", "COVER", "SHIELD") and j > 0 and items[j - 1] == "+":
                        shapes, j = _wire_shapes(items, j + 1, layout.vias, tech_vias)
                        layout.special_shapes.extend((name,) + s for s in shapes)
                    elif items[j] == "NEW":
                        shapes, j = _wire_shapes(items, j + 1, layout.vias, tech_vias)
                        layout.special_shapes.extend((name,) + s for s in shapes)
                    elif items[j] == "RECT" and items[j - 1] == "+":
                        layer = items[j + 1]
                        points, j = _points(items, j + 2)
                        (x0, y0), (x1, y1) = points
                        layout.special_shapes.append((name, layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
                    elif items[j] == "POLYGON" and items[j - 1] == "+":
                        raise LayoutError(f"special net {name} has a polygon, which is not read")
                    else:
                        j += 1
            i += 2
        elif word == "NETS":
            i = tokens.index(";", i) + 1
            while tokens[i] == "-":
                items, i = _statement(tokens, i)
                if not keep_nets:
                    continue
                connections = []
                j = 2
                while j < len(items) and items[j] == "(":
                    connections.append((items[j + 1], items[j + 2]))
                    j = items.index(")", j) + 1
                layout.nets[items[1]] = connections
                for k, item in enumerate(items):
                    if item in ("ROUTED", "NEW", "FIXED", "COVER") and k + 1 < len(items):
                        layout.net_layers.add(items[k + 1])
            i += 2
        elif word == "END" and i + 1 < count and tokens[i + 1] == "DESIGN":
            break
        else:
            i += 1
    if not layout.units or not layout.die:
        raise LayoutError(f"{path}: no UNITS or DIEAREA")
    return layout


@dataclass
class Macro:
    name: str
    width: float = 0.0
    height: float = 0.0
    kind: str = ""
    pins: dict = field(default_factory=dict)


@dataclass
class RoutingLayer:
    name: str
    direction: str = ""
    width: float = 0.0
    spacing: float = 0.0
    spacing_table: list = field(default_factory=list)

    def spacing_for(self, width):
        spacing = self.spacing
        for threshold, value in self.spacing_table:
            if width >= threshold:
                spacing = max(spacing, value)
        return spacing


def read_lef(paths, dbu=1000):
    """Cell sizes, classes and pin directions; routing layer rules; fixed vias in DEF units."""
    macros = {}
    layers = {}
    vias = {}
    for path in paths:
        with _open(path) as handle:
            lines = handle.read().splitlines()
        macro = None
        layer = None
        via = None
        via_layer = None
        pin = None
        in_table = False
        in_quote = False
        in_properties = False
        for raw in lines:
            line = raw.split("#")[0].strip()
            quotes = line.count('"')
            if in_quote or quotes % 2:
                in_quote = in_quote != (quotes % 2 == 1)
                continue
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            key = words[0]
            if key == "PROPERTYDEFINITIONS":
                in_properties = True
            if in_properties:
                in_properties = not (key == "END" and words[1:2] == ["PROPERTYDEFINITIONS"])
                continue
            if macro is not None:
                if key == "END" and len(words) > 1 and words[1] == macro.name:
                    macros[macro.name] = macro
                    macro = None
                elif key == "CLASS" and pin is None:
                    macro.kind = " ".join(w for w in words[1:] if w != ";")
                elif key == "SIZE":
                    macro.width, macro.height = float(words[1]), float(words[3])
                elif key == "PIN":
                    pin = words[1]
                    macro.pins[pin] = {"direction": "", "use": "SIGNAL"}
                elif pin is not None and key == "DIRECTION":
                    macro.pins[pin]["direction"] = words[1]
                elif pin is not None and key == "USE":
                    macro.pins[pin]["use"] = words[1]
                elif pin is not None and key == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                continue
            if layer is not None:
                if key == "END" and len(words) > 1 and words[1] == layer.name:
                    if layer.direction:
                        layers[layer.name] = layer
                    layer = None
                    in_table = False
                elif key == "DIRECTION":
                    layer.direction = words[1]
                elif key == "WIDTH" and not in_table:
                    layer.width = float(words[1])
                elif key == "SPACING" and len(words) >= 2 and not in_table:
                    layer.spacing = max(layer.spacing, float(words[1]))
                elif key == "SPACINGTABLE":
                    in_table = True
                elif in_table and key == "WIDTH":
                    layer.spacing_table.append((float(words[1]), float(words[-2] if words[-1] == ";" else words[-1])))
                    if ";" in words:
                        in_table = False
                continue
            if via is not None:
                if key == "END" and len(words) > 1 and words[1] == via:
                    via = None
                elif key == "LAYER":
                    via_layer = words[1]
                elif key == "RECT":
                    x0, y0, x1, y1 = (round(float(v) * dbu) for v in words[1:5])
                    vias[via].append((via_layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
                continue
            if key == "MACRO":
                macro = Macro(words[1])
                pin = None
            elif key == "LAYER" and len(words) >= 2 and words[-1] != ";":
                layer = RoutingLayer(words[1])
            elif key == "VIA" and len(words) >= 2 and "VIARULE" not in words:
                via = words[1]
                vias[via] = []
    return macros, layers, vias


def unescape(name):
    return name.replace("\\", "")
