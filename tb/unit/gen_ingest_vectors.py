#!/usr/bin/env python3
import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', '..', 'model'))
import ranging_model as model  # noqa: E402

BEATS = model.BEATS


def station_stream(rng, station):
    return [(station, index == 0, rng.getrandbits(128)) for index in range(BEATS)]


def noisy_round(rng, mask, noise):
    """Interleaves one stream per masked station with beats that must be discarded."""
    streams = []
    for station in range(4):
        if mask >> station & 1:
            stream = station_stream(rng, station)
            if rng.random() < 0.5:
                # A stream that restarts part way
                cut = rng.randrange(1, BEATS)
                stream = station_stream(rng, station)[:cut] + stream
            if rng.random() < 0.7:
                # Beats for a station that is already complete
                stream = stream + [(station, True, rng.getrandbits(128)),
                                   (station, False, rng.getrandbits(128))]
            if rng.random() < 0.5:
                # Beats before the stream begins
                stream = [(station, False, rng.getrandbits(128)) for _ in range(3)] + stream
            streams.append(stream)
        elif noise:
            streams.append([(station, index == 0, rng.getrandbits(128)) for index in range(40)])
    beats = []
    while any(streams):
        stream = rng.choice([s for s in streams if s])
        beats.append(stream.pop(0))
        if noise and rng.random() < 0.01:
            # A stray beat, which never restarts a masked station
            station = rng.randrange(4)
            first = not (mask >> station & 1) and rng.random() < 0.5
            beats.append((station, first, rng.getrandbits(128)))
    # Beats that arrive after every station is complete
    beats += [(rng.randrange(4), rng.random() < 0.5, rng.getrandbits(128)) for _ in range(20)]
    return beats


def expected_writes(mask, beats):
    ingest = model.Ingest(mask)
    writes = []
    for station, first, word in beats:
        count = ingest.counters[station]
        outcome = ingest.offer(station, first, word)
        if outcome == 'written':
            address = 0 if first else count
            writes.append((station, address, word))
        if outcome == 'closed':
            break
    assert ingest.complete()
    return writes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--out', required=True)
    parser.add_argument('--seed', type=int, default=2)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    rounds = [(0b1011, True), (0b0100, False), (0b1111, True), (0b0110, True)]
    os.makedirs(args.out, exist_ok=True)
    header = []
    for number, (mask, noise) in enumerate(rounds):
        beats = noisy_round(rng, mask, noise)
        writes = expected_writes(mask, beats)
        header.append('%01x %04x %04x' % (mask, len(beats), len(writes)))
        with open(os.path.join(args.out, 'round%d_beats.hex' % number), 'w') as handle:
            for station, first, word in beats:
                handle.write('%01x%032x\n' % (int(first) << 2 | station, word))
        with open(os.path.join(args.out, 'round%d_writes.hex' % number), 'w') as handle:
            for station, address, word in writes:
                handle.write('%01x%02x%032x\n' % (station, address, word))
    with open(os.path.join(args.out, 'rounds.hex'), 'w') as handle:
        for line in header:
            mask, beats, writes = line.split()
            handle.write('%s%s%s\n' % (mask, beats, writes))


if __name__ == '__main__':
    main()
