#!/usr/bin/env python3
"""Functional difference of two netlists as a patch module."""

import argparse
import fnmatch
import json
import math
import sys
import time

import eco_logic


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", action="append", required=True, help="cell Liberty")
    parser.add_argument("--macro-liberty", action="append", default=[], help="macro Liberty")
    parser.add_argument("--old", required=True, help="routed netlist")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--def", dest="def_file", help="routed DEF, to pick cut nets near the change")
    parser.add_argument("--constant", action="append", default=[], help="input held at a value, as NAME=0")
    parser.add_argument("--inserted", action="append", default=[], help="output that only the layout has")
    parser.add_argument("--patterns", type=int, default=16384, help="random patterns")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--prove-limit", type=int, default=22,
                        help="largest support, in sources, whose cut points are proved by truth table")
    parser.add_argument("--module", default="eco_patch", help="name of the patch module")
    parser.add_argument("--json", required=True, help="patch description to write")
    parser.add_argument("--verilog", required=True, help="patch module to write")
    parser.add_argument("--report", required=True, help="report to write")
    return parser.parse_args()


def fail(message):
    print(f"eco_diff: FAIL {message}")
    sys.exit(1)


class Side:
    """One netlist with its simulation and its registers by name."""

    def __init__(self, label, path, library, patterns, constants, netlist=None):
        started = time.time()
        self.label = label
        if netlist is None:
            netlist = eco_logic.Netlist.read(path)
            netlist.bind(library)
        self.netlist = netlist
        self.library = library
        self.simulation = eco_logic.Simulation(self.netlist, library, patterns, constants)
        self.values = self.simulation.run()
        self.mask = patterns.mask
        self.registers = {}
        self.gates = {}
        self.macros = {}
        for instance in self.netlist.instances.values():
            cell = library.cells[instance.master]
            if cell.macro:
                self.macros[instance.name] = instance
            elif cell.clock_gate:
                self.gates[instance.name] = instance
            elif cell.state is not None:
                name = eco_logic.register_name(instance.name)
                if name in self.registers:
                    fail(f"two registers of the {label} netlist are named {name}")
                self.registers[name] = instance
        self.clock_words = {}
        for port in self.netlist.inputs:
            word = self.values[port]
            if word not in (0, self.mask):
                self.clock_words.setdefault(word, ("port", port, False))
                self.clock_words.setdefault(self.mask ^ word, ("port", port, True))
        for instance in self.gates.values():
            for pin in library.cells[instance.master].outputs:
                net = instance.pins.get(pin)
                if net is not None:
                    self.clock_words[self.values[net]] = ("gate", instance, False)
        self.clock_memo = {}
        print(f"eco_diff: {label} netlist {path}: {len(self.netlist.instances)} instances, "
              f"{len(self.registers)} registers, {len(self.gates)} clock gates, {len(self.macros)} macros, "
              f"{len(self.values)} nets in {time.time() - started:.1f} s")

    def cell(self, instance):
        return self.library.cells[instance.master]

    def pin_value(self, instance, pin):
        net = instance.pins.get(pin)
        return self.values.get(net, 0) if net is not None else 0

    def clock(self, net):
        """Clock port, polarity and enable word that reach a net through gates."""
        if net in self.clock_memo:
            return self.clock_memo[net]
        word = self.values.get(net, 0)
        found = self.clock_words.get(word)
        if word in (0, self.mask):
            result = (f"constant {int(word == self.mask)}", False, self.mask)
        elif found is None:
            result = (f"logic {hash(word) & 0xffffffff:08x}", False, self.mask)
        elif found[0] == "port":
            result = (found[1], found[2], self.mask)
        else:
            gate = found[1]
            cell = self.cell(gate)
            enable = 0
            for pin in cell.gate_enable:
                enable |= self.pin_value(gate, pin)
            clock_pin = next(iter(cell.clock_pins))
            root, inverted, upstream = self.clock(gate.pins.get(clock_pin))
            result = (root, inverted, upstream & enable)
        self.clock_memo[net] = result
        return result

    def register_clock(self, instance):
        cell = self.cell(instance)
        pin = cell.clocked_on.strip().lstrip("!") if cell.clocked_on else None
        if pin is None or pin not in instance.pins:
            return ("none", False, self.mask)
        root, inverted, enable = self.clock(instance.pins[pin])
        return (root, inverted ^ cell.clocked_on.strip().startswith("!"), enable)

    def state_words(self, instance):
        cell = self.cell(instance)
        words = {}
        for key, text in (("next_state", cell.next_state), ("clear", cell.clear), ("preset", cell.preset)):
            words[key] = self.simulation.pin_function(instance, text) if text else 0
        return words


def compare(old, new, inserted):
    """Outputs, macro pins and registers whose function differs between two sides."""
    report = []
    faults = []

    # Compare the output ports
    changed_outputs = []
    compared_outputs = 0
    for port in new.netlist.outputs:
        if any(fnmatch.fnmatchcase(port, pattern) for pattern in inserted):
            continue
        compared_outputs += 1
        if port not in old.values:
            faults.append(f"output {port} of the new netlist is not in the old one")
        elif old.values[port] != new.values[port]:
            changed_outputs.append(port)
    report.append(f"outputs compared {compared_outputs}, changed {len(changed_outputs)}")
    if changed_outputs:
        faults.append(f"{len(changed_outputs)} output ports change their function, first {changed_outputs[0]}; "
                      "a metal patch drives register inputs only")

    # Compare the macro inputs and clocks
    changed_macros = []
    for name, instance in new.macros.items():
        if name not in old.macros:
            faults.append(f"macro {name} is not in the old netlist")
            continue
        before = old.macros[name]
        cell = new.cell(instance)
        for pin in cell.inputs:
            if pin in cell.clock_pins:
                same = old.clock(before.pins.get(pin)) == new.clock(instance.pins.get(pin)) \
                    if pin in instance.pins and pin in before.pins else pin not in instance.pins
            else:
                same = old.pin_value(before, pin) == new.pin_value(instance, pin)
            if not same:
                changed_macros.append(f"{name}/{pin}")
    report.append(f"macros compared {len(new.macros)}, changed pins {len(changed_macros)}")
    if changed_macros:
        faults.append(f"{len(changed_macros)} macro pins change, first {changed_macros[0]}")

    # Compare every register's next state, reset and clock
    clock_ports = set()
    changed = []
    clock_changes = []
    added = [name for name in new.registers if name not in old.registers]
    removed = [name for name in old.registers if name not in new.registers]
    for name, instance in new.registers.items():
        if name not in old.registers:
            continue
        before = old.registers[name]
        old_words = old.state_words(before)
        new_words = new.state_words(instance)
        old_clock = old.register_clock(before)
        if old_clock != new.register_clock(instance):
            clock_changes.append(name)
        clock_ports.add(old_clock[0])
        for key in ("clear", "preset"):
            if old_words[key] != new_words[key]:
                faults.append(f"the {key} of register {name} changes; a metal patch drives data inputs only")
        if old_words["next_state"] != new_words["next_state"]:
            changed.append(name)
    compared = len(new.registers) - len(added)
    report.append(f"registers compared {compared}, changed {len(changed)}, new {len(added)}, "
                  f"only in the old netlist {len(removed)}")
    print(f"eco_diff: {compared} registers compared, {len(changed)} changed, {len(added)} new, "
          f"{len(removed)} only in the old netlist")
    if clock_changes:
        faults.append(f"the clock or clock enable of {len(clock_changes)} registers changes, "
                      f"first {clock_changes[0]}")
    return {"report": report, "faults": faults, "changed": changed, "added": added, "removed": removed,
            "clock_ports": clock_ports, "changed_outputs": changed_outputs, "changed_macros": changed_macros,
            "clock_changes": clock_changes}


def main():
    arguments = parse_arguments()
    started = time.time()
    library = eco_logic.Library()
    for path in arguments.liberty:
        library.read(path)
    for path in arguments.macro_liberty:
        library.read(path, macro=True)
    constants = {}
    for item in arguments.constant:
        name, value = item.split("=")
        constants[name] = int(value)
    patterns = eco_logic.Patterns(arguments.patterns, arguments.seed)
    mask = patterns.mask
    print(f"eco_diff: {len(library.cells)} cells, {patterns.width} patterns, held {constants or 'nothing'}")

    # Simulate both netlists
    old = Side("old", arguments.old, library, patterns, constants)
    new = Side("new", arguments.new, library, patterns, constants)

    # Compare the two netlists
    difference = compare(old, new, arguments.inserted)
    report = difference["report"]
    for message in difference["faults"]:
        fail(message)
    changed = difference["changed"]
    added = difference["added"]
    clock_ports = difference["clock_ports"]
    if not changed:
        fail("no register changes its next state")

    # Index the old nets by their words
    # Constant nets and clock nets are never cut points: the first would
    # tie patch inputs to logic that happens to be idle, the second would
    # put clocks into data.
    excluded = {word for word, found in old.clock_words.items() if found[0] == "gate" or found[1] in clock_ports}
    index = {}
    for net, word in old.values.items():
        if word in (0, mask) or word in excluded or net.startswith("1'b"):
            continue
        index.setdefault(word, []).append(net)
    places = eco_logic.read_def_components(arguments.def_file) if arguments.def_file else {}

    def place_of(net):
        driver = old.simulation.drivers.get(net)
        if driver is None or driver[0] is None:
            return None
        found = places.get(driver[0].name)
        return (found[1], found[2]) if found else None

    anchors = [places[old.registers[name].name][1:] for name in changed if old.registers[name].name in places]
    anchor = (sum(x for x, _ in anchors) / len(anchors), sum(y for _, y in anchors) / len(anchors)) \
        if anchors else None

    def nearest(nets):
        if anchor is None:
            return sorted(nets)[0]

        def distance(net):
            place = place_of(net)
            if place is None:
                return (math.inf, net)
            return (abs(place[0] - anchor[0]) + abs(place[1] - anchor[1]), net)
        return min(nets, key=distance)

    # Check a cut point beyond its words
    # Equal words can hide a rare difference, such as an address decode that
    # no pattern hit, so a cut point must also have the same sources, and
    # where there are few its truth table must match.
    old_cones = eco_logic.Cones(old.simulation)
    new_cones = eco_logic.Cones(new.simulation)
    proofs = {"exhaustive": 0, "simulation": 0, "rejected": 0}

    def confirmed(net, candidates, inverted):
        sources = new_cones.support(net)
        kept = []
        proof = "simulation"
        for old_net in candidates:
            both = sources | old_cones.support(old_net)
            if len(both) <= arguments.prove_limit:
                order = sorted(both)
                table = old_cones.truth_table(old_net, order)
                if inverted:
                    table ^= (1 << (1 << len(order))) - 1
                if table != new_cones.truth_table(net, order):
                    proofs["rejected"] += 1
                    continue
                proof = "exhaustive"
            elif both != sources:
                proofs["rejected"] += 1
                continue
            kept.append(old_net)
        return kept, proof

    # Trace the changed cones back to cut points
    names = {}
    proof_of = {}
    inputs = {}
    gates = []
    registers = {}
    lines = []

    def patch_name(net):
        if net in names:
            return names[net]
        word = new.values.get(net, 0)
        if word == 0:
            names[net] = "1'b0"
            return names[net]
        if word == mask:
            names[net] = "1'b1"
            return names[net]
        for candidate, inverted in ((word, False), (mask ^ word, True)):
            kept, proof = confirmed(net, index.get(candidate, []), inverted)
            if kept:
                old_net = nearest(kept)
                proofs[proof] += 1
                proof_of[old_net] = proof
                if old_net not in inputs:
                    inputs[old_net] = f"in_{len(inputs)}"
                wire = inputs[old_net]
                if inverted:
                    wire = f"n_{len(names)}"
                    lines.append(f"  wire {wire} = ~{inputs[old_net]};")
                names[net] = wire
                return wire
        driver = new.simulation.drivers.get(net)
        if driver is None or driver[0] is None:
            fail(f"net {net} of the new netlist has no counterpart and no cell drives it")
        instance, pin = driver
        cell = new.cell(instance)
        if cell.macro or cell.clock_gate:
            fail(f"net {net} comes from {instance.name}, which the old netlist lacks")
        if cell.state is not None:
            register = eco_logic.register_name(instance.name)
            if register in old.registers:
                fail(f"register {register} exists in both netlists, but no old net carries its output {net}")
            return register_output(instance, pin, net)
        operands = {}
        for input_pin in cell.inputs:
            if input_pin in instance.pins:
                operands[input_pin] = patch_name(instance.pins[input_pin])
            else:
                operands[input_pin] = "1'b0"
        wire = f"n_{len(names)}"
        names[net] = wire
        gates.append(instance.name)
        expression = eco_logic.Function.get(cell.functions[pin]).verilog(operands)
        lines.append(f"  wire {wire} = {expression};")
        return wire

    def register_output(instance, pin, net):
        register = eco_logic.register_name(instance.name)
        cell = new.cell(instance)
        fresh = register not in registers
        if fresh:
            entry = {"name": f"r_{len(registers)}", "register": register, "instance": instance.name,
                     "master": instance.master}
            registers[register] = entry
            root, inverted, enable = new.register_clock(instance)
            if inverted or enable != mask or root.startswith(("logic ", "constant ")):
                fail(f"new register {register} is not on a plain ungated clock port ({root})")
            entry["clock"] = root
            if cell.preset:
                fail(f"new register {register} has a set, and the spare flip-flops have none")
            clear = (cell.clear or "").strip()
            if clear:
                if not (clear.startswith("!") and clear[1:] in instance.pins):
                    fail(f"new register {register} has a reset '{clear}' that is not an active-low pin")
                reset_word = new.values.get(instance.pins[clear[1:]], 0)
                candidates = sorted(index.get(reset_word, []))
                if not candidates:
                    fail(f"no old net carries the reset of new register {register}")
                entry["reset_port"] = f"reset_{len(registers) - 1}"
                entry["reset_nets"] = candidates
            if eco_logic.Function.get(cell.next_state).names != ["D"]:
                fail(f"new register {register} has the next state '{cell.next_state}'")
        state = registers[register]["name"]
        function = cell.functions[pin].strip()
        true_name, false_name = cell.state
        if function == true_name:
            names[net] = state
        elif function == false_name:
            names[net] = f"n_{len(names)}"
            lines.append(f"  wire {names[net]} = ~{state};")
        else:
            fail(f"output {pin} of {instance.master} is '{function}'")
        if fresh:
            registers[register]["data"] = patch_name(instance.pins.get("D", "1'b0"))
        return names[net]

    outputs = []
    for name in sorted(changed):
        instance = new.registers[name]
        before = old.registers[name]
        if "D" not in before.pins or "D" not in instance.pins:
            fail(f"register {name} has no D pin")
        wire = patch_name(instance.pins["D"])
        port = f"out_{len(outputs)}"
        outputs.append({"port": port, "register": name, "instance": before.name, "pin": "D",
                        "old_net": before.pins["D"], "wire": wire})
    for register in added:
        if register not in registers:
            report.append(f"new register {register} reaches no changed register and is left out")

    # Write the patch module
    ports = [f"in_{k}" for k in range(len(inputs))] + [item["port"] for item in outputs]
    clocks = sorted({item["clock"] for item in registers.values()})
    ports += [f"clock_{clock}" for clock in clocks]
    ports += [item["reset_port"] for item in registers.values() if "reset_port" in item]
    body = [f"module {arguments.module} ({', '.join(ports)});"]
    body += [f"  input in_{k};" for k in range(len(inputs))]
    body += [f"  input clock_{clock};" for clock in clocks]
    body += [f"  input {item['reset_port']};" for item in registers.values() if "reset_port" in item]
    body += [f"  output {item['port']};" for item in outputs]
    body += [f"  reg {item['name']};" for item in registers.values()]
    body += lines
    for item in registers.values():
        if "reset_port" in item:
            body.append(f"  always @(posedge clock_{item['clock']} or negedge {item['reset_port']})")
            body.append(f"    if (!{item['reset_port']}) {item['name']} <= 1'b0;")
            body.append(f"    else {item['name']} <= {item['data']};")
        else:
            body.append(f"  always @(posedge clock_{item['clock']}) {item['name']} <= {item['data']};")
    body += [f"  assign {item['port']} = {item['wire']};" for item in outputs]
    body.append("endmodule")
    with open(arguments.verilog, "w") as channel:
        channel.write("// Functional patch\n" + "\n".join(body) + "\n")

    # Write the description and the report
    for kind in ("exhaustive", "simulation"):
        proofs[kind] = sum(1 for proof in proof_of.values() if proof == kind)
    description = {
        "module": arguments.module,
        "old": arguments.old,
        "new": arguments.new,
        "patterns": patterns.width,
        "inputs": [{"port": port, "net": net, "proof": proof_of[net]}
                   for net, port in sorted(inputs.items(), key=lambda item: int(item[1][3:]))],
        "cut_proofs": proofs,
        "outputs": outputs,
        "registers": list(registers.values()),
        "changed": sorted(changed),
        "new_registers": added,
        "cone_cells": len(gates),
    }
    with open(arguments.json, "w") as channel:
        json.dump(description, channel, indent=1)
    report.append(f"patch: {len(gates)} cells of the new netlist, {len(inputs)} cut nets, "
                  f"{len(registers)} new registers, {len(outputs)} outputs")
    report.append(f"cut points: {proofs['exhaustive']} proved by truth table, {proofs['simulation']} by simulation "
                  f"alone, {proofs['rejected']} candidates of equal words rejected")
    report.append("")
    report.append(f"{'changed register':48s} {'old D net':24s} patch wire")
    for item in outputs:
        report.append(f"{item['register']:48s} {item['old_net']:24s} {item['wire']}")
    report.append("")
    report.append(f"{'cut net':32s} {'port':8s} proof")
    for item in description["inputs"]:
        report.append(f"{item['net']:32s} {item['port']:8s} {item['proof']}")
    for item in registers.values():
        report.append(f"new register {item['register']} on {item['clock']}, "
                      f"{len(item.get('reset_nets', []))} reset nets match")
    with open(arguments.report, "w") as channel:
        channel.write("\n".join(report) + "\n")
    for line in report[:5]:
        print(f"eco_diff: {line}")
    print(f"eco_diff: wrote {arguments.verilog}, {arguments.json} and {arguments.report} "
          f"in {time.time() - started:.1f} s")


if __name__ == "__main__":
    main()
