#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


class CannotJudge(Exception):
    pass


def read_wiring(path, names):
    """Layers of the wires and the vias of the named nets in a DEF, with their routing text."""
    wanted = set(names)
    wiring = {}
    inside, current = False, None
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            stripped = line.strip()
            if stripped.startswith("- "):
                name = stripped.split()[1].replace("\\", "")
                current = name if name in wanted else None
                if current:
                    wiring[current] = {"layers": set(), "vias": set(), "text": []}
            if current is None:
                continue
            match = re.search(r"\b(?:ROUTED|NEW|FIXED)\s+(\S+)(.*)", line)
            if match:
                wiring[current]["layers"].add(match.group(1))
                wiring[current]["vias"].update(word for word in match.group(2).split()
                                               if word not in "()*" and not re.fullmatch(r"-?\d+", word)
                                               and word not in ("RECT", "MASK", "VIRTUAL", ";"))
                wiring[current]["text"].append(" ".join(line.split()))
    if not inside:
        raise CannotJudge(f"{path}: no NETS section")
    return wiring


def read_via_layers(path):
    """The layers of each via that the technology LEF defines: its cut and both metals."""
    vias, via, layers = {}, None, []
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words[:1] == ["VIA"]:
            via, layers = words[1], []
        elif words[:1] == ["LAYER"] and via:
            layers.append(words[1].rstrip(";"))
        elif words[:1] == ["END"] and via and len(words) > 1 and words[1] == via:
            vias[via] = set(layers)
            via = None
    return vias


def main():
    parser = argparse.ArgumentParser(description="masks that a metal fix changes: the layers of the old and new "
                                     "wiring of each rerouted net")
    parser.add_argument("base_def")
    parser.add_argument("fixed_def")
    parser.add_argument("--nets", required=True, help="file with the names of the rerouted nets")
    parser.add_argument("--tech-lef", required=True, help="technology LEF that defines the vias")
    args = parser.parse_args()
    try:
        names = Path(args.nets).read_text().split()
        if not names:
            raise CannotJudge(f"{args.nets} names no net")
        vias = read_via_layers(args.tech_lef)
        if not vias:
            raise CannotJudge(f"{args.tech_lef} defines no via")
        base = read_wiring(args.base_def, names)
        fixed = read_wiring(args.fixed_def, names)
        missing = sorted(set(names) - set(fixed))
        if missing:
            raise CannotJudge(f"{args.fixed_def}: no net {missing[0]}")
        unknown = sorted({via for net in list(base.values()) + list(fixed.values()) for via in net["vias"]} - set(vias))
        if unknown:
            raise CannotJudge(f"via {unknown[0]} is not in {args.tech_lef}")
    except (CannotJudge, OSError) as error:
        print(f"rerouted_layers: cannot judge: {error}")
        return 2
    changed = set()
    for name in names:
        old = base.get(name, {"layers": set(), "vias": set(), "text": []})
        new = fixed[name]
        if old["text"] == new["text"]:
            print(f"{name}: wiring unchanged")
            continue
        masks = old["layers"] | new["layers"]
        for via in old["vias"] | new["vias"]:
            masks |= vias[via]
        changed |= masks
        print(f"{name}: {' '.join(sorted(masks)) or 'no wire'}")
    order = sorted(changed, key=lambda layer: (int(re.sub(r"\D", "", layer) or 0), layer.startswith("V")))
    print("rerouted_layers: masks changed " + (" ".join(order) if order else "none"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
