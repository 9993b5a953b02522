#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import sys
from pathlib import Path

KEPT_ROUTING = [f"M{n}" for n in range(1, 8)]
KEPT_CUTS = [f"V{n}" for n in range(1, 7)]
# the product drops these; anything the kit stacks above them (V9, Pad) goes too
DROPPED = ["V7", "M8", "V8", "M9"]
TOP_LEVEL = 7
# The kit files this script has been checked on (ASAP7 as the flow scripts ship it). Another release
# may move layers or rules in ways the edits below do not follow, so it stops the build until checked.
KNOWN_KIT = {
    "lef": "7694bf4f8ef2f9745e4579f454788a0cf048e8605320f32d1d83ec540ed4ca41",
    "tracks": "4693c8fc81cf9095ed7fba61e778ec81c16c3cadc747f9ce388acf38f8331632",
    "rc": "eee105e64dee89d0758aef17f88cc2ac8bb24fef41ce5841e8459381aa722b9a",
    "rules": "32a117e5e866d3de1406e8f18d65b6f1857781f156638941a4769e25ef5252cc",
}


def fail(message):
    sys.exit(f"derive_stack: {message}")


def lef_blocks(lines):
    # top-level LAYER, VIA and VIARULE blocks as (kind, name, first line, last line)
    blocks = []
    index = 0
    while index < len(lines):
        words = lines[index].split()
        if len(words) >= 2 and words[0] in ("LAYER", "VIA", "VIARULE") and not lines[index].startswith((" ", "\t")):
            kind, name = words[0], words[1]
            end = index + 1
            while end < len(lines) and not re.match(rf"END\s+{re.escape(name)}\s*$", lines[end].strip()):
                end += 1
            if end == len(lines):
                fail(f"technology LEF: {kind} {name} has no END {name}")
            blocks.append((kind, name, index, end))
            index = end + 1
        else:
            index += 1
    return blocks


def derive_lef(source, target):
    lines = source.read_text().split("\n")
    blocks = lef_blocks(lines)
    order = []
    for kind, name, first, last in blocks:
        if kind != "LAYER":
            continue
        body = " ".join(lines[first:last])
        match = re.search(r"\bTYPE\s+(ROUTING|CUT)\b", body)
        if match:
            order.append(name)
    missing = [name for name in KEPT_ROUTING + KEPT_CUTS + DROPPED if name not in order]
    if missing:
        fail(f"technology LEF {source} lacks {', '.join(missing)}")
    above = order[order.index(f"M{TOP_LEVEL}") + 1:]
    if not set(DROPPED) <= set(above):
        fail(f"technology LEF {source}: {', '.join(DROPPED)} are not all above M{TOP_LEVEL} (order {' '.join(order)})")

    removed = set(above)
    drop = set()
    for kind, name, first, last in blocks:
        if kind == "LAYER" and name in removed:
            drop.update(range(first, last + 1))
        elif kind in ("VIA", "VIARULE"):
            used = set(re.findall(r"^\s*LAYER\s+(\S+)\s*;", "\n".join(lines[first:last]), re.M))
            if used & removed:
                drop.update(range(first, last + 1))
    kept = [line for number, line in enumerate(lines) if number not in drop]
    text = "\n".join(kept)
    text = re.sub(r"\n{3,}", "\n\n", text)
    target.write_text(text)
    return sorted(removed, key=order.index)


def derive_tracks(source, target, removed):
    out = []
    seen = set()
    for line in source.read_text().split("\n"):
        words = line.split()
        if words and words[0] == "make_tracks":
            if len(words) < 2:
                fail(f"{source}: make_tracks without a layer")
            if words[1] in removed:
                continue
            seen.add(words[1])
        out.append(line)
    missing = [name for name in KEPT_ROUTING if name not in seen]
    if missing:
        fail(f"track set-up {source} lacks {', '.join(missing)}")
    target.write_text("\n".join(out))


def derive_rc(source, target, removed):
    out = []
    seen = set()
    for line in source.read_text().split("\n"):
        match = re.match(r"\s*set_layer_rc\s+.*-(layer|via)\s+(\S+)", line)
        if match:
            if match.group(2) in removed:
                continue
            seen.add(match.group(2))
        out.append(line)
    missing = [name for name in KEPT_ROUTING + KEPT_CUTS if name not in seen]
    if missing:
        fail(f"RC set-up {source} lacks {', '.join(missing)}")
    target.write_text("\n".join(out))


def derive_rules(source, target):
    lines = source.read_text().split("\n")
    count = next((int(m.group(1)) for line in lines if (m := re.match(r"LayerCount\s+(\d+)", line))), None)
    if count is None:
        fail(f"extraction rules {source} have no LayerCount")
    if count <= TOP_LEVEL + 1:
        fail(f"extraction rules {source} count {count} layers, so M8 and M9 are not where this script expects them")

    # sections start at a 'Metal' line and run to the next one
    head, sections, tail = [], [], []
    current = None
    for line in lines:
        if line.startswith("Metal "):
            current = [line]
            sections.append(current)
        elif line.startswith("END DensityModel"):
            current = None
            tail.append(line)
        elif current is not None:
            current.append(line)
        elif sections:
            tail.append(line)
        else:
            head.append(line)
    if not tail:
        fail(f"extraction rules {source} have no END DensityModel")

    levels = {int(section[0].split()[1]) for section in sections}
    missing = [n for n in range(1, count) if n not in levels]
    if missing:
        fail(f"extraction rules {source} lack Metal {', '.join(map(str, missing))}")

    kept = []
    for section in sections:
        words = section[0].split()
        level = int(words[1])
        if level > TOP_LEVEL:
            continue
        if len(words) == 4 and words[2] in ("UNDER", "DIAGUNDER") and int(words[3]) > TOP_LEVEL:
            continue
        if len(words) == 6 and words[4] == "UNDER" and int(words[5]) > TOP_LEVEL:
            continue
        kept.append(section)

    # a kind whose tables all went is written as the kit writes its top layer
    out = []
    for index, section in enumerate(kept):
        words = section[0].split()
        if len(words) == 3:
            following = kept[index + 1][0].split() if index + 1 < len(kept) else []
            kind = words[2]
            has_tables = following[:2] == words[:2] and (
                (kind == "OVERUNDER" and len(following) == 6) or (len(following) == 4 and following[2] == kind))
            if not has_tables and kind == "OVERUNDER":
                continue
            if not has_tables and kind in ("UNDER", "DIAGUNDER"):
                section = [section[0], "WIDTH Table 0 entries: ", ""]
        out.extend(section)

    head = [re.sub(r"LayerCount\s+\d+", f"LayerCount {TOP_LEVEL}", line) for line in head]
    target.write_text("\n".join(head + out + tail))


def main():
    parser = argparse.ArgumentParser()
    default_platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
    parser.add_argument("--platform", type=Path, default=Path(os.environ.get("PLATFORM_DIR", default_platform)))
    parser.add_argument("--out", type=Path, default=Path("build/stack"))
    args = parser.parse_args()

    platform = args.platform
    sources = {
        "lef": platform / "lef" / "asap7_tech_1x_201209.lef",
        "tracks": platform / "openRoad" / "make_tracks.tcl",
        "rc": platform / "setRC.tcl",
        "rules": platform / "rcx_patterns.rules",
    }
    for path in sources.values():
        if not path.is_file():
            fail(f"kit file {path} is missing")
    unknown = []
    for key, path in sources.items():
        digest = hashlib.sha256(path.read_bytes()).hexdigest()
        if digest != KNOWN_KIT[key]:
            unknown.append(f"{path} (sha256 {digest})")
    if unknown:
        fail("kit not recognised, these files differ from the ASAP7 release the script was checked on: "
             + ", ".join(unknown))

    args.out.mkdir(parents=True, exist_ok=True)
    removed = derive_lef(sources["lef"], args.out / "asap7_tech_7m.lef")
    derive_tracks(sources["tracks"], args.out / "make_tracks.tcl", set(removed))
    derive_rc(sources["rc"], args.out / "setRC.tcl", set(removed))
    derive_rules(sources["rules"], args.out / "rcx_patterns.rules")
    print(f"derive_stack: removed {' '.join(removed)} from {platform} into {args.out}")


if __name__ == "__main__":
    main()
