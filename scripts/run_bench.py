import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys

FAILURE = re.compile(r'%Error|Assertion failed|BENCH FAIL')


def build(design, lanes, out, extra=()):
    bench = design['bench']
    kit = os.path.join(os.environ.get('FLOW_HOME', '/opt/orfs/flow'), 'platforms', 'asap7')
    cells = os.path.join(kit, 'verilog', 'stdcell', 'asap7sc7p5t_SEQ_RVT_TT_220101.v')
    files = ['tests/unit/ring/kit_lint.vlt'] + design['files'] + ['tb/models/fakeram_256x128.sv', 'tb/models/fakeram_256x64.sv'] + bench['files'] + list(extra)
    command = ['verilator', '--binary', '--timing', '--assert', '-j', '4', '-Wno-fatal', '-Wno-lint', '-Wno-style', '-Wno-SPECIFYIGN',
               '--timescale', '1ns/1ps', '--top-module', bench['top'], '+define+ARGANIL_TWIDDLE_LANES=%d' % lanes,
               '-Mdir', os.path.join(out, 'obj'), '-v', cells] + files
    os.makedirs(out, exist_ok=True)
    with open(os.path.join(out, 'build.log'), 'w') as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0:
        print('FAIL build at %d lanes (see %s/build.log)' % (lanes, out))
        return None
    return os.path.join(out, 'obj', 'V' + bench['top'])


def core_period_ns(design):
    """The core clock's period of the design file, which the bench takes as +period_ns."""
    for clock in design['clocks']:
        if clock['port'] == 'core_clk':
            return clock['period_ns']
    raise SystemExit('FAIL %s names no core_clk period' % 'the design file')


def run_one(binary, plusargs, out, timeout, cases=None, period_ns=None):
    name = '_'.join(arg.split('=', 1)[1] for arg in plusargs.split())
    if period_ns is not None:
        plusargs += ' +period_ns=%s' % period_ns
    if cases:
        name += '_' + os.path.basename(os.path.normpath(cases))
        plusargs += ' +cases=' + cases
    log_path = os.path.join(out, name + '.log')
    try:
        with open(log_path, 'w') as log:
            status = subprocess.run([binary] + plusargs.split(), stdout=log, stderr=subprocess.STDOUT,
                                    timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        return name, False, log_path, 'timed out after %d s' % timeout
    text = open(log_path).read()
    if status != 0:
        return name, False, log_path, 'exit %d' % status
    if FAILURE.search(text):
        return name, False, log_path, 'failure reported'
    if 'BENCH PASS' not in text:
        return name, False, log_path, 'no BENCH PASS'
    return name, True, log_path, ''


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--lanes', type=int, default=2, choices=(2, 3, 4))
    parser.add_argument('--design', default='design.json')
    parser.add_argument('--tests', default='', help='comma-separated test names; all of the design file by default')
    parser.add_argument('--out', required=True)
    parser.add_argument('--jobs', type=int, default=4)
    parser.add_argument('--timeout', type=int, default=1800)
    parser.add_argument('--cases', help='case root that every run reads in place of tests/cases (+cases)')
    parser.add_argument('--extra', action='append', default=[], help='a source compiled with the bench, such as a probe')
    args = parser.parse_args()
    if args.cases and not os.path.isfile(os.path.join(args.cases, 'twiddle_table.hex')):
        print('FAIL %s is no case root (no twiddle_table.hex)' % args.cases)
        return 1

    design = json.load(open(args.design))
    period = core_period_ns(design)
    runs = design['bench']['plusargs']
    if args.tests:
        wanted = args.tests.split(',')
        runs = [run for run in runs if run.split()[0].split('=', 1)[1] in wanted]
        if len(set(run.split()[0] for run in runs)) != len(set(wanted)):
            print('FAIL unknown test in %s' % args.tests)
            return 1
    binary = build(design, args.lanes, args.out, args.extra)
    if binary is None:
        return 1

    status = 0
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        results = pool.map(lambda run: run_one(binary, run, args.out, args.timeout, args.cases, period), runs)
        for name, passed, log_path, reason in results:
            if passed:
                print('PASS %s at %d lanes' % (name, args.lanes))
            else:
                print('FAIL %s at %d lanes: %s (see %s)' % (name, args.lanes, reason, log_path))
                status = 1
    return status


if __name__ == '__main__':
    sys.exit(main())
