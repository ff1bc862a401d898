#!/usr/bin/env python3
# Block reference model

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from buffer import BufferModel
from channel import decision_bits
from detector import DetectorModel
from equalizer import EqualizerModel

# Register addresses
CTRL = 0x004
CONFIG = 0x008
TAP_INDEX = 0x024
TAP_RE = 0x028
TAP_IM = 0x02C

CTRL_ENABLE = 1
CTRL_APPLY = 2
CTRL_TAP_WRITE = 4

CODEWORD_LLRS = 6144
CODEWORD_WORDS = 1024

# Cycles from the driven sample to the core receiving an APPLY. The outcome must not depend on it.
APPLY_LATENCY = 40


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def slot_cycles(num_eval):
    return -(-128 // num_eval)


class RegisterFile:
    """The writes that reach the core: tap loads and APPLY."""

    def __init__(self):
        self.config = 0
        self.tap_index = 0
        self.tap_re = 0
        self.tap_im = 0
        self.enabled = False

    def write(self, address, data):
        if address == CONFIG:
            self.config = data & 0x3FFFFFF
        elif address == TAP_INDEX:
            self.tap_index = data & 0x3F
        elif address == TAP_RE:
            self.tap_re = data & 0x3FFFF
        elif address == TAP_IM:
            self.tap_im = data & 0x3FFFF
        elif address == CTRL:
            actions = []
            if data & CTRL_TAP_WRITE:
                index = self.tap_index
                tap = ((index >> 5) & 1, (index >> 4) & 1, index & 15, signed(self.tap_re, 18), signed(self.tap_im, 18))
                actions.append(('tap', tap))
            if data & CTRL_APPLY:
                actions.append(('apply', ((data & CTRL_ENABLE) << 26) | self.config))
            return actions
        return []


class BlockResult:
    def __init__(self):
        self.words = []
        self.symbols = []
        self.overruns = 0
        self.applied = []

    def codewords(self):
        return len(self.words) // CODEWORD_WORDS


class BlockModel:
    def __init__(self, num_eval=4, apply_latency=APPLY_LATENCY):
        self.num_eval = num_eval
        self.apply_latency = apply_latency

    def run(self, setup, samples, events=()):
        """setup: [(address, data)], samples: [(delta, data40)], events: [(sample_index, address, data)]."""
        equalizer = EqualizerModel(self.num_eval)
        detector = DetectorModel(self.num_eval)
        buffer = BufferModel()
        registers = RegisterFile()

        # Apply the set-up writes
        config = None
        for address, data in setup:
            for kind, value in registers.write(address, data):
                if kind == 'tap' and not (config or 0) >> 26 & 1:
                    equalizer.load_tap(*value)
                elif kind == 'apply':
                    config = value
        if config is None or not config >> 26 & 1:
            raise ValueError('set-up does not enable the datapath')

        # Time the samples, first written at cycle 0
        arrivals = []
        cycle = None
        for delta, data in samples:
            cycle = 0 if cycle is None else cycle + delta
            arrivals.append((cycle, data))

        # Time the mid-run configurations
        config_events = []
        for index, address, data in events:
            for kind, value in registers.write(address, data):
                if kind == 'apply':
                    config_events.append((arrivals[index][0] + self.apply_latency, value))

        # Run equalizer, detector and buffer
        result = BlockResult()
        records = equalizer.run(config, arrivals, config_events)
        detector.start()
        for record in records:
            if 'dp_start' in record:
                detector.start()
            if 'applied_codeword' in record:
                result.applied.append((record['index'], record['applied_codeword']))
            symbol = dict(kind=record['kind'], index=record['index'], mod0=record['mod0'], mod1=record['mod1'])
            if record['kind'] == 'processed':
                llr0, llr1 = detector.symbol(record['z'], record['ctx'])
                symbol.update(llr0=list(llr0), llr1=list(llr1), decision=detector.last_decision)
                buffer.push(record, llr0, llr1)
            else:
                buffer.push(record)
                if record['kind'] == 'skipped':
                    result.overruns += 1
            result.symbols.append(symbol)
        result.words = list(buffer.words())
        return result


def bit_errors(result, transmitted, first=0):
    """Hard-decision errors per stream over processed symbols from index first on."""
    errors = [0, 0]
    bits = [0, 0]
    for symbol in result.symbols:
        if symbol['kind'] != 'processed' or symbol['index'] < first or symbol['index'] >= len(transmitted):
            continue
        mods = (symbol['mod0'], symbol['mod1'])
        for s in range(2):
            decided = decision_bits(symbol['decision'][s], mods[s])
            sent = transmitted[symbol['index']][s]
            if len(decided) != len(sent):
                raise ValueError('modulation of symbol %d differs from the transmitter' % symbol['index'])
            errors[s] += sum(a != b for a, b in zip(decided, sent))
            bits[s] += len(sent)
    return errors, bits


# Case files
def read_records(path, fields):
    records = []
    with open(path) as handle:
        first = handle.readline()
        if not first.startswith('#'):
            raise ValueError('%s: first line is not a comment' % path)
        for number, line in enumerate(handle, 2):
            parts = line.split()
            if len(parts) != fields:
                raise ValueError('%s:%d: expected %d fields' % (path, number, fields))
            records.append(tuple(int(part, 16) for part in parts))
    return records


def read_info(path):
    info = {}
    with open(path) as handle:
        if not handle.readline().startswith('#'):
            raise ValueError('%s: first line is not a comment' % path)
        for line in handle:
            key, value = line.split()
            info[key] = int(value)
    return info


def read_case(directory):
    return dict(setup=read_records(os.path.join(directory, 'setup.txt'), 2),
                samples=read_records(os.path.join(directory, 'samples.txt'), 2),
                events=read_records(os.path.join(directory, 'events.txt'), 3),
                expect=read_records(os.path.join(directory, 'expect.txt'), 2),
                info=read_info(os.path.join(directory, 'info.txt')))


def main():
    parser = argparse.ArgumentParser(description='Run the block model on a case folder and compare with its expect.txt.')
    parser.add_argument('case', help='case folder, e.g. tests/cases/s32/workload')
    parser.add_argument('--num-eval', type=int, help='evaluators (default: from cycles_per_symbol in info.txt)')
    args = parser.parse_args()

    case = read_case(args.case)
    num_eval = args.num_eval or (4 if case['info'].get('cycles_per_symbol') == 32 else 3)
    print('running %s with NUM_EVAL = %d' % (args.case, num_eval))
    result = BlockModel(num_eval).run(case['setup'], case['samples'], case['events'])
    print('%d words, %d codewords, %d overruns' % (len(result.words), result.codewords(), result.overruns))
    mismatches = sum(1 for got, want in zip(result.words, case['expect']) if got != want)
    mismatches += abs(len(result.words) - len(case['expect']))
    print('%d words differ from expect.txt' % mismatches)
    return 1 if mismatches else 0


if __name__ == '__main__':
    sys.exit(main())
