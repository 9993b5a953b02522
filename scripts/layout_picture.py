#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, str(Path(__file__).resolve().parent))
from cell_classes import UNITS, CannotJudge, classify, flop_outputs, read_def, read_hierarchy, read_used_spares  # noqa: E402
from drc_windows import CannotJudge as RouteError, read_routes  # noqa: E402

UNIT_COLOURS = {
    "in_unit": 0x1f77b4, "sched": 0xff7f0e, "addr_gen": 0x2ca02c, "compute_loop": 0xd62728, "bfly_wfta5": 0x9467bd,
    "tw_gen": 0x8c564b, "tw_lane": 0xe377c2, "bfp": 0xbcbd22, "buf_banks": 0x17becf, "out_unit": 0x393b79,
    "ring_node": 0x637939, "top": 0x000000,
}
INSERTED_COLOUR = 0xb0b0b0
SPARE_COLOUR = 0xff00ff
REWIRED_COLOUR = 0xffd400
USED_SPARE_COLOUR = 0x000000
SRAM_COLOUR = 0x202020
CHANNEL_COLOUR = 0x5a8fd0
KEEPOUT_COLOUR = 0xc00000
# signal layers only, since the M6 and M7 straps of the grid would cover the rest
ROUTED_COLOURS = {"M2": 0x9ecae1, "M3": 0x2ca02c, "M4": 0xd62728, "M5": 0x3f51b5}

# KLayout's stipple numbers
SOLID, HOLLOW, HATCHED, CROSS_HATCHED = 0, 1, 5, 13


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path, errors="replace"):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def footprint(x, y, orient, size, units):
    width, height = (round(value * units) for value in size)
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.Box(x, y, x + width, y + height)


def sram_label(name):
    match = re.search(r"g_set\\?\[(\d+)\\?\]\.g_bank\\?\[(\d+)\\?\]", name)
    if not match:
        raise CannotJudge(f"cannot read set and bank from {name}")
    return f"bank {match.group(2)}\nset {match.group(1)}"


class Picture:
    def __init__(self, units):
        self.layout = db.Layout()
        self.layout.dbu = 1.0 / units
        self.top = self.layout.create_cell("picture")
        self.styles = []

    def layer(self, colour, pattern, width=1):
        index = self.layout.layer(len(self.styles) + 1, 0)
        self.styles.append((index, colour, pattern, width))
        return index

    def text(self, layer, string, x, y, centred=False):
        label = db.Text(string, db.Trans(db.Vector(round(x), round(y))))
        if centred:
            label.halign = db.HAlign.HAlignCenter
            label.valign = db.VAlign.VAlignCenter
        self.top.shapes(layer).insert(label)

    def save(self, path, frame, width):
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-font", "0")
        index = view.create_layout(True)
        view.cellview(index).layout().assign(self.layout)
        view.cellview(index).cell = view.cellview(index).layout().top_cell()
        for layer, colour, pattern, line_width in self.styles:
            properties = lay.LayerPropertiesNode()
            properties.source = f"{layer + 1}/0@1"
            properties.source_layer = self.layout.get_info(layer).layer
            properties.source_datatype = 0
            properties.fill_color = colour
            properties.frame_color = colour
            properties.dither_pattern = pattern
            properties.width = line_width
            view.insert_layer(view.end_layers(), properties)
        dbu = self.layout.dbu
        target = db.DBox(frame.left * dbu, frame.bottom * dbu, frame.right * dbu, frame.top * dbu)
        height = round(width * target.height() / target.width())
        view.max_hier()
        view.save_image_with_options(path, width, height, 0, 1, 0, target, False)
        return width, height


def floorplan_picture(args):
    components, _, nets, outline = read_def(args.def_file)
    unit_paths, top_names = read_hierarchy(args.hier, args.top)
    inverters = flop_outputs(components, nets)
    sizes = lef_sizes(args.lef)
    units = outline["units"]
    if not outline["die"]:
        raise CannotJudge(f"{args.def_file}: no DIEAREA")
    die = db.Box(*outline["die"][:4])

    picture = Picture(units)
    unit_layers = {unit: picture.layer(UNIT_COLOURS[unit], SOLID) for unit in UNITS}
    inserted_layer = picture.layer(INSERTED_COLOUR, SOLID)
    spare_layer = picture.layer(SPARE_COLOUR, SOLID)
    used_layer = picture.layer(USED_SPARE_COLOUR, SOLID)
    used = read_used_spares(args.used_spares) if args.used_spares else {}
    channel_layer = picture.layer(CHANNEL_COLOUR, HATCHED)
    keepout_layer = picture.layer(KEEPOUT_COLOUR, CROSS_HATCHED, 2)
    sram_layer = picture.layer(SRAM_COLOUR, HOLLOW, 2)
    die_layer = picture.layer(0x000000, HOLLOW, 1)
    text_layer = picture.layer(0x000000, HOLLOW)

    counts = Counter()
    srams = []
    spare_marks = []
    used_marks = []
    for name, (master, status, x, y, orient) in components.items():
        if name in used:
            used_marks.append(footprint(x, y, orient, sizes[master], units).center())
            counts["used"] += 1
            continue
        label = classify(name, master, unit_paths, top_names, inverters)
        if label is None:
            raise CannotJudge(f"{name} ({master}) fits no class")
        if label in ("fill cells", "decap cells", "tap cells"):
            continue
        if master not in sizes:
            raise CannotJudge(f"{master} is in none of the LEF files given")
        box = footprint(x, y, orient, sizes[master], units)
        if label == "SRAM macros":
            srams.append((name, master, box))
        elif isinstance(label, tuple):
            picture.top.shapes(unit_layers[label[0]]).insert(box)
            counts[label[0]] += 1
        elif label in ("spare cells", "spare tie cells"):
            spare_marks.append(box.center())
            counts["spares"] += 1
        else:
            picture.top.shapes(inserted_layer).insert(box)
            counts["inserted"] += 1

    data_srams = [item for item in srams if item[1] == "fakeram_256x128"]
    tables = [item for item in srams if item[1] == "fakeram_256x64"]
    if len(data_srams) != 12 or len(tables) != 1:
        raise CannotJudge(f"{len(data_srams)} data SRAMs and {len(tables)} twiddle SRAMs, 12 and 1 expected")
    for name, _, box in data_srams:
        picture.top.shapes(sram_layer).insert(box)
        picture.text(text_layer, sram_label(name), box.center().x, box.center().y, centred=True)
    for _, _, box in tables:
        picture.top.shapes(sram_layer).insert(box)
        picture.text(text_layer, "twiddle\nSRAM", box.center().x, box.center().y, centred=True)

    # the keep-out holds the die's north-east corner, the channels stand between the macros
    keepouts = [db.Box(*rect) for rect in outline["placement_blockages"]
                if rect[2] == die.right and rect[3] == die.top]
    channels = [db.Box(*rect) for rect in outline["placement_blockages"] if db.Box(*rect) not in keepouts]
    if len(keepouts) != 1 or len(channels) != 6:
        raise CannotJudge(f"{len(keepouts)} keep-outs and {len(channels)} channels, 1 and 6 expected")
    for box in channels:
        picture.top.shapes(channel_layer).insert(box)
    picture.top.shapes(keepout_layer).insert(keepouts[0])
    picture.text(text_layer, "keep-out", keepouts[0].center().x, keepouts[0].center().y, centred=True)
    picture.top.shapes(die_layer).insert(die)

    # a spare cell is too small to see at this scale, so each is drawn as a 2 um square on top
    half = units
    for centre in spare_marks:
        picture.top.shapes(spare_layer).insert(db.Box(centre.x - half, centre.y - half, centre.x + half, centre.y + half))
    for centre in used_marks:
        picture.top.shapes(used_layer).insert(db.Box(centre.x - 2 * half, centre.y - 2 * half, centre.x + 2 * half,
                                                     centre.y + 2 * half))

    # the nets that the metal fix rerouted, drawn 1 um wide over everything
    if args.rewired_nets:
        names = Path(args.rewired_nets).read_text().split()
        if not names:
            raise CannotJudge(f"{args.rewired_nets} names no net")
        try:
            _, _, routes = read_routes(args.def_file, names)
        except RouteError as error:
            raise CannotJudge(str(error)) from None
        rewired_layer = picture.layer(REWIRED_COLOUR, SOLID)
        for segments in routes.values():
            for start, end in segments:
                path = db.Path([db.Point(*start), db.Point(*end)], units, units // 2, units // 2)
                picture.top.shapes(rewired_layer).insert(path)
        counts["rewired"] = len(routes)

    # legend in rows under the die
    um = units
    columns = 4
    column = die.width() / columns
    row = 6 * um
    entries = [(unit_layers[unit], f"{unit} ({counts[unit]:,})") for unit in UNITS]
    entries += [(inserted_layer, f"added in layout ({counts['inserted']:,})")]
    if counts["spares"]:
        entries += [(spare_layer, f"spare and tie cells ({counts['spares']:,})")]
    if counts["used"]:
        entries += [(used_layer, f"spares used by the metal fix ({counts['used']:,})")]
    if counts["rewired"]:
        entries += [(rewired_layer, f"nets rerouted by the metal fix ({counts['rewired']:,})")]
    entries += [(channel_layer, "routing channel"), (keepout_layer, "keep-out (monitor)"),
                (sram_layer, "SRAM, bank and set")]
    legend_top = die.bottom - 8 * um
    for position, (layer, caption) in enumerate(entries):
        x = die.left + (position % columns) * column
        y = legend_top - (position // columns) * row
        picture.top.shapes(layer).insert(db.Box(x, y - 3 * um, x + 6 * um, y))
        picture.text(text_layer, caption, x + 8 * um, y - 1.5 * um)
    legend_bottom = legend_top - -(-len(entries) // columns) * row
    picture.text(text_layer, args.caption, die.left, die.top + 5 * um)

    frame = db.Box(die.left - 4 * um, legend_bottom - 2 * um, die.right + 4 * um, die.top + 10 * um)
    width, height = picture.save(args.png, frame, args.width)
    cells = sum(count for key, count in counts.items() if key != "rewired")
    print(f"layout_picture: wrote {args.png} ({width} x {height}, {cells} standard cells drawn)")


def routed_picture(args):
    names = {}
    for name, layer, datatype in re.findall(r"'\s*([\w.]+)\s*:\s*(\d+)\s*/\s*(\d+)\s*'", Path(args.layer_map).read_text()):
        names.setdefault(name, (int(layer), int(datatype)))
    missing = [name for name in ROUTED_COLOURS if name not in names]
    if missing:
        raise CannotJudge(f"{args.layer_map} maps no {', '.join(missing)}")
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    if top is None:
        raise CannotJudge(f"nothing read from {args.gds}")
    picture = Picture(round(1.0 / layout.dbu))
    drawn = 0
    for name, colour in ROUTED_COLOURS.items():
        source = layout.find_layer(*names[name])
        if source is None:
            raise CannotJudge(f"{args.gds} has no {name}")
        target = picture.layer(colour, SOLID)
        shapes = db.Region(top.begin_shapes_rec(source))
        picture.top.shapes(target).insert(shapes)
        drawn += shapes.count()
    die = top.bbox()
    um = round(1.0 / layout.dbu)
    picture.top.shapes(picture.layer(0x000000, HOLLOW)).insert(die)
    caption = args.caption + ", routed " + ", ".join(ROUTED_COLOURS)
    picture.text(picture.layer(0x000000, HOLLOW), caption, die.left, die.top + 5 * um)
    frame = db.Box(die.left - 4 * um, die.bottom - 4 * um, die.right + 4 * um, die.top + 10 * um)
    width, height = picture.save(args.routed_png, frame, args.width)
    print(f"layout_picture: wrote {args.routed_png} ({width} x {height}, {drawn} shapes)")


def main():
    parser = argparse.ArgumentParser(description="floorplan picture of a placed or routed DEF, and the routed metal")
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--hier", required=True, help="hierarchical synthesized netlist")
    parser.add_argument("--top", default="arganil_idft")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--caption", required=True, help="names the run the picture comes from")
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--gds", help="routed GDS for the metal picture")
    parser.add_argument("--layer-map", help="KLayout technology file of the GDS")
    parser.add_argument("--routed-png")
    parser.add_argument("--used-spares", help="metal fix patch whose owner lines give the spares it uses")
    parser.add_argument("--rewired-nets", help="file with the names of the nets that the metal fix rerouted")
    args = parser.parse_args()
    try:
        floorplan_picture(args)
        if args.routed_png:
            if not args.gds or not args.layer_map:
                raise CannotJudge("--routed-png needs --gds and --layer-map")
            routed_picture(args)
    except (CannotJudge, OSError, ValueError) as error:
        print(f"layout_picture: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
