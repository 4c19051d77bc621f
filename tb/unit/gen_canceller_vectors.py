#!/usr/bin/env python3
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, 'model'))
import ranging_model as model  # noqa: E402

CASE_WORDS = 320
VALUES_PER_STATION = 40
TOP = (1 << 23) - 1
BOTTOM = -(1 << 23)


def profile_value(rng, style):
    if style == 'full':
        return rng.randint(BOTTOM, TOP)
    if style == 'small':
        return rng.randint(-4096, 4096)
    if style == 'edge':
        return rng.choice([TOP, BOTTOM, TOP - 1, BOTTOM + 1, 0, -1, 1])
    return rng.choice([rng.randint(BOTTOM, TOP), rng.choice([TOP, BOTTOM]), rng.randint(-300, 300)])


def coefficient(rng, style):
    if style == 'edge':
        return rng.choice([0x7FFF, -0x8000, 0, -1, 1])
    if style == 'small':
        return rng.randint(-2048, 2048)
    return rng.choice([rng.randint(-0x8000, 0x7FFF), rng.randint(-0x8000, 0x7FFF), 0x7FFF, -0x8000])


def make_case(rng, mask, profile_style, coupling_style, pause_mode, forced=None):
    config = model.Config()
    config.mask = mask
    for s in range(4):
        for o in range(4):
            if s != o:
                config.coupling[s][o] = (coefficient(rng, coupling_style), coefficient(rng, coupling_style))
    chain = [[(profile_value(rng, profile_style), profile_value(rng, profile_style))
              for _ in range(VALUES_PER_STATION)] for _ in range(4)]
    if forced:
        forced(config, chain)
    profiles = {s: chain[s][:32] for s in range(4)}
    counters = model.new_counters()
    cancelled = model.cancel_leakage(profiles, config, counters)

    words = [mask | (pause_mode << 8)]
    for s in range(4):
        for o in range(4):
            if s != o:
                real, imag = config.coupling[s][o]
                words.append((real & 0xFFFF) | (imag & 0xFFFF) << 16)
    for s in range(4):
        for real, imag in chain[s]:
            words.append((real & 0xFFFFFF) | (imag & 0xFFFFFF) << 24)
    for s in range(4):
        for t in range(32):
            if mask >> s & 1:
                real, imag = cancelled[s][t]
                words.append((real & 0xFFFFFF) | (imag & 0xFFFFFF) << 24)
            else:
                words.append(sentinel(32 * s + t))
    words += [0] * (CASE_WORDS - len(words))
    return words, counters['cancel_sat24']


def sentinel(address):
    return 0xA5A5_0000_0000_0000 | (address * 0x0101_0101)


def saturating(config, chain):
    # Large taps everywhere and -1 coupling, so the sums run past both rails
    for s in range(4):
        for o in range(4):
            if s != o:
                config.coupling[s][o] = (-0x8000, -0x8000) if (s + o) % 2 else (0x7FFF, 0x7FFF)
    for s in range(4):
        for t in range(32):
            sign = 1 if (s + t) % 3 else -1
            chain[s][t] = (sign * TOP, sign * (TOP - t))


def main():
    out = sys.argv[1] if len(sys.argv) > 1 else '.'
    os.makedirs(out, exist_ok=True)
    rng = random.Random(20240611)
    cases = []
    saturations = 0
    plan = [
        (0xF, 'mixed', 'mixed', 0, None),
        (0xF, 'full', 'edge', 1, None),
        (0xF, 'edge', 'edge', 2, None),
        (0xF, 'edge', 'edge', 1, saturating),
        (0x7, 'full', 'full', 1, saturating),
        (0x5, 'mixed', 'mixed', 2, None),
        (0x1, 'full', 'full', 1, None),
        (0x8, 'edge', 'edge', 0, None),
        (0xA, 'full', 'edge', 1, None),
        (0xE, 'mixed', 'full', 1, None),
        (0xD, 'small', 'small', 2, None),
        (0x0, 'full', 'full', 1, None),
        (0xB, 'full', 'full', 0, None),
        (0x6, 'full', 'full', 0, None),
    ]
    for mask in range(1, 16):
        plan.append((mask, rng.choice(['full', 'mixed', 'edge']), rng.choice(['full', 'edge', 'mixed']),
                     rng.choice([0, 1, 2]), None))
    for mask, profile_style, coupling_style, pause_mode, forced in plan:
        words, clipped = make_case(rng, mask, profile_style, coupling_style, pause_mode, forced)
        cases.extend(words)
        saturations += clipped
    with open(os.path.join(out, 'canceller_cases.hex'), 'w') as handle:
        for word in cases:
            handle.write('%016x\n' % word)
    with open(os.path.join(out, 'canceller_count.hex'), 'w') as handle:
        handle.write('%08x\n' % len(plan))
    print('canceller vectors: %d cases, %d saturated components' % (len(plan), saturations))


if __name__ == '__main__':
    main()
