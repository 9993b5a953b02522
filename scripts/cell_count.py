#!/usr/bin/env python3
import argparse
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from slvt_share import PLACED, CannotJudge, classify, read_components  # noqa: E402

PLANNED_CELLS = 50000
MACROS = {"fakeram_256x128": 12, "fakeram_256x64": 1}


def main():
    parser = argparse.ArgumentParser(description="placed standard cells and macros of a DEF")
    parser.add_argument("def_file")
    args = parser.parse_args()
    try:
        components = read_components(args.def_file)
    except (CannotJudge, ValueError, IndexError) as error:
        print(f"cell_count: cannot judge: {error}")
        return 2

    faults = []
    unplaced = [name for name, _, status in components if status not in PLACED]
    if unplaced:
        faults.append(f"{len(unplaced)} components are not placed, e.g. {unplaced[0]}")
    kinds = Counter(classify(master) for _, master, _ in components)
    macros = Counter(master for _, master, _ in components if classify(master) == "macro")
    cells = kinds["R"] + kinds["L"] + kinds["SL"]
    if cells == 0:
        print(f"cell_count: cannot judge: no standard cell in {args.def_file}")
        return 2
    print(f"standard cells {cells} ({cells / PLANNED_CELLS - 1:+.1%} against the planned {PLANNED_CELLS})")
    print(f"not counted: fill {kinds['fill']}, tap {kinds['tap']}, decap {kinds['decap']}")
    for master in sorted(set(macros) | set(MACROS)):
        print(f"macro {master}: {macros[master]}")
        if macros[master] != MACROS.get(master, 0):
            faults.append(f"{macros[master]} {master}, {MACROS.get(master, 0)} planned")
    for fault in faults:
        print(f"FAIL {fault}")
    print(f"cell_count: {'FAIL' if faults else 'PASS'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
