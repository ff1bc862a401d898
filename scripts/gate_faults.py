#!/usr/bin/env python3
# Single-gate changes in the detector netlist

import argparse
import concurrent.futures
import hashlib
import os
import random
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PREFIX = 'sky130_fd_sc_hd__'
SCOPES = {
    'bit_min': re.compile(r'^u_detector\.u_bit_min\.'),
    'evaluator': re.compile(r'^u_detector\.g_eval\[\d+\]\.u_eval\.'),
}

# Runs of each case set. A run is a test and its plusargs, separated by spaces, or the scan run.
SCAN_RUN = 'scan_capture'
RUNS = {
    's32': ['workload', 'detector', 'qpsk +case=detector_strong', 'qpsk +case=detector_faded', SCAN_RUN],
    's43': ['workload', 'detector', 'qpsk +case=detector_strong', 'qpsk +case=detector_edges',
            'modchange +case=detector_weak', 'qpsk +case=detector_margins', 'qpsk +case=detector_faint', SCAN_RUN],
}

# Scan capture patterns
# Each pattern costs one load of the longest chain (1,701 edges), and 32 of them run in about half a
# minute, less than the detector run. The bit-minimum muxes of mdet_e4 that no bench run sees show in
# 47% and 59% of the patterns, so 32 patterns miss either with a probability near 1e-9.
SCAN_PATTERNS = 32
SCAN_SEED = 1
SCAN_CHAINS = 8

# Changes proved redundant in functional operation, and the folder of the proofs' pass files in the build
REDUNDANT = 'tests/formal/redundant_changes.txt'
LISTED = re.compile(r'^(\S+)\s+(u_\S+)\s+([\w,]+)\s+(\w+ -> \w+|\w+ input \w+ inverted)$')
PASSES = 'formal'

# Storage, clock, tie and physical cells are left alone
SKIPPED = re.compile(r'^(s?df|s?dl|conb|tap|fill|decap|diode|clk)')

INSTANCE = re.compile(r'^[ \t]*' + PREFIX + r'(\w+)[ \t]+\\(\S+)[ \t]+\((.*?)\);', re.M | re.S)
PIN = re.compile(r'\.(\w+)\(\s*(\\\S+\s|[^()\s]*)\s*\)')
CELL = re.compile(r'^[ \t]*' + PREFIX + r'(\w+)[ \t]+\\?(\S+)[ \t]*\(', re.M)
RESPONSE = re.compile(r'^RESPONSE (\d+) (\d+) ([01xzXZ]+)$')


def say(message):
    print('gate_faults: ' + message, flush=True)


def stop(message):
    say(message)
    say('FAIL')
    sys.exit(1)


def read_redundant(path):
    """{(level, instance): entry} from the list of changes proved redundant, and the problems found in it."""
    if not os.path.isfile(path):
        return {}, ['missing list of redundant changes %s' % path]
    entries = {}
    problems = []
    for number, line in enumerate(open(path, errors='replace'), 1):
        line = ' '.join(line.split())
        if not line or line.startswith('#'):
            continue
        match = LISTED.match(line)
        if not match:
            problems.append('%s:%d: unparsed line: %s' % (path, number, line))
            continue
        level, instance, proofs, change = match.groups()
        proofs = proofs.split(',')
        if not all(re.match(r'^formal_\w+$', proof) for proof in proofs):
            problems.append('%s:%d: a proof is named by its make target, formal_*: %s' % (path, number,
                                                                                       ','.join(proofs)))
        elif (level, instance) in entries:
            problems.append('%s:%d: %s of %s is listed twice' % (path, number, instance, level))
        else:
            entries[(level, instance)] = dict(proofs=proofs, change=change, line=number)
    return entries, problems


def digest(path, known={}):
    if path not in known:
        sha256 = hashlib.sha256()
        with open(path, 'rb') as handle:
            for block in iter(lambda: handle.read(1 << 20), b''):
                sha256.update(block)
        known[path] = sha256.hexdigest()
    return known[path]


def read_pass(path):
    """The netlists and changes that a proof's pass file names, or the reason it does not count."""
    if not os.path.isfile(path):
        return None, 'no pass file %s, so the proof did not run in this build or did not pass' % path
    lines = [line.rstrip('\n') for line in open(path, errors='replace')]
    if not lines or lines[-1] != 'PASS':
        return None, '%s does not end in PASS' % path
    netlists = set()
    changes = set()
    for line in lines[:-1]:
        kind = line.split(' ', 1)[0]
        words = line.split(' ', 2) if kind in ('netlist', 'input') else line.split()
        if len(words) == 3 and kind in ('netlist', 'input'):
            if not os.path.isfile(words[2]):
                return None, '%s: input %s is gone' % (path, words[2])
            if digest(words[2]) != words[1]:
                return None, '%s: %s changed after the proof ran' % (path, words[2])
            if kind == 'netlist':
                netlists.add(words[1])
        elif len(words) >= 4 and kind == 'change':
            changes.add((words[1], words[2], ' '.join(words[3:])))
        else:
            return None, '%s: unparsed line: %s' % (path, line[:80])
    return dict(netlists=netlists, changes=changes), None


def cell_ports(library):
    """{cell: (inputs, outputs)} from the kit's Verilog models, first definition of each cell."""
    ports = {}
    name = None
    for line in open(library):
        match = re.match(r'\s*module\s+' + PREFIX + r'(\w+)', line)
        if match:
            name = match.group(1) if match.group(1) not in ports else None
            if name:
                ports[name] = ([], [])
            continue
        if name is None:
            continue
        if line.strip().startswith('endmodule'):
            name = None
            continue
        match = re.match(r'\s*(input|output)\s+(\w+)\s*;', line)
        if match and match.group(2) not in ('VPWR', 'VGND', 'VPB', 'VNB'):
            ports[name][0 if match.group(1) == 'input' else 1].append(match.group(2))
    return ports


def neighbour(cell):
    """The cell of the dual function with the same inputs: and/or, nand/nor, xor/xnor, AOI/OAI."""
    base, drive = re.match(r'^(.*?)(_\d+)$', cell).groups()
    swaps = [(r'^nand', 'nor'), (r'^nor', 'nand'), (r'^and', 'or'), (r'^or', 'and'), (r'^xnor', 'xor'),
             (r'^xor', 'xnor')]
    for pattern, replacement in swaps:
        if re.match(pattern, base):
            return re.sub(pattern, replacement, base) + drive
    match = re.match(r'^a([0-9b]+)(oi|o)$', base)
    if match:
        return 'o%s%s%s' % (match.group(1), 'ai' if match.group(2) == 'oi' else 'a', drive)
    match = re.match(r'^o([0-9b]+)(ai|a)$', base)
    if match:
        return 'a%s%s%s' % (match.group(1), 'oi' if match.group(2) == 'ai' else 'o', drive)
    return None


def plan_change(cell, pins, ports, rng):
    """Swap the function where the dual cell takes the same inputs, else invert one input."""
    inputs, outputs = ports[cell]
    other = neighbour(cell)
    if other in ports and sorted(ports[other][0]) == sorted(inputs) and len(ports[other][1]) == len(outputs) == 1:
        return dict(kind='swap', cell=other, output=(outputs[0], ports[other][1][0]),
                    text='%s -> %s' % (cell, other))
    connected = [pin for pin in inputs if pin in pins]
    pin = rng.choice(sorted(connected))
    return dict(kind='invert', pin=pin, text='%s input %s inverted' % (cell, pin))


def apply_change(body, start, end, change, net_name):
    old = body[start:end]
    if change['kind'] == 'swap':
        new = re.sub(r'^([ \t]*)' + PREFIX + r'\w+', r'\1' + PREFIX + change['cell'], old, count=1)
        before, after = change['output']
        if before != after:
            new = new.replace('.%s(' % before, '.%s(' % after, 1)
        return body[:start] + new + body[end:]
    pins = dict(PIN.findall(old))
    net = pins[change['pin']]
    new = re.sub(r'\.%s\(\s*%s\s*\)' % (change['pin'], re.escape(net.strip())), '.%s(%s)' % (change['pin'], net_name),
                 old, count=1)
    inverter = ' wire %s;\n %sinv_1 gate_fault_inverter (.A(%s), .Y(%s));\n' % (net_name, PREFIX, net.strip() + ' ',
                                                                               net_name)
    return body[:start] + inverter + new + body[end:]


def run_label(run):
    return re.sub(r'\W+', '_', run).strip('_')


def run_bench(netlist, run, case_set, sram_model, folder, seconds):
    """One run of the testbench on a netlist in the four-state simulator; True when it passes."""
    test, *plusargs = run.split()
    log = os.path.join(folder, 'run.%s.log' % run_label(run))
    command = ['tools/simulate.sh', 'run', 'top=mdet_tb', 'jobs=1', 'nospecify', 'cells=@tb/models/sky130_cells.f',
               '--', sram_model, netlist, 'tb/mdet_tb.sv',
               '--', '+test=%s' % test, '+set=%s' % case_set] + plusargs
    started = time.time()
    with open(log, 'w') as handle:
        try:
            status = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=seconds).returncode
        except subprocess.TimeoutExpired:
            return dict(passed=False, text='time-out after %d s' % seconds, seconds=seconds, log=log)
    lines = [line.rstrip('\n') for line in open(log, errors='replace')]
    verdicts = [line for line in lines if line.startswith('BENCH ')]
    passed = status == 0 and verdicts == ['BENCH PASS']
    if passed:
        text = 'pass'
    elif verdicts and verdicts[-1].startswith('BENCH FAIL'):
        text = verdicts[-1]
    else:
        text = 'exit code %d, no verdict' % status
    return dict(passed=passed, text=text, seconds=time.time() - started, log=log)


def read_chains(listing, body):
    """Flip-flop count of each chain, from the chain listing checked against the netlist."""
    if not os.path.isfile(listing) or os.path.getsize(listing) == 0:
        stop('missing or empty chain listing %s' % listing)
    problems = []
    headers = {}
    members = {}
    owner = {}
    chain = None
    for number, line in enumerate(open(listing, errors='replace'), 1):
        words = line.split()
        if not words or words[0].startswith('#'):
            continue
        if words[0] == 'chain':
            if len(words) != 6 or not words[1].isdigit() or not words[5].isdigit():
                problems.append('unparsed chain header at line %d: %s' % (number, line.strip()))
                chain = None
                continue
            chain = int(words[1])
            if chain in headers:
                problems.append('chain %d is listed twice' % chain)
            headers[chain] = (words[2], words[3], int(words[5]))
            members[chain] = []
            continue
        if chain is None or len(words) != 1:
            problems.append('unparsed line %d: %s' % (number, line.strip()))
            continue
        if words[0] in owner:
            problems.append('%s is listed in chain %d and chain %d' % (words[0], owner[words[0]], chain))
        owner[words[0]] = chain
        members[chain].append(words[0])
    if not headers:
        problems.append('no chain in the listing')

    # Check each chain against the netlist
    cells = {match.group(2): match.group(1) for match in CELL.finditer(body)}
    lengths = []
    for index in range(len(headers)):
        if index not in headers:
            problems.append('chain %d is missing from the listing' % index)
            continue
        in_port, out_port, stated = headers[index]
        if (in_port, out_port) != ('scan_in[%d]' % index, 'scan_out[%d]' % index):
            problems.append('chain %d runs from %s to %s' % (index, in_port, out_port))
        if len(members[index]) != stated:
            problems.append('chain %d lists %d cells, its header says %d' % (index, len(members[index]), stated))
        flops = latches = 0
        for name in members[index]:
            cell = cells.get(name)
            if cell is None:
                problems.append('chain %d: %s is not in the netlist' % (index, name))
            elif re.match(r'^s(e)?df', cell):
                flops += 1
            elif re.match(r'^dlx', cell):
                latches += 1
            else:
                problems.append('chain %d: %s is a %s, not a scan flop or latch' % (index, name, cell))
        if flops == 0:
            problems.append('chain %d holds no scan flop' % index)
        say('chain %d: %d cells, %d flops, %d lockup latches' % (index, len(members[index]), flops, latches))
        lengths.append(flops)
    match = re.search(r'^\s*input\s+\[(\d+):0\]\s+scan_in\s*;', body, re.M)
    if not match:
        problems.append('no scan_in bus in the netlist')
    elif int(match.group(1)) + 1 != len(headers):
        problems.append('%d chains listed for %d scan_in ports' % (len(headers), int(match.group(1)) + 1))
    if len(headers) != SCAN_CHAINS:
        problems.append('%d chains listed, the capture bench drives %d' % (len(headers), SCAN_CHAINS))
    unlisted = sorted(name for name, cell in cells.items() if re.match(r'^s(e)?df', cell) and name not in owner)
    if unlisted:
        problems.append('%d scan flops of the netlist are in no chain, first %s' % (len(unlisted), unlisted[0]))
    if problems:
        for problem in problems[:8]:
            say(problem)
        stop('chain listing %s and the netlist disagree (%d problem%s)' % (listing, len(problems),
                                                                        '' if len(problems) == 1 else 's'))

    # Name the flip-flops that scan neither loads nor observes
    outside = sorted(name for name, cell in cells.items() if re.match(r'^(e)?df', cell))
    say('%d plain flip-flops outside the chains, unseen by the scan run%s' % (
        len(outside), (': ' + ', '.join(outside[:4]) + (' ...' if len(outside) > 4 else '')) if outside else ''))
    return lengths


def read_responses(lines, lengths, patterns):
    """{(pattern, chain): bits} from a scan capture log, and the problems found in it."""
    responses = {}
    problems = []
    for line in lines:
        if not line.startswith('RESPONSE'):
            continue
        match = RESPONSE.match(line)
        if not match:
            problems.append('unparsed response line: %s' % line[:80])
            continue
        pattern, chain, bits = int(match.group(1)), int(match.group(2)), match.group(3).lower()
        if pattern >= patterns or chain >= len(lengths):
            problems.append('response of pattern %d, chain %d is out of range' % (pattern, chain))
        elif len(bits) != lengths[chain]:
            problems.append('pattern %d, chain %d: %d bits, %d expected' % (pattern, chain, len(bits),
                                                                             lengths[chain]))
        elif (pattern, chain) in responses:
            problems.append('pattern %d, chain %d is printed twice' % (pattern, chain))
        else:
            responses[(pattern, chain)] = bits
    absent = [(pattern, chain) for pattern in range(patterns) for chain in range(len(lengths))
              if (pattern, chain) not in responses]
    if absent:
        problems.append('%d of %d response lines missing, first pattern %d, chain %d' % (
            len(absent), patterns * len(lengths), absent[0][0], absent[0][1]))
    return responses, problems


def run_scan(netlist, lengths, patterns, sram_model, folder, seconds, reference=None):
    """One scan capture run on a netlist; True when every known bit of the reference is repeated.

    Without a reference the run is that of the unchanged netlist, and it passes when its response is complete.
    """
    log = os.path.join(folder, 'run.%s.log' % run_label(SCAN_RUN))
    command = ['tools/simulate.sh', 'run', 'top=mdet_scan_capture_tb', 'jobs=1', 'nospecify',
               'cells=@tb/models/sky130_cells.f',
               '--', sram_model, netlist, 'tests/scan/mdet_scan_capture_tb.sv',
               '--', '+patterns=%d' % patterns, '+seed=%d' % SCAN_SEED]
    command += ['+length%d=%d' % (chain, length) for chain, length in enumerate(lengths)]
    started = time.time()
    with open(log, 'w') as handle:
        try:
            status = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=seconds).returncode
        except subprocess.TimeoutExpired:
            return dict(passed=False, text='time-out after %d s' % seconds, seconds=seconds, log=log)
    lines = [line.rstrip('\n') for line in open(log, errors='replace')]
    verdicts = [line for line in lines if line.startswith('RESULT ')]
    finished = status == 0 and verdicts == ['RESULT PASS']
    responses, problems = read_responses(lines, lengths, patterns)
    outcome = dict(seconds=time.time() - started, log=log, responses=responses)
    if not finished:
        reason = verdicts[-1] if verdicts else 'no RESULT line'
        return dict(outcome, passed=False, text='exit code %d, %s' % (status, reason))
    if problems:
        return dict(outcome, passed=False, text='incomplete response, ' + problems[0])
    if reference is None:
        known = sum(bits.count('0') + bits.count('1') for bits in responses.values())
        return dict(outcome, passed=True, known=known,
                    text='pass, %d of %d bits known' % (known, patterns * sum(lengths)))

    # Compare with the reference where it is 0 or 1
    differ = 0
    seen = set()
    first = None
    for key in sorted(reference):
        expected, bits = reference[key], responses[key]
        if expected == bits:
            continue
        for place, (want, got) in enumerate(zip(expected, bits)):
            if want in '01' and got != want:
                differ += 1
                seen.add(key[0])
                if first is None:
                    first = (key[0], key[1], place)
    if not differ:
        return dict(outcome, passed=True, text='pass')
    return dict(outcome, passed=False, text='%d known bits differ in %d of %d patterns, first pattern %d, chain %d, '
                                            'bit %d' % ((differ, len(seen), patterns) + first))


def main():
    parser = argparse.ArgumentParser(description='Change single gates of the bit minimums and evaluators and '
                                                 'check that the bench runs or the scan capture run see each '
                                                 'change.')
    parser.add_argument('netlist', nargs='?', help='sky130 netlist (default: final.v, detail_place.v or synth.v '
                                                  'of $BUILD, or of build/$LEVEL)')
    parser.add_argument('--runs', default=None,
                        help="runs, comma-separated, each a test and its plusargs, such as "
                             "'qpsk +case=detector_strong', or %s (default: the runs of the case set)" % SCAN_RUN)
    parser.add_argument('--chains', default=None,
                        help='scan chain listing of the scan run (default: scan_chains.txt beside the netlist)')
    parser.add_argument('--patterns', type=int, default=SCAN_PATTERNS, help='patterns of the scan run')
    parser.add_argument('--count', type=int, default=24, help='gates to change, half in each scope')
    parser.add_argument('--seed', type=int, default=1, help='seed of the draw')
    parser.add_argument('--jobs', type=int, default=int(os.environ.get('GATE_FAULT_JOBS', '4')),
                        help='simulations side by side')
    parser.add_argument('--work', default=None, help='work folder (default: $BUILD/gate_faults)')
    parser.add_argument('--seconds', type=int, default=900, help='limit of each run')
    parser.add_argument('--only', action='append', default=[], metavar='INSTANCE',
                        help='judge only this drawn instance (repeatable); the draw itself is unchanged')
    parser.add_argument('--redundant', default=os.environ.get('REDUNDANT_CHANGES'),
                        help='list of changes proved redundant (default: $REDUNDANT_CHANGES or %s)' % REDUNDANT)
    parser.add_argument('--passes', default=None,
                        help="folder of the proofs' pass files (default: %s of $BUILD)" % PASSES)
    parser.add_argument('--proofs', action='store_true',
                        help='print the proofs that the list cites for the level, one a line, and stop')
    args = parser.parse_args()
    args.redundant = os.path.abspath(args.redundant) if args.redundant else REDUNDANT
    args.passes = args.passes and os.path.abspath(args.passes)
    os.chdir(ROOT)

    # Name the proofs that the level's listed changes need
    if args.proofs:
        redundant, problems = read_redundant(args.redundant)
        if problems or not os.environ.get('LEVEL'):
            for problem in problems or ['LEVEL is not set']:
                print('gate_faults: ' + problem, file=sys.stderr)
            return 1
        for proof in sorted({proof for (level, _), entry in redundant.items() if level == os.environ['LEVEL']
                             for proof in entry['proofs']}):
            print(proof)
        return 0

    # Take the level from the environment
    level = os.environ.get('LEVEL')
    if not level:
        stop('LEVEL is not set (make sets it, as in make LEVEL=mdet_e4 gate_faults)')
    case_set = os.environ.get('CASE_SET')
    if not case_set:
        stop('CASE_SET is not set, so the case set of level %s is unknown' % level)
    if not os.path.isdir(os.path.join('tests', 'cases', case_set)):
        stop('missing case set folder tests/cases/%s' % case_set)
    sram_model = os.environ.get('SRAM_MODEL')
    if not sram_model:
        stop('SRAM_MODEL is not set, so the SRAM model of level %s is unknown' % level)
    if not os.path.isfile(sram_model):
        stop('missing SRAM model %s' % sram_model)

    # Find the netlist and the kit's models
    build = os.environ.get('BUILD') or os.path.join('build', level)
    netlist = args.netlist
    if not netlist:
        for stage in ('final', 'detail_place', 'synth'):
            if os.path.isfile(os.path.join(build, stage + '.v')):
                netlist = os.path.join(build, stage + '.v')
                break
    if not netlist or not os.path.isfile(netlist):
        stop('no netlist: give one, or build final.v, detail_place.v or synth.v in %s' % build)
    if not os.environ.get('PDK_ROOT'):
        stop('PDK_ROOT is not set')
    library = os.path.join(os.environ['PDK_ROOT'], 'sky130A', 'libs.ref', 'sky130_fd_sc_hd', 'verilog',
                           'sky130_fd_sc_hd.v')
    if not os.path.isfile(library):
        stop('missing cell models %s' % library)
    if args.runs is None and case_set not in RUNS:
        stop('no default runs for case set %s: give --runs' % case_set)
    runs = [' '.join(run.split()) for run in (args.runs.split(',') if args.runs is not None else RUNS[case_set])]
    runs = [run for run in runs if run]
    if not runs:
        stop('no bench run given')
    for run in runs:
        if run.split()[0] == SCAN_RUN and run != SCAN_RUN:
            stop("run '%s': the scan run takes no plusargs" % run)
        for plusarg in run.split()[1:]:
            if not plusarg.startswith('+'):
                stop("run '%s': %s is not a plusarg" % (run, plusarg))
            if plusarg.startswith('+case=') and not os.path.isdir(os.path.join('tests', 'cases', case_set,
                                                                                 plusarg[len('+case='):])):
                stop("run '%s': missing case folder tests/cases/%s/%s" % (run, case_set, plusarg[len('+case='):]))
    if len({run_label(run) for run in runs}) < len(runs):
        stop('two runs share one log name: %s' % ', '.join(runs))
    if args.count < 2:
        stop('--count must be 2 or more')
    if args.patterns < 1:
        stop('--patterns must be 1 or more')
    work = os.path.abspath(args.work or os.path.join(build, 'gate_faults'))
    os.makedirs(work, exist_ok=True)
    say('level %s, netlist %s, runs %s on case set %s, %d gates from seed %d, %d jobs, work folder %s' % (
        level, netlist, ', '.join(runs), case_set, args.count, args.seed, args.jobs, work))

    # Read the changes proved redundant at this level
    redundant, problems = read_redundant(args.redundant)
    if problems:
        for problem in problems[:8]:
            say(problem)
        stop('the list of redundant changes %s cannot be read' % args.redundant)
    redundant = {instance: entry for (listed_level, instance), entry in redundant.items() if listed_level == level}
    passes = args.passes or os.path.join(build, PASSES)
    say('%d change%s of level %s listed as redundant in %s, pass files in %s' % (
        len(redundant), '' if len(redundant) == 1 else 's', level, args.redundant, passes))

    # Collect the combinational cells of both scopes
    body = open(netlist).read()
    if not re.search(r'^module mdet\b', body, re.M):
        stop('%s holds no module mdet' % netlist)
    ports = cell_ports(library)
    lengths = None
    if SCAN_RUN in runs:
        listing = args.chains or os.path.join(os.path.dirname(netlist), 'scan_chains.txt')
        say('reading the chain listing %s' % listing)
        lengths = read_chains(listing, body)
    found = {scope: [] for scope in SCOPES}
    for match in INSTANCE.finditer(body):
        cell, instance = match.group(1), match.group(2)
        for scope, pattern in SCOPES.items():
            if pattern.match(instance) and not SKIPPED.match(cell) and cell in ports:
                found[scope].append((instance, cell, match.start(), match.end(), dict(PIN.findall(match.group(3)))))
    for scope, cells in found.items():
        say('%s: %d combinational cells' % (scope, len(cells)))
        if len(cells) < args.count // 2:
            stop('%s: too few cells to draw from; is %s a flat netlist with instance names kept?' % (scope, netlist))

    # Draw the gates and plan each change
    rng = random.Random(args.seed)
    faults = []
    for scope in sorted(SCOPES):
        cells = sorted(found[scope])
        share = args.count // 2 if scope == 'bit_min' else args.count - args.count // 2
        for instance, cell, start, end, pins in rng.sample(cells, share):
            change = plan_change(cell, pins, ports, rng)
            faults.append(dict(number=len(faults) + 1, scope=scope, instance=instance, cell=cell, start=start, end=end,
                               change=change))
    with open(os.path.join(work, 'faults.txt'), 'w') as handle:
        for fault in faults:
            line = '%2d %-9s %-52s %s' % (fault['number'], fault['scope'], fault['instance'], fault['change']['text'])
            handle.write(line + '\n')
            say('fault ' + line)

    # Keep only the chosen faults
    if args.only:
        drawn = {fault['instance'] for fault in faults}
        absent = [instance for instance in args.only if instance not in drawn]
        if absent:
            stop('not in the draw: %s' % ', '.join(absent))
        faults = [fault for fault in faults if fault['instance'] in args.only]
        say('judging only %s' % ', '.join('fault %d' % fault['number'] for fault in faults))

    # Unchanged netlist first: every run must pass on it, and its scan response is the reference
    reference = None

    def run_any(path, run, folder):
        if run == SCAN_RUN:
            return run_scan(path, lengths, args.patterns, sram_model, folder, args.seconds, reference)
        return run_bench(path, run, case_set, sram_model, folder, args.seconds)

    baseline = os.path.join(work, 'baseline')
    os.makedirs(baseline, exist_ok=True)
    say('running the unchanged netlist')
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        outcomes = pool.map(lambda run: run_any(netlist, run, baseline), runs)
        outcomes = dict(zip(runs, outcomes))
    for run, outcome in outcomes.items():
        say('unchanged netlist, run %s: %s (%.0f s)' % (run, outcome['text'], outcome['seconds']))
    if not all(outcome['passed'] for outcome in outcomes.values()):
        stop('the unchanged netlist fails a run, so no change can be judged')
    if SCAN_RUN in runs:
        if not outcomes[SCAN_RUN]['known']:
            stop('the scan response of the unchanged netlist holds no known bit')
        reference = outcomes[SCAN_RUN]['responses']

    # Write each changed netlist, then run the bench on it
    def judge(fault):
        folder = os.path.join(work, 'fault%02d' % fault['number'])
        os.makedirs(folder, exist_ok=True)
        changed = apply_change(body, fault['start'], fault['end'], fault['change'],
                               'gate_fault_net')
        if changed == body:
            return fault, {run: dict(passed=True, text='change not applied', seconds=0) for run in runs}
        path = os.path.join(folder, 'netlist.v')
        with open(path, 'w') as handle:
            handle.write(changed)
        results = {}
        for run in runs:
            results[run] = run_any(path, run, folder)
        os.remove(path)
        return fault, results

    rows = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for fault, results in pool.map(judge, faults):
            caught = [run for run in runs if not results[run]['passed']]
            rows.append((fault, results, caught))
            say('fault %d (%s, %s): %s' % (fault['number'], fault['instance'], fault['change']['text'],
                                          'caught by ' + ', '.join(caught) if caught else 'NOT CAUGHT'))
            if SCAN_RUN in results:
                say('fault %d, scan run: %s' % (fault['number'], results[SCAN_RUN]['text']))

    # Summarize
    widths = [max(10, len(run)) for run in runs]
    say('%-3s %-9s %-52s %-34s %s' % ('#', 'scope', 'instance', 'change',
                                      '  '.join('%-*s' % (width, run) for width, run in zip(widths, runs))))
    missed = 0
    for fault, results, caught in rows:
        marks = '  '.join('%-*s' % (width, 'caught' if not results[run]['passed'] else 'passes')
                          for width, run in zip(widths, runs))
        say('%-3d %-9s %-52s %-34s %s' % (fault['number'], fault['scope'], fault['instance'], fault['change']['text'],
                                          marks))
        missed += not caught
    for run in runs:
        count = sum(1 for _, results, _ in rows if not results[run]['passed'])
        say('run %s catches %d of %d changes' % (run, count, len(rows)))
    bench_runs = [run for run in runs if run != SCAN_RUN]
    if bench_runs:
        count = sum(1 for _, _, caught in rows if set(caught) & set(bench_runs))
        say('bench runs catch %d of %d changes' % (count, len(rows)))
    if SCAN_RUN in runs:
        count = sum(1 for _, _, caught in rows if SCAN_RUN in caught)
        say('scan run catches %d of %d changes' % (count, len(rows)))
        alone = ['fault %d (%s)' % (fault['number'], fault['instance']) for fault, _, caught in rows
                 if caught == [SCAN_RUN]]
        say('caught only by the scan run: %s' % (', '.join(alone) if alone else 'none'))

    # Check that each change only the scan run catches is listed and proved on this netlist
    unproved = []
    for fault, results, caught in rows:
        entry = redundant.get(fault['instance'])
        text = fault['change']['text']
        name = 'fault %d (%s, %s)' % (fault['number'], fault['instance'], text)
        if entry and set(caught) - {SCAN_RUN}:
            unproved.append('%s is listed as redundant in %s line %d, yet run %s catches it' % (
                name, args.redundant, entry['line'], ', '.join(sorted(set(caught) - {SCAN_RUN}))))
            continue
        if caught != [SCAN_RUN]:
            continue
        if entry is None:
            unproved.append('%s is caught only by the scan run and is not listed as redundant for %s in %s' % (
                name, level, args.redundant))
            continue
        if entry['change'] != text:
            unproved.append('%s is caught only by the scan run, and %s line %d lists the change %s instead' % (
                name, args.redundant, entry['line'], entry['change']))
            continue
        covered = []
        reasons = []
        for proof in entry['proofs']:
            proved, reason = read_pass(os.path.join(passes, proof + '.pass'))
            if reason:
                reasons.append('proof %s: %s' % (proof, reason))
            elif digest(netlist) in proved['netlists'] and (level, fault['instance'], text) in proved['changes']:
                covered.append(proof)
        if not reasons and not covered:
            reasons.append('none of %s proved this change on %s (sha256 %s)' % (', '.join(entry['proofs']), netlist,
                                                                               digest(netlist)[:16]))
        if reasons:
            unproved += ['%s is caught only by the scan run and not proved redundant: %s' % (name, reason)
                         for reason in reasons]
        else:
            say('%s: proved redundant by %s, passed on this netlist by %s' % (name, ', '.join(entry['proofs']),
                                                                              ', '.join(covered)))
    for problem in unproved:
        say(problem)
    if missed or unproved:
        stop(', '.join(([('%d of %d changes are caught by no run' % (missed, len(rows)))] if missed else []) +
                       ([('%d problem%s with changes caught only by the scan run' % (
                           len(unproved), '' if len(unproved) == 1 else 's'))] if unproved else [])))
    say('every one of %d changes is caught, and each caught only by the scan run is proved redundant' % len(rows))
    say('PASS')
    return 0


if __name__ == '__main__':
    sys.exit(main())
