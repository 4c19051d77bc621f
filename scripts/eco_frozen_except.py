#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import defaultdict

BEGIN = '# EXCEPTIONS (written by scripts/eco_frozen_except.py from the patch; do not edit)'
END = '# END OF EXCEPTIONS'


def block(patch):
    removed = defaultdict(list)
    for name in patch['dead']:
        removed[name.rsplit('.', 1)[0] if '.' in name else '(top)'].append(name)
    lines = [BEGIN,
             '# The gates of the old cones that the patch leaves without loads are removed, so',
             '# they are missing from the start placement: %d cells, by unit:' % len(patch['dead'])]
    for unit in sorted(removed):
        lines.append('#   %s: %d' % (unit, len(removed[unit])))
    registers = sorted(key[4:].rsplit('/', 1)[0] for key in patch['added'])
    lines.append('# The new registers are new sinks of the clock tree: %s.' % ', '.join(registers))
    lines.append('except = [')
    for unit in sorted(removed):
        names = sorted(removed[unit])
        for start in range(0, len(names), 4):
            lines.append('  ' + ', '.join('"%s"' % name for name in names[start:start + 4]) + ',')
    lines.append('  ' + ', '.join('"%s"' % name for name in registers) + ',')
    lines.append(']')
    lines.append(END)
    return '\n'.join(lines)


def main():
    parser = argparse.ArgumentParser(description='Write the [frozen] exceptions of the ECO configuration from its patch.')
    parser.add_argument('patch')
    parser.add_argument('config')
    parser.add_argument('--check', action='store_true', help='fail if the file is not up to date')
    args = parser.parse_args()

    patch = json.load(open(args.patch))
    text = open(args.config).read()
    pattern = re.compile(re.escape(BEGIN) + '.*?' + re.escape(END), re.S)
    if not pattern.search(text):
        sys.exit('%s has no exceptions block to write' % args.config)
    updated = pattern.sub(lambda match: block(patch), text)
    if args.check:
        if updated != text:
            sys.exit('%s: the [frozen] exceptions differ from the patch %s' % (args.config, args.patch))
        print('frozen exceptions: %d removed cells, as in the patch' % len(patch['dead']))
        return
    with open(args.config, 'w') as handle:
        handle.write(updated)


if __name__ == '__main__':
    main()
