#!/usr/bin/env python3
import argparse
import os
import re
import sys
from pathlib import Path

REMOVED = ["V7", "M8", "V8", "M9", "V9", "Pad"]
ROUTING = [f"M{n}" for n in range(1, 8)]
CUTS = [f"V{n}" for n in range(1, 7)]
# the cell and macro views that the flow reads beside the derived technology
VIEWS = [
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x128.lef",
    "fakeram_256x64.lef",
]

faults = []


def read(path):
    if not path.is_file() or path.stat().st_size == 0:
        faults.append(f"{path} is missing or empty")
        return ""
    return path.read_text()


def words(text, names):
    return sorted({name for name in names if re.search(rf"(?<![\w.]){re.escape(name)}(?![\w.])", text)})


def check_lef(path):
    text = read(path)
    if not text:
        return
    body = re.sub(r"#.*", "", text)
    defined = re.findall(r"^LAYER\s+(\S+)", body, re.M)
    if left := words(body, REMOVED):
        faults.append(f"{path} still names {' '.join(left)}")
    if missing := [name for name in ROUTING + CUTS if name not in defined]:
        faults.append(f"{path} lacks {' '.join(missing)}")


def check_lines(path, pattern, kept):
    text = read(path)
    if not text:
        return
    found = set(re.findall(pattern, text, re.M))
    if left := sorted(found & set(REMOVED)):
        faults.append(f"{path} still sets {' '.join(left)}")
    if missing := [name for name in kept if name not in found]:
        faults.append(f"{path} lacks {' '.join(missing)}")


def check_rules(path):
    text = read(path)
    if not text:
        return
    count = re.search(r"^LayerCount\s+(\d+)", text, re.M)
    if not count or int(count.group(1)) != 7:
        faults.append(f"{path} does not count 7 layers")
    levels = {int(n) for n in re.findall(r"^Metal\s+(\d+)", text, re.M)}
    if levels != set(range(1, 8)):
        faults.append(f"{path} has tables for Metal {sorted(levels)}")
    above = re.findall(r"^Metal\s+\d+\s+(?:DIAG)?UNDER\s+([89]|\d\d)\b|^Metal\s+\d+\s+OVER\s+\d+\s+UNDER\s+([89]|\d\d)\b", text, re.M)
    if above:
        faults.append(f"{path} couples to {len(above)} layers above M7")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stack", type=Path)
    default_platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
    parser.add_argument("--platform", type=Path, default=Path(os.environ.get("PLATFORM_DIR", default_platform)))
    args = parser.parse_args()

    check_lef(args.stack / "asap7_tech_7m.lef")
    check_lines(args.stack / "make_tracks.tcl", r"^\s*make_tracks\s+(\S+)", ROUTING)
    check_lines(args.stack / "setRC.tcl", r"^\s*set_layer_rc\s+.*-(?:layer|via)\s+(\S+)", ROUTING + CUTS)
    check_rules(args.stack / "rcx_patterns.rules")
    for name in VIEWS:
        text = re.sub(r"#.*", "", read(args.platform / "lef" / name))
        if left := sorted(set(re.findall(r"^\s*LAYER\s+(\S+)\s*;", text, re.M)) & set(REMOVED)):
            faults.append(f"{name} draws on {' '.join(left)}")

    if faults:
        print("\n".join(f"check_stack: {fault}" for fault in faults))
        sys.exit(1)
    print(f"check_stack: {args.stack} holds M1 to M7 only")


if __name__ == "__main__":
    main()
