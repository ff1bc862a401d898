#!/usr/bin/env python3
# Fanout cone of a changed cell
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'bit_min_lanes'))
from cone import OUTPUT_PINS, PREFIX, REGISTER, clock_root, connections, plan_copy, read_netlist  # noqa: E402


def fail(message):
    print(f'fanout: {message}')
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description='Cut a changed cell, the cells that read its output and their '
                                                 'input cones out of a routed netlist, beside a copy of both '
                                                 'with the change applied.')
    parser.add_argument('netlist')
    parser.add_argument('output')
    parser.add_argument('instance')
    parser.add_argument('change', help="as gate_faults.py writes it ('inv_4 input A inverted', 'a22o_1 -> o22a_1')")
    parser.add_argument('--liberty', required=True, help='cell library that gives a swapped cell its output pin')
    parser.add_argument('--keep', required=True, metavar='REGEX',
                        help='registers that stay in the cone with their input logic; every other register is cut')
    args = parser.parse_args()
    kept = re.compile(args.keep)
    cells = read_netlist(args.netlist)
    if not cells:
        fail(f'no cells read from {args.netlist}')
    drivers, readers = connections(cells)

    # find the changed cell and the cells that read it
    instance = args.instance
    if instance not in cells:
        fail(f'{instance} is not in {args.netlist}')
    kind, pins = cells[instance]
    if REGISTER.match(kind):
        fail(f'{instance} is a register ({kind}), not a gate')
    copy = plan_copy(kind, pins, args.change, args.liberty)
    outputs = [net for pin, net in pins.items() if pin in OUTPUT_PINS]
    if len(outputs) != 1:
        fail(f'{instance} has {len(outputs)} outputs')
    changed_net = outputs[0]
    loads = sorted(readers.get(changed_net, []))
    if not loads:
        fail(f'nothing reads {changed_net}')
    for name, pin in loads:
        load_kind = cells[name][0]
        if REGISTER.match(load_kind):
            fail(f'{name} ({load_kind}) is a register that reads the changed net on {pin}')
        if len([net for pin, net in cells[name][1].items() if pin in OUTPUT_PINS]) != 1:
            fail(f'{name} ({load_kind}) has more than one output')
    load_names = sorted({name for name, _ in loads})

    # walk back from the inputs of the cell and its loads to cut registers, scan data and ports
    cone, leaves, seen = set(load_names) | {instance}, set(), set()
    pending = [net for name in cone for pin, net in cells[name][1].items()
               if pin not in OUTPUT_PINS and net != changed_net]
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
            if not kept.search(name):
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
    if not registers:
        fail(f'no register matches {args.keep} in the cone')
    clocks = {clock_root(cells, drivers, cells[name][1]['CLK']) for name in registers}
    if len(clocks) != 1:
        fail(f'the registers of the cone have {len(clocks)} clock roots: {sorted(clocks)}')
    root, inversions, source = clocks.pop()
    if 'scan_en' not in leaves:
        fail('scan_en does not reach the cone')
    leaves.discard('scan_en')

    # write both copies, with the leaves left undriven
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
    for pin, net in copy['inverted'].items():
        body.append(f'  {PREFIX}inv_1 \\gate_change_inverter ({connect(dict(A=net, Y=copy["pins"][pin]))});')
    body.append(f'  {PREFIX}{copy["kind"]} \\gate_change ({connect(copy["pins"])});')
    original, changed = [], []
    for number, name in enumerate(load_names):
        kind, pins = cells[name]
        output = [pin for pin in pins if pin in OUTPUT_PINS][0]
        copied = {pin: ('gate_change_out' if net == changed_net else net) for pin, net in pins.items()}
        copied[output] = f'gate_change_load{number}'
        body.append(f'  {PREFIX}{kind} \\gate_change_load{number} ({connect(copied)});')
        original.append(wire(pins[output]))
        changed.append(wire(copied[output]))
    with open(args.output, 'w') as file:
        file.write(f'// Fanout of {instance} and its change in {args.netlist}\n\n')
        file.write('module change_fanout (\n  input  clk,\n  input  scan_en,\n  output same\n);\n\n')
        for net in sorted(names, key=lambda net: int(names[net][1:])):
            file.write(f'  wire {names[net]};  // {net}\n')
        file.write(f'\n  assign {wire("scan_en")} = scan_en;\n')
        file.write(f'  assign same = {{{", ".join(original)}}} == {{{", ".join(changed)}}};\n')
        file.write('\n' + '\n'.join(body) + '\n\nendmodule\n')

    # report the cone
    print(f'fanout: {instance} ({cells[instance][0]}) beside {copy["text"]}, '
          f'{len(load_names)} cells read {changed_net}')
    for name, pin in loads:
        print(f'fanout:   load {name} ({cells[name][0]}) on {pin}')
    print(f'fanout: {args.netlist}: {len(cone)} cells, {len(registers)} registers kept, {len(leaves)} free nets, '
          f'clock {root} from {source}, {inversions} inversion(s) mod 2')
    for register in registers:
        print(f'fanout:   kept {register}')


if __name__ == '__main__':
    main()
