#!/usr/bin/env python3
import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', '..', 'model'))
import ranging_model as model  # noqa: E402

MAX_LANES = 16
TAPS = model.TAPS


def pack_pass(source, update, dest, delays):
    word = (source << 8 | update << 4 | dest) << (16 * MAX_LANES)
    for lane, delay in enumerate(delays):
        word |= (delay & 0xFFFF) << (16 * lane)
    return '%068x' % word


def pack_cfg(rng, mask, windows, paths):
    vector = mask
    vector |= rng.getrandbits(32) << 4
    for station, window in enumerate(windows):
        vector |= (window & 0x3FF) << (36 + 10 * station)
    vector |= rng.getrandbits(384) << 76
    vector |= paths << 460
    return vector


def fine_source(station, path, first_round):
    """Source bank, update flag and destination of a fine pass."""
    if path == 0:
        return station, 0, 0
    if first_round:
        return [None, (station, 1, 0), (4, 1, 1), (5, 1, 0)][path]
    return [None, 4, 5, 4][path], 0, 0


def make_round(rng, mask, paths, lanes):
    windows = [rng.choice([-512, 511, rng.randrange(-512, 512)]) for _ in range(4)]
    cfg = pack_cfg(rng, mask, windows, paths)
    stations = [s for s in range(4) if mask >> s & 1]
    passes = []
    candidates = []
    coarse_passes = -(-TAPS // lanes)
    for station in stations:
        for number in range(coarse_passes):
            delays = [model.wrap16(64 * (windows[station] + number * lanes + lane))
                      for lane in range(lanes)]
            passes.append(pack_pass(station, 0, 0, delays))
    for station in stations:
        for path in range(paths + 1):
            rounds = rng.randrange(1, 4)
            for index in range(rounds):
                base = rng.getrandbits(16)
                step = rng.choice([1, 2, 8, 11, rng.randrange(1, 65)])
                candidates.append('%01x%04x%04x' % (int(index == rounds - 1), base, step))
                source = fine_source(station, path, index == 0)
                delays = [model.wrap16(base + lane * step) for lane in range(lanes)]
                passes.append(pack_pass(source[0], source[1], source[2], delays))
    return cfg, passes, candidates


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--out', required=True)
    parser.add_argument('--lanes', type=int, default=model.DEFAULT_LANES)
    parser.add_argument('--seed', type=int, default=3)
    args = parser.parse_args()

    rng = random.Random(args.seed + args.lanes)
    masks = [0b1111, 0b0101, 0b0000, 0b1000, 0b1011]
    paths = [3, 1, 2, 0, 2]
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, 'rounds.hex'), 'w') as header:
        for number, mask in enumerate(masks):
            cfg, passes, candidates = make_round(rng, mask, paths[number], args.lanes)
            header.write('%0116x%04x%04x\n' % (cfg, len(passes), len(candidates)))
            with open(os.path.join(args.out, 'round%d_passes.hex' % number), 'w') as handle:
                handle.write(''.join(line + '\n' for line in passes) or '0\n')
            with open(os.path.join(args.out, 'round%d_candidates.hex' % number), 'w') as handle:
                handle.write(''.join(line + '\n' for line in candidates) or '0\n')


if __name__ == '__main__':
    main()
