import argparse
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

ABOVE_M7 = {75, 80, 85, 90}
STACK_LAYERS = {"M1": 19, "V1": 21, "M2": 20, "V2": 25, "M3": 30, "V3": 35, "M4": 40, "V4": 45,
                "M5": 50, "V5": 55, "M6": 60, "V6": 65, "M7": 70}


def kit_layer_map(technology_file):
    """The kit's LEF/DEF layer map. M8, M9, V7 and V8 stay in it, so that a shape on them
    reaches the layout and the check below, rather than being dropped by the reader."""
    tree = ElementTree.parse(technology_file)
    text = tree.find("reader-options/lefdef/layer-map").text
    layer_map = db.LayerMap()
    for index, entry in enumerate(re.findall(r"'([^']+)'", text)):
        layer_map.map(entry, index)
    return layer_map


def read_def(def_file, lef_files, layer_map):
    config = db.LEFDEFReaderConfiguration()
    config.layer_map = layer_map
    config.create_other_layers = False
    config.lef_files = [os.path.abspath(path) for path in lef_files]
    config.read_lef_with_def = False
    config.produce_via_geometry = True
    config.produce_pins = True
    config.pins_suffix = ".PIN"
    config.pins_datatype = 251
    config.produce_labels = True
    config.labels_suffix = ".LABEL"
    config.labels_datatype = 2
    config.produce_routing = True
    config.produce_special_routing = True
    config.produce_obstructions = False
    config.produce_blockages = False
    config.produce_cell_outlines = False
    config.dbu = 0.00025
    options = db.LoadLayoutOptions()
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(def_file, options)
    return layout


def signal_vias(def_file):
    keywords = {"NEW", "RECT", "MASK", "VIRTUAL", "STYLE", "SHAPE"}
    count = 0
    inside = False
    with open(def_file) as handle:
        for line in handle:
            if line.startswith("NETS "):
                inside = True
            elif line.startswith("END NETS"):
                break
            elif inside:
                count += sum(1 for name in re.findall(r"\)\s+([A-Za-z_]\w*)", line) if name not in keywords)
    return count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--technology", required=True, help="the kit's KLayout technology file (.lyt)")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--gds", action="append", required=True, help="cell layouts to merge")
    parser.add_argument("--empty", default="^fakeram_", help="cells that may stay without layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = read_def(args.def_file, args.lef, kit_layer_map(args.technology))
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: no cell {args.top} in {args.def_file}")

    # the DEF reader gives library cells their LEF view; the kit's layouts replace it
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    for gds_file in args.gds:
        layout.read(gds_file)

    merged = db.Layout()
    merged.dbu = layout.dbu
    merged_top = merged.create_cell(args.top)
    merged_top.copy_tree(top)

    faults = []
    allowed_empty = re.compile(args.empty)
    for cell in merged.each_cell():
        if cell.cell_index() == merged_top.cell_index():
            continue
        if cell.is_empty() and not allowed_empty.search(cell.name):
            faults.append(f"cell {cell.name} has no layout")
        if cell.parent_cells() == 0:
            faults.append(f"cell {cell.name} is placed nowhere")
    drawn = set()
    for layer_index in merged.layer_indexes():
        info = merged.get_info(layer_index)
        shapes = merged_top.begin_shapes_rec(layer_index)
        if shapes.at_end():
            continue
        drawn.add(info.layer)
        if info.layer in ABOVE_M7:
            count = sum(1 for _ in shapes.each())
            faults.append(f"{count} shapes on layer {info.layer}/{info.datatype}, above M7")

    for name, number in STACK_LAYERS.items():
        if number not in drawn:
            faults.append(f"no shape on {name} ({number}/0)")

    # Signal vias come from the technology LEF's via definitions; when the reader misses one it
    # only warns and leaves the via out, so the vias placed in the top cell are counted against
    # those that the DEF's signal nets name.
    placed = 0
    for instance in merged_top.each_inst():
        if merged.cell(instance.cell_index).name.upper().startswith("VIA"):
            placed += instance.size() if instance.is_regular_array() else 1
    wanted = signal_vias(args.def_file)
    print(f"gds: {placed} vias placed, {wanted} named by the signal nets")
    if placed < wanted:
        faults.append(f"{wanted - placed} signal vias missing")

    empty = sorted({cell.name for cell in merged.each_cell() if cell.is_empty()})
    print(f"gds: {merged.cells()} cells, {len(empty)} without layout: {' '.join(empty)}")
    if faults:
        for fault in faults:
            print(f"gds: {fault}")
        sys.exit(1)
    merged.write(args.out)
    print(f"gds: wrote {args.out}")


if __name__ == "__main__":
    main()
