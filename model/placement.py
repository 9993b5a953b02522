import math
import sys

import numpy as np

from model import arith

CANDIDATES = [0] + [1 << k for k in range(2, 10)]


def bank(word, a1, a2):
    word = np.asarray(word)
    value = word.copy()
    if a1:
        value = value + word // a1
    if a2:
        value = value + word // a2
    return value % 4


def row(word):
    return np.asarray(word) // 4


def windows(words):
    result = []
    for radix, stride, span in arith.stages(words):
        p = np.repeat(np.arange(span), stride)
        q = np.tile(np.arange(stride), span)
        k = np.arange(radix)
        reads = q[:, None] + stride * (p[:, None] + k[None, :] * span)
        writes = q[:, None] + stride * (radix * p[:, None] + k[None, :])
        if radix == 2:
            reads, writes = pair_dual(reads, writes, stride)
        result.append((radix, reads, writes))
    return result


def pair_dual(reads, writes, stride):
    # butterflies q and q+1 share a window; an odd last q runs alone, its other two words unused (-1)
    count = reads.shape[0]
    pairs = (count + 1) // 2
    paired_reads = -np.ones((pairs, 4), dtype=reads.dtype)
    paired_writes = -np.ones((pairs, 4), dtype=writes.dtype)
    paired_reads[:, 0:2] = reads[0::2]
    paired_writes[:, 0:2] = writes[0::2]
    paired_reads[:count // 2, 2:4] = reads[1::2]
    paired_writes[:count // 2, 2:4] = writes[1::2]
    return paired_reads, paired_writes


def most_in_one_bank(words, a1, a2):
    banks = bank(np.where(words < 0, 0, words), a1, a2)
    most = 0
    for value in range(4):
        most = max(most, int(np.max(np.sum((banks == value) & (words >= 0), axis=1))))
    return most


def check(length, a1, a2):
    words = 3 * length
    problems = []
    for number, (radix, reads, writes) in enumerate(windows(words)):
        if most_in_one_bank(reads, a1, a2) > 2:
            problems.append('stage %d radix %d reads' % (number, radix))
        if most_in_one_bank(writes, a1, a2) > 2:
            problems.append('stage %d radix %d writes' % (number, radix))

    # bijection into ceil(M/4) rows, one word per bank and row
    every = np.arange(words)
    slots = row(every) * 4 + bank(every, a1, a2)
    if len(set(slots.tolist())) != words or int(row(every).max()) + 1 != math.ceil(words / 4):
        problems.append('not a bijection')

    # drain reads one aligned row a cycle, load writes one word a cycle
    for index in range(math.ceil(words / 4)):
        members = every[index * 4:(index + 1) * 4]
        if len(set(bank(members, a1, a2).tolist())) != len(members):
            problems.append('drain row %d' % index)
    return problems


def search(length):
    for a1 in CANDIDATES:
        for a2 in CANDIDATES:
            if a2 and (not a1 or a2 <= a1):
                continue
            if not check(length, a1, a2):
                return a1, a2
    return None


def table():
    return {length: search(length) for length in arith.LEGAL_LENS}


def main():
    missing = []
    for length, found in table().items():
        words = 3 * length
        radices = ','.join(str(r) for r in arith.radices(words))
        if found is None:
            missing.append(length)
            print('len %3d  M %3d  radices %-12s  no placement' % (length, words, radices))
        else:
            print('len %3d  M %3d  radices %-12s  A1 %3d  A2 %3d' % (length, words, radices, found[0], found[1]))
    print('lengths %d  without placement %d' % (len(arith.LEGAL_LENS), len(missing)))
    return 1 if missing else 0


if __name__ == '__main__':
    sys.exit(main())
