#!/usr/bin/env python3
# Drop-in comparison of two layouts

import argparse
import os
import re
import sys

MACRO = re.compile(r'sky130_sram_')


def say(message):
    print('drop_in: ' + message, flush=True)


def stop(message):
    say(message)
    say('FAIL')
    sys.exit(1)


def section(text, name, path):
    match = re.search(r'^%s \d+ ;\n(.*?)^END %s' % (name, name), text, re.M | re.S)
    if not match:
        stop('no %s section in %s' % (name, path))
    return match.group(1)


def read_def(path):
    if not os.path.isfile(path):
        stop('missing %s' % path)
    return open(path).read()


def die_area(text, path):
    match = re.search(r'^DIEAREA (.*?) ;', text, re.M)
    if not match:
        stop('no DIEAREA in %s' % path)
    return ' '.join(match.group(1).split())


def pins(text, path):
    found = {}
    for entry in section(text, 'PINS', path).split(';'):
        name = re.search(r'^\s*-\s+(\S+)', entry)
        if not name:
            continue
        shapes = ' '.join(' '.join(re.findall(r'\+ (LAYER \S+ \([^)]*\) \([^)]*\)|(?:PLACED|FIXED) \([^)]*\) \S+)', entry)).split())
        if not shapes:
            stop('pin %s of %s has no placed shape' % (name.group(1), path))
        found[name.group(1)] = shapes
    return found


def macros(text, path):
    found = {}
    for entry in section(text, 'COMPONENTS', path).split(';'):
        match = re.search(r'^\s*-\s+(\S+)\s+(\S+)(.*)', entry, re.S)
        if match and MACRO.search(match.group(2)):
            place = re.search(r'\+ (?:PLACED|FIXED) (\([^)]*\) \S+)', match.group(3))
            if not place:
                stop('macro %s of %s is not placed' % (match.group(1), path))
            found[match.group(1)] = '%s %s' % (match.group(2), ' '.join(place.group(1).split()))
    if not found:
        stop('no macro in %s' % path)
    return found


def regions(text, path):
    found = {}
    for entry in section(text, 'REGIONS', path).split(';'):
        match = re.search(r'^\s*-\s+(\S+)(.*)', entry, re.S)
        if match:
            found[match.group(1)] = ' '.join(match.group(2).split())
    if not found:
        stop('no region in %s' % path)
    return found


def compare(kind, released, built):
    missing = sorted(set(released) - set(built))
    added = sorted(set(built) - set(released))
    moved = sorted(name for name in set(released) & set(built) if released[name] != built[name])
    for name in missing[:5]:
        say('  %s %s is missing' % (kind, name))
    for name in added[:5]:
        say('  %s %s is new' % (kind, name))
    for name in moved[:5]:
        say('  %s %s: %s -> %s' % (kind, name, released[name], built[name]))
    equal = not (missing or added or moved)
    say('%-8s %4d released, %4d built, %d missing, %d new, %d changed: %s' % (
        kind, len(released), len(built), len(missing), len(added), len(moved), 'equal' if equal else 'DIFFERENT'))
    return equal


def main():
    parser = argparse.ArgumentParser(description='Compare the die, pins, macros and regions of two builds.')
    parser.add_argument('--released', required=True, help='build folder of the released level')
    parser.add_argument('--build', required=True, help='build folder of the new layout')
    args = parser.parse_args()

    # Read the routed and the floorplan databases of both builds
    layouts = {}
    for label, folder in (('released', args.released), ('built', args.build)):
        final = os.path.join(folder, 'final.def')
        floorplan = os.path.join(folder, 'floorplan.def')
        say('%s: %s and %s' % (label, final, floorplan))
        layouts[label] = (final, read_def(final), floorplan, read_def(floorplan))

    # Compare each part
    results = []
    (old_final, old_text, old_plan, old_plan_text) = layouts['released']
    (new_final, new_text, new_plan, new_plan_text) = layouts['built']
    results.append(compare('die', {'die': die_area(old_text, old_final)}, {'die': die_area(new_text, new_final)}))
    results.append(compare('pin', pins(old_text, old_final), pins(new_text, new_final)))
    results.append(compare('macro', macros(old_text, old_final), macros(new_text, new_final)))
    results.append(compare('region', regions(old_plan_text, old_plan), regions(new_plan_text, new_plan)))
    if not all(results):
        stop('the new layout is not a drop-in for the released one')
    say('PASS')


if __name__ == '__main__':
    main()
