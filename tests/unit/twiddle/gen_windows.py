#!/usr/bin/env python3
import argparse
import os
import random
import sys

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, ROOT)

from model import arith  # noqa: E402

RADIX_OF_CODE = {0: 2, 1: 3, 2: 4, 3: 5}
STRIDE = 3 + 4 * 4 * 2


def window_words(phase, step, code):
    phases = np.array([(phase + slot * step) & 0xFFFFFFFF for slot in range(4)], dtype=np.int64)
    powers = arith.twiddles(phases, RADIX_OF_CODE[code])
    words = [phase, step, code]
    for slot in range(4):
        for power in powers:
            bits = ((int(power[1][slot]) & 0x3FFFF) << 18) | (int(power[0][slot]) & 0x3FFFF)
            words += [bits & 0xFFFFFFFF, bits >> 32]
    return words


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('out_dir')
    args = parser.parse_args()
    os.makedirs(args.out_dir, exist_ok=True)
    rng = random.Random(5122)

    # stage phases as the address generator issues them, and random ones
    windows = []
    for points in (12, 60, 180, 240, 900, 3240):
        reciprocal = arith.recip(points)
        for _ in range(60):
            group = rng.randrange(points)
            spread = rng.choice([1, 3, 4, 5, 12, 60])
            windows.append(((group * reciprocal) & 0xFFFFFFFF, (spread * reciprocal) & 0xFFFFFFFF))
    for _ in range(600):
        windows.append((rng.randrange(1 << 32), rng.randrange(1 << 32)))
    # near the quadrant corners, where the powers are largest
    for quadrant in range(4):
        for offset in (-(1 << 21), -1, 0, 1, (1 << 21) - 1):
            windows.append((((quadrant << 30) + offset) & 0xFFFFFFFF, rng.choice([1 << 30, 1 << 22, 1, (1 << 32) - 1])))
    rng.shuffle(windows)

    words = []
    for phase, step in windows:
        words += window_words(phase, step, rng.randrange(4))
    with open(os.path.join(args.out_dir, 'windows.hex'), 'w') as handle:
        for value in words:
            handle.write('%08x\n' % (value & 0xFFFFFFFF))
    with open(os.path.join(args.out_dir, 'windows.count'), 'w') as handle:
        handle.write('%08x\n' % (len(words) // STRIDE))
    with open(os.path.join(args.out_dir, 'table.hex'), 'w') as handle:
        for entry in arith.TABLE:
            handle.write('%08x\n%08x\n' % (entry & 0xFFFFFFFF, entry >> 32))


if __name__ == '__main__':
    main()
