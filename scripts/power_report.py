#!/usr/bin/env python3
# Workload power by class, clock tree level and unit

import argparse
import collections
import csv
import json
import os
import re
import sys

SECTIONS = ['Inputs', 'Annotation', 'Power by class', 'Clock tree by level', 'Clock tree cells by master',
            'Power by unit', 'Comparison with sign-off']
PHYSICAL_TYPES = {'CORE_SPACER', 'CORE_WELLTAP', 'CORE_ANTENNACELL', 'CORE_TIEHIGH', 'CORE_TIELOW'}
PHYSICAL_MASTERS = re.compile(r'__(decap|fill|tapvpwrvgnd|diode)_')
REGISTER_METHOD = ("Register clock-pin power is the registers' internal power in a second pass of the same session, "
                   "with every pin of each register but its clock pin at zero toggles. The kit's clock-pin "
                   "internal power has no state condition, so this is that power at the simulated clock rate. "
                   "Other register power is the rest of the register's power: data pins, output switching and "
                   "leakage.")


def say(message):
    print('power_report: ' + message, flush=True)


def stop(message):
    say(message)
    say('FAIL')
    sys.exit(1)


def number(text, where):
    try:
        return float(text)
    except ValueError:
        stop('%s: unparsed number %r' % (where, text))


def read_table(path, columns):
    """Rows of a tab-separated file whose header is exactly the given columns."""
    if not os.path.isfile(path):
        stop('missing %s' % path)
    rows = []
    with open(path, newline='') as handle:
        reader = csv.reader(handle, delimiter='\t')
        header = next(reader, None)
        if header != columns:
            stop('%s: header %s, expected %s' % (path, header, columns))
        for line, row in enumerate(reader, 2):
            if len(row) != len(columns):
                stop('%s:%d: %d fields, expected %d' % (path, line, len(row), len(columns)))
            rows.append(row)
    if not rows:
        stop('%s holds no rows' % path)
    return rows


def read_pairs(path):
    if not os.path.isfile(path):
        stop('missing %s' % path)
    pairs = {}
    for line in open(path):
        line = line.rstrip('\n')
        if not line.strip():
            continue
        key, _, value = line.partition(' ')
        if not value:
            stop('%s: unparsed line %r' % (path, line))
        pairs[key] = value
    return pairs


def unit_of(name):
    """The first two levels of a hierarchical cell name, a generate scope joined to the instance below it."""
    parts = name.split('.')[:-1]
    levels = []
    index = 0
    while index < len(parts) and len(levels) < 2:
        part = parts[index]
        if part.startswith('g_') and index + 1 < len(parts) and parts[index + 1].startswith('u_'):
            levels.append(part + '.' + parts[index + 1])
            index += 2
        elif part.startswith(('u_', 'g_')):
            levels.append(part)
            index += 1
        else:
            break
    return '.'.join(levels) if levels else '(top level)'


def unit_of_cell(name, serves):
    if '.' in name:
        return unit_of(name)
    if serves.startswith('port:'):
        return '(ports)'
    if name.startswith('spare_'):
        return '(spare cells)'
    if '.' in serves:
        return unit_of(serves)
    return '(top level)'


def short(master):
    return master.split('__', 1)[-1]


def milliwatts(watts):
    return '%.3f' % (watts * 1e3)


def table(headers, rows, aligns=None):
    """Plain text table, first column left and the others right."""
    widths = [len(header) for header in headers]
    for row in rows:
        for index, cell in enumerate(row):
            widths[index] = max(widths[index], len(str(cell)))
    aligns = aligns or ['<'] + ['>'] * (len(headers) - 1)
    lines = ['  '.join('%-*s' % (widths[i], headers[i]) if aligns[i] == '<' else '%*s' % (widths[i], headers[i])
                       for i in range(len(headers)))]
    lines.append('  '.join('-' * width for width in widths))
    for row in rows:
        lines.append('  '.join('%-*s' % (widths[i], row[i]) if aligns[i] == '<' else '%*s' % (widths[i], row[i])
                               for i in range(len(row))))
    return lines


def main():
    parser = argparse.ArgumentParser(description='Tables of the workload power of a routed layout.')
    parser.add_argument('--dir', required=True, help='power report folder with the session outputs')
    parser.add_argument('--level', required=True)
    parser.add_argument('--signoff', required=True, help="sign-off's output folder of the same build")
    parser.add_argument('--unannotated-max', type=float, default=0.5,
                        help='largest share of pins without workload activity, in percent')
    parser.add_argument('--difference-note', type=float, default=2.0,
                        help='difference from sign-off, in percent, above which the report lists its causes')
    args = parser.parse_args()
    folder = args.dir

    # Read the session
    session = read_pairs(os.path.join(folder, 'session.txt'))
    activity = read_pairs(os.path.join(folder, 'activity.txt'))
    for key in ('annotated_pins', 'unannotated_pins', 'unannotated_drivers', 'cells', 'corner', 'saif'):
        if key not in session:
            stop('no %s in %s' % (key, os.path.join(folder, 'session.txt')))
    for key in ('netlist', 'case', 'duration', 'cycles_per_symbol'):
        if key not in activity:
            stop('no %s in %s' % (key, os.path.join(folder, 'activity.txt')))
    instances = read_table(os.path.join(folder, 'instances.tsv'),
                           ['instance', 'master', 'type', 'serves', 'internal_w', 'switching_w', 'leakage_w',
                            'total_w', 'clock_pin_w'])
    clock_rows = read_table(os.path.join(folder, 'clock.tsv'),
                            ['instance', 'clock', 'role', 'level', 'fanout', 'gated'])
    if len(instances) != int(session['cells']):
        stop('%d cells in instances.tsv, the session took %s' % (len(instances), session['cells']))

    # Judge the annotation
    annotated = int(session['annotated_pins'])
    unannotated = int(session['unannotated_pins'])
    pins = annotated + unannotated
    share = 100.0 * unannotated / pins if pins else 100.0
    bare_drivers = int(session['unannotated_drivers'])
    problems = []
    if pins == 0:
        problems.append('no pin carries activity')
    if share > args.unannotated_max:
        problems.append('%d of %d pins (%.2f%%) have no workload activity, more than %.2f%%'
                        % (unannotated, pins, share, args.unannotated_max))
    if bare_drivers:
        problems.append('%d drivers of loaded nets have no parasitics (unannotated_drivers.txt)' % bare_drivers)

    # Classify every cell
    clock = {}
    for name, clock_name, role, level, fanout, gated in clock_rows:
        clock[name] = dict(clock=clock_name, role=role, level=int(level), fanout=int(fanout), gated=gated == '1')
    clocks = []
    for entry in clock.values():
        if entry['role'] == 'root' and entry['clock'] not in clocks:
            clocks.append(entry['clock'])
    if not clocks:
        problems.append('no clock root found')
    main_clock = clocks[0] if clocks else ''

    classes = collections.OrderedDict()
    units = collections.defaultdict(lambda: collections.Counter())
    unit_counts = collections.defaultdict(lambda: collections.Counter())
    levels = collections.defaultdict(lambda: dict(cells=0, masters=collections.Counter(), power=[0.0, 0.0, 0.0],
                                                  fanout=[], sinks=collections.Counter()))
    masters = collections.defaultdict(lambda: dict(cells=0, power=0.0, fanout=0))
    class_of = {}
    total = 0.0
    macro_total = 0.0
    registers = 0
    unclocked = []

    def add(name, key, watts):
        classes[key] = classes.get(key, 0.0) + watts
        class_of.setdefault(name, []).append((key, watts))

    for name, master, kind, serves, internal, switching, leakage, watts, clock_pin in instances:
        where = 'instances.tsv: ' + name
        internal, switching, leakage, watts = (number(value, where) for value in (internal, switching, leakage, watts))
        total += watts
        entry = clock.get(name)
        if kind == 'BLOCK':
            add(name, 'macros', watts)
            macro_total += watts
            unit = unit_of_cell(name, serves)
            column = 'macros'
        elif clock_pin != '-':
            pin = number(clock_pin, where)
            add(name, 'register clock pins', pin)
            add(name, 'other register power', watts - pin)
            registers += 1
            unit = unit_of_cell(name, serves)
            units[unit]['register clock pins'] += pin
            units[unit]['other register power'] += watts - pin
            units[unit]['total'] += watts
            unit_counts[unit]['cells'] += 1
            unit_counts[unit]['registers'] += 1
            if entry is None:
                unclocked.append(name)
            elif entry['clock'] == main_clock and not entry['gated']:
                unit_counts[unit]['ungated'] += 1
            continue
        elif entry is not None and entry['role'] == 'gate':
            add(name, 'clock gates', watts)
            unit = unit_of_cell(name, serves)
            column = 'clock gates'
        elif entry is not None and entry['role'] in ('root', 'tree', 'scan'):
            if entry['role'] == 'scan':
                key = '%s path' % entry['clock']
            elif entry['clock'] != main_clock:
                key = '%s tree' % entry['clock']
            elif entry['role'] == 'root':
                key = '%s root' % entry['clock']
            else:
                key = '%s level %d' % (entry['clock'], entry['level'])
            add(name, key, watts)
            group = levels[(entry['clock'], entry['level'] if entry['role'] != 'scan' else -1, entry['role'])]
            group['cells'] += 1
            group['masters'][short(master)] += 1
            for index, value in enumerate((internal, switching, watts)):
                group['power'][index] += value
            group['fanout'].append(entry['fanout'])
            if entry['role'] != 'scan':
                record = masters[(entry['clock'], short(master))]
                record['cells'] += 1
                record['power'] += watts
                record['fanout'] += entry['fanout']
            unit = '(%s %s)' % (entry['clock'], 'path' if entry['role'] == 'scan' else 'tree')
            column = 'clock tree'
        elif kind in PHYSICAL_TYPES or PHYSICAL_MASTERS.search(master):
            add(name, 'physical cells', watts)
            unit = '(physical cells)'
            column = 'logic'
        else:
            add(name, 'logic', watts)
            unit = unit_of_cell(name, serves)
            column = 'logic'
        units[unit][column] += watts
        units[unit]['total'] += watts
        unit_counts[unit]['cells'] += 1

    # Count the sinks that each level drives directly
    for name, entry in clock.items():
        if entry['role'] in ('register', 'gate', 'macro') and not entry['gated']:
            levels_key = [key for key in levels if key[0] == entry['clock'] and key[1] == entry['level']]
            for key in levels_key:
                levels[key]['sinks'][entry['role']] += 1
    if registers == 0:
        problems.append('no register in the layout')
    if unclocked:
        problems.append('%d registers are reached by no clock walk, first %s' % (len(unclocked), unclocked[0]))
    tree_levels = [key for key in levels if key[0] == main_clock and key[2] == 'tree']
    if not tree_levels:
        problems.append('no tree level below the root of %s' % main_clock)
    cells_total = total - macro_total

    # Write the report
    lines = []

    def section(title):
        if lines:
            lines.append('')
        lines.append('== ' + title)

    section('Inputs')
    lines.append('level %s' % args.level)
    lines.append('netlist %s, workload %s (%s cycles a symbol), over %s' % (
        activity['netlist'], activity['case'], activity['cycles_per_symbol'], activity['duration']))
    lines.append('corner %s, liberty %s' % (session['corner'], session.get('liberty', '?')))
    lines.append('layout %s, parasitics %s' % (session.get('def', '?'), session.get('spef', '?')))
    lines.append('constraints %s, clocks %s' % (session.get('sdc', '?'), session.get('clocks', '?')))
    if 'simulation_seconds' in activity:
        lines.append('simulation and conversion %s s' % activity['simulation_seconds'])

    section('Annotation')
    lines.append('%d of %d pins carry workload activity, %d (%.3f%%) do not, limit %.2f%%' % (
        annotated, pins, unannotated, share, args.unannotated_max))
    lines.append('%d drivers of loaded nets without parasitics' % bare_drivers)

    section('Power by class')
    order = ['%s root' % main_clock] + ['%s level %d' % (main_clock, level)
                                         for level in sorted(key[1] for key in tree_levels)]
    order += sorted(key for key in classes if key.endswith(' tree') or key.endswith(' path'))
    order += ['clock gates', 'register clock pins', 'other register power', 'logic', 'physical cells', 'macros']
    class_rows = []
    for key in order:
        if key in classes:
            class_rows.append([key, milliwatts(classes[key]), '%.1f' % (100.0 * classes[key] / cells_total)
                               if key != 'macros' else '-'])
    missing = [key for key in classes if key not in order]
    if missing:
        problems.append('classes left out of the table: %s' % ', '.join(missing))
    clock_network = sum(value for key, value in classes.items() if key.startswith(tuple(clocks)) or
                        key in ('clock gates', 'register clock pins'))
    class_rows.append(['standard cells', milliwatts(cells_total), '100.0'])
    class_rows.append(['total', milliwatts(total), '-'])
    lines += table(['class', 'mW', '% of cells'], class_rows)
    lines.append('Clock network (tree, gates and register clock pins): %s mW, %.1f%% of the standard cells.'
                 % (milliwatts(clock_network), 100.0 * clock_network / cells_total))
    lines.append(REGISTER_METHOD)

    section('Clock tree by level')
    level_rows = []
    for key in sorted(levels, key=lambda key: (clocks.index(key[0]) if key[0] in clocks else 99, key[1])):
        group = levels[key]
        label = 'path' if key[2] == 'scan' else ('root' if key[2] == 'root' else str(key[1]))
        cells = ', '.join('%d %s' % (count, master) for master, count in group['masters'].most_common())
        sinks = ', '.join('%d %ss' % (count, role) for role, count in sorted(group['sinks'].items())) or '-'
        level_rows.append([key[0], label, str(group['cells']), cells, '%d-%d' % (min(group['fanout']),
                           max(group['fanout'])), sinks, milliwatts(group['power'][0]), milliwatts(group['power'][1]),
                           milliwatts(group['power'][2])])
    lines += table(['clock', 'level', 'cells', 'masters', 'fanout', 'drives registers, gates, macros',
                    'internal mW', 'switching mW', 'total mW'], level_rows,
                   ['<', '<', '>', '<', '>', '<', '>', '>', '>'])
    lines.append('The root is the single chain of cells from the clock pin. A level counts cells below the root, '
                 'and the sinks of a level are the registers, clock gates and macros that its cells drive. '
                 'Switching power is that of the net each cell drives.')

    section('Clock tree cells by master')
    master_rows = []
    for (clock_name, master), record in sorted(masters.items(), key=lambda item: (-item[1]['power'])):
        master_rows.append([clock_name, master, str(record['cells']), milliwatts(record['power']),
                            '%.1f' % (record['power'] * 1e6 / record['cells']),
                            '%.1f' % (record['fanout'] / record['cells'])])
    gate_masters = collections.Counter()
    gate_power = collections.Counter()
    gate_fanout = collections.Counter()
    by_name = {row[0]: row for row in instances}
    for name, entry in clock.items():
        if entry['role'] == 'gate':
            master = short(by_name[name][1])
            gate_masters[master] += 1
            gate_power[master] += number(by_name[name][7], name)
            gate_fanout[master] += entry['fanout']
    for master, count in gate_masters.most_common():
        master_rows.append(['gates', master, str(count), milliwatts(gate_power[master]),
                            '%.1f' % (gate_power[master] * 1e6 / count), '%.1f' % (gate_fanout[master] / count)])
    lines += table(['clock', 'master', 'cells', 'total mW', 'uW a cell', 'mean fanout'], master_rows,
                   ['<', '<', '>', '>', '>', '>'])

    section('Power by unit')
    columns = ['register clock pins', 'other register power', 'clock gates', 'logic', 'clock tree', 'macros']
    unit_rows = []
    for unit, power in sorted(units.items(), key=lambda item: -item[1]['total']):
        counts = unit_counts[unit]
        unit_rows.append([unit, str(counts['cells']), str(counts['registers']), str(counts['ungated'])]
                         + [milliwatts(power[column]) if power[column] else '-' for column in columns]
                         + [milliwatts(power['total'])])
    lines += table(['unit', 'cells', 'registers', 'ungated', 'clock pins mW', 'other reg mW', 'gates mW', 'logic mW',
                    'tree mW', 'macros mW', 'total mW'], unit_rows)
    lines.append('A unit is the first two levels of a cell name. Repair and hold buffers without hierarchy count '
                 'with the cell whose output they carry, or with the ports. Ungated registers see every edge of '
                 '%s.' % main_clock)

    section('Comparison with sign-off')
    listing = os.path.join(args.signoff, 'power', 'instances.tsv')
    report_json = os.path.join(args.signoff, 'report.json')
    compared = False
    if not os.path.isfile(listing):
        lines.append('not compared: sign-off has no power listing %s for this build' % listing)
    else:
        compared = True
        theirs = {}
        with open(listing, newline='') as handle:
            reader = csv.DictReader(handle, delimiter='\t')
            for row in reader:
                try:
                    theirs[row['instance']] = (row['cell'], float(row['total_w']))
                except (KeyError, TypeError, ValueError):
                    stop('%s: unparsed row %s' % (listing, row))
        ours = {row[0]: number(row[7], row[0]) for row in instances}
        their_total = sum(value for _, value in theirs.values())
        their_macros = sum(value for name, (cell, value) in theirs.items()
                           if any(key == 'macros' for key, _ in class_of.get(name, [])))
        only_ours = [name for name in ours if name not in theirs and ours[name] > 1e-9]
        only_theirs = [name for name in theirs if name not in ours and theirs[name][1] > 1e-9]
        power_mw = None
        if os.path.isfile(report_json):
            try:
                power_mw = json.load(open(report_json))['figures']['power_mw']
            except (KeyError, ValueError):
                stop('%s: no figures.power_mw' % report_json)
        difference = 100.0 * (total - their_total) / their_total if their_total else 100.0
        cells_difference = 100.0 * (cells_total - (their_total - their_macros)) / (their_total - their_macros)
        compare_rows = [['standard cells', milliwatts(their_total - their_macros), milliwatts(cells_total),
                         '%+.2f' % cells_difference],
                        ['macros, typical view', milliwatts(their_macros), milliwatts(macro_total),
                         '%+.2f' % (100.0 * (macro_total - their_macros) / their_macros if their_macros else 0.0)],
                        ['total', milliwatts(their_total), milliwatts(total), '%+.2f' % difference]]
        lines += table(['', 'sign-off mW', 'this report mW', 'difference %'], compare_rows)
        if power_mw is not None:
            lines.append('sign-off power_mw %.2f mW is its listing total and %.2f mW counted for the macros by '
                         'the limits' % (power_mw, power_mw - their_total * 1e3))
        lines.append('%d cells with power only here, %d only in sign-off\'s listing' % (len(only_ours),
                                                                                      len(only_theirs)))
        # Split the difference by class on sign-off's own figures
        their_classes = collections.Counter()
        for name, (cell, value) in theirs.items():
            parts = class_of.get(name)
            if not parts:
                continue
            mine = sum(watts for _, watts in parts)
            for key, watts in parts:
                their_classes[key] += value * (watts / mine if mine else 1.0 / len(parts))
        split_rows = []
        for key in order:
            if key in classes:
                split_rows.append([key, milliwatts(their_classes[key]), milliwatts(classes[key]),
                                   '%+.3f' % ((classes[key] - their_classes[key]) * 1e3)])
        lines += table(['class', 'sign-off mW', 'this report mW', 'difference mW'], split_rows)
        lines.append('Sign-off\'s register figures are split as this report splits each register.')
        if abs(difference) > args.difference_note:
            lines.append('The totals differ by more than %.1f%%. Cells with the largest differences:'
                         % args.difference_note)
            worst = sorted(ours, key=lambda name: -abs(ours[name] - theirs.get(name, ('', 0.0))[1]))[:10]
            lines += table(['cell', 'sign-off uW', 'this report uW'],
                           [[name, '%.2f' % (theirs.get(name, ('', 0.0))[1] * 1e6), '%.2f' % (ours[name] * 1e6)]
                            for name in worst])

    # Check the sections, then write the report
    written = [line[3:] for line in lines if line.startswith('== ')]
    for title in SECTIONS:
        if title not in written:
            problems.append('no section %s in the report' % title)
    path = os.path.join(folder, 'report.txt')
    with open(path, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    for line in lines:
        print(line)
    summary = {'level': args.level, 'total_mw': total * 1e3, 'cells_mw': cells_total * 1e3,
               'macros_mw': macro_total * 1e3, 'classes_mw': {key: value * 1e3 for key, value in classes.items()},
               'unannotated_share': share, 'compared_with_signoff': compared}
    with open(os.path.join(folder, 'summary.json'), 'w') as handle:
        json.dump(summary, handle, indent=1)
    for problem in problems:
        say(problem)
    if problems:
        stop('%d problems, report %s' % (len(problems), path))
    say('%.2f mW in all, %.2f mW in standard cells, report %s' % (total * 1e3, cells_total * 1e3, path))
    if not compared:
        say('PASS, not compared with sign-off')
    else:
        say('PASS')


if __name__ == '__main__':
    main()
