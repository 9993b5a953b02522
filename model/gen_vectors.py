import os
import sys

import numpy as np

from model import arith
from model import cycles
from model import engine

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, 'tests', 'cases')
WORST_MIX_ROOT = 'worst_mix_lanes34'
SYMBOL_SEEDS = (('symbol_worst', 22), ('symbol_worst3', 23), ('symbol_worst2', 24))


def random_samples(rng, length):
    points = 12 * length
    return rng.integers(-32768, 32768, points), rng.integers(-32768, 32768, points)


def dc_samples(length):
    points = 12 * length
    return np.full(points, 32767), np.full(points, 32767)


def tone_samples(length):
    points = 12 * length
    frequency = points // 3 + 1
    angle = 2 * np.pi * frequency * np.arange(points) / points
    return np.round(32767 * np.cos(angle)).astype(np.int64), np.round(32767 * np.sin(angle)).astype(np.int64)


def stage_peaks(x_re, x_im):
    # (next stage, peak) for the loaded words and for the output of every stage, as arith.idft takes them
    words = len(x_re) // 4
    reciprocal = arith.recip(len(x_re))
    data = (np.asarray(x_re, dtype=np.int64).reshape(words, 4), np.asarray(x_im, dtype=np.int64).reshape(words, 4))
    result = []
    for radix, stride, span in arith.stages(words):
        value = arith.peak(data)
        result.append((radix, value))
        shift = arith.bfp_shift(value, radix)
        data = (arith.rshift_round(data[0], shift), arith.rshift_round(data[1], shift))
        data = arith.run_stage(data, radix, stride, span, reciprocal)
    result.append(('drain', arith.peak(data)))
    return result


def limit_edge(kind, shift):
    # least peak that needs more than `shift`
    limit = arith.PEAK_LIMIT[kind]
    return (limit << shift) - (1 << shift >> 1)


def peak_samples(length, position, value, slot, component, sign):
    # one spike of the given size, either loaded (position 0) or formed as output 0 of one first-stage butterfly
    # (position 1); output 0 is an exact sum and is not twiddled, so the stage peak is exactly the value
    points = 12 * length
    x = [np.zeros(points, dtype=np.int64), np.zeros(points, dtype=np.int64)]
    radix, stride, span = arith.stages(3 * length)[0]
    butterfly = 0 if span == 1 else span - 1
    if position == 0:
        x[component][4 * butterfly + slot] = sign * value
    else:
        for k in range(radix):
            part = value // radix + (1 if k < value % radix else 0)
            x[component][4 * (butterfly + k * span) + slot] = sign * part
    return x[0], x[1]


def carrier_stream(carriers):
    # descriptors carrier by carrier, users numbered and starts packed within a carrier
    result = []
    for carrier, lengths in enumerate(carriers):
        start = 0
        for user, length in enumerate(lengths):
            result.append(engine.encode(carrier, user, start, length))
            start += length
    return result


class Case:
    def __init__(self, name):
        self.name = name
        self.descriptors = []
        self.beats = []

    def add(self, word, samples):
        self.descriptors.append(word)
        if samples is not None:
            self.beats += engine.pack_beats(*samples)

    def add_random(self, rng, word):
        self.add(word, random_samples(rng, engine.decode(word)['length']))

    def write(self):
        out = engine.stream(self.descriptors, self.beats)
        folder = os.path.join(CASES, self.name)
        os.makedirs(folder, exist_ok=True)
        with open(os.path.join(folder, 'count.hex'), 'w') as handle:
            handle.write('%08x\n%08x\n%08x\n' % (len(self.descriptors), len(self.beats), len(out)))
        with open(os.path.join(folder, 'desc.hex'), 'w') as handle:
            handle.writelines('%08x\n' % word for word in self.descriptors)
        with open(os.path.join(folder, 'smp.hex'), 'w') as handle:
            handle.writelines('%032x\n' % beat for beat in self.beats)
        with open(os.path.join(folder, 'out.hex'), 'w') as handle:
            handle.writelines('%x%032x\n' % (flags, data) for flags, data in out)
        allocations = [cycles.Allocation(engine.decode(w)['length'], engine.legal(w)) for w in self.descriptors]
        estimate = cycles.simulate(allocations)['symbol']
        return len(self.descriptors), len(self.beats), len(out), estimate


def illegal_descriptor(number, kind):
    # kind 0 has length zero and no samples; the others drop 3 len beats: a length with a prime factor above 5,
    # a length above 270, an allocation that ends past PRB 273
    carrier = number % 4
    user = number % 512
    if kind == 0:
        return engine.encode(carrier, user, number % 273, 0)
    if kind == 1:
        return engine.encode(carrier, user, 0, (7, 11, 13, 14)[number % 4])
    if kind == 2:
        return engine.encode(carrier, user, 0, 271)
    return engine.encode(carrier, user, 273 - number % 3, 2 + number % 3)


def errors_burst_case():
    # a long run of illegal descriptors, mostly without samples so that they count at a high rate, for ERRORS
    # clears that meet their count edges; a 1-PRB user after every ten keeps the engine computing
    case = Case('errors_burst')
    rng = np.random.default_rng(17)
    for number in range(1500):
        if number % 500 == 250:
            kind = 2
        elif number % 10 == 3:
            kind = 1
        elif number % 10 == 6:
            kind = 3
        else:
            kind = 0
        word = illegal_descriptor(number, kind) | int(rng.integers(0, 8))
        case.add_random(rng, word)
        if number % 10 == 9:
            case.add_random(rng, engine.encode(number % 4, (number + 256) % 512, 0, 1))
    return case


def halt_stream_case():
    # illegal descriptors of every kind among legal users, two pairs of them back to back, for the halt on error:
    # each one stops the intake when halt is set, and the bench sets enable again after it
    case = Case('halt_stream')
    rng = np.random.default_rng(19)
    words = [engine.encode(0, 0, 0, 2), engine.encode(1, 1, 0, 1), engine.encode(2, 2, 0, 4), illegal_descriptor(3, 1),
             engine.encode(3, 4, 0, 1), engine.encode(0, 5, 2, 3), illegal_descriptor(6, 0), illegal_descriptor(7, 3),
             engine.encode(1, 8, 1, 2), engine.encode(2, 9, 4, 5), illegal_descriptor(10, 0), engine.encode(3, 11, 1, 1),
             illegal_descriptor(12, 2), engine.encode(0, 13, 5, 3), engine.encode(1, 14, 3, 6), illegal_descriptor(15, 1),
             engine.encode(2, 16, 9, 1), illegal_descriptor(17, 0), illegal_descriptor(18, 0), engine.encode(3, 19, 2, 2)]
    for word in words:
        case.add_random(rng, word | int(rng.integers(0, 8)))
    return case


def halt_sweep_case(units):
    # an illegal descriptor of length zero and two one-PRB users, repeated, so that each unit places one count
    # edge at a chosen point of a register write's window
    case = Case('halt_sweep')
    rng = np.random.default_rng(20)
    for unit in range(units):
        case.add_random(rng, illegal_descriptor(unit, 0))
        case.add_random(rng, engine.encode(unit % 4, (unit + 100) % 512, unit % 200, 1))
        case.add_random(rng, engine.encode((unit + 1) % 4, (unit + 300) % 512, 0, 1))
    return case


def peak_limits_case():
    # a peak on each side of every shift edge that the arithmetic can reach: loaded, written by the first stage,
    # and for the drain after radix 2 written by the second stage
    case = Case('peak_limits')
    case.targets = []
    edges = [(1, 0, 3, (0, 1, 2)), (4, 0, 4, (0, 1, 2)), (5, 0, 5, (0, 1, 2)),
             (1, 1, 'drain', (0, 1)), (2, 1, 2, (0, 1)), (2, 2, 'drain', (0,)),
             (3, 1, 3, (0, 1)), (4, 1, 3, (0, 1)), (5, 1, 3, (0, 1)), (16, 1, 4, (0, 1)), (20, 1, 5, (0, 1, 2))]
    for length, position, kind, shifts in edges:
        first = arith.stages(3 * length)[0][0]
        for shift in shifts:
            edge = limit_edge(kind, shift)
            for value in (edge - 1, edge):
                if position > 0 and value > first * (arith.PEAK_LIMIT[first] - 1):
                    continue
                for slot, component, sign in ((1, 0, 1), (2, 1, -1)):
                    samples = peak_samples(length, min(position, 1), value, slot, component, sign)
                    assert stage_peaks(*samples)[position] == (kind, value), (length, position, value)
                    number = len(case.descriptors)
                    case.add(engine.encode(number % 4, number, 0, length), samples)
                    case.targets.append((number, position, kind, value))
    return case


def build():
    cases = []

    case = Case('lone3240')
    case.add_random(np.random.default_rng(1), engine.encode(0, 0, 0, 270))
    cases.append(case)

    # the longest lone transform at two lanes (model/cycles.py), which is not the longest length
    case = Case('lone3072')
    case.add_random(np.random.default_rng(16), engine.encode(0, 0, 0, 256))
    cases.append(case)

    case = Case('symbol_worst')
    rng = np.random.default_rng(2)
    for word in carrier_stream(cycles.SYMBOL_WORST):
        case.add_random(rng, word)
    cases.append(case)

    for name, seed, mix in (('symbol_worst3', 12, cycles.SYMBOL_WORST3),
                            ('symbol_worst2', 13, cycles.SYMBOL_WORST2)):
        case = Case(name)
        rng = np.random.default_rng(seed)
        for word in carrier_stream(mix):
            case.add_random(rng, word)
        cases.append(case)

    case = Case('lengths')
    rng = np.random.default_rng(3)
    for number, length in enumerate(arith.LEGAL_LENS):
        case.add_random(rng, engine.encode(number % 4, number, 0, length))
    cases.append(case)

    case = Case('mix_random')
    rng = np.random.default_rng(4)
    carriers = []
    for _ in range(4):
        lengths = []
        left = 273
        while left:
            choices = [n for n in arith.LEGAL_LENS if n <= min(left, 64)]
            lengths.append(int(rng.choice(choices)))
            left -= lengths[-1]
        carriers.append(lengths)
    queues = [[w for w in carrier_stream(carriers) if w >> 30 == c] for c in range(4)]
    while any(queues):
        carrier = int(rng.choice([c for c in range(4) if queues[c]]))
        word = queues[carrier].pop(0) | int(rng.integers(0, 8))
        case.add_random(rng, word)
    cases.append(case)

    case = Case('prb273')
    rng = np.random.default_rng(5)
    for word in carrier_stream([[1] * 273]):
        case.add_random(rng, word)
    cases.append(case)

    case = Case('l4_big')
    rng = np.random.default_rng(6)
    for word in carrier_stream([[270, 3]] * 4):
        case.add_random(rng, word)
    cases.append(case)

    case = Case('l4_small')
    rng = np.random.default_rng(7)
    for word in carrier_stream([[1] * 273] * 4):
        case.add_random(rng, word)
    cases.append(case)

    case = Case('illegal')
    rng = np.random.default_rng(8)
    illegal = [
        engine.encode(0, 1, 0, 0),
        engine.encode(1, 2, 0, 7),
        engine.encode(2, 3, 10, 14),
        engine.encode(3, 4, 0, 271),
        engine.encode(0, 5, 0, 288),
        engine.encode(1, 6, 0, 511),
        engine.encode(2, 7, 270, 4),
        engine.encode(3, 8, 273, 1),
        engine.encode(0, 9, 511, 1) | 0x7,
        engine.encode(1, 10, 200, 77),
    ]
    legal = [engine.encode(n % 4, 100 + n, 0, length) | (n % 8) for n, length in enumerate([1, 2, 3, 4, 5, 6, 8, 9, 10, 12, 1])]
    for number, word in enumerate(illegal):
        case.add_random(rng, legal[number])
        case.add_random(rng, word)
    case.add_random(rng, legal[-1])
    cases.append(case)

    case = Case('fullscale')
    for number, length in enumerate(arith.LEGAL_LENS):
        case.add(engine.encode(number % 4, 2 * number, 0, length), dc_samples(length))
        case.add(engine.encode(number % 4, 2 * number + 1, 0, length), tone_samples(length))
    cases.append(case)

    cases.append(peak_limits_case())

    case = Case('reset_after')
    rng = np.random.default_rng(10)
    for word in carrier_stream([[2, 1, 4]]):
        case.add_random(rng, word)
    cases.append(case)

    # two radix-4 and two radix-5 stages, which run in two passes at two lanes (radix 5 also at three), for a
    # core reset between the passes
    case = Case('reset_pass')
    rng = np.random.default_rng(15)
    for word in carrier_stream([[16, 25]]):
        case.add_random(rng, word)
    cases.append(case)

    case = Case('enable_mix')
    rng = np.random.default_rng(11)
    for word in carrier_stream([[3, 20, 9, 1]]):
        case.add_random(rng, word)
    cases.append(case)

    cases.append(errors_burst_case())

    # three illegal descriptors of three kinds between two legal users
    case = Case('errors_small')
    rng = np.random.default_rng(18)
    words = [illegal_descriptor(0, 0), engine.encode(1, 1, 0, 1), illegal_descriptor(1, 1), illegal_descriptor(2, 3),
             engine.encode(0, 4, 0, 2)]
    for word in words:
        case.add_random(rng, word)
    cases.append(case)

    cases.append(halt_stream_case())
    cases.append(halt_sweep_case(48))

    # one illegal descriptor between legal users, for core resets around its count edge
    case = Case('halt_small')
    rng = np.random.default_rng(21)
    for word in [engine.encode(0, 1, 0, 1), illegal_descriptor(1, 0), engine.encode(1, 2, 0, 2), engine.encode(2, 3, 0, 1)]:
        case.add_random(rng, word)
    cases.append(case)

    cases += worst_mix_cases()
    return cases


def worst_mix_cases():
    # The workload run takes its case names from the bench, so this root repeats them: the lone transforms as
    # in tests/cases, and the worst mix once under each symbol name, with samples of its own seed.
    cases = []
    for name, seed in (('lone3240', 1), ('lone3072', 16)):
        case = Case(WORST_MIX_ROOT + '/' + name)
        case.add_random(np.random.default_rng(seed), engine.encode(0, 0, 0, 270 if name == 'lone3240' else 256))
        cases.append(case)
    for name, seed in SYMBOL_SEEDS:
        case = Case(WORST_MIX_ROOT + '/' + name)
        rng = np.random.default_rng(seed)
        for word in carrier_stream(cycles.WORST_MIX_THREE_AND_FOUR_LANES):
            case.add_random(rng, word)
        cases.append(case)
    return cases


def write_table(folder=CASES):
    with open(os.path.join(folder, 'twiddle_table.hex'), 'w') as handle:
        handle.writelines('%016x\n' % entry for entry in arith.TABLE)


def case_table(rows, titles):
    # rows of (case, descriptors, sample beats, output beats, cycles...), one cycles column a title
    width = max([len('case')] + [len(row[0]) for row in rows])
    widths = [width, 11, 12, 12] + [len(title) for title in titles]
    rule = '  '.join('=' * size for size in widths)
    lines = [rule, '  '.join(['case'.ljust(width), 'descriptors', 'sample beats', 'output beats'] + list(titles)), rule]
    for row in rows:
        lines.append('  '.join([row[0].ljust(width)] + ['%*d' % (size, value) for size, value in zip(widths[1:], row[1:])]))
    lines.append(rule)
    return lines


def describe(carrier):
    groups = [[carrier[0], 1]]
    for length in carrier[1:]:
        if length == groups[-1][0]:
            groups[-1][1] += 1
        else:
            groups.append([length, 1])
    return ', '.join('%d x %d' % (count, length) if count > 1 else '%d' % length for length, count in groups)


def write_worst_mix_root(cases):
    folder = os.path.join(CASES, WORST_MIX_ROOT)
    write_table(folder)
    rows = []
    for case in cases:
        allocations = {lanes: [cycles.Allocation(engine.decode(w)['length'], engine.legal(w), lanes=lanes)
                               for w in case.descriptors] for lanes in (3, 4)}
        key = 'symbol' if case.name.split('/')[-1].startswith('symbol') else 'after_input'
        rows.append((case.name.split('/')[-1], len(case.descriptors), len(case.beats),
                     len(engine.stream(case.descriptors, case.beats)))
                    + tuple(cycles.simulate(allocations[lanes])[key] for lanes in (3, 4)))
    mix = '; '.join(describe(carrier) for carrier in cycles.WORST_MIX_THREE_AND_FOUR_LANES)
    lines = [
        'Worst mix at three and four lanes',
        '=================================',
        '',
        'This folder and every file in it are generated by ``python3 -m model.gen_vectors`` from the repository',
        'root. It is a case root for the workload run of the bench (``+test=workload +cases=tests/cases/%s``),'
        % WORST_MIX_ROOT,
        'which plays its cases under fixed names. lone3240 and lone3072 equal the cases of those names in',
        'tests/cases. symbol_worst, symbol_worst3 and symbol_worst2 each hold one symbol of the mix that the',
        'worst-mix search of model/cycles.py finds at three and four lanes, with random samples of seeds %d, %d'
        % tuple(seed for name, seed in SYMBOL_SEEDS[:2]),
        'and %d.' % SYMBOL_SEEDS[2][1],
        'The mix, carrier by carrier in PRBs, is %s.' % mix,
        'The model columns give the cycles of model/cycles.py at three and four lanes, from the last input beat',
        'to the last output beat for the lone transforms and from the first descriptor taken for the symbols.',
        '',
    ]
    lines += case_table(rows, ('model, 3 lanes', 'model, 4 lanes'))
    with open(os.path.join(folder, 'README.rst'), 'w') as handle:
        handle.write('\n'.join(lines) + '\n')


def main():
    # named cases alone leave every other folder, the table and the case list as they are
    names = sys.argv[1:]
    if names:
        known = {case.name: case for case in build()}
        for name in names:
            if name not in known:
                print('unknown case %s' % name)
                return 1
            print('%-13s  %11d  %12d  %12d  %16d' % ((name,) + known[name].write()))
        return 0
    write_table()
    rows = []
    cases = build()
    for case in cases:
        rows.append((case.name,) + case.write())
    write_worst_mix_root([case for case in cases if case.name.startswith(WORST_MIX_ROOT + '/')])
    lines = [
        'Test vectors',
        '============',
        '',
        'The case folders listed below, twiddle_table.hex and this file are generated by',
        '``python3 -m model.gen_vectors`` from the repository root (fixed seeds, deterministic).',
        'twiddle_table.hex is the table to load through the ring, entry 0 first.',
        'fullscale holds full-scale DC (32767 on I and Q) and a full-scale tone (bin N/3 + 1) at every legal length.',
        'The file format is given in doc/verification.rst and the arithmetic in doc/arithmetic.rst.',
        'Estimated cycles come from model/cycles.py at %d lanes (first descriptor taken to last output beat).' % cycles.LANES,
        '%s is a case root of its own, described by the README.rst in it.' % WORST_MIX_ROOT,
        '',
    ]
    table = case_table(rows, ('estimated cycles',))
    lines += table
    with open(os.path.join(CASES, 'README.rst'), 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    print('\n'.join(table))
    return 0


if __name__ == '__main__':
    sys.exit(main())
