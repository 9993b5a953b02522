#!/usr/bin/env python3
import re
import sys
from pathlib import Path

# a constraint file sources its neighbours by its own path; the copy for layout holds them inline
NEIGHBOUR = re.compile(r"^\s*source\s+\[file\s+join\s+\[file\s+dirname\s+\[info\s+script\]\]\s+(\S+)\]\s*$")


def expand(path, depth=0):
    if depth > 8:
        sys.exit(f"flatten_sdc: {path} sources too deep")
    if not path.is_file():
        sys.exit(f"flatten_sdc: {path} is missing")
    lines = []
    for line in path.read_text().split("\n"):
        match = NEIGHBOUR.match(line)
        if match:
            lines.extend(expand(path.parent / match.group(1), depth + 1))
        elif "info script" in line:
            sys.exit(f"flatten_sdc: {path} uses its own path in a way this script does not follow: {line.strip()}")
        else:
            lines.append(line)
    return lines


if len(sys.argv) != 3:
    sys.exit("usage: flatten_sdc.py MODE.sdc OUT.sdc")
Path(sys.argv[2]).write_text("\n".join(expand(Path(sys.argv[1]))) + "\n")
