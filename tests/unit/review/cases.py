import os
import shutil
import sys

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, ROOT)

from model import engine  # noqa: E402
from model import gen_vectors  # noqa: E402


def carriers(*lists):
    # users in PRBs, one carrier each, packed from PRB 0 in descriptor order
    words = []
    for carrier, lengths in enumerate(lists):
        start = 0
        for user, length in enumerate(lengths):
            words.append(engine.encode(carrier % 4, user, start, length))
            start += length
    return words


# Stage radices in brackets.
#   order: radix-5 stages of 125 [5 5 5 3], 25 [5 5 3] and 50 [5 5 3 2] beside the dual radix 2 of 2 [3 2],
#          6 [3 3 2], 10 [5 3 2] and 30 [5 3 3 2]; the users fall behind each other by a stage
#   pairs: the same kinds in pairs that are alone in their batch
#   longest: the 270-PRB transform, the largest, alone
#   cuts: 25 [5 5 3] and 2 [3 2] in one batch, for core resets at every cycle of their compute and drain
#   radices: radix 4 [4 4 3], [4 3 2], [4 4 5 3 3], radix 5 [5 3], [5 5 3] and the dual radix 2 of 2 [3 2]
#          across three carriers, for release 3.0's butterfly
#   halt, halt270: the longest lone transform at two lanes (256 PRBs, throughput chapter) or the largest
#          (270 PRBs), an illegal descriptor (length 7) and a 1-PRB user
SCENARIOS = {
    'order': carriers([125, 2, 25, 6, 10, 50, 1, 30, 24], [2, 125, 6, 50, 10, 25, 30, 1, 24]),
    'pairs': carriers([25, 2], [125, 6], [50, 10], [250, 2], [20, 30], [80, 18]),
    'longest': carriers([270]),
    'cuts': carriers([25, 2]),
    'radices': carriers([16, 2, 5], [8, 240, 1], [25, 4]),
    'halt': [engine.encode(0, 0, 0, 256), engine.encode(1, 1, 0, 7), engine.encode(2, 2, 0, 1)],
    'halt270': [engine.encode(0, 0, 0, 270), engine.encode(1, 1, 0, 7), engine.encode(2, 2, 0, 1)],
}


def write(name, words, seed, folder):
    case = gen_vectors.Case('lengths')
    rng = np.random.default_rng(seed)
    for word in words:
        case.add_random(rng, word)
    gen_vectors.CASES = folder
    counts = case.write()
    shutil.copy(os.path.join(ROOT, 'tests', 'cases', 'twiddle_table.hex'), folder)
    print('%-8s %3d descriptors, %5d sample beats, %5d output beats' % ((name,) + counts[:3]))


def main():
    out = sys.argv[1]
    names = sys.argv[2:] or sorted(SCENARIOS)
    unknown = sorted(set(names) - set(SCENARIOS))
    if unknown:
        print('unknown cases: %s' % ' '.join(unknown))
        return 1
    # the seed stays with the case's place in the full list, so that a case is the same when made alone
    for seed, (name, words) in enumerate(sorted(SCENARIOS.items()), 30):
        if name in names:
            write(name, words, seed, os.path.join(out, name))
    return 0


if __name__ == '__main__':
    sys.exit(main())
