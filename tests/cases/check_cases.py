#!/usr/bin/env python3
import argparse
import glob
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, '..', '..', 'model'))

import ranging_model as model  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description='Recompute every case and compare its results.')
    parser.add_argument('directory', nargs='?', default=HERE)
    parser.add_argument('--lanes', type=int, default=model.DEFAULT_LANES)
    args = parser.parse_args()

    prefixes = sorted(path[:-len('.regs.hex')]
                      for path in glob.glob(os.path.join(args.directory, '*.regs.hex')))
    passed = 0
    failed = 0
    for prefix in prefixes:
        name = os.path.basename(prefix)
        try:
            writes, beats = model.read_case(prefix)
            expected = model.read_results(prefix)
            actual = model.run_registers(writes, beats, args.lanes)['results']
            messages = model.compare_results(expected, actual)
        except (OSError, ValueError, AssertionError) as error:
            messages = ['%s: %s' % (type(error).__name__, error)]
        if messages:
            failed += 1
            print('FAIL %s' % name)
            for message in messages:
                print('  ' + message)
        else:
            passed += 1
            print('PASS %s' % name)

    # An empty directory is a failure, because it checks nothing.
    if not prefixes:
        print('no cases in %s' % args.directory)
        failed += 1
    print('%d passed, %d failed' % (passed, failed))
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
