#!/usr/bin/env python3
# Two copies of the state a changed cell reaches
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'bit_min_lanes'))
from cone import OUTPUT_PINS, PREFIX, clock_root, connections, plan_copy, read_netlist  # noqa: E402

INSTANCE = re.compile(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', re.S | re.M)
PIN = re.compile(r'\.(\w+)\(\s*(.*?)\s*\)(?=\s*,|\s*$)', re.S)
NAME = re.compile(r'[A-Za-z_]\w*')


def fail(message):
    print(f'copies: {message}')
    sys.exit(1)


class Library:
    """Cells of the Liberty file: their outputs, clock pins and next state."""

    def __init__(self, path):
        self.text = open(path).read()
        self.cells = {}

    def cell(self, kind):
        if kind not in self.cells:
            start = self.text.find(f'cell ("{PREFIX}{kind}")')
            if start < 0:
                fail(f'{kind} is not in the cell library')
            end = self.text.find('\n    cell (', start + 1)
            block = self.text[start:end if end > 0 else len(self.text)]
            flop = re.search(r'\bff \("(\w+)", *"(\w+)"\) *\{(.*?)\}', block, re.S)
            attributes = dict(re.findall(r'(\w+) : "([^"]*)"', flop.group(3))) if flop else {}
            clocks = set(re.findall(r'\bpin \("(\w+)"\) *\{[^{}]*?\bclock : "?true', block, re.S))
            clocks |= set(NAME.findall(attributes.get('clocked_on', '')))
            storage = bool(flop) or 'latch (' in block or 'clock_gating_integrated_cell' in block
            outputs = set()
            for match in re.finditer(r'\bpin \("(\w+)"\)', block):
                direction = re.search(r'direction : "(\w+)"', block[match.end():])
                if direction and direction.group(1) in ('output', 'inout'):
                    outputs.add(match.group(1))
            self.cells[kind] = dict(storage=storage, clocks=clocks, outputs=outputs, state=flop and flop.group(1),
                                    next_state=attributes.get('next_state'))
        return self.cells[kind]


def verilog_expression(expression, nets):
    """A Liberty function as Verilog, with each pin replaced by its net."""
    tokens = re.findall(r'[A-Za-z_]\w*|[!&|^()]|\S', expression)
    words = []
    for token in tokens:
        if NAME.fullmatch(token):
            if token not in nets:
                fail(f"pin {token} of '{expression}' is not connected")
            operand = nets[token]
        elif token in '!&|^()':
            operand = '~' if token == '!' else token
        else:
            fail(f"unparsed function '{expression}'")
        # Liberty writes AND as a space between operands
        if words and words[-1] not in ('~', '&', '|', '^', '(') and operand not in ('&', '|', '^', ')'):
            words.append('&')
        words.append(operand)
    return ' '.join(words)


def main():
    parser = argparse.ArgumentParser(description='Cut a changed cell, the registers that it reaches within the '
                                                 'kept stages and the logic from them to every other register, '
                                                 'twice: once as routed and once with the change.')
    parser.add_argument('netlist')
    parser.add_argument('output')
    parser.add_argument('instance')
    parser.add_argument('change', help="as gate_faults.py writes it ('a22o_1 -> o22a_1', 'inv_1 input A inverted')")
    parser.add_argument('--liberty', required=True, help='cell library that gives each cell its pins and state')
    parser.add_argument('--keep', required=True, metavar='REGEX',
                        help='registers that keep their input logic, copied where the change reaches their data and '
                             'held once elsewhere; every other register is cut, and compared where the change '
                             'reaches it')
    args = parser.parse_args()
    kept_names = re.compile(args.keep)
    library = Library(args.liberty)
    cells = read_netlist(args.netlist)
    if not cells:
        fail(f'no cells read from {args.netlist}')
    text = open(args.netlist).read()

    # check that every cell was read and that the pins taken as outputs are the library's
    listed = len(re.findall(r'^\s*' + PREFIX, text, re.M))
    if listed != len(cells):
        fail(f'{len(cells)} of {listed} cells read from {args.netlist}')
    for kind in sorted({kind for kind, _ in cells.values()}):
        unknown = library.cell(kind)['outputs'] - OUTPUT_PINS
        if unknown:
            fail(f'{kind} has outputs {sorted(unknown)} that the cut does not know')
    drivers, readers = connections(cells)

    # nets that leave through a macro or a port, where no comparison can follow them
    outside = set()
    for match in INSTANCE.finditer(text):
        if not match.group(1).startswith(PREFIX) and match.group(1) not in ('module', 'input', 'output', 'wire'):
            outside |= {net.strip() for _, net in PIN.findall(match.group(3))}
    header = re.search(r'^module\s+\w+\s*\((.*?)\);(.*?)^\s*(?:wire|sky130_)', text, re.S | re.M)
    if not header:
        fail(f'no module header in {args.netlist}')
    for declaration in re.finditer(r'^\s*output\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);', header.group(2), re.M):
        high, low, ports = declaration.groups()
        for port in (port.strip() for port in ports.split(',')):
            outside.add(port)
            if high is not None:
                outside |= {f'{port}[{bit}]' for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1)}

    def storage(name):
        return library.cell(cells[name][0])['storage']

    def outputs(name):
        return [net for pin, net in cells[name][1].items() if pin in OUTPUT_PINS]

    # find the changed cell and plan its copy
    instance = args.instance
    if instance not in cells:
        fail(f'{instance} is not in {args.netlist}')
    kind, pins = cells[instance]
    if storage(instance):
        fail(f'{instance} is a storage cell ({kind}), not a gate')
    copy = plan_copy(kind, pins, args.change, args.liberty)
    if len(outputs(instance)) != 1:
        fail(f'{instance} has {len(outputs(instance))} outputs')

    # Walk forward from the changed cell. A kept register reached on a data pin is
    # copied and the walk goes on from its output; any other storage cell reached
    # is compared, and so is a kept register reached on its scan input only.
    logic = set()
    kept = {}
    compared = set()
    sources = {}
    pending = [(outputs(instance)[0], None)]
    seen = set()
    while pending:
        net, source = pending.pop()
        if (net, source) in seen:
            continue
        seen.add((net, source))
        if net in outside:
            fail(f'{net} leaves the cells through a macro or a port')
        for name, pin in readers.get(net, []):
            kind = cells[name][0]
            if not storage(name):
                logic.add(name)
                pending += [(out, source) for out in outputs(name)]
                continue
            if pin in library.cell(kind)['clocks']:
                fail(f'{net} reaches the clock pin {pin} of {name} ({kind})')
            if kept_names.search(name) and pin not in ('SCD', 'SCE'):
                if library.cell(kind)['next_state'] is None:
                    fail(f'kept register {name} ({kind}) has no next state in the cell library')
                sources.setdefault(name, set()).add(source)
                if name not in kept:
                    kept[name] = None
                    pending += [(out, name) for out in outputs(name)]
            else:
                compared.add(name)
    compared -= set(kept)
    if not kept:
        fail(f'the change reaches no register that matches {args.keep}')
    if not compared:
        fail('the change reaches no register beyond the kept ones')

    # rank the copied registers by edges from the change, refusing a loop
    def rank(name, path=()):
        if name in path:
            fail(f'the kept registers form a loop through {name}')
        if kept[name] is None:
            kept[name] = 1 + max(0 if source is None else rank(source, path + (name,)) for source in sources[name])
        return kept[name]

    for name in kept:
        rank(name)
    depth = max(kept.values())

    # Walk back from every input of the copies and the compared cells. A kept
    # register met on the way is held once with its logic, so that the copied
    # registers see the same values as the registers of their stage beside them.
    copied = logic | set(kept) | {instance}
    private = {out for name in copied for out in outputs(name)}
    shared, held, leaves, seen = set(), set(), set(), set()

    def inputs(name):
        clocks = library.cell(cells[name][0])['clocks']
        return [(pin, net) for pin, net in cells[name][1].items() if pin not in OUTPUT_PINS and pin not in clocks]

    def follow(name):
        for pin, net in inputs(name):
            if pin != 'SCD':
                pending.append(net)
            elif net not in private:
                leaves.add(net)

    pending = []
    for name in copied | compared:
        follow(name)
    while pending:
        net = pending.pop()
        if net in seen or net in private:
            continue
        seen.add(net)
        name = drivers.get(net)
        if name is None:
            leaves.add(net)
        elif not storage(name):
            shared.add(name)
            pending += [source for pin, source in inputs(name)]
        elif kept_names.search(name):
            if library.cell(cells[name][0])['next_state'] is None:
                fail(f'kept register {name} ({cells[name][0]}) has no next state in the cell library')
            held.add(name)
            follow(name)
        else:
            leaves.add(net)
    if 'scan_en' not in leaves:
        fail('scan_en does not reach the copies')
    leaves.discard('scan_en')

    # check that one clock, ungated and of one edge, reaches every register kept
    clocks = set()
    for name in set(kept) | held:
        clock_pins = library.cell(cells[name][0])['clocks']
        if len(clock_pins) != 1:
            fail(f'kept register {name} has clock pins {sorted(clock_pins)}')
        clocks.add(clock_root(cells, drivers, cells[name][1][min(clock_pins)]))
    if len(clocks) != 1:
        fail(f'the kept registers have {len(clocks)} clock roots: {sorted(clocks)}')
    root, inversions, source = clocks.pop()

    # write both copies beside the shared logic, with the leaves left undriven
    names = {}

    def wire(net, side=''):
        key = (net, side if net in private else '')
        if key not in names:
            names[key] = f'{key[1] or "n"}{len(names)}'
        return names[key]

    def connect(pins, side='', clock_pins=()):
        return ', '.join(f'.{pin}({"clk" if pin in clock_pins else wire(net, side)})'
                         for pin, net in sorted(pins.items()))

    # A held register whose scan input is a copied output reads a free net there,
    # which matters only with scan left free, where it is compared as well.
    body = ['  // shared logic and held registers']
    for name in sorted(shared | held):
        kind, pins = cells[name]
        body.append(f'  {PREFIX}{kind} \\{name} ({connect(pins, "", library.cell(kind)["clocks"])});')
    for side, title in (('a', 'as routed'), ('b', 'with the change')):
        body.append(f'\n  // copy {title}')
        for name in sorted(logic | set(kept)):
            kind, pins = cells[name]
            body.append(f'  {PREFIX}{kind} \\{side}.{name} ({connect(pins, side, library.cell(kind)["clocks"])});')
        if side == 'a':
            body.append(f'  {PREFIX}{cells[instance][0]} \\a.{instance} ({connect(cells[instance][1], side)});')
            continue
        changed = dict(copy['pins'])
        output = [pin for pin in changed if changed[pin] == 'gate_change_out'][0]
        changed[output] = outputs(instance)[0]
        for pin, net in copy['inverted'].items():
            body.append(f'  {PREFIX}inv_1 \\b.gate_change_inverter (.A({wire(net, side)}), .Y(b_inverted));')
        changes = ', '.join(f'.{pin}({"b_inverted" if net == "gate_change_inverted" else wire(net, side)})'
                            for pin, net in sorted(changed.items()))
        body.append(f'  {PREFIX}{copy["kind"]} \\b.gate_change ({changes});')

    # next state of each compared cell in both copies, or its inputs where the library gives none
    terms = {'a': [], 'b': []}
    for name in sorted(compared):
        kind, pins = cells[name]
        cell = library.cell(kind)
        data = {pin: net for pin, net in pins.items() if pin not in OUTPUT_PINS and pin not in cell['clocks']}
        used = set()
        if cell['next_state']:
            used = set(NAME.findall(cell['next_state']))
        for side in terms:
            nets = {pin: wire(net, side) for pin, net in data.items()}
            if cell['next_state']:
                state = [net for pin, net in pins.items() if pin in ('Q', 'Q_N')]
                if state:
                    nets[cell['state']] = wire(state[0], side) if 'Q' in pins else f'~{wire(state[0], side)}'
                terms[side].append(f'({verilog_expression(cell["next_state"], nets)})')
            terms[side] += [nets[pin] for pin in sorted(data) if pin not in used]
    deepest = sorted(name for name, level in kept.items() if level == depth)
    state_out = {name: [net for pin, net in cells[name][1].items() if pin in OUTPUT_PINS] for name in kept}

    def vector(items, side):
        return '{' + ', '.join(wire(net, side) for name in items for net in state_out[name]) + '}'

    with open(args.output, 'w') as file:
        file.write(f'// Copies of the state that {instance} reaches in {args.netlist}\n\n')
        file.write('module change_copies (\n  input        clk,\n  input        scan_en,\n'
                   '  output       same_next,\n  output       same_state,\n  output       same_deepest\n);\n\n')
        wire('scan_en')
        for net, side in sorted(names, key=lambda key: int(names[key][1:])):
            where = f' in copy {side}' if side else ' left free' if net in private else ''
            file.write(f'  wire {names[(net, side)]};  // {net}{where}\n')
        file.write('  wire b_inverted;\n' if copy['inverted'] else '')
        file.write(f'\n  assign {wire("scan_en")} = scan_en;\n')
        file.write(f'  assign same_next = {{{", ".join(terms["a"])}}} ==\n'
                   f'                     {{{", ".join(terms["b"])}}};\n')
        file.write(f'  assign same_state = {vector(sorted(kept), "a")} == {vector(sorted(kept), "b")};\n')
        file.write(f'  assign same_deepest = {vector(deepest, "a")} == {vector(deepest, "b")};\n')
        file.write('\n' + '\n'.join(body) + '\n\nendmodule\n')

    # report the cut
    print(f'copies: {instance} ({cells[instance][0]}) beside {copy["text"]}')
    print(f'copies: {args.netlist}: {len(kept)} registers copied, {len(logic) + 1} gates copied, '
          f'{len(shared)} gates and {len(held)} registers shared, {len(compared)} registers compared, '
          f'{len(leaves)} free nets, '
          f'clock {root} from {source}, {inversions} inversion(s) mod 2')
    for level in range(1, depth + 1):
        print(f'copies: {sum(1 for value in kept.values() if value == level)} copied register(s) '
              f'{level} edge(s) from the change')
    print(f'copies: copied stages {depth}')
    for name in sorted(kept):
        print(f'copies:   copied {name} ({cells[name][0]}), {kept[name]} edge(s) from the change')
    for name in sorted(compared):
        print(f'copies:   compared {name} ({cells[name][0]})')


if __name__ == '__main__':
    main()
