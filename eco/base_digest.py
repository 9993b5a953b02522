"""SHA-256 digests of an ECO's base: the routed netlist and DEF of the release it starts from."""
import argparse
import hashlib
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def digest(path):
    sha = hashlib.sha256()
    with open(path, 'rb') as handle:
        for block in iter(lambda: handle.read(1 << 20), b''):
            sha.update(block)
    return sha.hexdigest()


def relative(path):
    return os.path.relpath(os.path.abspath(path), ROOT)


def read_list(path):
    entries = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith('#'):
                continue
            fields = line.split()
            if len(fields) != 2 or len(fields[0]) != 64:
                raise ValueError('%s:%d: not a digest line: %r' % (path, number, line))
            entries.append((fields[0], fields[1]))
    if not entries:
        raise ValueError('%s lists no file' % path)
    return entries


def check(path):
    faults = []
    for expected, name in read_list(path):
        built = os.path.join(ROOT, name)
        if not os.path.isfile(built):
            faults.append('%s: missing' % name)
            continue
        found = digest(built)
        if found != expected:
            faults.append('%s: %s, released %s' % (name, found, expected))
        else:
            print('base %s: %s as released' % (name, found[:16]))
    for fault in faults:
        print('base differs from the release: %s' % fault)
    return not faults


def write(path, files, release):
    lines = ['# routed netlist and DEF of %s; written by' % release, '# eco/base_digest.py --write']
    for name in files:
        lines.append('%s  %s' % (digest(name), relative(name)))
    with open(path, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    print('wrote %s' % path)


def main():
    parser = argparse.ArgumentParser()
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument('--check', metavar='LIST')
    action.add_argument('--write', metavar='LIST')
    parser.add_argument('--release', default='release 1.1 (commit 61e05e2), built by make base',
                        help='the release and build that the digests describe')
    parser.add_argument('files', nargs='*')
    args = parser.parse_args()
    if args.write:
        if not args.files:
            parser.error('--write needs the files')
        write(args.write, args.files, args.release)
        return 0
    try:
        return 0 if check(args.check) else 1
    except (OSError, ValueError) as error:
        print('base check: %s' % error)
        return 1


if __name__ == '__main__':
    sys.exit(main())
