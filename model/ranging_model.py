#!/usr/bin/env python3
import argparse
import math
import sys

TONES = 996
BEATS = 249
STATIONS = 4
TAPS = 32
PATHS = 4
PATHS_RESET = 3
DEFAULT_LANES = 6
MIN_LANES = 6
MAX_LANES = 10
RESIDUAL_SCALE = 528


# INTEGER HELPERS

def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def wrap16(value):
    return signed(value, 16)


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    if value > high:
        return high, True
    if value < low:
        return low, True
    return value, False


def tone_index(n):
    return n - 500 if n < 498 else n - 495


def magnitude(pair):
    real = abs(pair[0])
    imag = abs(pair[1])
    return max(real, imag) + ((3 * min(real, imag)) >> 3)


# TABLES

# Both tables round half away from zero.
def round_half_away(value):
    return int(math.copysign(math.floor(abs(value) + 0.5), value))


def quarter_wave_table():
    return [round_half_away(511 * math.sin(2 * math.pi * (index + 0.5) / 1024))
            for index in range(256)]


def kernel_table():
    frequencies = [tone_index(n) for n in range(TONES)]
    table = []
    for offset in range(512):
        total = math.fsum(math.cos(2 * math.pi * k * offset / 65536) for k in frequencies)
        table.append(round_half_away(32767 * total / TONES))
    return table


QUARTER_WAVE = quarter_wave_table()
KERNEL = kernel_table()
FREQUENCIES = [tone_index(n) for n in range(TONES)]


def phasor(phase):
    quadrant = (phase >> 14) & 3
    index = (phase >> 6) & 0xFF
    rising = QUARTER_WAVE[index]
    falling = QUARTER_WAVE[255 - index]
    if quadrant == 0:
        return falling, rising
    if quadrant == 1:
        return -rising, falling
    if quadrant == 2:
        return -falling, -rising
    return rising, -falling


PHASORS = [phasor(step << 6) for step in range(1024)]


# CORRELATION

def correlate(tones, delays):
    results = []
    for delay in delays:
        sum_re = 0
        sum_im = 0
        for k, (xi, xq) in zip(FREQUENCIES, tones):
            c, s = PHASORS[((k * delay) & 0xFFFF) >> 6]
            sum_re += (xi * c - xq * s) >> 9
            sum_im += (xi * s + xq * c) >> 9
        pair = ((sum_re + 4) >> 3, (sum_im + 4) >> 3)
        # The 24-bit bound is a property of the arithmetic, so a miss here is a model bug.
        assert all(-(1 << 23) <= part < (1 << 23) for part in pair), pair
        results.append(pair)
    return results


def residual_update(tones, delay, scaled, counters):
    updated = []
    for k, (xi, xq) in zip(FREQUENCIES, tones):
        c, s = PHASORS[((k * delay) & 0xFFFF) >> 6]
        error_re = (scaled[0] * c + scaled[1] * s) >> 9
        error_im = (scaled[1] * c - scaled[0] * s) >> 9
        real, clipped_re = saturate(xi - error_re, 16)
        imag, clipped_im = saturate(xq - error_im, 16)
        counters['residual_sat16'] += clipped_re + clipped_im
        updated.append((real, imag))
    return updated


# CONFIGURATION

class Config:
    def __init__(self):
        self.mask = 0
        self.thresholds = [0] * STATIONS
        self.windows = [0] * STATIONS
        self.coupling = [[(0, 0)] * STATIONS for _ in range(STATIONS)]
        self.paths = PATHS_RESET

    def stations(self):
        return [s for s in range(STATIONS) if self.mask >> s & 1]


class RegisterFile:
    def __init__(self):
        self.mask = 0
        self.threshold = 0
        self.window = [0] * STATIONS
        self.coupling = [[0] * STATIONS for _ in range(STATIONS)]
        self.paths = PATHS_RESET

    # Returns False for a write that the bus would answer with ERROR.
    def write(self, address, data):
        if address & 3 or address > 0xFFF:
            return False
        data &= 0xFFFFFFFF
        if address == 0x000:
            raise ValueError('START is not part of the configuration writes')
        if address == 0x008:
            self.mask = data & 0xF
        elif address == 0x00C:
            self.threshold = data
        elif 0x010 <= address < 0x020:
            self.window[(address - 0x010) >> 2] = data & 0x3FF
        elif address == 0x020:
            self.paths = data & 3
        elif 0x040 <= address < 0x080:
            station = (address - 0x040) >> 4
            other = ((address - 0x040) >> 2) & 3
            if station != other:
                self.coupling[station][other] = data
        return True

    def config(self):
        config = Config()
        config.mask = self.mask
        config.thresholds = [(self.threshold >> (8 * s)) & 0xFF for s in range(STATIONS)]
        config.windows = [signed(w, 10) for w in self.window]
        config.paths = self.paths
        for s in range(STATIONS):
            for o in range(STATIONS):
                word = self.coupling[s][o]
                config.coupling[s][o] = (signed(word, 16), signed(word >> 16, 16))
        return config


# INGEST

def unpack_beat(word):
    tones = []
    for j in range(4):
        lane = word >> (32 * j)
        tones.append((signed(lane, 16), signed(lane >> 16, 16)))
    return tones


def pack_beat(tones):
    word = 0
    for j, (i, q) in enumerate(tones):
        word |= ((i & 0xFFFF) | (q & 0xFFFF) << 16) << (32 * j)
    return word


class Ingest:
    def __init__(self, mask, banks=None):
        self.mask = mask
        self.counters = [0] * STATIONS
        self.banks = banks if banks is not None else [[None] * BEATS for _ in range(STATIONS)]

    def complete(self):
        return all(self.counters[s] == BEATS for s in range(STATIONS) if self.mask >> s & 1)

    # Returns 'written', 'discarded', or 'closed' once the ingest phase has ended.
    def offer(self, station, first, word):
        if self.complete():
            return 'closed'
        if not self.mask >> station & 1:
            return 'discarded'
        count = self.counters[station]
        if first and count != BEATS:
            self.banks[station][0] = word
            self.counters[station] = 1
            return 'written'
        if not first and 1 <= count < BEATS:
            self.banks[station][count] = word
            self.counters[station] = count + 1
            return 'written'
        return 'discarded'

    def station_tones(self, station):
        tones = []
        for word in self.banks[station]:
            assert word is not None, 'station %d read before it was written' % station
            tones.extend(unpack_beat(word))
        return tones


def ingest_in_order(mask, words):
    ingest = Ingest(mask)
    for s in range(STATIONS):
        for b in range(BEATS):
            ingest.offer(s, b == 0, words[BEATS * s + b])
    if not ingest.complete():
        raise ValueError('ingest did not complete')
    return ingest


# ROUND

def new_counters():
    return {'cancel_sat24': 0, 'update_sat24': 0, 'scaled_sat16': 0, 'residual_sat16': 0}


def coarse_search(tones, window, lanes):
    profile = []
    for start in range(0, TAPS, lanes):
        delays = [wrap16(64 * (window + t)) for t in range(start, min(start + lanes, TAPS))]
        profile.extend(correlate(tones, delays))
    return profile


def cancel_leakage(profiles, config, counters):
    stations = config.stations()
    cancelled = {}
    for s in stations:
        cancelled[s] = []
        for t in range(TAPS):
            sum_re = 0
            sum_im = 0
            for o in stations:
                if o == s:
                    continue
                cr, ci = config.coupling[s][o]
                pr, pi = profiles[o][t]
                sum_re += (cr * pr - ci * pi) >> 15
                sum_im += (cr * pi + ci * pr) >> 15
            real, clipped_re = saturate(profiles[s][t][0] - sum_re, 24)
            imag, clipped_im = saturate(profiles[s][t][1] - sum_im, 24)
            counters['cancel_sat24'] += clipped_re + clipped_im
            cancelled[s].append((real, imag))
    return cancelled


def strongest(pairs):
    best = 0
    best_magnitude = magnitude(pairs[0])
    for index in range(1, len(pairs)):
        value = magnitude(pairs[index])
        if value > best_magnitude:
            best = index
            best_magnitude = value
    return best


def fine_rounds(tones, centre, lanes):
    rounds = []
    spacing = -(-64 // lanes)
    while True:
        # Candidates sit at the centres of equal cells around the centre, also for an
        # even lane count, so the next round can cover the best cell exactly.
        base = centre - (-(-((lanes - 1) * spacing) // 2))
        delays = [wrap16(base + i * spacing) for i in range(lanes)]
        results = correlate(tones, delays)
        best = strongest(results)
        rounds.append({'spacing': spacing, 'centre': centre, 'delays': delays,
                       'results': results, 'magnitudes': [magnitude(r) for r in results],
                       'best': best})
        if spacing == 1:
            return rounds
        spacing = -(-spacing // lanes)
        centre = delays[best]


def update_profile(profile, window, delay, amplitude, counters):
    updated = []
    for t, (pr, pi) in enumerate(profile):
        offset = wrap16(64 * (window + t) - delay)
        if abs(offset) < 512:
            weight = KERNEL[abs(offset)]
            pr, clipped_re = saturate(pr - ((amplitude[0] * weight) >> 15), 24)
            pi, clipped_im = saturate(pi - ((amplitude[1] * weight) >> 15), 24)
            counters['update_sat24'] += clipped_re + clipped_im
        updated.append((pr, pi))
    return updated


def scale_amplitude(amplitude, counters):
    scaled = []
    for part in amplitude:
        value, clipped = saturate((part * RESIDUAL_SCALE) >> 16, 16)
        counters['scaled_sat16'] += clipped
        scaled.append(value)
    return tuple(scaled)


def search_paths(tones, profile, window, lanes, counters, count=PATHS):
    paths = []
    residual = tones
    for number in range(count):
        tap = strongest(profile)
        rounds = fine_rounds(residual, wrap16(64 * (window + tap)), lanes)
        last = rounds[-1]
        delay = last['delays'][last['best']]
        amplitude = last['results'][last['best']]
        path = {'number': number, 'profile': profile, 'tap': tap, 'rounds': rounds,
                'delay': delay, 'amplitude': amplitude, 'magnitude': magnitude(amplitude),
                'scaled': None}
        paths.append(path)
        if number == count - 1:
            break
        profile = update_profile(profile, window, delay, amplitude, counters)
        path['scaled'] = scale_amplitude(amplitude, counters)
        residual = residual_update(residual, delay, path['scaled'], counters)
    return paths


def detect(station, paths, threshold):
    magnitudes = [p['magnitude'] for p in paths]
    strongest_magnitude = max(magnitudes)
    qualifying = [p for p in paths if p['magnitude'] * 256 >= threshold * strongest_magnitude]
    reported = min(qualifying, key=lambda p: (p['delay'], p['number']))
    word = (reported['delay'] & 0xFFFF)
    word |= reported['magnitude'] << 16
    word |= station << 40
    word |= reported['number'] << 42
    word |= (len(qualifying) - 1) << 44
    word |= ((strongest_magnitude >> 6) & 0x3FFFF) << 46
    return {'strongest': strongest_magnitude, 'qualifying': [p['number'] for p in qualifying],
            'reported': reported['number'], 'word': word}


def run_round(config, station_tones, lanes=DEFAULT_LANES):
    if not MIN_LANES <= lanes <= MAX_LANES:
        raise ValueError('LANES must be %d to %d' % (MIN_LANES, MAX_LANES))
    counters = new_counters()
    stations = config.stations()
    coarse = {s: coarse_search(station_tones[s], config.windows[s], lanes) for s in stations}
    cancelled = cancel_leakage(coarse, config, counters)
    trace = {'lanes': lanes, 'paths': config.paths + 1, 'stations': {}, 'counters': counters,
             'results': []}
    for s in stations:
        paths = search_paths(station_tones[s], cancelled[s], config.windows[s], lanes, counters,
                             config.paths + 1)
        detection = detect(s, paths, config.thresholds[s])
        trace['stations'][s] = {'window': config.windows[s], 'threshold': config.thresholds[s],
                                'coarse': coarse[s], 'cancelled': cancelled[s],
                                'paths': paths, 'detection': detection}
        trace['results'].append(detection['word'])
    return trace


def run_registers(writes, beat_words, lanes=DEFAULT_LANES):
    registers = RegisterFile()
    for address, data in writes:
        registers.write(address, data)
    config = registers.config()
    ingest = ingest_in_order(config.mask, beat_words)
    tones = {s: ingest.station_tones(s) for s in config.stations()}
    return run_round(config, tones, lanes)


# RESULT WORD

def decode_result(word):
    return {'delay': signed(word, 16), 'magnitude': (word >> 16) & 0xFFFFFF,
            'station': (word >> 40) & 3, 'path': (word >> 42) & 3,
            'qualifying': ((word >> 44) & 3) + 1, 'strongest': (word >> 46) << 6}


# CASE FILES

END_OF_WRITES = (1 << 64) - 1


def read_hex(path, digits):
    words = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line:
                continue
            if len(line) != digits:
                raise ValueError('%s: expected %d hex digits, got %r' % (path, digits, line))
            words.append(int(line, 16))
    return words


def read_case(prefix):
    writes = []
    for word in read_hex(prefix + '.regs.hex', 16):
        if word == END_OF_WRITES:
            break
        writes.append((word >> 32, word & 0xFFFFFFFF))
    else:
        raise ValueError(prefix + '.regs.hex has no end marker')
    beats = read_hex(prefix + '.beats.hex', 32)
    if len(beats) != STATIONS * BEATS:
        raise ValueError(prefix + '.beats.hex must have %d lines' % (STATIONS * BEATS))
    return writes, beats


def read_results(prefix):
    words = read_hex(prefix + '.results.hex', 16)
    if not words or words[0] != len(words) - 1:
        raise ValueError(prefix + '.results.hex count does not match its length')
    return words[1:]


def format_results(results):
    return ''.join('%016x\n' % word for word in [len(results)] + results)


def compare_results(expected, actual, limit=8):
    messages = []
    if len(expected) != len(actual):
        messages.append('count: expected %d, model %d' % (len(expected), len(actual)))
    for index, (want, got) in enumerate(zip(expected, actual)):
        if want != got:
            messages.append('result %d: expected %016x %s, model %016x %s'
                            % (index, want, decode_result(want), got, decode_result(got)))
    return messages[:limit]


# TRACE OUTPUT

def pair_text(pair):
    return '(%d, %d)' % pair


def print_trace(trace, out=sys.stdout):
    write = out.write
    write('lanes %d paths %d\n' % (trace['lanes'], trace['paths']))
    for s, station in trace['stations'].items():
        write('station %d window %d threshold %d\n' % (s, station['window'], station['threshold']))
        for t in range(TAPS):
            write('  tap %2d coarse %-22s mag %8d  cancelled %-22s mag %8d\n'
                  % (t, pair_text(station['coarse'][t]), magnitude(station['coarse'][t]),
                     pair_text(station['cancelled'][t]), magnitude(station['cancelled'][t])))
        for path in station['paths']:
            write('  path %d tap %d\n' % (path['number'], path['tap']))
            if path['number'] > 0:
                write('    profile %s\n' % ' '.join(pair_text(p) for p in path['profile']))
            for index, fine in enumerate(path['rounds']):
                write('    round %d spacing %d centre %d best lane %d\n'
                      % (index + 1, fine['spacing'], fine['centre'], fine['best']))
                for lane, (delay, result) in enumerate(zip(fine['delays'], fine['results'])):
                    write('      lane %d delay %6d result %-22s mag %8d\n'
                          % (lane, delay, pair_text(result), fine['magnitudes'][lane]))
            write('    delay %d amplitude %s mag %d' % (path['delay'], pair_text(path['amplitude']),
                                                       path['magnitude']))
            if path['scaled'] is not None:
                write(' scaled %s' % pair_text(path['scaled']))
            write('\n')
        detection = station['detection']
        write('  strongest %d qualifying %s reported path %d result %016x\n'
              % (detection['strongest'], detection['qualifying'], detection['reported'],
                 detection['word']))
    write('saturations %s\n' % ' '.join('%s %d' % item for item in trace['counters'].items()))


# COMMAND LINE

def main(argv=None):
    parser = argparse.ArgumentParser(description='Bit-exact model of ranging_estimator.')
    parser.add_argument('--lanes', type=int, default=DEFAULT_LANES)
    group = parser.add_mutually_exclusive_group(required=True)
    group.add_argument('--check', metavar='CASE', help='compare with CASE.results.hex')
    group.add_argument('--run', metavar='CASE', help='print the results of CASE')
    parser.add_argument('--trace', action='store_true', help='print intermediate values')
    args = parser.parse_args(argv)

    prefix = args.check or args.run
    writes, beats = read_case(prefix)
    trace = run_registers(writes, beats, args.lanes)
    if args.trace:
        print_trace(trace)

    if args.run:
        sys.stdout.write(format_results(trace['results']))
        return 0

    messages = compare_results(read_results(prefix), trace['results'])
    if messages:
        print('FAIL %s' % prefix)
        for message in messages:
            print('  ' + message)
        return 1
    print('PASS %s (%d results)' % (prefix, len(trace['results'])))
    return 0


if __name__ == '__main__':
    sys.exit(main())
