#!/usr/bin/env python3
# Cone of the stage-2 mux inputs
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


def main():
    if len(sys.argv) != 3:
        fail('usage: cone.py NETLIST OUTPUT')
    netlist, output = sys.argv[1:]
    cells = read_netlist(netlist)
    if not cells:
        fail(f'no cells read from {netlist}')
    drivers = {}
    for name, (kind, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = name

    # start from the four register outputs that feed the muxes
    roots = {}
    for port, register in INPUTS.items():
        name = UNIT + register + '$_DFF_P_'
        if name not in cells or not REGISTER.match(cells[name][0]):
            fail(f'register {name} is not in {netlist}')
        roots[port] = cells[name][1]['Q']
    named = {UNIT + register + '$_DFF_P_' for register in INPUTS.values()}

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

    body = []
    for name in sorted(cone):
        kind, pins = cells[name]
        connections = ', '.join(f'.{pin}({"clk" if pin == "CLK" else wire(net)})'
                                for pin, net in sorted(pins.items()))
        body.append(f'  {PREFIX}{kind} \\{name} ({connections});')
    with open(output, 'w') as file:
        file.write(f'// Cone of the stage-2 mux inputs in {netlist}\n\n')
        file.write('module lanes_cone (\n  input  clk,\n  input  scan_en,\n')
        file.write(',\n'.join(f'  output {port}' for port in INPUTS) + '\n);\n\n')
        for net in sorted(names, key=lambda net: int(names[net][1:])):
            file.write(f'  wire {names[net]};  // {net}\n')
        file.write(f'\n  assign {wire("scan_en")} = scan_en;\n')
        for port, net in roots.items():
            file.write(f'  assign {port} = {wire(net)};\n')
        file.write('\n' + '\n'.join(body) + '\n\nendmodule\n')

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
                        for port, root in roots.items() if source == root)
        print(f'cone: {register} loads from {kind} {drivers[net]} ({fed or "no input of the cone"})')

    print(f'cone: {netlist}: {len(cone)} cells, {len(registers)} registers kept, '
          f'{len(leaves)} free nets, clock {root} from {source}, {inversions} inversion(s) mod 2')
    for register in registers:
        print(f'cone:   kept {register}')


if __name__ == '__main__':
    main()
