#!/usr/bin/env python3
import argparse
import os
import re
import sys
from pathlib import Path

FORBIDDEN = ("M8", "M9", "V7", "V8")


def default_layer_map():
    platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                              "platforms/asap7")
    return os.path.join(platform, "KLayout/asap7.lyt")


def import_klayout():
    try:
        import klayout.db
        return klayout.db
    except ImportError:
        pass
    # the kit's Python has the module when the one running this script does not
    other = os.environ.get("PYTHON_EXE")
    if other and os.path.realpath(other) != os.path.realpath(sys.executable) and "GDS_LAYERS_REEXEC" not in os.environ:
        os.environ["GDS_LAYERS_REEXEC"] = "1"
        os.execv(other, [other] + sys.argv)
    return None


def read_layer_map(path):
    text = Path(path).read_text()
    names = {}
    for entries in re.findall(r"layer_map\(([^)]*)\)", text):
        for name, layer, datatype in re.findall(r"'\s*([\w.]+)\s*:\s*(\d+)\s*/\s*(\d+)\s*'", entries):
            names.setdefault((int(layer), int(datatype)), name)
    return names


def main():
    parser = argparse.ArgumentParser(description="layers of a GDS, and no shape on M8, M9, V7 or V8")
    parser.add_argument("gds")
    parser.add_argument("--layer-map", default=default_layer_map(), help="KLayout technology file the GDS is streamed with")
    args = parser.parse_args()

    try:
        names = read_layer_map(args.layer_map)
    except OSError as error:
        print(f"gds_layers: cannot judge: cannot read the layer map: {error}")
        return 2
    forbidden = {}
    for (layer, datatype), name in names.items():
        if name.split(".")[0] in FORBIDDEN:
            forbidden.setdefault(layer, name.split(".")[0])
    missing = set(FORBIDDEN) - set(forbidden.values())
    if missing:
        print(f"gds_layers: cannot judge: {args.layer_map} maps no {', '.join(sorted(missing))}")
        return 2

    db = import_klayout()
    if db is None:
        print("gds_layers: cannot judge: no klayout Python module")
        return 2
    if not Path(args.gds).is_file():
        print(f"gds_layers: cannot judge: no file {args.gds}")
        return 2
    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        print(f"gds_layers: cannot judge: {error}")
        return 2
    cells = set()
    for top in layout.top_cells():
        cells.add(top.cell_index())
        cells.update(top.called_cells())
    if not cells:
        print(f"gds_layers: cannot judge: {args.gds} holds no cell")
        return 2

    faults = []
    present = 0
    for index in sorted(layout.layer_indexes(), key=lambda i: (layout.get_info(i).layer, layout.get_info(i).datatype)):
        info = layout.get_info(index)
        shapes = sum(layout.cell(cell).shapes(index).size() for cell in cells)
        if shapes == 0:
            continue
        present += 1
        name = names.get((info.layer, info.datatype), "not in the map")
        print(f"layer {info.layer}/{info.datatype} ({name}): {shapes} shapes")
        if info.layer in forbidden:
            faults.append(f"{shapes} shapes on {info.layer}/{info.datatype}, layer {forbidden[info.layer]}")
    if present == 0:
        print(f"gds_layers: cannot judge: {args.gds} holds no shape")
        return 2
    for fault in faults:
        print(f"FAIL {fault}")
    print(f"gds_layers: {'FAIL' if faults else 'PASS'} ({present} layers with shapes)")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
