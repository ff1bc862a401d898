#!/usr/bin/env python3
# Codeword alignment of the jitter case

import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, 'model'))

from channel import symbol_bits
from gen_cases import SCENARIOS, Case
from mdet_model import read_case

WORDS = 1024
ACQUISITION = 64
SIGN_LIMIT = 0.01


def skipped(deltas, slot):
    """Skip rule from the specification, computed apart from the model."""
    cycles = []
    for delta in deltas:
        cycles.append(0 if not cycles else cycles[-1] + delta)
    result = []
    end = 0
    for n in range(len(cycles) // 2):
        start = max(cycles[2 * n + 1] + 1, end)
        late = 2 * n + 4 < len(cycles) and cycles[2 * n + 4] < start
        end = start + (1 if late else slot)
        if late:
            result.append(n)
    return result


def signed5(value):
    return value - 32 if value & 16 else value


def symbol_order_llrs(expect):
    """Undo the 32 x 32 word interleave and unpack, codeword by codeword."""
    llrs = []
    for first in range(0, len(expect), WORDS):
        words = [data for last, data in expect[first:first + WORDS]]
        stored = [0] * WORDS
        for m, data in enumerate(words):
            stored[((m & 31) << 5) | (m >> 5)] = data
        for data in stored:
            llrs.extend(signed5((data >> (5 * i)) & 31) for i in range(6))
    return llrs


def check_set(set_name, cases, results):
    def expect(condition, text):
        results.append(bool(condition))
        print('  %s: %s %s' % (set_name, text, 'ok' if condition else 'FAIL'))

    case = read_case(os.path.join(cases, set_name, 'jitter'))
    info = case['info']
    slot = info['cycles_per_symbol']
    skips = skipped([delta for delta, data in case['samples']], slot)
    words = case['expect']

    # Codeword lengths and ends
    expect(words and len(words) % WORDS == 0, '%d words, whole codewords' % len(words))
    expect(len(words) // WORDS == info['codewords'] >= 2, '%d codewords as info.txt says' % (len(words) // WORDS))
    lasts = [index for index, (last, data) in enumerate(words) if last]
    expect(lasts == list(range(WORDS - 1, len(words), WORDS)), 'llr_last on every 1024th word only')

    # Skipped symbols
    expect(skips, 'skipped symbols %s' % skips)
    expect(len(skips) == info['overruns'], 'overruns %d in info.txt' % info['overruns'])
    scenario = next(scenario for scenario in SCENARIOS if scenario.name == 'jitter')
    pair = symbol_bits(scenario.mods[0]) + symbol_bits(scenario.mods[1])
    per_codeword = {n * pair // (WORDS * 6) for n in skips}
    expect(len(per_codeword) >= 2, 'skips in codewords %s' % sorted(per_codeword))

    # Zero LLRs exactly at skipped symbols
    llrs = symbol_order_llrs(words)
    count = len(llrs) // pair
    zero = [n for n in range(count) if not any(llrs[n * pair:(n + 1) * pair])]
    expect(zero == [n for n in skips if n < count], 'all-zero LLRs at exactly the skipped symbols')

    # Signs against the transmitted bits, codeword by codeword
    transmitted = Case(scenario, set_name).transmitted
    for codeword in range(len(words) // WORDS):
        wrong = total = 0
        for n in range(codeword * WORDS * 6 // pair, (codeword + 1) * WORDS * 6 // pair):
            if n < ACQUISITION or n in skips:
                continue
            sent = transmitted[n][0] + transmitted[n][1]
            for value, bit in zip(llrs[n * pair:(n + 1) * pair], sent):
                wrong += (value < 0) != (bit == 1)
                total += 1
        rate = wrong / total
        expect(rate <= SIGN_LIMIT, 'codeword %d: %d of %d LLR signs differ from the sent bits (%.2e)' % (
            codeword, wrong, total, rate))


def main():
    cases = sys.argv[1] if len(sys.argv) > 1 else os.path.join(ROOT, 'tests', 'cases')
    results = []
    for set_name in ('s32', 's43'):
        print('jitter case, set %s' % set_name)
        try:
            check_set(set_name, cases, results)
        except (OSError, ValueError, KeyError) as error:
            print('  %s: cannot check: %s FAIL' % (set_name, error))
            results.append(False)
    passed = sum(results)
    failed = len(results) - passed
    print('%d passed, %d failed' % (passed, failed))
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
