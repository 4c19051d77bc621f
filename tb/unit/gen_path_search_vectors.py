#!/usr/bin/env python3
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, 'model'))
import ranging_model as model  # noqa: E402

CASE_WORDS = 336
PATH_WORDS = 72
MAX_ROUNDS = 3
MAX_LANES = 10
TOP = (1 << 23) - 1
BOTTOM = -(1 << 23)


def pack_pair(pair):
    return (pair[0] & 0xFFFFFF) | (pair[1] & 0xFFFFFF) << 24


def random_pair(rng, style):
    if style == 'edge':
        return (rng.choice([TOP, BOTTOM, -1, 0, 1, TOP - 5]), rng.choice([TOP, BOTTOM, -1, 0, 1, BOTTOM + 3]))
    if style == 'small':
        return (rng.randint(-5000, 5000), rng.randint(-5000, 5000))
    return (rng.randint(BOTTOM, TOP), rng.randint(BOTTOM, TOP))


def make_profile(rng, style):
    profile = [random_pair(rng, style) for _ in range(32)]
    if rng.random() < 0.5:
        # An exact tie, which the lower tap must win
        a, b = rng.sample(range(32), 2)
        profile[max(a, b)] = profile[min(a, b)]
        top = max(range(32), key=lambda t: model.magnitude(profile[t]))
        profile[max(a, b)] = profile[top]
    return profile


def round_results(rng, lanes, style):
    results = [random_pair(rng, style) for _ in range(lanes)]
    if rng.random() < 0.4:
        # The best value repeated at a later lane, or a swapped (I, Q) with equal magnitude
        best = model.strongest(results)
        later = rng.randint(0, lanes - 1)
        if later > best:
            results[later] = rng.choice([results[best], (results[best][1], results[best][0])])
    return results


def make_case(rng, lanes, station, window, profile_style, result_style, pause_mode):
    profile = make_profile(rng, profile_style)
    counters = model.new_counters()
    words = [station | (window & 0x3FF) << 8 | pause_mode << 24]
    words += [pack_pair(p) for p in profile]
    for number in range(model.PATHS):
        tap = model.strongest(profile)
        spacing = -(-64 // lanes)
        centre = model.wrap16(64 * (window + tap))
        candidates = []
        results = []
        while True:
            base = centre - (-(-((lanes - 1) * spacing) // 2))
            delays = [model.wrap16(base + i * spacing) for i in range(lanes)]
            candidates.append((delays[0], spacing))
            values = round_results(rng, lanes, result_style)
            results.append(values)
            best = model.strongest(values)
            if spacing == 1:
                break
            spacing = -(-spacing // lanes)
            centre = delays[best]
        delay = delays[best]
        amplitude = values[best]
        scaled = model.scale_amplitude(amplitude, counters)
        if number < model.PATHS - 1:
            profile = model.update_profile(profile, window, delay, amplitude, counters)
        path = [len(candidates) | tap << 8]
        for r in range(MAX_ROUNDS):
            base, step = candidates[r] if r < len(candidates) else (0, 0)
            path.append((base & 0xFFFF) | step << 16)
        for r in range(MAX_ROUNDS):
            for i in range(MAX_LANES):
                path.append(pack_pair(results[r][i]) if r < len(results) and i < lanes else 0)
        path.append((delay & 0xFFFF) | (scaled[0] & 0xFFFF) << 16 | (scaled[1] & 0xFFFF) << 32)
        path.append(pack_pair(amplitude))
        path += [pack_pair(p) for p in profile]
        path += [0] * (PATH_WORDS - len(path))
        words += path
    words += [0] * (CASE_WORDS - len(words))
    return words, counters


def main():
    lanes = int(sys.argv[1])
    out = sys.argv[2] if len(sys.argv) > 2 else '.'
    os.makedirs(out, exist_ok=True)
    rng = random.Random(7100 + lanes)
    plan = [
        (0, 0, 'full', 'full', 0),
        (1, -512, 'full', 'edge', 1),
        (2, 511, 'edge', 'full', 2),
        (3, -1, 'edge', 'edge', 1),
        (0, 100, 'small', 'small', 0),
        (3, -300, 'full', 'full', 2),
    ]
    for _ in range(10):
        plan.append((rng.randint(0, 3), rng.randint(-512, 511), rng.choice(['full', 'edge', 'small']),
                     rng.choice(['full', 'edge', 'small']), rng.choice([0, 1, 2])))
    words = []
    totals = model.new_counters()
    for station, window, profile_style, result_style, pause_mode in plan:
        case, counters = make_case(rng, lanes, station, window, profile_style, result_style, pause_mode)
        words += case
        for key, value in counters.items():
            totals[key] += value
    with open(os.path.join(out, 'path_search_cases.hex'), 'w') as handle:
        for word in words:
            handle.write('%016x\n' % word)
    with open(os.path.join(out, 'path_search_count.hex'), 'w') as handle:
        handle.write('%08x\n' % len(plan))
    print('path search vectors, %d lanes: %d cases, %d update and %d scale saturations'
          % (lanes, len(plan), totals['update_sat24'], totals['scaled_sat16']))


if __name__ == '__main__':
    main()
