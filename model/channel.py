# Transmitter and line-of-sight channel

import cmath
import math
import random

# Constellations by MOD code
AXIS_BITS = {0: 1, 1: 2, 2: 3, 3: 3}
GRID_UNIT = {0: 512, 1: 256, 2: 128, 3: 128}

SAMPLE_BITS = 10
TAP_BITS = 18
TAP_ONE = 1 << 15


def symbol_bits(mod):
    return 2 * AXIS_BITS[mod]


def axis_level(bits):
    gray = 0
    for bit in bits:
        gray = 2 * gray + bit
    index = gray
    shift = gray >> 1
    while shift:
        index ^= shift
        shift >>= 1
    return 2 * index - ((1 << len(bits)) - 1)


def level_bits(level, mod):
    count = AXIS_BITS[mod]
    index = (level + (1 << count) - 1) // 2
    gray = index ^ (index >> 1)
    return [(gray >> bit) & 1 for bit in range(count - 1, -1, -1)]


def map_symbol(bits, mod):
    count = AXIS_BITS[mod]
    return axis_level(bits[:count]), axis_level(bits[count:])


def decision_bits(point, mod):
    return level_bits(point[0], mod) + level_bits(point[1], mod)


# Transmit amplitude of one grid unit, so that 64-QAM has unit power
REFERENCE = 128 * math.sqrt(42.0)


def quantize_tap(value):
    top = (1 << (TAP_BITS - 1)) - 1
    return max(-top - 1, min(top, int(math.floor(value * TAP_ONE + 0.5))))


def solve(matrix, vector):
    size = len(vector)
    rows = [list(matrix[i]) + [vector[i]] for i in range(size)]
    for column in range(size):
        pivot = max(range(column, size), key=lambda row: abs(rows[row][column]))
        rows[column], rows[pivot] = rows[pivot], rows[column]
        lead = rows[column][column]
        for row in range(column + 1, size):
            factor = rows[row][column] / lead
            if factor != 0:
                for j in range(column, size + 1):
                    rows[row][j] -= factor * rows[column][j]
    result = [0j] * size
    for row in range(size - 1, -1, -1):
        total = rows[row][size] - sum(rows[row][j] * result[j] for j in range(row + 1, size))
        result[row] = total / rows[row][row]
    return result


class Transmitter:
    """Two streams of Gray-mapped QAM symbols from one seeded generator."""

    def __init__(self, seed):
        self.random = random.Random(seed)

    def frame(self, modulations):
        bits = []
        points = []
        for mods in modulations:
            pair_bits = []
            pair_points = []
            for mod in mods:
                stream_bits = [self.random.getrandbits(1) for _ in range(symbol_bits(mod))]
                pair_bits.append(stream_bits)
                pair_points.append(map_symbol(stream_bits, mod))
            bits.append(tuple(pair_bits))
            points.append(tuple(pair_points))
        return bits, points


class ChannelSettings:
    """Physical link parameters. Times are in symbol periods, phases in radians."""

    def __init__(self, **changes):
        self.snr_db = 32.0
        self.sample_rms = 110.0
        self.rolloff = 0.3
        self.pulse_span = 4
        self.bulk_delay = 2.25
        self.cross_phase = math.pi / 2
        self.cross_drift = 0.0
        self.receive_drift = (0.0, 0.0)
        self.fade_depth = 0.0
        self.fade_period = 2000.0
        self.echo_gain = 0.08
        self.echo_delay = 1.3
        self.frequency_offset = (0.0, 0.0)
        self.phase_walk = 0.0
        for name, value in changes.items():
            if not hasattr(self, name):
                raise KeyError(name)
            setattr(self, name, value)


class LineOfSightChannel:
    """2x2 line-of-sight link sampled at T/2 with one oscillator per transmitter."""

    def __init__(self, settings, seed):
        self.settings = settings
        self.random = random.Random(seed)
        draw = self.random

        # Draw the fixed geometry
        self.path_gain = [[draw.uniform(0.9, 1.1) for s in range(2)] for a in range(2)]
        self.receive_phase = [draw.uniform(-math.pi, math.pi) for a in range(2)]
        self.transmit_phase = [draw.uniform(-math.pi, math.pi) for s in range(2)]
        self.path_delay = [[draw.uniform(0.0, 0.45) for s in range(2)] for a in range(2)]
        self.echo_phase = [[draw.uniform(-math.pi, math.pi) for s in range(2)] for a in range(2)]

        # Tabulate pulse and fractional delay per path
        self.offsets = range(-settings.pulse_span - 3, settings.pulse_span + 4)
        self.response = {}
        for a in range(2):
            for s in range(2):
                for parity in range(2):
                    for offset in self.offsets:
                        self.response[(a, s, parity, offset)] = self.path_response(a, s, parity / 2 + offset)

        # Scale the signal to the sample level
        power = max(self.antenna_power(a) for a in range(2))
        self.scale = settings.sample_rms * math.sqrt(2.0) / math.sqrt(power)
        self.noise_rms = settings.sample_rms * math.sqrt(2.0) * 10 ** (-settings.snr_db / 20)

    def pulse(self, time):
        beta = self.settings.rolloff
        if abs(time) > self.settings.pulse_span:
            return 0.0
        if abs(time) < 1e-9:
            return 1.0
        if beta > 0 and abs(abs(time) - 1 / (2 * beta)) < 1e-9:
            return math.pi / 4 * math.sin(math.pi * time) / (math.pi * time)
        shape = math.cos(math.pi * beta * time) / (1 - (2 * beta * time) ** 2)
        return math.sin(math.pi * time) / (math.pi * time) * shape

    def path_response(self, a, s, time):
        settings = self.settings
        delayed = time + settings.bulk_delay - self.path_delay[a][s]
        echo = settings.echo_gain * cmath.exp(1j * self.echo_phase[a][s])
        return self.pulse(delayed) + echo * self.pulse(delayed - settings.echo_delay)

    def antenna_power(self, a):
        total = 0.0
        for s in range(2):
            for parity in range(2):
                energy = sum(abs(self.response[(a, s, parity, offset)]) ** 2 for offset in self.offsets)
                total += abs(self.path_gain[a][s]) ** 2 * energy / 2
        return total

    def gain(self, a, s, time):
        settings = self.settings
        phase = self.receive_phase[a] + self.transmit_phase[s] + settings.receive_drift[a] * time
        if a != s:
            phase -= settings.cross_phase + settings.cross_drift * time
        fade = 1.0 + settings.fade_depth * math.sin(2 * math.pi * time / settings.fade_period)
        return self.path_gain[a][s] * fade * cmath.exp(1j * phase)

    def oscillator_phases(self, count):
        settings = self.settings
        walk = settings.phase_walk / math.sqrt(2.0)
        phases = [[0.0] * count for s in range(2)]
        for s in range(2):
            phase = 0.0
            for j in range(count):
                phases[s][j] = phase
                phase += math.pi * settings.frequency_offset[s] + self.random.gauss(0.0, walk)
        return phases

    def receive(self, points, modulations, first_symbol, count):
        """Return count quantized samples per antenna; points[i] is symbol first_symbol + i."""
        values = [[GRID_UNIT[mods[s]] * complex(*pair[s]) / REFERENCE for s in range(2)]
                  for pair, mods in zip(points, modulations)]
        self.phases = self.oscillator_phases(count)
        self.clipped = 0
        spread = self.noise_rms / math.sqrt(2.0)
        samples = []
        for j in range(count):
            parity = j & 1
            base = j >> 1
            antennas = []
            for a in range(2):
                total = 0j
                for s in range(2):
                    partial = 0j
                    for offset in self.offsets:
                        index = base - offset - first_symbol
                        if 0 <= index < len(values):
                            partial += self.response[(a, s, parity, offset)] * values[index][s]
                    total += self.gain(a, s, j / 2) * cmath.exp(1j * self.phases[s][j]) * partial
                total = total * self.scale + complex(self.random.gauss(0.0, spread), self.random.gauss(0.0, spread))
                antennas.append((self.quantize(total.real), self.quantize(total.imag)))
            samples.append(antennas)
        return samples

    def initial_taps(self, length=12):
        """Unbiased MMSE taps in Q2.15 for the link as it stands at time 0."""
        rows = [(a, k) for a in range(2) for k in range(length)]
        reach = length + self.settings.pulse_span + 3
        columns = {}
        for s in range(2):
            for lag in range(-reach, reach + 1):
                columns[(s, lag)] = [self.scale * self.gain(a, s, 0.0) * self.path_response(a, s, 0.5 - k / 2 - lag)
                                     for a, k in rows]

        # Correlate samples, symbols at unit power
        size = len(rows)
        noise = self.noise_rms ** 2 + 2 / 12
        correlation = [[noise if i == j else 0j for j in range(size)] for i in range(size)]
        for column in columns.values():
            for i in range(size):
                if column[i] == 0:
                    continue
                for j in range(size):
                    correlation[i][j] += column[i] * column[j].conjugate()

        # Solve per stream and scale to the grid
        taps = {}
        for s in range(2):
            target = columns[(s, 0)]
            solution = solve(correlation, target)
            weights = [value.conjugate() for value in solution]
            gain = sum(w * g for w, g in zip(weights, target))
            for (a, k), weight in zip(rows, weights):
                tap = weight * REFERENCE / gain
                taps[(s, a, k)] = (quantize_tap(tap.real), quantize_tap(tap.imag))
        return taps

    def quantize(self, value):
        top = (1 << (SAMPLE_BITS - 1)) - 1
        level = int(math.floor(value + 0.5))
        if level > top or level < -top - 1:
            self.clipped += 1
        return max(-top - 1, min(top, level))
