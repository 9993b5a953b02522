#!/usr/bin/env python3

import argparse
import re
import sys


class SpliceError(Exception):
    pass


def sections(path):
    """The DEF's lines, with the span of its COMPONENTS and NETS sections."""
    with open(path) as handle:
        lines = handle.readlines()
    spans = {}
    for name in ("COMPONENTS", "NETS"):
        starts = [index for index, line in enumerate(lines) if line.startswith(name + " ")]
        ends = [index for index, line in enumerate(lines) if line.startswith("END " + name)]
        if len(starts) != 1 or len(ends) != 1:
            raise SpliceError(f"{path}: no single {name} section")
        spans[name] = (starts[0], ends[0])
    return lines, spans


def net_entries(lines, span):
    """Each net's lines by name, in order."""
    entries, current, name = {}, [], None
    for line in lines[span[0] + 1:span[1]]:
        stripped = line.strip()
        if stripped.startswith("- "):
            if current:
                raise SpliceError(f"net {name} has no closing ';'")
            name = stripped.split()[1]
        current.append(line)
        if stripped.endswith(";"):
            if name in entries:
                raise SpliceError(f"net {name} appears twice")
            entries[name] = current
            current = []
    if current:
        raise SpliceError("the NETS section ends inside a net")
    return entries


def pins(entry):
    text = " ".join(entry)
    text = text.split("+")[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text))


def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def main():
    parser = argparse.ArgumentParser(description="splice the routes of some nets into a DEF")
    parser.add_argument("--base", required=True, help="DEF whose other nets are kept as they are")
    parser.add_argument("--routed", required=True, help="DEF with the new routes")
    parser.add_argument("--nets", required=True, help="file with the names of the nets to take")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        base_lines, base_spans = sections(args.base)
        routed_lines, routed_spans = sections(args.routed)
        base_cells = base_lines[base_spans["COMPONENTS"][0]:base_spans["COMPONENTS"][1]]
        routed_cells = routed_lines[routed_spans["COMPONENTS"][0]:routed_spans["COMPONENTS"][1]]
        if base_cells != routed_cells:
            raise SpliceError("the routed DEF places the cells differently")
        base_nets = net_entries(base_lines, base_spans["NETS"])
        routed_nets = net_entries(routed_lines, routed_spans["NETS"])
        with open(args.nets) as handle:
            names = handle.read().split()
        if not names:
            raise SpliceError("no nets to take")
        for name in names:
            key = name if name in base_nets else escaped(name)
            if key not in base_nets or key not in routed_nets:
                raise SpliceError(f"net {name} is missing from one of the DEFs")
            if pins(base_nets[key]) != pins(routed_nets[key]):
                raise SpliceError(f"net {name} connects other pins in the routed DEF")
            if not any("ROUTED" in line for line in routed_nets[key]):
                raise SpliceError(f"net {name} has no route in the routed DEF")
            base_nets[key] = routed_nets[key]
        body = [line for entry in base_nets.values() for line in entry]
        start, end = base_spans["NETS"]
        with open(args.out, "w") as handle:
            handle.writelines(base_lines[:start + 1] + body + base_lines[end:])
    except (SpliceError, OSError) as error:
        print(f"splice_def: {error}", file=sys.stderr)
        return 1
    print(f"splice_def: {len(names)} nets taken from {args.routed}, {len(base_nets) - len(names)} kept")
    return 0


if __name__ == "__main__":
    sys.exit(main())
