#!/usr/bin/env python3
import argparse
import math
import random
import sys
from pathlib import Path

import numpy as np


def legal(length):
    if length < 1:
        return False
    x = length
    for p in (2, 3, 5):
        while x % p == 0:
            x //= p
    return 1 <= length <= 270 and x == 1


def gen(case_dir, lengths, seed=1):
    rng = random.Random(seed)
    case = Path(case_dir)
    case.mkdir(parents=True, exist_ok=True)
    descs, beats, outs = [], [], 0
    start = 0
    for index, length in enumerate(lengths):
        if start + length > 273:
            start = 0
        descs.append((index % 4) << 30 | (index & 511) << 21 | start << 12 | length << 3)
        n = 12 * length
        for j in range(n // 4):
            word = 0
            for t in range(4):
                re = rng.randint(-32768, 32767)
                im = rng.randint(-32768, 32767)
                word |= ((im & 0xFFFF) << 16 | (re & 0xFFFF)) << (32 * t)
            beats.append(word)
        outs += 1 + (n // 4 if legal(length) and start + length <= 273 else 0)
        start += length
    (case / "desc.hex").write_text("".join(f"{d:08x}\n" for d in descs))
    (case / "smp.hex").write_text("".join(f"{b:032x}\n" for b in beats))
    (case / "count.hex").write_text(f"{len(descs):08x}\n{len(beats):08x}\n{outs:08x}\n")


def s16(v):
    return v - 65536 if v & 0x8000 else v


def unpack(word):
    out = []
    for t in range(4):
        s = (word >> (32 * t)) & 0xFFFFFFFF
        out.append(complex(s16(s & 0xFFFF), s16(s >> 16)))
    return out


def check(case_dir, actual, min_db=60.0):
    case = Path(case_dir)
    descs = [int(x, 16) for x in (case / "desc.hex").read_text().split()]
    beats = [int(x, 16) for x in (case / "smp.hex").read_text().split()]
    got = [int(x, 16) for x in Path(actual).read_text().split()]
    pos, gpos, worst, failures = 0, 0, 1e9, 0
    for d in descs:
        length = (d >> 3) & 511
        start = (d >> 12) & 511
        n = 12 * length
        x = []
        for j in range(3 * length):
            x += unpack(beats[pos + j])
        pos += 3 * length
        if gpos >= len(got):
            print(f"missing header for {d:08x}")
            return 1
        head = got[gpos]
        gpos += 1
        flags, data = head >> 128, head & ((1 << 128) - 1)
        ok_len = legal(length) and start + length <= 273
        if flags & 1 == 0 or (data & 0xFFFFFFFF) != (d & ~7):
            print(f"bad header {head:033x} for {d:08x}")
            failures += 1
        err = (data >> 40) & 1
        if err != (0 if ok_len else 1) or (flags >> 1 & 1) != err:
            print(f"error flag wrong for {d:08x}")
            failures += 1
        if not ok_len:
            continue
        e = (data >> 32) & 0xFF
        y = []
        for b in range(n // 4):
            beat = got[gpos + b]
            if beat >> 128 != (2 if b == n // 4 - 1 else 0):
                print(f"flags wrong on beat {b} of {d:08x}")
                failures += 1
            y += unpack(beat & ((1 << 128) - 1))
        gpos += n // 4
        ref = np.fft.ifft(np.array(x)) * n / 2 ** e
        noise = np.sum(np.abs(np.array(y) - ref) ** 2)
        sig = np.sum(np.abs(ref) ** 2)
        db = 10 * math.log10(sig / max(noise, 1e-30))
        worst = min(worst, db)
        if db < min_db:
            print(f"len {length}: SQNR {db:.1f} dB, E {e}")
            failures += 1
    if gpos != len(got):
        print(f"{len(got) - gpos} extra beats")
        failures += 1
    print(f"worst SQNR {worst:.1f} dB, {failures} failures")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    make = commands.add_parser("gen", help="random full-scale allocations of the given lengths in PRBs")
    make.add_argument("case")
    make.add_argument("lengths", type=int, nargs="+")
    compare = commands.add_parser("check", help="compare beats with a double-precision inverse DFT")
    compare.add_argument("case")
    compare.add_argument("actual")
    args = parser.parse_args()
    if args.command == "gen":
        gen(args.case, args.lengths)
        return 0
    return check(args.case, args.actual)


if __name__ == "__main__":
    sys.exit(main())
