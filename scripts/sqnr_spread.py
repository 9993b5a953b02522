#!/usr/bin/env python3
"""SQNR of the bit-true model over many full-scale inputs at every legal length.

Prints the mean and the lowest SQNR of seeded uniform random inputs per length, and with --tones the lowest
SQNR of every full-scale tone and how many tones fall below the floor. Exits 1 if a mean is below the floor
or the model overflows.
"""
import argparse
import math
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

from model import arith  # noqa: E402


def sqnr(x_re, x_im):
    points = len(x_re)
    y_re, y_im, exponent = arith.idft(x_re, x_im)
    reference = np.fft.ifft(x_re + 1j * x_im) * points
    result = (y_re + 1j * y_im) * 2.0 ** exponent
    noise = np.sum(np.abs(reference - result) ** 2)
    if noise == 0:
        return math.inf
    return 10 * math.log10(np.sum(np.abs(reference) ** 2) / noise)


def random_figures(length, inputs, floor):
    values = []
    for index in range(inputs):
        rng = np.random.default_rng([length, index])
        points = 12 * length
        values.append(sqnr(rng.integers(-32768, 32768, points), rng.integers(-32768, 32768, points)))
    values = np.array(values)
    lowest = int(np.argmin(values))
    return float(np.mean(values)), float(values[lowest]), lowest, int(np.sum(values < floor))


def tone_figures(length, floor):
    points = 12 * length
    values = []
    for frequency in range(points):
        angle = 2 * np.pi * frequency * np.arange(points) / points
        x_re = np.round(32767 * np.cos(angle)).astype(np.int64)
        x_im = np.round(32767 * np.sin(angle)).astype(np.int64)
        values.append(sqnr(x_re, x_im))
    values = np.array(values)
    lowest = int(np.argmin(values))
    return float(values[lowest]), lowest, int(np.sum(values < floor)), points


def write_table(path, rows, groups=4):
    per = (len(rows) + groups - 1) // groups
    rule = '  '.join(['=====  ======='] * groups)
    lines = [rule, '  '.join(['PRBs   mean dB'] * groups), rule]
    for index in range(per):
        cells = []
        for group in range(groups):
            position = group * per + index
            cells.append('%5d  %7.1f' % rows[position] if position < len(rows) else '')
        lines.append('  '.join(cells).rstrip())
    lines.append(rule)
    with open(path, 'w') as table:
        table.write('\n'.join(lines) + '\n')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--inputs', type=int, default=100, help='random inputs per length')
    parser.add_argument('--lengths', type=int, nargs='*', default=arith.LEGAL_LENS, help='lengths in PRBs')
    parser.add_argument('--tones', action='store_true', help='every full-scale tone as well')
    parser.add_argument('--floor', type=float, default=60.0)
    parser.add_argument('--rst', help='also write the mean by length as a table in this file')
    args = parser.parse_args()

    failed = False
    means = []
    lowest_all = None
    print('| PRBs | mean dB | lowest dB | input | below floor |' + (' lowest tone dB | frequency | tones below |'
                                                                   if args.tones else ''))
    print('|---|---|---|---|---|' + ('---|---|---|' if args.tones else ''))
    for length in args.lengths:
        if not arith.legal_len(length):
            print('not a legal length: %d' % length)
            return 1
        try:
            mean, lowest, index, below = random_figures(length, args.inputs, args.floor)
            row = '| %d | %.2f | %.2f | %d | %d |' % (length, mean, lowest, index, below)
            if args.tones:
                tone_low, frequency, tones_below, points = tone_figures(length, args.floor)
                row += ' %.2f | %d | %d of %d |' % (tone_low, frequency, tones_below, points)
        except Exception as error:
            print('| %d | model failed: %s |' % (length, error))
            failed = True
            continue
        print(row)
        means.append((mean, length))
        if lowest_all is None or lowest < lowest_all[0]:
            lowest_all = (lowest, length, index)
        if mean < args.floor:
            failed = True
    if args.rst and means:
        write_table(args.rst, sorted((length, mean) for mean, length in means))
    if means:
        print('lowest mean %.2f dB at %d PRBs; lowest input %.2f dB at %d PRBs (input %d)'
              % (min(means) + lowest_all))
    return 1 if failed or not means else 0


if __name__ == '__main__':
    sys.exit(main())
