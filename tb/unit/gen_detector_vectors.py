#!/usr/bin/env python3
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, 'model'))
import ranging_model as model  # noqa: E402

RECORD_WORDS = 8
RECORDS = 160
TOP = (1 << 23) - 1
BOTTOM = -(1 << 23)


def amplitude(rng, style):
    if style == 'edge':
        return (rng.choice([TOP, BOTTOM, 0, -1]), rng.choice([TOP, BOTTOM, 0, 1]))
    if style == 'near':
        base = rng.randint(1 << 20, 1 << 22)
        return (base + rng.randint(-3, 3), rng.randint(-base // 3, base // 3))
    return (rng.randint(BOTTOM, TOP) >> rng.randint(0, 16), rng.randint(BOTTOM, TOP) >> rng.randint(0, 16))


def delay(rng, style):
    if style == 'edge':
        return rng.choice([-0x8000, 0x7FFF, 0, -1, 1])
    return rng.randint(-0x8000, 0x7FFF)


def record(rng, station, threshold, last_path, style, decoys):
    amplitudes = [amplitude(rng, style) for _ in range(4)]
    delays = [delay(rng, style) for _ in range(4)]
    if last_path and rng.random() < 0.3:
        # Equal delays, which the lower path number must win
        a, b = rng.sample(range(last_path + 1), 2)
        delays[b] = delays[a]
    if rng.random() < 0.3:
        a, b = rng.sample(range(4), 2)
        amplitudes[b] = (amplitudes[a][1], amplitudes[a][0])
    for j in decoys:
        amplitudes[j] = (TOP, rng.choice([TOP, BOTTOM]))
        delays[j] = rng.randint(-0x8000, -0x7F00)
    paths = [{'number': j, 'delay': delays[j], 'magnitude': model.magnitude(amplitudes[j])}
             for j in range(last_path + 1)]
    detection = model.detect(station, paths, threshold)
    words = [station | threshold << 8 | last_path << 16]
    for j in range(4):
        words.append((amplitudes[j][0] & 0xFFFFFF) | (amplitudes[j][1] & 0xFFFFFF) << 24
                     | (delays[j] & 0xFFFF) << 48)
    words.append(detection['word'])
    words += [0] * (RECORD_WORDS - len(words))
    return words, detection, paths


def stale_changes(detection, paths, threshold):
    level = threshold * detection['strongest']
    qualifying = [p for p in paths if p['magnitude'] * 256 >= level]
    reported = min(qualifying, key=lambda p: (p['delay'], p['number']))
    return len(qualifying) != len(detection['qualifying']) or reported['number'] != detection['reported']


def main():
    out = sys.argv[1] if len(sys.argv) > 1 else '.'
    os.makedirs(out, exist_ok=True)
    rng = random.Random(3301)

    # LAST PATH OF EACH ROUND
    # A round is four records, one for each station. The first round searches four paths, so
    # that every path register holds a known value before a shorter round leaves some stale.
    last_paths = [3, 0, 3, 1, 3, 2, 1, 0, 2]
    last_paths += [rng.randrange(4) for _ in range(RECORDS // 4 - len(last_paths))]

    # RECORDS
    # The last record of a round fills the paths that the next round does not search with
    # early, strong decoys, which must not qualify in the next round.
    words = []
    counts = [[0] * 4 for _ in range(4)]
    stale = [None] * 4
    changed = 0
    thresholds = [0, 255, 128, 255, 0, 200, 255, 1, 254, 64]
    for index in range(RECORDS):
        round_number, station = divmod(index, 4)
        last_path = last_paths[round_number]
        following = last_paths[round_number + 1] if round_number + 1 < len(last_paths) else 3
        decoys = []
        if station == 3 and rng.random() < 0.8:
            decoys = list(range(following + 1, last_path + 1))
        threshold = thresholds[index] if index < len(thresholds) else rng.choice([0, 255, rng.randint(0, 255)])
        style = rng.choice(['full', 'edge', 'near'])
        record_words, detection, paths = record(rng, station, threshold, last_path, style, decoys)
        words += record_words
        counts[last_path][len(detection['qualifying']) - 1] += 1
        if stale_changes(detection, paths + stale[last_path + 1:], threshold):
            changed += 1
        stale[:last_path + 1] = paths

    with open(os.path.join(out, 'detector_records.hex'), 'w') as handle:
        for word in words:
            handle.write('%016x\n' % word)
    with open(os.path.join(out, 'detector_count.hex'), 'w') as handle:
        handle.write('%08x\n' % (len(words) // RECORD_WORDS))
    print('detector vectors: %d records' % (len(words) // RECORD_WORDS))
    for last_path in range(4):
        print('  PATHS %d: qualifying counts %s' % (last_path, counts[last_path][:last_path + 1]))
    print('  %d records whose result a stale path above the last would change' % changed)


if __name__ == '__main__':
    main()
