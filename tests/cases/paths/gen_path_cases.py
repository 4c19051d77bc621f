#!/usr/bin/env python3
import argparse
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, '..'))

import gen_cases as cases  # noqa: E402

model = cases.model

PATHS_ADDRESS = 0x020
SEED = 2203


def set_paths(case, paths):
    case.paths_searched = paths + 1
    case.extra_writes = list(case.extra_writes) + [(PATHS_ADDRESS, paths)]
    return case


# CASES

# The workload channels with one path for each station, for the round length figure
def onepath4():
    case = cases.workload4()
    case.name = 'onepath4'
    return set_paths(case, 0)


# Paths 2 and 3 of this station are its two earliest, and both qualify. With four paths
# searched path 3 is reported, with two path 0. The rounds run on the same beats, so a
# detector that let the stale paths 2 and 3 of the first round qualify in the second
# would report path 3 there too.
def early(paths):
    case = cases.Case('early%d' % paths, 2301, 0x4)
    case.station(2, 0, 64, [(18.00, cases.polar(1.0, 30)), (25.00, cases.polar(0.8, 160)),
                            (5.50, cases.polar(0.45, 280)), (11.00, cases.polar(0.3, 50))])
    return set_paths(case, paths)


def random_channel(rng, window):
    paths = []
    for _ in range(rng.randint(1, 4)):
        delay = window + rng.uniform(3.0, 28.0)
        paths.append((delay, cases.polar(rng.uniform(0.25, 1.0), rng.uniform(0, 360))))
    return paths


# One empty, two single-station and two two-station rounds in random order, with PATHS
# drawn so that the non-empty rounds take each value once
def random_rounds():
    rng = random.Random(SEED)
    counts = [0, 1, 2, 3]
    rng.shuffle(counts)
    masks = [1 << rng.randrange(4), 1 << rng.randrange(4)]
    masks += [(1 << a) | (1 << b) for a, b in (rng.sample(range(4), 2) for _ in range(2))]
    rounds = list(zip(masks, counts))
    rounds.append((0x0, rng.randrange(4)))
    rng.shuffle(rounds)

    drawn = []
    for index, (mask, paths) in enumerate(rounds):
        case = cases.Case('random%d' % index, SEED + 10 * index, mask)
        for s in range(model.STATIONS):
            window = rng.randrange(-400, 400)
            if mask >> s & 1:
                case.station(s, window, rng.randrange(16, 200), random_channel(rng, window))
            else:
                case.windows[s] = window
                case.thresholds[s] = rng.randrange(256)
        for s in range(model.STATIONS):
            for o in range(model.STATIONS):
                if s != o and mask >> s & 1 and mask >> o & 1 and rng.random() < 0.5:
                    case.leakage.setdefault(s, {})[o] = cases.polar(rng.uniform(0.005, 0.05),
                                                                    rng.uniform(0, 360))
        drawn.append(set_paths(case, paths))
    return drawn


def all_cases():
    return [onepath4(), early(3), early(1)] + random_rounds()


# CHECKS

# Result words of the same round with all four paths searched
def four_path_results(writes, words, lanes):
    return model.run_registers(writes + [(PATHS_ADDRESS, 3)], words, lanes)['results']


def write_checked(case, directory, lanes):
    writes, words = case.build()
    trace = model.run_registers(writes, words, lanes)
    if trace['paths'] != case.paths_searched:
        raise AssertionError('%s: model searched %d paths' % (case.name, trace['paths']))
    cases.write_case(directory, case.name, writes, words, trace['results'])
    changed = sum(a != b for a, b in zip(trace['results'], four_path_results(writes, words, lanes)))
    return '%s: PATHS %d mask %x, %d of %d results differ from four paths; %s' % (
        case.name, case.paths_searched - 1, case.mask, changed, len(trace['results']),
        cases.summary(case, trace))


def main():
    parser = argparse.ArgumentParser(description='Write the PATHS test cases.')
    parser.add_argument('--lanes', type=int, default=model.DEFAULT_LANES)
    parser.add_argument('--out', default=HERE)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    print('\n'.join(write_checked(case, args.out, args.lanes) for case in all_cases()))
    return 0


if __name__ == '__main__':
    sys.exit(main())
