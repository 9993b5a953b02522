import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..'))
from model import cycles  # noqa: E402

FIGURE = re.compile(r'^FIGURE (\w+) (\d+)\s*$')
TARGETS = {'transform_cycles': 7600, 'symbol_cycles': 39400}

# The bench may run up to 3% above the cycle model (its pipeline allowances are estimates) and at most 1%
# below it; a larger gap means the model or the RTL has a rule the other lacks.
ABOVE = 0.03
BELOW = 0.01


def model_figures(lanes):
    mixes = [cycles.symbol_cycles(mix, lanes) for mix in cycles.BENCH_MIXES]
    return {'transform_cycles': cycles.transform_cycles(lanes=lanes), 'symbol_cycles': max(mixes)}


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
    args = parser.parse_args()
    try:
        figures = read_figures(args.log)
    except OSError as error:
        print('bench_figures: cannot judge: %s' % error)
        return 2
    model = model_figures(args.lanes)
    status = 0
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
