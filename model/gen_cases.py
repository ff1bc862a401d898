#!/usr/bin/env python3
# Test case generator

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from channel import ChannelSettings, LineOfSightChannel, Transmitter, symbol_bits
from detector_cases import CASES as DIRECTED_CASES, DirectedCase
from mdet_model import (APPLY_LATENCY, CONFIG, CTRL, CTRL_APPLY, CTRL_ENABLE, CTRL_TAP_WRITE, CODEWORD_LLRS, TAP_IM,
                        TAP_INDEX, TAP_RE, BlockModel, bit_errors, slot_cycles)

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SETS = {'s32': 4, 's43': 3}
QPSK, QAM16, QAM64 = 0, 1, 2

# Symbols sent before sample 0, so that the first samples carry a full channel response
PREROLL = 8

# Configuration fields by constellation
QAM64_FIELDS = dict(eq_mu=8, pn_kp=4, pn_ki=10, det_mu=8, llr_shift=9)
QAM16_FIELDS = dict(QAM64_FIELDS, pn_kp=3, pn_ki=9, llr_shift=11)
QPSK_FIELDS = dict(QAM64_FIELDS, pn_kp=2, pn_ki=8, llr_shift=12)
MIXED_FIELDS = dict(QAM64_FIELDS, llr_shift=10)


def config_word(mod0, mod1, eq_mu, pn_kp, pn_ki, det_mu, llr_shift):
    return mod0 | mod1 << 2 | eq_mu << 4 | pn_kp << 9 | pn_ki << 13 | det_mu << 17 | llr_shift << 22


def symbols_for(mods, codewords, extra):
    pair = symbol_bits(mods[0]) + symbol_bits(mods[1])
    return -(-codewords * CODEWORD_LLRS // pair) + extra


class Scenario:
    def __init__(self, name, seed, mods, fields, symbols, channel, change=None, jitter=()):
        self.name = name
        self.seed = seed
        self.mods = mods
        self.fields = fields
        self.symbols = symbols
        self.channel = channel
        self.change = change
        self.jitter = jitter

    def modulations(self, count):
        """Per-symbol (mod0, mod1) of the transmitted frame, pre-roll included."""
        result = []
        for n in range(-PREROLL, count):
            if self.change and n >= self.change['symbol']:
                result.append(self.change['mods'])
            else:
                result.append(self.mods)
        return result


STILL = dict(snr_db=28.0, frequency_offset=(4e-5, -3e-5), phase_walk=2e-3)
MOVING = dict(snr_db=30.0, frequency_offset=(1.5e-4, -1e-4), phase_walk=5e-3, cross_drift=2e-4,
              receive_drift=(1.5e-4, -1e-4), fade_depth=0.05, fade_period=1500.0)
# Jitter events: kind, symbol, excess over the slack (cycles, one sample period or six slots)
JITTER = [('late', 48, 0), ('late', 112, 1), ('late', 176, 'sample'), ('early', 240, 0), ('early', 304, 1),
          ('early', 368, 'sample'), ('late', 600, 'burst')]

SCENARIOS = [
    Scenario('workload', 101, (QAM64, QAM64), QAM64_FIELDS, 1024 + 8, ChannelSettings(**MOVING)),
    Scenario('qpsk', 102, (QPSK, QPSK), QPSK_FIELDS, symbols_for((QPSK, QPSK), 1, 8),
             ChannelSettings(**dict(STILL, snr_db=12.0))),
    Scenario('qam16', 103, (QAM16, QAM16), QAM16_FIELDS, symbols_for((QAM16, QAM16), 1, 8),
             ChannelSettings(**dict(STILL, snr_db=20.0))),
    Scenario('mixed', 104, (QAM64, QAM16), MIXED_FIELDS, symbols_for((QAM64, QAM16), 1, 8), ChannelSettings(**STILL)),
    Scenario('jitter', 105, (QAM64, QAM64), QAM64_FIELDS, 1024 + 8, ChannelSettings(**STILL), jitter=JITTER),
    Scenario('modchange', 106, (QAM64, QAM64), QAM64_FIELDS, 512 + symbols_for((QAM64, QAM16), 1, 8),
             ChannelSettings(**STILL), change=dict(symbol=512, sample=512, mods=(QAM64, QAM16), fields=MIXED_FIELDS)),
    Scenario('short', 107, (QAM64, QAM64), QAM64_FIELDS, 512 + 24, ChannelSettings(**STILL)),
]


# Sample timing
def nominal_spacing(slot, index):
    half = slot // 2
    return half + (slot % 2 if index % 2 == 0 else 0)


def arrival_cycles(deltas):
    cycles = []
    for delta in deltas:
        cycles.append(delta if not cycles else cycles[-1] + delta)
    return [cycle - cycles[0] for cycle in cycles]


def slot_starts(cycles, slot):
    """Slot start cycles and skipped symbols by the schedule rules, configuration changes left out."""
    starts = []
    skipped = []
    end = 0
    for n in range(len(cycles) // 2):
        start = max(cycles[2 * n + 1] + 1, end)
        starts.append(start)
        if 2 * n + 4 < len(cycles) and cycles[2 * n + 4] < start:
            skipped.append(n)
            end = start + 1
        else:
            end = start + slot
    return starts, skipped


def skipped_symbols(cycles, slot):
    return slot_starts(cycles, slot)[1]


def apply_offset(offsets, slot, kind, symbol, size, hold=48):
    """Shift samples from symbol on by size cycles (late: gap, then catch up; early: burst, hold, gap)."""
    first = 2 * symbol
    count = len(offsets)
    if kind == 'late':
        current = size
        for j in range(first, count):
            if current <= 0:
                break
            offsets[j] += current
            current -= nominal_spacing(slot, j + 1) - 8
    else:
        current = 0
        for j in range(first, min(count, first + hold)):
            current = min(size, current + nominal_spacing(slot, j) - 8)
            offsets[j] -= current


def deltas_from_offsets(offsets, slot, lead=16):
    deltas = []
    previous = None
    time = 0
    for j, offset in enumerate(offsets):
        time += nominal_spacing(slot, j) if j else 0
        stamp = time + offset
        delta = lead if previous is None else stamp - previous
        if delta < 8:
            raise ValueError('samples %d and %d are %d cycles apart' % (j - 1, j, delta))
        deltas.append(delta)
        previous = stamp
    return deltas


def jitter_deltas(scenario, slot, count):
    """Nominal timing with the scenario's late and early events, each sized against the skip rule."""
    offsets = [0] * count
    for kind, symbol, beyond in scenario.jitter:
        window = range(symbol - 2, symbol + 40)

        def skips(size):
            trial = list(offsets)
            apply_offset(trial, slot, kind, symbol, size)
            cycles = arrival_cycles(deltas_from_offsets(trial, slot))
            return [n for n in skipped_symbols(cycles, slot) if n in window]

        # Find the largest shift without a skip
        size = 0
        while not skips(size + 1):
            size += 1
        if beyond == 'sample':
            size += nominal_spacing(slot, 2 * symbol)
        elif beyond == 'burst':
            size += 6 * slot
        else:
            size += beyond
        apply_offset(offsets, slot, kind, symbol, size)

        # Pause the samples until the slots wait for them again
        settled = symbol + 32
        cycles = arrival_cycles(deltas_from_offsets(offsets, slot))
        starts = slot_starts(cycles, slot)[0]
        lag = starts[settled] - cycles[2 * settled + 1] - 1
        for j in range(2 * settled, count):
            offsets[j] += lag
    return deltas_from_offsets(offsets, slot)


# Register set-up
def setup_writes(taps, config):
    writes = []
    for s in range(2):
        for a in range(2):
            for k in range(12):
                re, im = taps[(s, a, k)]
                writes.append((TAP_INDEX, s << 5 | a << 4 | k))
                writes.append((TAP_RE, re & 0x3FFFF))
                writes.append((TAP_IM, im & 0x3FFFF))
                writes.append((CTRL, CTRL_TAP_WRITE))
    writes.append((CONFIG, config))
    writes.append((CTRL, CTRL_ENABLE | CTRL_APPLY))
    return writes


def pack_sample(pair):
    (i0, q0), (i1, q1) = pair
    return (i0 & 0x3FF) | (q0 & 0x3FF) << 10 | (i1 & 0x3FF) << 20 | (q1 & 0x3FF) << 30


class Case:
    """One scenario built for one evaluator count: stimulus, model result and transmitted bits."""

    def __init__(self, scenario, set_name):
        self.scenario = scenario
        self.name = scenario.name
        self.set_name = set_name
        self.num_eval = SETS[set_name]
        self.slot = slot_cycles(self.num_eval)

        # Transmit and receive
        count = scenario.symbols
        modulations = scenario.modulations(count)
        bits, points = Transmitter(scenario.seed).frame(modulations)
        self.transmitted = bits[PREROLL:]
        channel = LineOfSightChannel(scenario.channel, scenario.seed + 1000)
        received = channel.receive(points, modulations, -PREROLL, 2 * count)
        self.clipped = channel.clipped
        taps = channel.initial_taps()

        # Build the register writes and sample timing
        config = config_word(scenario.mods[0], scenario.mods[1], **scenario.fields)
        self.setup = setup_writes(taps, config)
        if scenario.jitter:
            deltas = jitter_deltas(scenario, self.slot, 2 * count)
        else:
            deltas = deltas_from_offsets([0] * (2 * count), self.slot)
        self.samples = [(delta, pack_sample(pair)) for delta, pair in zip(deltas, received)]
        self.events = []
        if scenario.change:
            change = config_word(scenario.change['mods'][0], scenario.change['mods'][1], **scenario.change['fields'])
            self.events = [(scenario.change['sample'], CONFIG, change),
                           (scenario.change['sample'], CTRL, CTRL_ENABLE | CTRL_APPLY)]

    def run(self, apply_latency=APPLY_LATENCY):
        self.result = BlockModel(self.num_eval, apply_latency).run(self.setup, self.samples, self.events)
        self.errors, self.bits = bit_errors(self.result, self.transmitted)
        return self.result

    def info(self):
        result = self.result
        lines = [('symbols', len(self.samples) // 2), ('codewords', result.codewords()), ('overruns', result.overruns),
                 ('cycles_per_symbol', self.slot), ('bit_errors_stream0', self.errors[0]),
                 ('bit_errors_stream1', self.errors[1]), ('bits_stream0', self.bits[0]), ('bits_stream1', self.bits[1]),
                 ('samples', len(self.samples)), ('sample_cycles', sum(delta for delta, data in self.samples)),
                 ('words', len(result.words))]
        lines.append(('applied_codeword', result.applied[-1][1] if result.applied else 0))
        return lines

    def write(self, directory):
        write_case(self, directory)


def write_case(case, directory):
    os.makedirs(directory, exist_ok=True)
    title = '# generated by model/gen_cases.py: case %s, set %s\n' % (case.name, case.set_name)
    files = {
        'setup.txt': ['%03x %08x' % write for write in case.setup],
        'samples.txt': ['%x %010x' % sample for sample in case.samples],
        'events.txt': ['%x %03x %08x' % event for event in case.events],
        'expect.txt': ['%x %08x' % word for word in case.result.words],
        'info.txt': ['%s %d' % line for line in case.info()],
    }
    for name, lines in files.items():
        with open(os.path.join(directory, name), 'w') as handle:
            handle.write(title)
            handle.writelines(line + '\n' for line in lines)


def check_apply_latency(case, set_name):
    """The outcome must not depend on when the core receives an APPLY."""
    if not case.events:
        return
    for latency in (1, 2000):
        other = BlockModel(case.num_eval, apply_latency=latency).run(case.setup, case.samples, case.events)
        if other.words != case.result.words:
            raise SystemExit('%s/%s: result depends on when the core receives the APPLY' % (set_name, case.name))


def main():
    parser = argparse.ArgumentParser(description='Write the test cases that the testbench reads.')
    parser.add_argument('cases', nargs='*', help='case names (default: all)')
    parser.add_argument('--out', default=os.path.join(ROOT, 'tests', 'cases'), help='output folder')
    parser.add_argument('--set', dest='sets', action='append', choices=sorted(SETS), help='case set (default: both)')
    args = parser.parse_args()

    known = [scenario.name for scenario in SCENARIOS] + list(DIRECTED_CASES)
    names = args.cases or known
    unknown = set(names) - set(known)
    if unknown:
        parser.error('unknown case %s' % ', '.join(sorted(unknown)))

    for set_name in args.sets or sorted(SETS):
        for scenario in SCENARIOS:
            if scenario.name not in names:
                continue
            case = Case(scenario, set_name)
            result = case.run()
            check_apply_latency(case, set_name)
            case.write(os.path.join(args.out, set_name, scenario.name))
            print('%s/%-9s %5d symbols %2d codewords %2d overruns, bit errors %d/%d and %d/%d, %d clipped' % (
                set_name, scenario.name, len(case.samples) // 2, result.codewords(), result.overruns,
                case.errors[0], case.bits[0], case.errors[1], case.bits[1], case.clipped))

        # Directed detector cases, written only when they reach every listed item
        for name in DIRECTED_CASES:
            if name not in names or set_name not in DIRECTED_CASES[name].get('sets', SETS):
                continue
            case = DirectedCase(set_name, name)
            result = case.run()
            check_apply_latency(case, set_name)
            missing = case.measure()
            for item in missing:
                print('%s/%s misses %s' % (set_name, case.name, ' '.join(str(part) for part in item)))
            if missing:
                raise SystemExit('%s/%s: %d of %d items not reached' % (set_name, case.name, len(missing),
                                                                        len(case.wanted)))
            write_case(case, os.path.join(args.out, set_name, case.name))
            print('%s/%-9s %5d symbols %2d codewords %4d overruns, %d processed, %d of %d items reached' % (
                set_name, case.name, len(case.samples) // 2, result.codewords(), result.overruns,
                dict(case.info())['processed'], len(case.wanted), len(case.wanted)))
    return 0


if __name__ == '__main__':
    sys.exit(main())
