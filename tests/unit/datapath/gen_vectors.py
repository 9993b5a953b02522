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
OUTPUTS_OF_CODE = {0: 4, 1: 3, 2: 4, 3: 5}


def word(re, im):
    return ((int(im) & 0xFFFF) << 16) | (int(re) & 0xFFFF)


def twiddle_word(re, im):
    return ((int(im) & 0x3FFFF) << 18) | (int(re) & 0x3FFFF)


def write_words(path, words):
    with open(path, 'w') as handle:
        for value in words:
            handle.write('%08x\n' % (value & 0xFFFFFFFF))


def bfly_inputs(rng):
    cases = []
    corners = [32767, -32768, -32767, 0, 1, -1, 4630, -4630, 11577, -11578]
    for code in range(4):
        radix = RADIX_OF_CODE[code]
        legal = arith.PEAK_LIMIT[radix] - 1
        count = 5 if code == 3 else (3 if code == 1 else 4)
        # every corner value on every input, alone and everywhere
        for level in corners:
            for position in range(5):
                x = [(0, 0)] * 5
                x[position] = (level, -level if level != -32768 else 32767)
                cases.append((code, x))
            cases.append((code, [(level, level)] * 5))
            cases.append((code, [(level, -32768)] * 5))
        # alternating signs at full scale
        for pattern in range(1 << count):
            x = []
            for position in range(5):
                sign = (pattern >> position) & 1
                x.append((-32768 if sign else 32767, 32767 if sign else -32768))
            cases.append((code, x))
        # random in the range the block floating point allows, and over the whole 16 bits
        for _ in range(1500):
            cases.append((code, [(rng.randint(-legal, legal), rng.randint(-legal, legal)) for _ in range(5)]))
        for _ in range(1500):
            cases.append((code, [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(5)]))
    rng.shuffle(cases)
    return cases


def gen_bfly(rng):
    words = []
    for code, x in bfly_inputs(rng):
        radix = RADIX_OF_CODE[code]
        count = OUTPUTS_OF_CODE[code]
        used = x[:count] if code != 3 else x
        arrays = [(np.array([re]), np.array([im])) for re, im in used]
        out = arith.bfly(radix, arrays)
        assert len(out) == count
        y = [word(part[0][0], part[1][0]) for part in out] + [0] * (5 - count)
        words += [code] + [word(re, im) for re, im in x] + y
    return words


def gen_lane(rng):
    words = []
    phases = [rng.randrange(1 << 32) for _ in range(600)]
    tws = []
    for phase in phases:
        for power in arith.twiddles(np.array([phase]), 5):
            tws.append((int(power[0][0]), int(power[1][0])))
    tws += [(65536, 0), (0, 65536), (-65536, 0), (0, -65536), (65539, -65539), (-65539, 65539),
            (131071, -131072), (-131072, -131072), (131071, 131071), (0, 0), (1, -1)]
    tws += [(rng.randint(-131072, 131071), rng.randint(-131072, 131071)) for _ in range(800)]
    xs = [(32767, 32767), (-32768, -32768), (-32768, 32767), (32767, -32768), (0, 0), (1, -1), (-1, 1)]
    for tw in tws:
        choice = rng.random()
        if choice < 0.2:
            x = xs[rng.randrange(len(xs))]
        else:
            x = (rng.randint(-32768, 32767), rng.randint(-32768, 32767))
        z = arith.lane((x[0], x[1]), tw)
        tw_bits = twiddle_word(*tw)
        words += [word(*x), tw_bits & 0xFFFFFFFF, tw_bits >> 32, word(z[0], z[1])]
    for x in xs:
        for tw in tws[-11:]:
            z = arith.lane((x[0], x[1]), tw)
            tw_bits = twiddle_word(*tw)
            words += [word(*x), tw_bits & 0xFFFFFFFF, tw_bits >> 32, word(z[0], z[1])]
    return words


def gen_tw_gen(rng):
    phases = []
    # every quadrant and table entry, at the centre and at both ends of the fine range
    for index in range(1024):
        centre = index << 22
        for offset in (0, (1 << 21) - 1, -(1 << 21), 1, -1, rng.randrange(-(1 << 21), 1 << 21)):
            phases.append((centre + offset) & 0xFFFFFFFF)
    phases += [rng.randrange(1 << 32) for _ in range(3000)]
    # phases the core issues: (4p + t) s R_N for a few lengths
    for length in (1, 45, 192, 270):
        points = 12 * length
        reciprocal = arith.recip(points)
        for step in range(0, points, max(1, points // 300)):
            phases.append((step * reciprocal) & 0xFFFFFFFF)
    rng.shuffle(phases)
    words = []
    for phase in phases:
        code = rng.randrange(4)
        tws = arith.twiddles(np.array([phase], dtype=np.int64), RADIX_OF_CODE[code])
        words += [phase, code]
        for tw in tws:
            bits = twiddle_word(tw[0][0], tw[1][0])
            words += [bits & 0xFFFFFFFF, bits >> 32]
    return words


def gen_table():
    words = []
    for entry in arith.TABLE:
        words += [entry & 0xFFFFFFFF, entry >> 32]
    return words


def gen_bfp(rng):
    words = []
    groups = []
    for _ in range(400):
        length = rng.choice([1, 1, 2, 3, 5, 8, 20, 60])
        mode = rng.random()
        group = []
        for _ in range(length):
            count = rng.choice([2, 3, 4, 5])
            if mode < 0.25:
                y = [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(5)]
            elif mode < 0.5:
                y = [(rng.randint(-300, 300), rng.randint(-300, 300)) for _ in range(5)]
            else:
                y = [(rng.randint(-2000, 2000), rng.randint(-2000, 2000)) for _ in range(5)]
            # corner values now and then, also on ignored outputs
            if rng.random() < 0.2:
                spot = rng.randrange(5)
                y[spot] = (rng.choice([-32768, 32767, -32767]), y[spot][1])
            if rng.random() < 0.2:
                spot = rng.randrange(5)
                y[spot] = (y[spot][0], rng.choice([-32768, 32767, -1]))
            gap = rng.random() < 0.3
            group.append((count, y, gap))
        groups.append(group)
    for group in groups:
        valid_words = [y[:count] for count, y, gap in group]
        re = np.array([v[0] for ys in valid_words for v in ys], dtype=np.int64)
        im = np.array([v[1] for ys in valid_words for v in ys], dtype=np.int64)
        expected = arith.peak((re, im))
        for index, (count, y, gap) in enumerate(group):
            if gap:
                words += [0, 0, 0, 0, 0, 0, 0]
            last = index == len(group) - 1
            flags = 1 | (2 if last else 0) | (count << 2)
            words += [flags] + [word(re, im) for re, im in y] + [expected if last else 0]
    return words


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('out_dir')
    parser.add_argument('--break', dest='broken', default='')
    args = parser.parse_args()
    os.makedirs(args.out_dir, exist_ok=True)
    rng = random.Random(20240611)
    sets = {
        'bfly': (gen_bfly(rng), 11, 6),
        'lane': (gen_lane(rng), 4, 3),
        'tw_gen': (gen_tw_gen(rng), 10, 2),
        'bfp': (gen_bfp(rng), 7, 6),
    }
    for name, (words, stride, target) in sets.items():
        if name == args.broken:
            # flip one bit of an expected word in the middle of the set
            record = len(words) // stride // 2
            while name == 'bfp' and words[record * stride] & 2 == 0:
                record += 1
            words[record * stride + target] ^= 1 << 3
        write_words(os.path.join(args.out_dir, name + '.hex'), words)
        with open(os.path.join(args.out_dir, name + '.count'), 'w') as handle:
            handle.write('%08x\n' % (len(words) // stride))
    write_words(os.path.join(args.out_dir, 'table.hex'), gen_table())


if __name__ == '__main__':
    main()
