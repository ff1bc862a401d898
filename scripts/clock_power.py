#!/usr/bin/env python3
"""Clock gate and clock tree figures of a routed layout"""

import argparse
import csv
import os
import re
import sys

GATE = re.compile(r'sdlclkp')
TREE = re.compile(r'__(clkbuf|clkinv|clkdlybuf4s)')


def stop(message):
    print('clock_power: FAIL %s' % message)
    sys.exit(1)


def cell_areas(lef):
    areas = {}
    text = open(lef).read()
    for match in re.finditer(r'^MACRO (\S+)(.*?)^END \1', text, re.M | re.S):
        size = re.search(r'SIZE ([\d.]+) BY ([\d.]+)', match.group(2))
        if size:
            areas[match.group(1)] = float(size.group(1)) * float(size.group(2))
    return areas


def main():
    parser = argparse.ArgumentParser(description='Count the clock gates and sum the power of the clock cells.')
    parser.add_argument('--def', dest='def_file', required=True, help='routed DEF')
    parser.add_argument('--power', required=True, help="sign-off's power/instances.tsv of the same layout")
    parser.add_argument('--lef', default=os.path.expandvars(
        '$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef'), help='cell LEF')
    args = parser.parse_args()
    for path in (args.def_file, args.power, args.lef):
        if not os.path.isfile(path):
            stop('missing %s' % path)

    # Count the gates and their area
    areas = cell_areas(args.lef)
    text = open(args.def_file).read()
    if 'COMPONENTS' not in text or 'END COMPONENTS' not in text:
        stop('%s has no COMPONENTS section' % args.def_file)
    components = text[text.index('COMPONENTS'):text.index('END COMPONENTS')]
    masters = dict(re.findall(r'^\s*-\s+(\S+)\s+(\S+)', components, re.M))
    gates = [name for name, master in masters.items() if GATE.search(master)]
    if not gates:
        stop('no clock gate in %s' % args.def_file)
    gate_area = sum(areas[masters[name]] for name in gates)

    # Sum the power of gates and tree cells
    power = {'gates': 0.0, 'tree': 0.0}
    seen = 0
    with open(args.power) as handle:
        for row in csv.DictReader(handle, delimiter='\t'):
            watts = float(row['total_w'])
            if GATE.search(row['cell']):
                power['gates'] += watts
                seen += 1
            elif TREE.search(row['cell']):
                power['tree'] += watts
    if seen != len(gates):
        stop('%d clock gates in the DEF, %d in the power listing' % (len(gates), seen))

    print('clock gates %d' % len(gates))
    print('clock gate area %.0f um2' % gate_area)
    print('clock gate power %.2f mW' % (power['gates'] * 1e3))
    print('clock tree cell power %.2f mW' % (power['tree'] * 1e3))


if __name__ == '__main__':
    main()
