#!/usr/bin/env python3
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, 'model'))
import ranging_model as model  # noqa: E402

RECORD_WORDS = 8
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


def record(rng, station, threshold, style):
    amplitudes = [amplitude(rng, style) for _ in range(4)]
    delays = [delay(rng, style) for _ in range(4)]
    if rng.random() < 0.3:
        # Equal delays, which the lower path number must win
        a, b = rng.sample(range(4), 2)
        delays[b] = delays[a]
    if rng.random() < 0.3:
        a, b = rng.sample(range(4), 2)
        amplitudes[b] = (amplitudes[a][1], amplitudes[a][0])
    paths = [{'number': j, 'delay': delays[j], 'magnitude': model.magnitude(amplitudes[j])} for j in range(4)]
    detection = model.detect(station, paths, threshold)
    words = [station | threshold << 8]
    for j in range(4):
        words.append((amplitudes[j][0] & 0xFFFFFF) | (amplitudes[j][1] & 0xFFFFFF) << 24
                     | (delays[j] & 0xFFFF) << 48)
    words.append(detection['word'])
    words += [0] * (RECORD_WORDS - len(words))
    return words, len(detection['qualifying'])


def main():
    out = sys.argv[1] if len(sys.argv) > 1 else '.'
    os.makedirs(out, exist_ok=True)
    rng = random.Random(3301)
    words = []
    counts = [0] * 5
    thresholds = [0, 255, 128, 255, 0, 200, 255, 1, 254, 64]
    for index in range(120):
        threshold = thresholds[index] if index < len(thresholds) else rng.choice([0, 255, rng.randint(0, 255)])
        style = rng.choice(['full', 'edge', 'near'])
        record_words, qualifying = record(rng, index % 4, threshold, style)
        words += record_words
        counts[qualifying] += 1
    with open(os.path.join(out, 'detector_records.hex'), 'w') as handle:
        for word in words:
            handle.write('%016x\n' % word)
    with open(os.path.join(out, 'detector_count.hex'), 'w') as handle:
        handle.write('%08x\n' % (len(words) // RECORD_WORDS))
    print('detector vectors: %d records, qualifying counts %s' % (len(words) // RECORD_WORDS, counts[1:]))


if __name__ == '__main__':
    main()
