"""Equalizer, phase trackers and symbol schedule model."""

import math
import sys

TAPS = 12
RING = 20
FILTER_CYCLES = 2 * TAPS
Z_CYCLE = 31
CODEWORD_LLRS = 6144
NCO_BITS = 16
SINE_STEPS = 256
SINE_ONE = 1 << 14
INTEG_BITS = 24
INTEG_FRACTION = 8


# Field helpers

def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def slot_cycles(num_eval):
    return -(-128 // num_eval)


def config_fields(cfg):
    return dict(
        enable=(cfg >> 26) & 1,
        mod0=cfg & 3,
        mod1=(cfg >> 2) & 3,
        eq_mu=(cfg >> 4) & 31,
        pn_kp=(cfg >> 9) & 15,
        pn_ki=(cfg >> 13) & 15,
        det_mu=(cfg >> 17) & 31,
        llr_shift=(cfg >> 22) & 15,
    )


def stream_bits(mod):
    return (2, 4, 6, 6)[mod]


def grid(mod):
    """Return the grid unit u and the number of levels per axis."""
    return ((512, 2), (256, 4), (128, 8), (128, 8))[mod]


def split_sample(data40):
    """Return ((ant0 I, ant0 Q), (ant1 I, ant1 Q)) of a 40-bit input word."""
    parts = [signed(data40 >> (10 * i), 10) for i in range(4)]
    return ((parts[0], parts[1]), (parts[2], parts[3]))


# Numerics of the phase tracker

def sine_table():
    """Quarter-wave table: round(2^14 sin(pi i / 512)) for i = 0..256."""
    return [math.floor(SINE_ONE * math.sin(math.pi * i / (2 * SINE_STEPS)) + 0.5)
            for i in range(SINE_STEPS + 1)]


SINE = sine_table()


def nco(theta):
    """Return (cos, sin) of a 16-bit phase, 1.0 = 2^14."""
    rounded = (theta + 32) & 0xFFFF
    quadrant = rounded >> 14
    index = (rounded >> 6) & 0xFF
    low, high = SINE[index], SINE[SINE_STEPS - index]
    if quadrant == 0:
        return high, low
    if quadrant == 1:
        return -low, high
    if quadrant == 2:
        return -high, -low
    return low, -high


def rotate(re, im, cos, sin):
    """Multiply by (cos + j sin) / 2^14, round half up, saturate to 12 bits."""
    out_re = (re * cos - im * sin + (1 << 13)) >> 14
    out_im = (im * cos + re * sin + (1 << 13)) >> 14
    return saturate(out_re, 12), saturate(out_im, 12)


def slice_level(value, mod):
    unit, levels = grid(mod)
    level = 2 * (value // (2 * unit)) + 1
    return max(-(levels - 1), min(levels - 1, level))


def quantize(value):
    """Sign and power of two: 0 for 0, else sign(v) 2^floor(log2 |v|)."""
    if value == 0:
        return 0
    power = 1 << (abs(value).bit_length() - 1)
    return power if value > 0 else -power


class PhaseTracker:
    """One stream: derotate, slice, phase loop and the LMS error."""

    def __init__(self):
        self.restart()

    def restart(self):
        self.theta = 0
        self.integ = 0

    def step(self, y, mod, kp, ki):
        cos, sin = nco(self.theta)

        # derotate by -theta
        z = rotate(y[0], y[1], cos, -sin)

        # slice and error
        unit, _ = grid(mod)
        level = (slice_level(z[0], mod), slice_level(z[1], mod))
        error = (saturate(level[0] * unit - z[0], 12),
                 saturate(level[1] * unit - z[1], 12))

        # phase detector and loop
        phase_error = z[1] * level[0] - z[0] * level[1]
        step = (phase_error << INTEG_FRACTION) >> ki
        self.integ = saturate(self.integ + step, INTEG_BITS)
        advance = (phase_error >> kp) + (self.integ >> INTEG_FRACTION)
        theta_used = self.theta
        self.theta = (self.theta + advance) & 0xFFFF

        # rotate the error back by +theta and quantize
        back = rotate(error[0], error[1], cos, sin)
        q_error = (quantize(back[0]), quantize(back[1]))
        return dict(z=z, level=level, error=error, phase_error=phase_error,
                    theta=theta_used, q_error=q_error)


# Equalizer and schedule

class EqualizerModel:
    """Bit-exact and cycle-exact model of the equalizer group.

    Cycles count core_clk rising edges. A sample's cycle is the edge at which
    it is written into the delay line (one edge after the input register
    takes it from the port). A configuration's cycle is the edge at which
    cfg_valid is sampled high.
    """

    def __init__(self, num_eval=4):
        self.num_eval = num_eval
        self.slot = slot_cycles(num_eval)
        self.taps = [[[(0, 0) for _ in range(TAPS)] for _ in range(2)] for _ in range(2)]
        self._reset_state()

    def _reset_state(self):
        self.enabled = False
        self.cfg = 0
        self.pending = None
        self.overrun_count = 0
        self.applied_codeword = 0
        self.codeword = 0
        self.offset = 0
        self.loads = []
        self.records = []
        self.dp_start = None
        self.first_after_start = False
        self.trackers = [PhaseTracker(), PhaseTracker()]
        self._restart()

    def _restart(self):
        self.samples = []
        self.symbol = 0
        self.codeword = 0
        self.offset = 0
        self.update = None
        self.slot_end = None
        for tracker in self.trackers:
            tracker.restart()

    def load_tap(self, s, a, k, re, im):
        if not 0 <= k < TAPS:
            return
        self.taps[s][a][k] = (signed(re, 18), signed(im, 18))

    # one symbol's window of the delay line
    def window(self, n):
        rows = []
        for a in range(2):
            row = []
            for k in range(TAPS):
                index = 2 * n + 1 - k
                row.append(self.samples[index][a] if index >= 0 else (0, 0))
            rows.append(row)
        return rows

    def filter(self, s, x):
        acc_re = 0
        acc_im = 0
        for a in range(2):
            for k in range(TAPS):
                w_re, w_im = self.taps[s][a][k]
                x_re, x_im = x[a][k]
                acc_re += w_re * x_re - w_im * x_im
                acc_im += w_re * x_im + w_im * x_re
        return (saturate((acc_re + (1 << 14)) >> 15, 12),
                saturate((acc_im + (1 << 14)) >> 15, 12))

    def apply_update(self):
        q_errors, x, mu = self.update
        rounding = (1 << (mu - 1)) if mu else 0
        for s in range(2):
            q_re, q_im = q_errors[s]
            for a in range(2):
                for k in range(TAPS):
                    x_re, x_im = x[a][k]
                    t_re = q_re * x_re + q_im * x_im
                    t_im = q_im * x_re - q_re * x_im
                    w_re, w_im = self.taps[s][a][k]
                    w_re = saturate(w_re + ((t_re + rounding) >> mu), 18)
                    w_im = saturate(w_im + ((t_im + rounding) >> mu), 18)
                    self.taps[s][a][k] = (w_re, w_im)

    def process(self, n, fields):
        x = self.window(n)
        ys = [self.filter(s, x) for s in range(2)]

        # pending update from the previous symbol, after this symbol's reads
        if self.update is not None:
            self.apply_update()

        mods = (fields['mod0'], fields['mod1'])
        steps = [self.trackers[s].step(ys[s], mods[s], fields['pn_kp'], fields['pn_ki'])
                 for s in range(2)]
        self.update = ([step['q_error'] for step in steps], x, fields['eq_mu'])
        self.last_steps = steps
        return ys, steps

    def run(self, config, arrivals, config_events=(), tap_events=(), idle_low=(), cycles=None):
        """Run the schedule and return one record per symbol, in symbol order.

        config: configuration loaded as an enable at cycle -1 (None: start disabled).
        arrivals: (cycle, data40) samples, at least 8 cycles apart.
        config_events: (cycle, cfg27) received configurations.
        tap_events: (cycle, s, a, k, re, im) tap writes (taken only while disabled).
        idle_low: (first, end) cycle ranges in which sob_idle is 0.
        cycles: last edge to simulate (default: enough to drain).
        """
        arrivals = sorted(arrivals)
        for (first, _), (second, _) in zip(arrivals, arrivals[1:]):
            if second - first < 8:
                raise ValueError(f'samples at cycles {first} and {second} are closer than 8 cycles')
        sample_at = dict(arrivals)
        config_at = dict(config_events)
        tap_at = {}
        for event in tap_events:
            tap_at.setdefault(event[0], []).append(event[1:])

        if config is not None:
            self._load_enable(-1, config)
        stamps = [c for c, _ in arrivals] + [c for c, _ in config_events] + [e[0] for e in tap_events]
        start = min(stamps + [-1]) - 1
        if cycles is None:
            cycles = (max(stamps) if stamps else 0) + 2 * self.slot + 64

        for edge in range(start + 1, cycles + 1):
            self._edge(edge, sample_at.get(edge), config_at.get(edge), tap_at.get(edge, ()),
                       not any(lo <= edge < hi for lo, hi in idle_low))
        return self.records

    def _load_enable(self, edge, cfg):
        self.enabled = True
        self.cfg = cfg & ((1 << 26) - 1)
        self._restart()
        self.applied_codeword = 0
        self.loads.append(dict(cycle=edge, cfg=cfg, kind='enable', applied_codeword=0))
        self.dp_start = edge
        self.first_after_start = True

    def _edge(self, edge, sample, received, taps, sob_idle):
        slot_free = self.slot_end is None or edge >= self.slot_end
        pending = self.pending

        # taps from the registers, only while disabled
        if not self.enabled:
            for s, a, k, re, im in taps:
                self.load_tap(s, a, k, re, im)

        # configuration loads and slot starts see the samples of earlier edges
        avail = len(self.samples) - 2 * self.symbol

        # sample write
        if sample is not None and self.enabled:
            self.samples.append(split_sample(sample))

        if self.enabled:
            if pending is not None and not (pending >> 26) & 1:
                if slot_free:
                    self._load_disable(edge, pending)
                    self.pending = None
            elif slot_free and avail >= 2:
                self._start_slot(edge, avail >= 5)
        elif pending is not None:
            if not (pending >> 26) & 1:
                self.cfg = pending & ((1 << 26) - 1)
                self.applied_codeword = self.codeword
                self.loads.append(dict(cycle=edge, cfg=pending, kind='fields',
                                       applied_codeword=self.codeword))
                self.pending = None
            elif sob_idle:
                self._load_enable(edge, pending)
                self.pending = None

        # received configuration becomes pending after this edge
        if received is not None:
            self.pending = received

    def _load_disable(self, edge, cfg):
        fields = config_fields(self.cfg)
        self.enabled = False
        self.cfg = cfg & ((1 << 26) - 1)
        self.update = None
        self.slot_end = None
        self.applied_codeword = self.codeword
        record = dict(kind='flush', index=self.symbol, mod0=fields['mod0'], mod1=fields['mod1'],
                      cycle=edge, applied_codeword=self.codeword)
        self.records.append(record)
        self.loads.append(dict(cycle=edge, cfg=cfg, kind='disable', applied_codeword=self.codeword))

    def _start_slot(self, edge, skip):
        record = dict(index=self.symbol & 0xFFFF, cycle=edge)

        # configuration at a codeword boundary
        pending = self.pending
        if pending is not None and (pending >> 26) & 1 and self.offset == 0:
            self.cfg = pending & ((1 << 26) - 1)
            self.pending = None
            self.applied_codeword = self.codeword
            record['applied_codeword'] = self.codeword
            self.loads.append(dict(cycle=edge, cfg=pending, kind='boundary',
                                   applied_codeword=self.codeword))
        fields = config_fields(self.cfg)
        record['mod0'] = fields['mod0']
        record['mod1'] = fields['mod1']
        if self.first_after_start:
            record['dp_start'] = self.dp_start
            record.setdefault('applied_codeword', 0)
            self.first_after_start = False

        if skip:
            record['kind'] = 'skipped'
            self.update = None
            self.overrun_count = min(self.overrun_count + 1, 0xFFFF)
            self.slot_end = edge + 1
        else:
            record['kind'] = 'processed'
            _, steps = self.process(self.symbol, fields)
            record['z'] = tuple(step['z'] for step in steps)
            record['ctx'] = dict(index=self.symbol & 0xFFFF, mod0=fields['mod0'], mod1=fields['mod1'],
                                 det_mu=fields['det_mu'], llr_shift=fields['llr_shift'])
            record['z_cycle'] = edge + Z_CYCLE
            self.slot_end = edge + self.slot

        # codeword position
        self.offset += stream_bits(fields['mod0']) + stream_bits(fields['mod1'])
        if self.offset >= CODEWORD_LLRS:
            self.offset -= CODEWORD_LLRS
            self.codeword = (self.codeword + 1) & 0xFFFF
        self.symbol += 1
        self.records.append(record)


# Quarter-wave table for the phase tracker's sine lookup

def write_sine_rom(path):
    lines = [
        '// Generated by model/equalizer.py --sine-rom; do not edit',
        '// Quarter-wave sine table',
        '',
        'module mdet_pn_sine_rom (',
        '  input  logic [8:0]  index,',
        '  output logic [14:0] value',
        ');',
        '',
        '  always_comb begin',
        '    case (index)',
    ]
    for i, entry in enumerate(SINE):
        lines.append(f"      9'd{i}: value = 15'd{entry};")
    lines += [
        "      default: value = 15'd0;",
        '    endcase',
        '  end',
        '',
        'endmodule',
        '',
    ]
    with open(path, 'w') as handle:
        handle.write('\n'.join(lines))


if __name__ == '__main__':
    if len(sys.argv) == 3 and sys.argv[1] == '--sine-rom':
        write_sine_rom(sys.argv[2])
    else:
        sys.exit('usage: equalizer.py --sine-rom OUTPUT.sv')
