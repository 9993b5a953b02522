#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from rerouted_layers import CannotJudge, read_via_layers  # noqa: E402

TIE_NET = re.compile(r"spare_.+_(lo|hi)$")
ALLOWED = {"M1", "M2", "M3", "V1", "V2"}


def tie_nets(path):
    """Names of the spare clusters' tie nets in a DEF's NETS section."""
    names, inside = [], False
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                inside = True
            elif line.startswith("END NETS"):
                break
            elif inside and line.strip().startswith("- "):
                name = line.split()[1].replace("\\", "")
                if TIE_NET.match(name):
                    names.append(name)
    if not inside:
        raise CannotJudge(f"{path}: no NETS section")
    return names


def main():
    parser = argparse.ArgumentParser(description="layers of the spare clusters' tie nets, which must stay on M1 to M3")
    parser.add_argument("def_file")
    parser.add_argument("--tech-lef", required=True)
    args = parser.parse_args()
    try:
        vias = read_via_layers(args.tech_lef)
        if not vias:
            raise CannotJudge(f"{args.tech_lef} defines no via")
        names = tie_nets(args.def_file)
        if not names:
            raise CannotJudge(f"{args.def_file}: no tie net of a spare cluster")
        from rerouted_layers import read_wiring
        wiring = read_wiring(args.def_file, names)
        unknown = sorted({via for net in wiring.values() for via in net["vias"]} - set(vias))
        if unknown:
            raise CannotJudge(f"via {unknown[0]} is not in {args.tech_lef}")
    except (CannotJudge, OSError) as error:
        print(f"tie_layers: cannot judge: {error}")
        return 2
    above = []
    for name in names:
        net = wiring.get(name, {"layers": set(), "vias": set()})
        layers = set(net["layers"])
        for via in net["vias"]:
            layers |= vias[via]
        extra = sorted(layers - ALLOWED)
        if extra:
            above.append(f"{name}: {' '.join(extra)}")
    for line in above:
        print(line)
    print(f"tie_layers: {len(names)} tie nets, {len(above)} with wires above M3")
    return 1 if above else 0


if __name__ == "__main__":
    sys.exit(main())
