#!/usr/bin/env python3
# Cone of the stage-2 mux inputs or of a changed cell
import argparse
import re
import sys

OUTPUT_PINS = {'X', 'Y', 'Q', 'Q_N', 'GCLK', 'SUM', 'COUT', 'HI', 'LO'}
PREFIX = 'sky130_fd_sc_hd__'
UNIT = 'u_detector.u_bit_min.'
INPUTS = {
    'valid_a': 't1_element[1][13]',
    'valid_b': 't1_element[3][13]',
    'order_a': 't1_element[0][12]',
    'order_b': 't1_element[2][12]',
}

# Registers of the lane valid pipeline stay in the cone. Every other register
# is cut, so that its output is free in every cycle.
KEPT = re.compile(r'(lane_valid|s\d_valid|out_valid)')
REGISTER = re.compile(r'^s?df')
BUFFER = re.compile(r'^(buf|clkbuf|bufbuf|dlygate|clkdlybuf)')
INVERTER = re.compile(r'^(inv|clkinv|bufinv)')


def fail(message):
    print(f'cone: {message}')
    sys.exit(1)


def read_netlist(path):
    text = open(path).read()
    pattern = re.compile(r'^\s*(' + PREFIX + r'\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', re.S | re.M)
    pin = re.compile(r'\.(\w+)\(\s*(.*?)\s*\)(?=\s*,|\s*$)', re.S)
    cells = {}
    for match in pattern.finditer(text):
        pins = {name: net.strip() for name, net in pin.findall(match.group(3))}
        cells[match.group(2).lstrip('\\')] = (match.group(1)[len(PREFIX):], pins)
    return cells


def connections(cells):
    """The cell that drives each net, and the cells and pins that read it."""
    drivers = {}
    readers = {}
    for name, (kind, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = name
            else:
                readers.setdefault(net, []).append((name, pin))
    return drivers, readers


def clock_root(cells, drivers, net):
    inversions = 0
    while net in drivers:
        kind, pins = cells[drivers[net]]
        if BUFFER.match(kind):
            net = pins['A']
        elif INVERTER.match(kind):
            inversions += 1
            net = pins['A']
        else:
            return net, inversions % 2, f'{kind} {drivers[net]}'
    return net, inversions % 2, 'port'


def library_pins(liberty, kind):
    text = open(liberty).read()
    start = text.find(f'cell ("{PREFIX}{kind}")')
    if start < 0:
        fail(f'{kind} is not in {liberty}')
    end = text.find('cell (', start + 1)
    block = text[start:end if end > 0 else len(text)]
    pins = {}
    for match in re.finditer(r'\bpin \("(\w+)"\)', block):
        direction = re.search(r'direction : "(\w+)"', block[match.end():])
        if not direction:
            fail(f'pin {match.group(1)} of {kind} has no direction in {liberty}')
        pins[match.group(1)] = direction.group(1)
    return pins


def pins_out(pins):
    outputs = [net for pin, net in pins.items() if pin in OUTPUT_PINS]
    if len(outputs) != 1:
        fail(f'a changed cell must have one output, not {len(outputs)}')
    return outputs[0]


def plan_copy(kind, pins, text, liberty):
    """The changed copy of a cell: its kind, its pins and the pin fed through an inverter."""
    swap = re.fullmatch(r'(\w+) -> (\w+)', text)
    invert = re.fullmatch(r'(\w+) input (\w+) inverted', text)
    if not swap and not invert:
        fail(f"unparsed change '{text}'")
    if (swap or invert).group(1) != kind:
        fail(f"the change '{text}' is not of a {kind}, which the netlist has")
    output = [pin for pin in pins if pin in OUTPUT_PINS]
    if len(output) != 1:
        fail(f'{kind} has {len(output)} outputs in the netlist')
    inputs = {pin: net for pin, net in pins.items() if pin not in OUTPUT_PINS}
    if swap:
        other = library_pins(liberty, swap.group(2))
        other_inputs = sorted(pin for pin, direction in other.items() if direction == 'input')
        other_output = [pin for pin, direction in other.items() if direction == 'output']
        if other_inputs != sorted(inputs) or len(other_output) != 1:
            fail(f'{swap.group(2)} has pins {sorted(other)}, {kind} has {sorted(pins)}')
        return dict(kind=swap.group(2), pins=dict(inputs, **{other_output[0]: 'gate_change_out'}), inverted={},
                    text=f'{swap.group(2)} on the same inputs')
    pin = invert.group(2)
    if pin not in inputs:
        fail(f'{kind} has no connected input {pin}')
    copy = dict(inputs, **{output[0]: 'gate_change_out', pin: 'gate_change_inverted'})
    return dict(kind=kind, pins=copy, inverted={pin: inputs[pin]}, text=f'{kind} with {pin} inverted')


def main():
    parser = argparse.ArgumentParser(description='Cut the cone of the stage-2 mux inputs, or of one changed '
                                                 'cell, out of a routed netlist.')
    parser.add_argument('netlist')
    parser.add_argument('output')
    parser.add_argument('--change', nargs=2, metavar=('INSTANCE', 'CHANGE'),
                        help="cone of one cell beside its changed copy, the change as gate_faults.py writes it "
                             "('a22o_1 -> o22a_1' or 'a21oi_1 input A1 inverted')")
    parser.add_argument('--liberty', help='cell library that gives the changed cell its output pin')
    args = parser.parse_args()
    netlist, output = args.netlist, args.output
    cells = read_netlist(netlist)
    if not cells:
        fail(f'no cells read from {netlist}')
    drivers, _ = connections(cells)

    # find the four register outputs that feed the muxes
    lanes = {}
    for port, register in INPUTS.items():
        name = UNIT + register + '$_DFF_P_'
        if name not in cells or not REGISTER.match(cells[name][0]):
            fail(f'register {name} is not in {netlist}')
        lanes[port] = cells[name][1]['Q']
    named = {UNIT + register + '$_DFF_P_' for register in INPUTS.values()}

    # start from the lanes, or from the inputs of the changed cell
    roots = lanes
    if args.change:
        instance, text = args.change
        if instance not in cells:
            fail(f'{instance} is not in {netlist}')
        if not args.liberty:
            fail('--change needs --liberty')
        kind, pins = cells[instance]
        if REGISTER.match(kind):
            fail(f'{instance} is a register ({kind}), not a gate')
        copy = plan_copy(kind, pins, text, args.liberty)
        roots = {pin: net for pin, net in sorted(pins.items()) if pin not in OUTPUT_PINS}

    # walk back to cut registers, scan data and ports
    cone, leaves, seen = set(), set(), set()
    pending = list(roots.values())
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        name = drivers.get(net)
        if name is None:
            leaves.add(net)
            continue
        kind, pins = cells[name]
        if REGISTER.match(kind):
            if not (KEPT.search(name) or name in named):
                leaves.add(net)
                continue
            if 'CLK' not in pins:
                fail(f'register {name} ({kind}) has no CLK pin')
            cone.add(name)
            for pin, source in pins.items():
                if pin in OUTPUT_PINS or pin == 'CLK':
                    continue
                if pin == 'SCD':
                    leaves.add(source)
                else:
                    pending.append(source)
            continue
        cone.add(name)
        pending += [source for pin, source in pins.items() if pin not in OUTPUT_PINS]
    if args.change:
        cone.discard(instance)

    # check that one clock, ungated and of one edge, reaches every register kept
    registers = sorted(name for name in cone if REGISTER.match(cells[name][0]))
    clocks = {clock_root(cells, drivers, cells[name][1]['CLK']) for name in registers}
    if len(clocks) != 1:
        fail(f'the registers of the cone have {len(clocks)} clock roots: {sorted(clocks)}')
    root, inversions, source = clocks.pop()
    if 'scan_en' not in leaves:
        fail('scan_en does not reach the cone')
    leaves.discard('scan_en')

    # write the cone with the leaves left undriven
    names = {}

    def wire(net):
        if net not in names:
            names[net] = f'n{len(names)}'
        return names[net]

    def connect(pins):
        return ', '.join(f'.{pin}({"clk" if pin == "CLK" else wire(net)})' for pin, net in sorted(pins.items()))

    body = []
    for name in sorted(cone):
        kind, pins = cells[name]
        body.append(f'  {PREFIX}{kind} \\{name} ({connect(pins)});')
    if args.change:
        ports = {'original': pins_out(cells[instance][1]), 'changed': 'gate_change_out'}
        for pin, net in copy['inverted'].items():
            body.append(f'  {PREFIX}inv_1 \\gate_change_inverter ({connect(dict(A=net, Y=copy["pins"][pin]))});')
        body.append(f'  {PREFIX}{copy["kind"]} \\gate_change ({connect(copy["pins"])});')
        body.append(f'  {PREFIX}{cells[instance][0]} \\{instance} ({connect(cells[instance][1])});')
        title, module = f'Cone of {instance} and its change to {copy["kind"]}', 'change_cone'
    else:
        ports = lanes
        title, module = 'Cone of the stage-2 mux inputs', 'lanes_cone'
    with open(output, 'w') as file:
        file.write(f'// {title} in {netlist}\n\n')
        file.write(f'module {module} (\n  input  clk,\n  input  scan_en,\n')
        file.write(',\n'.join(f'  output {port}' for port in ports) + '\n);\n\n')
        for port, net in ports.items():
            wire(net)
        for net in sorted(names, key=lambda net: int(names[net][1:])):
            file.write(f'  wire {names[net]};  // {net}\n')
        file.write(f'\n  assign {wire("scan_en")} = scan_en;\n')
        for port, net in ports.items():
            file.write(f'  assign {port} = {wire(net)};\n')
        file.write('\n' + '\n'.join(body) + '\n\nendmodule\n')
    if args.change:
        print(f'cone: {instance} ({cells[instance][0]}) beside {copy["text"]}')

    # name the cells that load stage 2 from these inputs
    for register in ('t2_element[1][13]', 't2_element[0][12]'):
        name = UNIT + register + '$_DFF_P_'
        if name not in cells:
            fail(f'register {name} is not in {netlist}')
        net = cells[name][1]['D']
        while net in drivers and BUFFER.match(cells[drivers[net]][0]):
            net = cells[drivers[net]][1]['A']
        if net not in drivers:
            fail(f'{register} has no driver')
        kind, pins = cells[drivers[net]]
        fed = ', '.join(f'{pin} from {port}' for pin, source in sorted(pins.items())
                        for port, root in lanes.items() if source == root)
        print(f'cone: {register} loads from {kind} {drivers[net]} ({fed or "no input of the cone"})')

    print(f'cone: {netlist}: {len(cone)} cells, {len(registers)} registers kept, '
          f'{len(leaves)} free nets, clock {root} from {source}, {inversions} inversion(s) mod 2')
    for register in registers:
        print(f'cone:   kept {register}')


if __name__ == '__main__':
    main()
