#!/usr/bin/env python3
import argparse
import cmath
import math
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, 'model'))

import ranging_model as model  # noqa: E402

TONES = model.TONES
BEATS = model.BEATS
LANE_COUNT = 4


# TONE SETS

def quantize(value):
    return max(-32768, min(32767, int(math.floor(value * 32768 + 0.5))))


def random_tones(rng):
    return [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(TONES)]


def extreme_tones(rng):
    return [(rng.choice((-32768, 32767)), rng.choice((-32768, 32767))) for _ in range(TONES)]


def channel_tones(rng, paths):
    tones = []
    for k in model.FREQUENCIES:
        value = sum(a * cmath.exp(-2j * math.pi * k * tau / 1024) for tau, a in paths)
        value += complex(rng.gauss(0, 0.002), rng.gauss(0, 0.002))
        tones.append((quantize(value.real), quantize(value.imag)))
    return tones


def random_channel(rng):
    paths = []
    for _ in range(rng.randint(1, 4)):
        amplitude = cmath.rect(rng.uniform(0.05, 0.3), rng.uniform(0, 2 * math.pi))
        paths.append((rng.uniform(-20, 60), amplitude))
    return channel_tones(rng, paths)


# OUTPUT HELPERS

def tone_word(tone):
    return (tone[0] & 0xFFFF) | (tone[1] & 0xFFFF) << 16


def write_hex(path, values, digits):
    with open(path, 'w') as handle:
        for value in values:
            handle.write('%0*x\n' % (digits, value & ((1 << (4 * digits)) - 1)))


def pair_word(pair):
    return (pair[0] & 0xFFFFFF) | (pair[1] & 0xFFFFFF) << 24


def banked(tones):
    return [model.pack_beat(tones[4 * b:4 * b + 4]) for b in range(BEATS)]


def update(tones, delay, scaled):
    return model.residual_update(tones, delay, scaled, model.new_counters())


# CORRELATOR LANE

def lane_vectors(rng, out):
    sets = [random_tones(rng), random_channel(rng), extreme_tones(rng), random_channel(rng)]
    window = rng.randint(-512, 511)
    plan = []
    # (tone set, delays, idle cycles before the pass, tone of the previous pass where the
    # delay chain starts to load)
    for p in range(3):
        delays = [64 * (window + p * LANE_COUNT + i) for i in range(LANE_COUNT)]
        plan.append((0, delays, 0 if p else 12, 989 if p == 1 else rng.randint(1, 900)))
    centre = rng.randint(-32768, 32767)
    plan.append((1, [centre + (i - 2) * 16 for i in range(LANE_COUNT)], 23, 1))
    plan.append((1, [centre + rng.randint(-8, 8) for _ in range(LANE_COUNT)], 0, 989))
    plan.append((3, [rng.randint(-32768, 32767) for _ in range(LANE_COUNT)], 0, 500))
    plan.append((2, [rng.randint(-32768, 32767) for _ in range(LANE_COUNT)], 5, 989))
    plan.append((2, [32767, -32768, 0, 1], 0, 1))
    plan.append((3, [rng.randint(-32768, 32767) for _ in range(LANE_COUNT)], 0, 700))

    tones = []
    delays = []
    results = []
    schedule = []
    for tone_set, lane_delays, idle, load in plan:
        lane_delays = [model.wrap16(d) for d in lane_delays]
        tones.extend(tone_word(t) for t in sets[tone_set])
        delays.extend(lane_delays)
        results.extend(pair_word(r) for r in model.correlate(sets[tone_set], lane_delays))
        schedule.append(idle << 16 | load)
    write_hex(os.path.join(out, 'lane_tones.hex'), tones, 8)
    write_hex(os.path.join(out, 'lane_delays.hex'), delays, 4)
    write_hex(os.path.join(out, 'lane_results.hex'), results, 12)
    write_hex(os.path.join(out, 'lane_plan.hex'), schedule, 8)
    return len(plan)


# RESIDUAL UPDATER

def updater_vectors(rng, out):
    sets = [random_tones(rng), random_channel(rng), extreme_tones(rng), random_channel(rng)]
    plan = [
        # (tone set, update, dest, delay, scaled, idle cycles before the pass)
        (1, 1, 0, rng.randint(-32768, 32767), (rng.randint(-9000, 9000), rng.randint(-9000, 9000)), 9),
        (0, 0, 0, 0, (0, 0), 0),
        (3, 1, 1, rng.randint(-32768, 32767), (rng.randint(-32768, 32767), rng.randint(-32768, 32767)), 0),
        (2, 1, 0, rng.randint(-32768, 32767), (32767, -32768), 0),
        (0, 1, 1, -32768, (-32768, -32768), 17),
        (1, 0, 1, 0, (0, 0), 3),
    ]
    inputs = []
    outputs = []
    writes = []
    schedule = []
    for tone_set, flag, dest, delay, scaled, idle in plan:
        source = sets[tone_set]
        result = update(source, delay, scaled) if flag else source
        inputs.extend(tone_word(t) for t in source)
        outputs.extend(tone_word(t) for t in result)
        if flag:
            for address, word in enumerate(banked(result)):
                writes.append(dest << 136 | address << 128 | word)
        line = idle << 64 | (dest << 1 | flag) << 48 | (delay & 0xFFFF) << 32
        line |= (scaled[0] & 0xFFFF) | (scaled[1] & 0xFFFF) << 16
        schedule.append(line)
    write_hex(os.path.join(out, 'updater_in.hex'), inputs, 8)
    write_hex(os.path.join(out, 'updater_out.hex'), outputs, 8)
    write_hex(os.path.join(out, 'updater_writes.hex'), writes, 36)
    write_hex(os.path.join(out, 'updater_plan.hex'), schedule, 20)
    return len(plan), len(writes)


# TONE READER

def reader_vectors(rng, out):
    banks = [random_channel(rng), random_tones(rng), random_channel(rng), extreme_tones(rng),
             random_tones(rng), random_tones(rng)]
    # Command timing: 0 raised at once and held, 1 after the previous pass has left the
    # updater, 2 one cycle too late for a gapless start, 3 just in time for it.
    plan = [
        # (source, update, dest, command timing)
        (1, 0, 0, 0),
        (1, 0, 0, 0),
        (3, 1, 0, 0),
        (4, 0, 0, 1),
        (2, 1, 1, 0),
        (5, 0, 0, 1),
        (0, 0, 0, 0),
        (2, 0, 0, 0),
        (4, 1, 1, 0),
        (5, 0, 0, 1),
        (3, 0, 0, 3),
        (0, 1, 0, 2),
    ]
    contents = [list(b) for b in banks]
    raw = []
    expected = []
    schedule = []
    for source, flag, dest, timing in plan:
        tones = contents[source]
        delay = rng.randint(-32768, 32767) if flag else 0
        scaled = (rng.randint(-12000, 12000), rng.randint(-12000, 12000)) if flag else (0, 0)
        result = update(tones, delay, scaled) if flag else tones
        raw.extend(tone_word(t) for t in tones)
        expected.extend(tone_word(t) for t in result)
        if flag:
            contents[4 + dest] = result
        line = (timing << 5 | dest << 4 | flag << 3 | source) << 48 | (delay & 0xFFFF) << 32
        line |= (scaled[0] & 0xFFFF) | (scaled[1] & 0xFFFF) << 16
        schedule.append(line)
    preload = []
    for bank in banks:
        preload.extend(banked(bank))
    final = banked(contents[4]) + banked(contents[5])
    write_hex(os.path.join(out, 'reader_preload.hex'), preload, 32)
    write_hex(os.path.join(out, 'reader_raw.hex'), raw, 8)
    write_hex(os.path.join(out, 'reader_tones.hex'), expected, 8)
    write_hex(os.path.join(out, 'reader_plan.hex'), schedule, 16)
    write_hex(os.path.join(out, 'reader_final.hex'), final, 32)
    return len(plan)


def main():
    parser = argparse.ArgumentParser(description='Vectors for the stream unit testbenches.')
    parser.add_argument('out', help='output folder')
    parser.add_argument('--seed', type=int, default=1)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    rng = random.Random(args.seed)
    lane_passes = lane_vectors(rng, args.out)
    updater_passes, updater_writes = updater_vectors(rng, args.out)
    reader_passes = reader_vectors(rng, args.out)
    print('lane passes %d, updater passes %d with %d writes, reader passes %d'
          % (lane_passes, updater_passes, updater_writes, reader_passes))


if __name__ == '__main__':
    main()
