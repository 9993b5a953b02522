#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

LIMIT = 0.28
STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL_ONLY = [("fill", re.compile(r"^FILLER")), ("tap", re.compile(r"^TAPCELL")), ("decap", re.compile(r"^DECAP"))]
PLACED = {"PLACED", "FIXED", "COVER"}


class CannotJudge(Exception):
    pass


def read_components(path):
    try:
        handle = open(path, errors="replace")
    except OSError as error:
        raise CannotJudge(f"cannot read {path}: {error}")
    components = []
    declared = None
    with handle:
        inside = False
        statement = []
        for line in handle:
            words = line.split()
            if not inside:
                if words[:1] == ["COMPONENTS"]:
                    inside = True
                    declared = int(words[1])
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            for word in words:
                if word != ";":
                    statement.append(word)
                    continue
                if len(statement) < 3 or statement[0] != "-":
                    raise CannotJudge(f"{path}: cannot read component '{' '.join(statement[:4])}'")
                status = next((w for w in statement[3:] if w in PLACED or w == "UNPLACED"), "UNPLACED")
                components.append((statement[1], statement[2], status))
                statement = []
        else:
            if inside:
                raise CannotJudge(f"{path}: COMPONENTS has no end")
    if declared is None or not components:
        raise CannotJudge(f"{path}: no components")
    if declared != len(components):
        raise CannotJudge(f"{path}: COMPONENTS declares {declared}, {len(components)} read")
    return components


def classify(master):
    match = STANDARD_CELL.search(master)
    if not match:
        return "macro"
    for kind, pattern in PHYSICAL_ONLY:
        if pattern.match(master):
            return kind
    return match.group(1)


def main():
    parser = argparse.ArgumentParser(description="share of SLVT cells among the placed standard cells of a DEF")
    parser.add_argument("def_file")
    parser.add_argument("--limit", type=float, default=LIMIT, help="highest allowed share (0.28)")
    args = parser.parse_args()
    try:
        components = read_components(args.def_file)
    except (CannotJudge, ValueError, IndexError) as error:
        print(f"slvt_share: cannot judge: {error}")
        return 2

    kinds = Counter(classify(master) for _, master, status in components if status in PLACED)
    unplaced = sum(1 for _, _, status in components if status not in PLACED)
    cells = kinds["R"] + kinds["L"] + kinds["SL"]
    if cells == 0:
        print(f"slvt_share: cannot judge: no placed standard cell in {args.def_file}")
        return 2
    share = kinds["SL"] / cells
    print(f"standard cells {cells} (RVT {kinds['R']}, LVT {kinds['L']}, SLVT {kinds['SL']})")
    print(f"not counted: fill {kinds['fill']}, tap {kinds['tap']}, decap {kinds['decap']}, "
          f"macros {kinds['macro']}, unplaced {unplaced}")
    print(f"SLVT share {share:.2%}, limit {args.limit:.0%}")
    failed = share > args.limit
    print(f"slvt_share: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
