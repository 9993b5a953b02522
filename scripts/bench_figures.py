import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..'))
from model import cycles  # noqa: E402
from model import engine  # noqa: E402

FIGURE = re.compile(r'^FIGURE (\w+) (\d+)\s*$')
TARGETS = {'transform_cycles': 7600, 'symbol_cycles': 39400}
CASES = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'tests', 'cases'))

# the workload run's cases, by the figure that they give
TRANSFORM_CASE = 'lone3240'
SYMBOL_CASES = ('symbol_worst', 'symbol_worst3', 'symbol_worst2')

# The bench may run up to 3% above the cycle model (its pipeline allowances are estimates) and at most 1%
# below it; a larger gap means the model or the RTL has a rule the other lacks.
ABOVE = 0.03
BELOW = 0.01


def read_descriptors(folder):
    with open(os.path.join(folder, 'desc.hex')) as handle:
        return [int(line, 16) for line in handle if line.strip()]


def case_cycles(folder, lanes, key):
    allocations = [cycles.Allocation(engine.decode(word)['length'], engine.legal(word), lanes=lanes)
                   for word in read_descriptors(folder)]
    return cycles.simulate(allocations)[key]


def model_figures(lanes, cases=CASES):
    # the model runs the descriptors that the bench played
    symbols = [case_cycles(os.path.join(cases, name), lanes, 'symbol') for name in SYMBOL_CASES]
    return {'transform_cycles': case_cycles(os.path.join(cases, TRANSFORM_CASE), lanes, 'after_input'),
            'symbol_cycles': max(symbols)}


def worst_mix_played(lanes, cases):
    expected = [(carrier, length) for carrier, lengths in enumerate(cycles.WORST_MIXES[lanes]) for length in lengths]
    for name in SYMBOL_CASES:
        words = read_descriptors(os.path.join(cases, name))
        if [(engine.decode(word)['carrier'], engine.decode(word)['length']) for word in words] != expected:
            return name
    return None


def read_figures(path):
    figures = {}
    with open(path) as handle:
        for line in handle:
            match = FIGURE.match(line)
            if match:
                figures[match.group(1)] = int(match.group(2))
    return figures


def main():
    parser = argparse.ArgumentParser(description='bench cycle figures against the cycle model')
    parser.add_argument('log', help='log of the workload run')
    parser.add_argument('--lanes', type=int, required=True, choices=(2, 3, 4))
    parser.add_argument('--cases', default=CASES, help='case root that the run played')
    parser.add_argument('--worst-mix', action='store_true',
                        help='every symbol case must hold the worst mix that the model keeps for the lane count')
    args = parser.parse_args()
    try:
        figures = read_figures(args.log)
        model = model_figures(args.lanes, args.cases)
        other = worst_mix_played(args.lanes, args.cases) if args.worst_mix else None
    except (OSError, ValueError) as error:
        print('bench_figures: cannot judge: %s' % error)
        return 2
    status = 0
    if other:
        print('FAIL %s in %s is not the worst mix kept for %d lanes' % (other, args.cases, args.lanes))
        status = 1
    for name, target in TARGETS.items():
        if name not in figures:
            print('bench_figures: cannot judge: no FIGURE %s in %s' % (name, args.log))
            return 2
        bench = figures[name]
        expected = model[name]
        low = expected * (1 - BELOW)
        high = expected * (1 + ABOVE)
        margin = 100.0 * (target - bench) / target
        verdict = 'PASS'
        reason = ''
        if bench > target:
            verdict = 'FAIL'
            reason = ', above the target'
        elif not low <= bench <= high:
            verdict = 'FAIL'
            reason = ', outside %d to %d' % (low, high)
        if verdict == 'FAIL':
            status = 1
        print('%s %s at %d lanes: bench %d, model %d, target %d, margin %.1f%%%s'
              % (verdict, name, args.lanes, bench, expected, target, margin, reason))
    return status


if __name__ == '__main__':
    sys.exit(main())
