#!/usr/bin/env python3
"""Spare cells for a mapped patch, and the edits that connect them."""

import argparse
import copy
import json
import re
import sys
import time

import eco_diff
import eco_logic


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", action="append", required=True, help="cell Liberty of the slow corner")
    parser.add_argument("--macro-liberty", action="append", default=[], help="macro Liberty")
    parser.add_argument("--patch", required=True, help="patch description of eco_diff.py")
    parser.add_argument("--mapped", required=True, help="patch mapped onto the spare masters")
    parser.add_argument("--spares", required=True, help="spare list of the routed layout")
    parser.add_argument("--old", required=True, help="routed netlist")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--spef", required=True, help="slow-corner parasitics of the routed layout")
    parser.add_argument("--constant", action="append", default=[], help="input held at a value, as NAME=0")
    parser.add_argument("--inserted", action="append", default=[], help="output that only the layout has")
    parser.add_argument("--patterns", type=int, default=16384, help="random patterns of the check")
    parser.add_argument("--seed", type=int, default=2, help="draw of the check, apart from the comparison's")
    parser.add_argument("--prove-limit", type=int, default=22,
                        help="largest support, in sources, of a next state that is proved by truth table")
    parser.add_argument("--net-prefix", default="eco_", help="first part of new net names")
    parser.add_argument("--wire-cap", type=float, default=0.2, help="wire capacitance in fF/um")
    parser.add_argument("--input-slew", type=float, default=0.3, help="slew at driver inputs in ns")
    parser.add_argument("--slew-target", type=float, default=0.55, help="estimated slew that gets a repeater, ns")
    parser.add_argument("--slew-limit", type=float, default=0.7, help="estimated slew that fails, ns")
    parser.add_argument("--edits", required=True, help="Tcl edits to write")
    parser.add_argument("--report", required=True, help="report to write")
    return parser.parse_args()


def fail(message):
    print(f"eco_spares: FAIL {message}")
    sys.exit(1)


def read_spares(path, prefix):
    spares = []
    with open(path) as channel:
        for number, line in enumerate(channel, 1):
            words = line.split()
            if not words or words[0].startswith("#") or words[0] == "instance":
                continue
            if len(words) != 7:
                fail(f"{path}:{number}: expected 'instance master group x_um y_um clock region'")
            instance, master, group, x, y, clock, region = words
            if not master.startswith(prefix):
                master = prefix + master
            spares.append({"instance": instance, "master": master, "group": group,
                           "point": (float(x), float(y)), "clock": clock, "region": region})
    if not spares:
        fail(f"no spare cell in {path}")
    return spares


def read_wire_caps(path, wanted):
    """Wire capacitance in farads of the wanted nets, from a SPEF."""
    unit = 1e-12
    names = {}
    caps = {}
    with open(path) as channel:
        for line in channel:
            if line.startswith("*C_UNIT"):
                words = line.split()
                unit = float(words[1]) * {"PF": 1e-12, "FF": 1e-15}[words[2].upper()]
            elif line.startswith("*D_NET"):
                words = line.split()
                name = names.get(words[1], words[1]).replace("\\", "")
                if name in wanted:
                    caps[name] = float(words[2]) * unit
            elif line[:2] != "*D" and line.startswith("*"):
                match = re.match(r"(\*\d+) (\S+)$", line.rstrip())
                if match:
                    names[match.group(1)] = match.group(2)
    return caps


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def tree_length(points):
    """Rectilinear spanning tree length of a set of points."""
    if len(points) < 2:
        return 0.0
    reached = [points[0]]
    rest = list(points[1:])
    nearest = [distance(point, points[0]) for point in rest]
    total = 0.0
    while rest:
        index = min(range(len(rest)), key=nearest.__getitem__)
        total += nearest[index]
        point = rest.pop(index)
        nearest.pop(index)
        nearest = [min(gap, distance(other, point)) for gap, other in zip(nearest, rest)]
        reached.append(point)
    return total


class Net:
    def __init__(self, key, kind, name):
        self.key = key
        self.kind = kind
        self.name = name
        self.driver = None
        self.fixed_points = []
        self.fixed_load = 0.0
        self.wire_load = 0.0
        self.base_length = 0.0


class Cell:
    def __init__(self, name, master, pins, register=None, repeater=False):
        self.name = name
        self.master = master
        self.pins = pins
        self.register = register
        self.repeater = repeater
        self.spare = None


class Placement:
    """Patch cells on spares, with the wire and slew of every patch net."""

    def __init__(self, library, arguments):
        self.library = library
        self.wire_cap = arguments.wire_cap * 1e-15
        self.input_slew = arguments.input_slew
        self.target = arguments.slew_target
        self.nets = {}
        self.cells = []

    def readers(self, net):
        found = []
        for cell in self.cells:
            master = self.library.cells[cell.master]
            for pin, key in cell.pins.items():
                if key == net.key and pin in master.input_set:
                    found.append((cell, pin))
        return found

    def driver_of(self, net):
        if net.driver is not None:
            return net.driver
        for cell in self.cells:
            master = self.library.cells[cell.master]
            for pin, key in cell.pins.items():
                if key == net.key and pin in master.output_set:
                    return (cell.master, pin, cell.spare["point"])
        return None

    def estimate(self, net):
        """Added wire length in um and slew in ns of a net."""
        driver = self.driver_of(net)
        readers = self.readers(net)
        points = list(net.fixed_points)
        if net.driver is None and driver is not None:
            points.append(driver[2])
        points += [cell.spare["point"] for cell, _ in readers]
        length = max(0.0, tree_length(points) - net.base_length)
        load = net.fixed_load + net.wire_load + length * self.wire_cap
        load += sum(self.library.pin_load(cell.master, pin) for cell, pin in readers)
        slew = self.library.transition(driver[0], driver[1], load, self.input_slew) if driver else None
        return length, slew

    def cost(self, nets):
        total = 0.0
        for net in nets:
            length, slew = self.estimate(net)
            total += length + 10000.0 * max(0.0, (slew or 0.0) - self.target)
        return total

    def nets_of(self, cell):
        return [self.nets[key] for key in set(cell.pins.values()) if key in self.nets]


def main():
    arguments = parse_arguments()
    started = time.time()
    with open(arguments.patch) as channel:
        patch = json.load(channel)
    library = eco_logic.Library()
    for path in arguments.liberty:
        library.read(path)
    for path in arguments.macro_liberty:
        library.read(path, macro=True)
    prefix = next(iter(library.cells)).split("__")[0] + "__"

    # Read the mapped patch
    # A buffer of the mapped patch is a wire, and a tie output a constant.
    mapped = eco_logic.Netlist.read(arguments.mapped, top=patch["module"])
    mapped.bind(library)
    alias = dict(mapped.aliases)
    instances = []
    for instance in mapped.instances.values():
        cell = library.cells[instance.master]
        function = cell.functions.get(cell.outputs[0], "") if len(cell.outputs) == 1 else ""
        if len(cell.inputs) == 1 and function.strip() == cell.inputs[0]:
            alias[instance.pins[cell.outputs[0]]] = instance.pins[cell.inputs[0]]
        elif not cell.inputs and function.strip() in ("0", "1"):
            alias[instance.pins[cell.outputs[0]]] = f"1'b{function.strip()}"
        else:
            instances.append(instance)

    def resolve(net):
        for _ in range(1000):
            if net not in alias:
                return net
            net = alias[net]
        fail(f"wire loop at {net} in {arguments.mapped}")

    for instance in instances:
        for pin in list(instance.pins):
            instance.pins[pin] = resolve(instance.pins[pin])
    print(f"eco_spares: mapped patch {arguments.mapped}: {len(instances)} cells, "
          f"{len(mapped.instances) - len(instances)} wires and ties dropped")

    # Read the routed netlist, its places and the spare list
    old = eco_logic.Netlist.read(arguments.old)
    old.bind(library)
    places = eco_logic.read_def_components(arguments.def_file)
    spares = read_spares(arguments.spares, prefix)
    net_pins = {}
    for instance in old.instances.values():
        for pin, net in instance.pins.items():
            net_pins.setdefault(net, []).append((instance, pin))
    free = []
    used_before = 0
    for spare in spares:
        instance = old.instances.get(spare["instance"])
        if instance is None:
            fail(f"spare {spare['instance']} is not in {arguments.old}")
        if instance.master != spare["master"]:
            fail(f"spare {spare['instance']} is a {instance.master}, the list says {spare['master']}")
        cell = library.cells[instance.master]
        if not cell.inputs or not cell.outputs:
            continue
        outputs = [instance.pins.get(pin) for pin in cell.outputs]
        if any(net is not None and len(net_pins.get(net, [])) > 1 for net in outputs):
            used_before += 1
            continue
        spare["pins"] = dict(instance.pins)
        free.append(spare)
    print(f"eco_spares: {len(spares)} spares listed, {len(free)} free, {used_before} used before")

    # Build the patch nets
    placement = Placement(library, arguments)
    inputs = {item["port"]: item["net"] for item in patch["inputs"]}
    outputs = {item["port"]: item for item in patch["outputs"]}
    registers = {item["name"]: item for item in patch["registers"]}
    registers_by_name = {item["register"]: item for item in patch["registers"]}
    resets = {item["reset_port"]: item for item in patch["registers"] if "reset_port" in item}
    clocks = {f"clock_{item['clock']}" for item in patch["registers"]}
    existing = set(net_pins) | set(old.inputs) | set(old.outputs)
    taken_names = set()

    def fresh_net(label):
        name = f"{arguments.net_prefix}{label}"
        serial = 0
        while name in existing or name in taken_names:
            serial += 1
            name = f"{arguments.net_prefix}{label}_{serial}"
        taken_names.add(name)
        return name

    wanted = set(inputs.values()) | {net for item in resets.values() for net in item["reset_nets"]}
    wire_caps = read_wire_caps(arguments.spef, wanted)

    def old_net(key, kind, name):
        net = Net(key, kind, name)
        for instance, pin in net_pins.get(name, []):
            place = places.get(instance.name)
            if place is None:
                continue
            net.fixed_points.append(place[1:])
            cell = library.cells[instance.master]
            if pin in cell.output_set:
                net.driver = (instance.master, pin, place[1:])
            else:
                net.fixed_load += library.pin_load(instance.master, pin)
        if not net.fixed_points:
            fail(f"{kind} net {name} has no placed pin")
        net.wire_load = wire_caps.get(name, 0.0)
        net.base_length = tree_length(net.fixed_points)
        return net

    for port, name in inputs.items():
        placement.nets[port] = old_net(port, "cut", name)
    for port, item in outputs.items():
        target = resolve(port)
        if target in inputs:
            item["net"] = inputs[target]
            continue
        if target.startswith("1'b"):
            fail(f"patch output {port} is constant")
        place = places.get(item["instance"])
        if place is None:
            fail(f"register {item['instance']} is not placed")
        net = Net(target, "output", fresh_net(item["register"].split(".")[-1] + "_next"))
        net.fixed_points = [place[1:]]
        net.fixed_load = library.pin_load(old.instances[item["instance"]].master, item["pin"])
        placement.nets[target] = net
        item["net"] = net.name
    for instance in instances:
        register = registers.get(instance.name.split("$")[0])
        placement.cells.append(Cell(instance.name, instance.master, dict(instance.pins), register))
        cell = library.cells[instance.master]
        for pin in cell.outputs:
            key = instance.pins.get(pin)
            if key is not None and key not in placement.nets:
                label = register["register"].split(".")[-1] if register else f"n{len(placement.nets)}"
                placement.nets[key] = Net(key, "internal", fresh_net(label))
    for instance in instances:
        for pin, key in instance.pins.items():
            if key not in placement.nets and key not in clocks and key not in resets and not key.startswith("1'b"):
                fail(f"net {key} of {instance.name}/{pin} in the mapped patch has no source")

    # Place each cell on the nearest free spare of its master
    by_master = {}
    for spare in free:
        by_master.setdefault(spare["master"], []).append(spare)
    used = set()

    def candidates(cell):
        return [spare for spare in by_master.get(cell.master, [])
                if spare["instance"] not in used
                and (cell.register is None or spare["clock"] == cell.register["clock"])]

    everything = [point for net in placement.nets.values() for point in net.fixed_points]
    middle = (sum(x for x, _ in everything) / len(everything), sum(y for _, y in everything) / len(everything))
    order = sorted(placement.cells, key=lambda cell: -sum(1 for net in placement.nets_of(cell) if net.fixed_points))
    for cell in order:
        targets = [point for net in placement.nets_of(cell) for point in net.fixed_points]
        target = (sum(x for x, _ in targets) / len(targets), sum(y for _, y in targets) / len(targets)) \
            if targets else middle
        found = candidates(cell)
        if not found:
            need = sum(1 for other in placement.cells if other.master == cell.master)
            fail(f"no free spare {cell.master}{' on ' + cell.register['clock'] if cell.register else ''} "
                 f"for {cell.name}; the patch needs {need}")
        cell.spare = min(found, key=lambda spare: (distance(spare["point"], target), spare["instance"]))
        used.add(cell.spare["instance"])

    # Improve the places by moves and swaps
    # Cost is the added wire, and heavily each estimated slew over the target.
    start_cost = placement.cost(placement.nets.values())
    for _ in range(8):
        improved = False
        for cell in placement.cells:
            here = cell.spare
            affected = placement.nets_of(cell)
            base = placement.cost(affected)
            best = (1e-6, None)
            for spare in candidates(cell):
                if distance(spare["point"], here["point"]) > 400:
                    continue
                cell.spare = spare
                gain = base - placement.cost(affected)
                if gain > best[0]:
                    best = (gain, ("move", spare))
            cell.spare = here
            for other in placement.cells:
                if other is cell or other.master != cell.master or cell.register or other.register:
                    continue
                both = list({net.key: net for net in affected + placement.nets_of(other)}.values())
                before = placement.cost(both)
                cell.spare, other.spare = other.spare, cell.spare
                gain = before - placement.cost(both)
                cell.spare, other.spare = other.spare, cell.spare
                if gain > best[0]:
                    best = (gain, ("swap", other))
            if best[1] is None:
                continue
            improved = True
            action, target = best[1]
            if action == "move":
                used.discard(here["instance"])
                used.add(target["instance"])
                cell.spare = target
            else:
                cell.spare, target.spare = target.spare, cell.spare
        if not improved:
            break
    print(f"eco_spares: placement cost {start_cost:.0f} at first, {placement.cost(placement.nets.values()):.0f} "
          f"after moves and swaps")

    # Put a repeater on each net whose slew stays over the target
    # Either a mux2 held on its first input or a pair of inverters of one
    # group, whichever leaves the lower slew.
    def insert_repeater(net, option, names):
        readers = placement.readers(net)
        saved = [(cell, dict(cell.pins)) for cell, _ in readers]
        fixed = (net.fixed_points, net.fixed_load)
        added = []
        previous = net.key
        for index, (spare, pin_in, pin_out) in enumerate(option):
            key = f"{net.key}:repeat{index}"
            cell = Cell(spare["instance"], spare["master"], {pin_in: previous, pin_out: key}, repeater=True)
            cell.spare = spare
            repeat_net = Net(key, "internal", names[index])
            placement.cells.append(cell)
            placement.nets[key] = repeat_net
            added.append((cell, repeat_net))
            previous = key
        for cell, pin in readers:
            cell.pins[pin] = previous
        if net.kind == "output":
            added[-1][1].fixed_points, added[-1][1].fixed_load = fixed
            net.fixed_points, net.fixed_load = [], 0.0

        def undo():
            for cell, repeat_net in added:
                placement.cells.remove(cell)
                del placement.nets[repeat_net.key]
            for cell, pins in saved:
                cell.pins = pins
            net.fixed_points, net.fixed_load = fixed
        return added, undo

    for net in list(placement.nets.values()):
        length, slew = placement.estimate(net)
        if slew is None or slew <= placement.target:
            continue
        origin = placement.driver_of(net)[2]
        options = [[(spare, "A0", "X")] for spare in by_master.get(f"{prefix}mux2_1", [])
                   if spare["instance"] not in used]
        groups = {}
        for spare in by_master.get(f"{prefix}inv_2", []):
            if spare["instance"] not in used:
                groups.setdefault(spare["group"], []).append(spare)
        options += [[(group[0], "A", "Y"), (group[1], "A", "Y")] for group in groups.values() if len(group) >= 2]
        best = None
        for option in options:
            if distance(option[0][0]["point"], origin) > 300:
                continue
            added, undo = insert_repeater(net, option, [""] * len(option))
            worst = max(placement.estimate(item)[1] for item in [net] + [repeat for _, repeat in added])
            undo()
            if best is None or worst < best[0] - 1e-9:
                best = (worst, option)
        if best is None or best[0] >= slew:
            print(f"eco_spares: no spare repeater lowers the estimated slew of {net.name}, {slew:.2f} ns")
            continue
        label = net.name[len(arguments.net_prefix):] if net.kind != "cut" else net.name.split(".")[-1].strip("_")
        names = [fresh_net(f"{label}_repeat{index}") for index in range(len(best[1]))]
        added, _ = insert_repeater(net, best[1], names)
        for cell, _ in added:
            used.add(cell.spare["instance"])
        if net.kind == "output":
            added[-1][1].kind = "output"
            for item in outputs.values():
                if item.get("net") == net.name:
                    item["net"] = added[-1][1].name
        print(f"eco_spares: repeater {' '.join(cell.spare['instance'] for cell, _ in added)} on {net.name}, "
              f"estimated slew {slew:.2f} -> {best[0]:.2f} ns")

    # Check the estimates
    estimates = []
    for net in placement.nets.values():
        length, slew = placement.estimate(net)
        estimates.append((net, length, slew))
        if slew is not None and slew > arguments.slew_limit:
            fail(f"net {net.name} keeps an estimated slew of {slew:.2f} ns, over {arguments.slew_limit} ns")

    # Choose each new register's reset net by nearness
    reset_nets = {}
    for port, item in resets.items():
        flop = next(cell for cell in placement.cells if cell.register is item)
        here = flop.spare["point"]
        best = None
        for name in item["reset_nets"]:
            points = [places[instance.name][1:] for instance, _ in net_pins.get(name, []) if instance.name in places]
            if points:
                gap = min(distance(point, here) for point in points)
                if best is None or gap < best[0]:
                    best = (gap, name)
        if best is None:
            fail(f"no reset net of {item['register']} has a placed pin")
        reset_nets[port] = best[1]

    # List the edits
    edits = []
    for cell in placement.cells:
        spare = cell.spare
        master = library.cells[cell.master]
        for pin in master.inputs + master.outputs:
            key = cell.pins.get(pin)
            before = spare["pins"].get(pin)
            if key is None or key in clocks:
                continue
            if key in resets:
                target = reset_nets[key]
            elif key.startswith("1'b"):
                # A spare input already sits on its group's low tie net.
                if not before or not before.endswith("_lo"):
                    fail(f"{spare['instance']}/{pin} is on '{before}', not on a low tie net")
                target = before if key == "1'b0" else before[:-3] + "_hi"
                if target not in net_pins:
                    fail(f"no tie net {target} for {spare['instance']}/{pin}")
            else:
                target = placement.nets[key].name
            if target != before:
                edits.append((spare["instance"], pin, before, target))
    for item in outputs.values():
        edits.append((item["instance"], item["pin"], item["old_net"], item["net"]))
    new_nets = sorted(net.name for net in placement.nets.values() if net.kind != "cut")

    # Check the edited netlist against the new one on another draw
    constants = {}
    for text in arguments.constant:
        name, value = text.split("=")
        constants[name] = int(value)
    edited = copy.deepcopy(old)
    for name, pin, before, target in edits:
        instance = edited.instances[name]
        if instance.pins.get(pin) != before:
            fail(f"{name}/{pin} is on {instance.pins.get(pin)}, not {before}")
        instance.pins[pin] = target
    for cell in placement.cells:
        if cell.register:
            spare = edited.instances.pop(cell.spare["instance"])
            spare.name = cell.register["instance"]
            edited.instances[spare.name] = spare
    patterns = eco_logic.Patterns(arguments.patterns, arguments.seed)
    checked_old = eco_diff.Side("edited", arguments.old, library, patterns, constants, netlist=edited)
    checked_new = eco_diff.Side("new", arguments.new, library, patterns, constants)
    difference = eco_diff.compare(checked_old, checked_new, arguments.inserted)
    faults = list(difference["faults"])
    if difference["changed"]:
        faults.append(f"{len(difference['changed'])} registers still differ, first {difference['changed'][0]}")
    if difference["added"]:
        faults.append(f"{len(difference['added'])} new registers have no spare, first {difference['added'][0]}")

    # Prove the patched next states where their support is small
    old_cones = eco_logic.Cones(checked_old.simulation)
    new_cones = eco_logic.Cones(checked_new.simulation)
    proved = []
    simulated = []
    for name in sorted({item["register"] for item in outputs.values()} | set(registers_by_name)):
        before = checked_old.registers.get(name)
        after = checked_new.registers.get(name)
        if before is None or after is None:
            faults.append(f"register {name} is missing from the edited or the new netlist")
            continue
        for key in ("next_state", "clear", "preset"):
            old_text = getattr(library.cells[before.master], key)
            new_text = getattr(library.cells[after.master], key)
            if not old_text and not new_text:
                continue
            if not old_text or not new_text:
                faults.append(f"register {name} has a {key} in one netlist only")
                continue
            both = old_cones.function_support(before, old_text) | new_cones.function_support(after, new_text)
            if len(both) > arguments.prove_limit:
                simulated.append(f"{name} {key}")
                continue
            order = sorted(both)
            if old_cones.function_table(before, old_text, order) != new_cones.function_table(after, new_text, order):
                faults.append(f"the {key} of register {name} differs over its {len(order)} sources")
            else:
                proved.append(f"{name} {key}")
    print(f"eco_spares: {len(proved)} patched register functions proved by truth table, "
          f"{len(simulated)} by simulation alone")
    for message in faults:
        print(f"eco_spares: check: {message}")
    if faults:
        fail(f"the edited netlist differs from {arguments.new} on draw {arguments.seed}")
    print(f"eco_spares: check passed, the edited netlist equals the new one on {patterns.width} patterns "
          f"of draw {arguments.seed}")

    # Write the edits
    lines = [
        "# Functional ECO edits",
        "",
        "set eco_block [ord::get_db_block]",
        "",
        "proc eco_fail {message} {",
        '    puts "FAIL: eco edits: $message"',
        "    error $message",
        "}",
        "",
        "proc eco_move {instance pin before after} {",
        "    set inst [$::eco_block findInst $instance]",
        '    if {$inst eq "NULL"} { eco_fail "no instance $instance" }',
        "    set iterm [$inst findITerm $pin]",
        '    if {$iterm eq "NULL"} { eco_fail "no pin $instance/$pin" }',
        "    set net [$iterm getNet]",
        '    set current [expr {$net eq "NULL" ? "" : [$net getName]}]',
        '    if {$current ne $before} { eco_fail "$instance/$pin is on \'$current\', not \'$before\'" }',
        "    set target [$::eco_block findNet $after]",
        '    if {$target eq "NULL"} { eco_fail "no net $after" }',
        "    # Lift dont_touch for the move alone, as spares and their ties carry it.",
        "    set held [$inst isDoNotTouch]",
        '    set nets [expr {$net eq "NULL" ? [list $target] : [list $net $target]}]',
        "    set held_nets [lmap item $nets { $item isDoNotTouch }]",
        "    $inst setDoNotTouch 0",
        "    foreach item $nets { $item setDoNotTouch 0 }",
        '    if {$net ne "NULL"} { $iterm disconnect }',
        "    $iterm connect $target",
        "    $inst setDoNotTouch $held",
        "    foreach item $nets state $held_nets { $item setDoNotTouch $state }",
        "}",
        "",
        "# Create the patch nets",
    ]
    for name in new_nets:
        lines.append(f"if {{[$eco_block findNet {{{name}}}] ne \"NULL\"}} {{ eco_fail \"net {name} exists\" }}")
        lines.append(f"odb::dbNet_create $eco_block {{{name}}}")
    lines += ["", "# Move the spare and register pins"]
    for name, pin, before, target in edits:
        lines.append(f"eco_move {{{name}}} {pin} {{{before or ''}}} {{{target}}}")
    lines += ["", f'puts "eco edits: {len(new_nets)} nets created, {len(edits)} pins moved"', ""]
    with open(arguments.edits, "w") as channel:
        channel.write("\n".join(lines))

    # Write the report
    report = [f"spare cells used {len(placement.cells)} of {len(free)} free, "
              f"{sum(1 for cell in placement.cells if cell.repeater)} of them repeaters", ""]
    report.append(f"{'patch cell':22s} {'spare':26s} {'master':26s} {'x_um':>9s} {'y_um':>9s}")
    for cell in sorted(placement.cells, key=lambda cell: cell.spare["instance"]):
        label = "repeater" if cell.repeater else cell.name
        report.append(f"{label:22s} {cell.spare['instance']:26s} {cell.master:26s} "
                      f"{cell.spare['point'][0]:9.2f} {cell.spare['point'][1]:9.2f}")
    report.append("")
    report.append(f"{'master':26s} {'used':>5s} {'free':>5s}")
    for master in sorted(by_master):
        count = sum(1 for cell in placement.cells if cell.master == master)
        report.append(f"{master:26s} {count:5d} {len(by_master[master]):5d}")
    report.append("")
    report.append(f"{'net':28s} {'kind':8s} {'added um':>9s} {'slew ns':>8s}")
    for net, length, slew in sorted(estimates, key=lambda item: -(item[2] or 0)):
        report.append(f"{net.name:28s} {net.kind:8s} {length:9.1f} {slew if slew is not None else 0:8.3f}")
    report.append("")
    for port, name in reset_nets.items():
        report.append(f"reset of {resets[port]['register']}: {name}, nearest of {len(resets[port]['reset_nets'])}")
    for item in outputs.values():
        report.append(f"register {item['instance']} D: {item['old_net']} -> {item['net']}")
    report.append(f"new nets {len(new_nets)}, pins moved {len(edits)}")
    report.append(f"check: edited netlist equals {arguments.new} on {patterns.width} patterns of draw {arguments.seed}")
    report.append(f"check: {len(proved)} patched register functions proved by truth table"
                  f"{', ' + str(len(simulated)) + ' by simulation alone: ' + ', '.join(simulated) if simulated else ''}")
    with open(arguments.report, "w") as channel:
        channel.write("\n".join(report) + "\n")
    print(f"eco_spares: {len(placement.cells)} spares used, {len(new_nets)} new nets, {len(edits)} pins moved; "
          f"wrote {arguments.edits} and {arguments.report} in {time.time() - started:.1f} s")


if __name__ == "__main__":
    main()
