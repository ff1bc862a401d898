"""Equalizer unit vectors from the reference model."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), '..', '..', '..', 'model'))

from equalizer import EqualizerModel, slot_cycles  # noqa: E402

# bench cycle of model cycle 0
OFFSET = 64

EVENT_SAMPLE = 0
EVENT_CONFIG = 1
EVENT_TAP = 2
EVENT_IDLE = 3

EXPECT_DESC = 0
EXPECT_Z = 1
EXPECT_START = 2
EXPECT_OVERRUN = 3
EXPECT_LOAD = 4
EXPECT_FINAL = 5


def make_config(rng, enable=1, wide=False):
    mod0 = rng.choice((0, 1, 2, 2, 3))
    mod1 = rng.choice((0, 1, 2, 2, 3))
    if wide:
        eq_mu = rng.choice((0, 1, 2, 3, 5, 21, 22, 23, 24, 31))
    else:
        eq_mu = rng.randrange(6, 17)
    pn_kp = rng.randrange(16)
    pn_ki = rng.randrange(16)
    det_mu = rng.randrange(32)
    llr_shift = rng.randrange(16)
    return (enable << 26 | llr_shift << 22 | det_mu << 17 | pn_ki << 13 | pn_kp << 9
            | eq_mu << 4 | mod1 << 2 | mod0)


def random_taps(rng, style):
    taps = []
    for s in range(2):
        for a in range(2):
            for k in range(12):
                if style == 'full':
                    re, im = rng.randrange(1 << 18), rng.randrange(1 << 18)
                elif style == 'small':
                    re, im = rng.randrange(-4096, 4096) & 0x3FFFF, rng.randrange(-4096, 4096) & 0x3FFFF
                else:
                    main = 29000 if (s == a and k == 1) else 0
                    re = (main + rng.randrange(-800, 800)) & 0x3FFFF
                    im = rng.randrange(-800, 800) & 0x3FFFF
                taps.append((s << 5 | a << 4 | k, re, im))
    return taps


def random_sample(rng, amplitude):
    word = 0
    for part in range(4):
        if rng.random() < 0.02:
            value = rng.choice((-512, 511, rng.randrange(-512, 512)))
        else:
            value = max(-512, min(511, int(rng.gauss(0, amplitude))))
        word |= (value & 0x3FF) << (10 * part)
    return word


PROFILES = {
    # rates per sample pair: burst, pause, configuration change, disable, dropped tap write
    'jitter': (0.02, 0.02, 0.004, 0.0015, 0.0015),
    'boundary': (0.005, 0.005, 0.02, 0.0, 0.0),
    'stress': (0.04, 0.03, 0.01, 0.004, 0.004),
}


def random_scenario(seed, num_eval, symbols, profile):
    rng = random.Random(seed)
    slot = slot_cycles(num_eval)
    burst_rate, pause_rate, change_rate, disable_rate, drop_rate = PROFILES[profile]
    wide = profile == 'stress'
    config_events = []
    tap_events = []
    idle_low = []
    arrivals = []

    # taps before the first enable
    cycle = -60
    style = 'full' if wide else rng.choice(('diagonal', 'diagonal', 'small'))
    for index, re, im in random_taps(rng, style):
        tap_events.append((cycle, index >> 5, (index >> 4) & 1, index & 15, re, im))
        cycle += 1

    config_events.append((-8, make_config(rng, wide=wide)))
    amplitude = rng.choice((60, 150, 250))

    # arrivals with jitter, bursts, pauses, disables and configuration changes
    cycle = 0
    written = 0
    enabled_until = None
    while written < 2 * symbols:
        roll = rng.random()
        if roll < burst_rate:
            gap = 8
            burst = rng.randrange(3, 12)
        elif roll < burst_rate + pause_rate:
            gap = rng.randrange(40, 300)
            burst = 1
        else:
            gap = max(8, slot // 2 + rng.randrange(-5, 6))
            burst = 1
        for _ in range(burst):
            cycle += gap if arrivals else 0
            arrivals.append((cycle, random_sample(rng, amplitude)))
            written += 1
            gap = 8 if burst > 1 else gap

        event = rng.random()
        if event < change_rate:
            # configuration change, loaded at the next codeword boundary
            config_events.append((cycle + rng.randrange(1, 8), make_config(rng, wide=wide)))
        elif event < change_rate + disable_rate and enabled_until is None:
            # disable, reload some taps, configuration while disabled, enable
            stop = cycle + rng.randrange(1, 3 * slot)
            config_events.append((stop, make_config(rng, enable=0)))
            at = stop + slot + 4
            for _ in range(rng.randrange(1, 10)):
                index = rng.randrange(64)
                tap_events.append((at, index >> 5, (index >> 4) & 1, index & 15,
                                   rng.randrange(1 << 18), rng.randrange(1 << 18)))
                at += rng.randrange(1, 4)
            if rng.random() < 0.5:
                config_events.append((at + 2, make_config(rng, enable=0)))
                at += 6
            restart = at + rng.randrange(2, 20)
            config_events.append((restart, make_config(rng, wide=wide)))
            if rng.random() < 0.7:
                idle_low.append((restart - 3, restart + rng.randrange(2, 40)))
            enabled_until = restart + 60
        elif event < change_rate + disable_rate + drop_rate:
            # tap write while enabled, dropped
            index = rng.randrange(64)
            tap_events.append((cycle + 3, index >> 5, (index >> 4) & 1, index & 15,
                               rng.randrange(1 << 18), rng.randrange(1 << 18)))
        if enabled_until is not None and cycle > enabled_until:
            enabled_until = None

    # move configurations that share a cycle apart
    merged = {}
    for at, cfg in config_events:
        while at in merged:
            at += 1
        merged[at] = cfg
    config_events = sorted(merged.items())
    return arrivals, sorted(config_events), tap_events, idle_low


class CountingModel(EqualizerModel):
    """The model with counts of tap updates that saturate."""

    saturations = 0

    def apply_update(self):
        super().apply_update()
        self.saturations += sum(1 for s in range(2) for a in range(2) for k in range(12)
                                for part in self.taps[s][a][k] if part in ((1 << 17) - 1, -(1 << 17)))


def nominal_arrivals(rng, slot, count, start=0, burst_at=None, burst=12, pause_at=None, pause=0):
    arrivals = []
    cycle = start
    for index in range(count):
        arrivals.append((cycle, random_sample(rng, 150)))
        if burst_at is not None and burst_at <= index < burst_at + burst:
            cycle += 8
        elif index == pause_at:
            cycle += pause
        else:
            cycle += slot // 2 + (index & 1) * (slot % 2)
    return arrivals


def directed_scenario(num_eval):
    """Skipped slot at a codeword boundary, a load on the edge of another, disables."""
    rng = random.Random(7)
    slot = slot_cycles(num_eval)
    base = 1 << 26 | 6 << 22 | 9 << 17 | 12 << 13 | 4 << 9 | 10 << 4 | 2 << 2 | 2
    taps = [(-60 + i, index >> 5, (index >> 4) & 1, index & 15, re, im)
            for i, (index, re, im) in enumerate(random_taps(rng, 'diagonal'))]
    first_change = base ^ (3 << 4) ^ (5 << 17)
    second_change = (base & ~15) | 1 << 2 | 0
    stop = 2 * 1100

    # choose the burst so that symbol 512, the first codeword boundary, is skipped
    for lead in range(1, 16):
        arrivals = nominal_arrivals(rng, slot, 2 * 1300, burst_at=2 * (512 - lead), pause_at=stop, pause=600)
        changes = [(-8, base), (arrivals[600][0], first_change)]
        model = EqualizerModel(num_eval)
        records = model.run(None, arrivals, changes, taps)
        boundary = [r for r in records if r['index'] == 512 and r['kind'] == 'skipped' and 'applied_codeword' in r]
        if boundary:
            break
    else:
        raise RuntimeError('no burst skips the boundary symbol')

    # a configuration arriving on the boundary load's edge stays pending
    load_cycle = boundary[0]['cycle']
    changes.append((load_cycle, second_change))

    # disable while no slot runs, then enable with sob_idle low for a while
    idle_start = arrivals[stop][0] + 3 * slot
    changes.append((idle_start, base & ~(1 << 26)))
    changes.append((idle_start + 40, base))
    idle_low = [(idle_start + 30, idle_start + 90)]

    # disable inside a running slot near the end
    changes.append((arrivals[2 * 1250 + 1][0] + 5, base & ~(1 << 26)))
    assert len({at for at, _ in changes}) == len(changes)
    return arrivals, sorted(changes), taps, idle_low


def build_case(seed, num_eval, symbols, profile):
    if profile == 'directed':
        arrivals, config_events, tap_events, idle_low = directed_scenario(num_eval)
    else:
        arrivals, config_events, tap_events, idle_low = random_scenario(seed, num_eval, symbols, profile)
    slot = slot_cycles(num_eval)
    events = []

    model = CountingModel(num_eval)
    records = model.run(None, arrivals, config_events, tap_events, idle_low)

    # stimulus at bench edges: a sample is at the port one edge before its write
    for at, data in arrivals:
        events.append((at - 1 + OFFSET, EVENT_SAMPLE, data, 0, 0))
    for at, cfg in config_events:
        events.append((at + OFFSET, EVENT_CONFIG, cfg, 0, 0))
    for at, s, a, k, re, im in tap_events:
        events.append((at + OFFSET, EVENT_TAP, s << 5 | a << 4 | k, re, im))
    for first, end in idle_low:
        events.append((first + OFFSET, EVENT_IDLE, 0, 0, 0))
        events.append((end + OFFSET, EVENT_IDLE, 1, 0, 0))
    events.sort(key=lambda item: (item[0], item[1]))

    expect = []
    for record in records:
        mods = (record['mod0'], record['mod1'])
        kind = {'processed': 0, 'skipped': 1, 'flush': 2}[record['kind']]
        expect.append((EXPECT_DESC, record['cycle'] + OFFSET, kind) + mods)
        if kind == 0:
            ctx = record['ctx']
            (z0, z1) = record['z']
            expect.append((EXPECT_Z, record['z_cycle'] + OFFSET, z0[0] & 0xFFF, z0[1] & 0xFFF,
                           z1[0] & 0xFFF, z1[1] & 0xFFF, ctx['index'], ctx['mod0'], ctx['mod1'],
                           ctx['det_mu'], ctx['llr_shift']))
        if kind == 1:
            expect.append((EXPECT_OVERRUN, record['cycle'] + OFFSET))
    for load in model.loads:
        enabled = 0 if load['kind'] in ('disable', 'fields') else 1
        expect.append((EXPECT_LOAD, load['cycle'] + OFFSET, load['applied_codeword'], enabled))
        if load['kind'] == 'enable':
            expect.append((EXPECT_START, load['cycle'] + OFFSET))
    last = max(item[1] for item in expect) + 4 * slot
    expect.append((EXPECT_FINAL, last, model.overrun_count))
    expect.sort(key=lambda item: (item[1], item[0]))

    # disables at a slot's end or between slots
    at_slot_end = 0
    previous = None
    for record in records:
        if record['kind'] == 'flush' and previous is not None:
            length = slot if previous['kind'] == 'processed' else 1
            at_slot_end += previous['cycle'] + length == record['cycle']
        previous = record
    received = {at for at, _ in config_events}
    summary = dict(
        profile=profile,
        processed=sum(1 for r in records if r['kind'] == 'processed'),
        skipped=sum(1 for r in records if r['kind'] == 'skipped'),
        flushes=sum(1 for r in records if r['kind'] == 'flush'),
        loads=len(model.loads),
        boundary_loads=sum(1 for load in model.loads if load['kind'] == 'boundary'),
        skipped_boundary=sum(1 for r in records if r['kind'] == 'skipped' and 'applied_codeword' in r),
        disable_at_slot_end=at_slot_end,
        load_with_arrival=sum(1 for load in model.loads if load['cycle'] in received),
        saturated_updates=model.saturations,
        cycles=last,
    )
    return events, expect, summary


def write_lines(path, rows):
    with open(path, 'w') as handle:
        for row in rows:
            handle.write(' '.join(f'{value:x}' for value in row) + '\n')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--num-eval', type=int, default=4)
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--symbols', type=int, default=2000)
    parser.add_argument('--profile', choices=sorted(PROFILES) + ['directed'], default='jitter')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    events, expect, summary = build_case(args.seed, args.num_eval, args.symbols, args.profile)
    write_lines(os.path.join(args.out, 'stimulus.txt'), events)
    write_lines(os.path.join(args.out, 'expect.txt'), [row + (0,) * (11 - len(row)) for row in expect])
    print(f'vectors seed {args.seed} NUM_EVAL {args.num_eval}: ' +
          ', '.join(f'{key} {value}' for key, value in summary.items()))


if __name__ == '__main__':
    main()
