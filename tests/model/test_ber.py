#!/usr/bin/env python3
# Bit error rate of the block model

import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, 'model'))

from gen_cases import SCENARIOS, Case
from mdet_model import bit_errors

# Symbols before the loops have settled
ACQUISITION = 64
LIMIT = 1e-3


def check(name, set_name):
    scenario = next(scenario for scenario in SCENARIOS if scenario.name == name)
    case = Case(scenario, set_name)
    result = case.run()
    errors, bits = bit_errors(result, case.transmitted, first=ACQUISITION)
    failed = False
    for s in range(2):
        rate = errors[s] / bits[s]
        verdict = 'ok' if rate <= LIMIT else 'FAIL'
        failed |= rate > LIMIT
        print('  %s/%s stream %d: %d errors in %d bits, BER %.2e (limit %.0e) %s' % (
            set_name, name, s, errors[s], bits[s], rate, LIMIT, verdict))
    return not failed


def main():
    runs = [('workload', 's32'), ('workload', 's43')]
    runs += [(scenario.name, 's32') for scenario in SCENARIOS if scenario.name != 'workload']
    passed = failed = 0
    for name, set_name in runs:
        print('bit errors after symbol %d: %s/%s' % (ACQUISITION, set_name, name))
        if check(name, set_name):
            passed += 1
        else:
            failed += 1
    print('%d passed, %d failed' % (passed, failed))
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
