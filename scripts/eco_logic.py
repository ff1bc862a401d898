"""Netlist logic for functional ECOs."""

import hashlib
import re
import sys


# Liberty

LIBERTY_TOKEN = re.compile(
    r"/\*.*?\*/"
    r"|(?P<group>\w+)\s*\((?P<args>[^)]*)\)\s*\{"
    r"|(?P<complex>\w+)\s*\((?P<items>[^)]*)\)\s*;"
    r"|(?P<attr>\w+)\s*:\s*(?P<value>\"(?:[^\"\\]|\\.)*\"|[^;\n]*?)\s*;"
    r"|(?P<close>\})",
    re.S,
)


class Group:
    __slots__ = ("kind", "args", "attrs", "children")

    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.children = []

    def find(self, kind):
        return [child for child in self.children if child.kind == kind]


def parse_liberty_text(text):
    root = Group("root", [])
    stack = [root]
    for match in LIBERTY_TOKEN.finditer(text):
        if match.group("group"):
            args = [arg.strip().strip('"') for arg in match.group("args").split(",") if arg.strip()]
            group = Group(match.group("group"), args)
            stack[-1].children.append(group)
            stack.append(group)
        elif match.group("complex"):
            stack[-1].attrs[match.group("complex")] = match.group("items")
        elif match.group("attr"):
            stack[-1].attrs[match.group("attr")] = match.group("value").strip().strip('"')
        elif match.group("close"):
            if len(stack) > 1:
                stack.pop()
    return root


class Cell:
    """Pins, functions and state of one Liberty cell."""

    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.functions = {}
        self.clock_pins = set()
        self.state = None
        self.next_state = None
        self.clear = None
        self.preset = None
        self.clocked_on = None
        self.clock_gate = False
        self.gate_enable = []
        self.macro = False
        self.input_set = set()
        self.output_set = set()
        self.capacitance = {}
        self.transitions = {}

    @property
    def sequential(self):
        return self.state is not None or self.clock_gate or self.macro


class Library:
    def __init__(self):
        self.cells = {}
        self.capacitance_unit = 1e-12

    def transition(self, master, pin, load, slew):
        """Worst output transition of a pin at a load in farads."""
        cell = self.cells[master]
        tables = cell.transitions.get(pin)
        if not tables:
            return None
        return max(table_value(table, slew, load / self.capacitance_unit) for table in tables)

    def pin_load(self, master, pin):
        return self.cells[master].capacitance.get(pin, 0.0) * self.capacitance_unit

    def read(self, path, macro=False):
        with open(path) as channel:
            root = parse_liberty_text(channel.read())
        for library in root.find("library"):
            self.capacitance_unit = capacitance_unit(library.attrs.get("capacitive_load_unit", "1,pf"))
            templates = {}
            for template in library.find("lu_table_template"):
                templates[template.args[0]] = template
            bus_types = {}
            for type_group in library.find("type"):
                high = int(type_group.attrs.get("bit_from", 0))
                low = int(type_group.attrs.get("bit_to", 0))
                bus_types[type_group.args[0]] = (high, low)
            for group in library.find("cell"):
                self.cells[group.args[0]] = self._cell(group, bus_types, macro, templates)

    @staticmethod
    def _cell(group, bus_types, macro, templates):
        cell = Cell(group.args[0])
        cell.macro = macro or bool(group.find("memory"))
        pins = []
        for pin in group.find("pin"):
            pins.append((pin.args[0], pin))
        for bus in group.find("bus"):
            high, low = bus_types.get(bus.attrs.get("bus_type"), (0, 0))
            step = -1 if high >= low else 1
            for index in range(high, low + step, step):
                pins.append((f"{bus.args[0]}[{index}]", bus))
        for name, pin in pins:
            direction = pin.attrs.get("direction")
            if direction == "input":
                cell.inputs.append(name)
            elif direction in ("output", "inout"):
                cell.outputs.append(name)
            if pin.attrs.get("clock") == "true" or pin.attrs.get("clock_gate_clock_pin") == "true":
                cell.clock_pins.add(name)
            if pin.attrs.get("clock_gate_enable_pin") == "true" or pin.attrs.get("clock_gate_test_pin") == "true":
                cell.gate_enable.append(name)
            if "function" in pin.attrs:
                cell.functions[name] = pin.attrs["function"]
            if "capacitance" in pin.attrs:
                cell.capacitance[name] = float(pin.attrs["capacitance"])
            tables = []
            for timing in pin.find("timing"):
                for kind in ("rise_transition", "fall_transition"):
                    for table in timing.find(kind):
                        read = lookup_table(table, templates)
                        if read:
                            tables.append(read)
            if tables:
                cell.transitions[name] = tables
        state = group.find("ff") + group.find("latch")
        if state:
            element = state[0]
            cell.state = tuple(element.args)
            cell.next_state = element.attrs.get("next_state") or element.attrs.get("data_in")
            cell.clear = element.attrs.get("clear")
            cell.preset = element.attrs.get("preset")
            cell.clocked_on = element.attrs.get("clocked_on") or element.attrs.get("enable")
            if element.kind == "latch":
                cell.clocked_on = None
        if group.attrs.get("clock_gating_integrated_cell") or group.find("statetable"):
            cell.clock_gate = True
        cell.input_set = set(cell.inputs)
        cell.output_set = set(cell.outputs)
        return cell


def numbers(text):
    return [float(value) for value in re.split(r"[\s,\\\"]+", text) if value]


def capacitance_unit(text):
    """Farads of one unit of capacitive_load_unit (1,pf)."""
    value, unit = [part.strip().strip('"') for part in text.split(",")]
    return float(value) * {"pf": 1e-12, "ff": 1e-15}[unit.lower()]


def lookup_table(table, templates):
    """A transition table as (slews, loads, rows) with loads in the library's unit."""
    template = templates.get(table.args[0]) if table.args else None
    variables = {}
    for key in ("variable_1", "variable_2"):
        if template is not None and key in template.attrs:
            variables[key] = template.attrs[key]
    indexes = {}
    for key in ("index_1", "index_2"):
        text = table.attrs.get(key) or (template.attrs.get(key) if template is not None else None)
        if text is None:
            return None
        indexes[key] = numbers(text)
    if "values" not in table.attrs:
        return None
    rows = [numbers(row) for row in re.findall(r'"([^"]*)"', table.attrs["values"])]
    if variables.get("variable_1") == "total_output_net_capacitance":
        loads, slews = indexes["index_1"], indexes["index_2"]
        rows = [list(column) for column in zip(*rows)]
    else:
        slews, loads = indexes["index_1"], indexes["index_2"]
    if len(rows) != len(slews) or any(len(row) != len(loads) for row in rows):
        return None
    return slews, loads, rows


def interpolate(axis, value):
    if len(axis) == 1:
        return 0, 0, 0.0
    index = 0
    while index < len(axis) - 2 and value > axis[index + 1]:
        index += 1
    low, high = axis[index], axis[index + 1]
    return index, index + 1, (value - low) / (high - low)


def table_value(table, slew, load):
    slews, loads, rows = table
    first, second, share = interpolate(slews, slew)
    left, right, part = interpolate(loads, load)
    near = rows[first][left] + (rows[first][right] - rows[first][left]) * part
    far = rows[second][left] + (rows[second][right] - rows[second][left]) * part
    return near + (far - near) * share


# Boolean functions

FUNCTION_TOKEN = re.compile(r"\s*(?:(?P<name>[A-Za-z_][A-Za-z0-9_\[\]]*)|(?P<const>[01])|(?P<op>[!'&*|+^()]))")


def parse_function(text):
    """Parse a Liberty function into a tree of tuples."""
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip() == "":
                break
            raise ValueError(f"cannot read function '{text}'")
        position = match.end()
        for kind in ("name", "const", "op"):
            if match.group(kind) is not None:
                tokens.append((kind, match.group(kind)))
    tokens.append(("end", ""))
    index = 0

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def primary():
        kind, value = take()
        if (kind, value) == ("op", "!"):
            return ("not", primary())
        if (kind, value) == ("op", "("):
            result = either()
            if take() != ("op", ")"):
                raise ValueError(f"unbalanced function '{text}'")
        elif kind == "name":
            result = ("var", value)
        elif kind == "const":
            result = ("const", int(value))
        else:
            raise ValueError(f"cannot read function '{text}'")
        while tokens[index] == ("op", "'"):
            take()
            result = ("not", result)
        return result

    def conjunction():
        result = primary()
        while True:
            token = tokens[index]
            if token in (("op", "&"), ("op", "*")):
                take()
                result = ("and", result, primary())
            elif token[0] in ("name", "const") or token in (("op", "!"), ("op", "(")):
                result = ("and", result, primary())
            else:
                return result

    def exclusive():
        result = conjunction()
        while tokens[index] == ("op", "^"):
            take()
            result = ("xor", result, conjunction())
        return result

    def either():
        result = exclusive()
        while tokens[index] in (("op", "|"), ("op", "+")):
            take()
            result = ("or", result, exclusive())
        return result

    tree = either()
    if tokens[index][0] != "end":
        raise ValueError(f"cannot read function '{text}'")
    return tree


def function_names(tree, names=None):
    names = [] if names is None else names
    if tree[0] == "var":
        if tree[1] not in names:
            names.append(tree[1])
    elif tree[0] != "const":
        for branch in tree[1:]:
            function_names(branch, names)
    return names


def render_python(tree):
    kind = tree[0]
    if kind == "var":
        return f"v[{tree[1]!r}]"
    if kind == "const":
        return "M" if tree[1] else "0"
    if kind == "not":
        return f"(M^{render_python(tree[1])})"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({render_python(tree[1])}{operator}{render_python(tree[2])})"


def render_verilog(tree, operands):
    kind = tree[0]
    if kind == "var":
        return operands[tree[1]]
    if kind == "const":
        return f"1'b{tree[1]}"
    if kind == "not":
        return f"~{render_verilog(tree[1], operands)}"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({render_verilog(tree[1], operands)} {operator} {render_verilog(tree[2], operands)})"


class Function:
    cache = {}

    def __init__(self, text):
        self.text = text
        self.tree = parse_function(text)
        self.names = function_names(self.tree)
        self.code = eval(f"lambda v, M: {render_python(self.tree)}")

    @classmethod
    def get(cls, text):
        if text not in cls.cache:
            cls.cache[text] = cls(text)
        return cls.cache[text]

    def __call__(self, values, mask):
        return self.code(values, mask)

    def verilog(self, operands):
        """The function as a Verilog expression over the given operand names."""
        return render_verilog(self.tree, operands)


# Verilog netlists

VERILOG_TOKEN = re.compile(
    r"\s+|//[^\n]*|/\*.*?\*/"
    r"|(?P<escaped>\\\S+)"
    r"|(?P<number>\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)"
    r"|(?P<name>[A-Za-z_][A-Za-z0-9_$]*)"
    r"|(?P<punct>[()\[\]{},;:.=#])",
    re.S,
)


def verilog_tokens(text):
    tokens = []
    for match in VERILOG_TOKEN.finditer(text):
        kind = match.lastgroup
        if kind is None:
            continue
        value = match.group(kind)
        if kind == "escaped":
            tokens.append(("name", value[1:]))
        else:
            tokens.append((kind, value))
    tokens.append(("end", ""))
    return tokens


class Instance:
    __slots__ = ("name", "master", "pins")

    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.pins = {}


class Netlist:
    """A flat gate netlist: ports, nets and instances with pin-to-net maps."""

    def __init__(self):
        self.name = ""
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.aliases = []
        self.buses = {}

    @classmethod
    def read(cls, path, top=None):
        with open(path) as channel:
            tokens = verilog_tokens(channel.read())
        modules = []
        index = 0
        while tokens[index][0] != "end":
            if tokens[index] == ("name", "module"):
                netlist = cls()
                index = netlist._module(tokens, index + 1)
                modules.append(netlist)
            else:
                index += 1
        if not modules:
            sys.exit(f"eco: no module in {path}")
        if top:
            for netlist in modules:
                if netlist.name == top:
                    return netlist
            sys.exit(f"eco: no module {top} in {path}")
        return modules[-1]

    def _bits(self, name, tokens, index):
        """Read an optional select after a name; return the bit names and the next index."""
        if tokens[index] == ("punct", "["):
            high = int(tokens[index + 1][1])
            if tokens[index + 2] == ("punct", ":"):
                low = int(tokens[index + 3][1])
                index += 5
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)], index
            return [f"{name}[{high}]"], index + 3
        if name in self.buses:
            high, low = self.buses[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)], index
        return [name], index

    def _expression(self, tokens, index):
        kind, value = tokens[index]
        if kind == "punct" and value == "{":
            bits = []
            index += 1
            while tokens[index] != ("punct", "}"):
                if tokens[index] == ("punct", ","):
                    index += 1
                    continue
                more, index = self._expression(tokens, index)
                bits.extend(more)
            return bits, index + 1
        if kind == "number":
            if "'" in value:
                width, digits = value.split("'")
                base = digits.lstrip("sS")[0].lower()
                number = int(digits.lstrip("sS")[1:].replace("_", ""), {"b": 2, "h": 16, "d": 10, "o": 8}[base])
                width = int(width)
                return [f"1'b{(number >> bit) & 1}" for bit in range(width - 1, -1, -1)], index + 1
            return [f"1'b{int(value) & 1}"], index + 1
        if kind == "name":
            return self._bits(value, tokens, index + 1)
        raise ValueError(f"unexpected '{value}' in a connection")

    def _module(self, tokens, index):
        self.name = tokens[index][1]
        while tokens[index] != ("punct", ";"):
            index += 1
        index += 1
        while tokens[index] != ("name", "endmodule"):
            kind, value = tokens[index]
            if kind == "name" and value in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
                index = self._declaration(tokens, index)
            elif kind == "name" and value == "assign":
                index += 1
                left, index = self._expression(tokens, index)
                index += 1
                right, index = self._expression(tokens, index)
                self.aliases.extend(zip(left, right))
                index += 1
            elif kind == "name":
                index = self._instance(tokens, index)
            else:
                index += 1
        return index + 1

    def _declaration(self, tokens, index):
        kind = tokens[index][1]
        index += 1
        if tokens[index] == ("name", "wire"):
            index += 1
        bus = None
        if tokens[index] == ("punct", "["):
            bus = (int(tokens[index + 1][1]), int(tokens[index + 3][1]))
            index += 5
        while tokens[index] != ("punct", ";"):
            if tokens[index][0] == "name":
                name = tokens[index][1]
                if bus:
                    self.buses[name] = bus
                if kind in ("input", "output"):
                    bits = self._bits(name, tokens, index + 1)[0] if bus else [name]
                    (self.inputs if kind == "input" else self.outputs).extend(bits)
            index += 1
        return index + 1

    def _instance(self, tokens, index):
        master = tokens[index][1]
        index += 1
        if tokens[index] == ("punct", "#"):
            depth = 0
            index += 1
            while True:
                if tokens[index] == ("punct", "("):
                    depth += 1
                elif tokens[index] == ("punct", ")"):
                    depth -= 1
                    if depth == 0:
                        break
                index += 1
            index += 1
        name = tokens[index][1]
        index += 1
        instance = Instance(name, master)
        if tokens[index] != ("punct", "("):
            raise ValueError(f"cannot read instance {name} of {master}")
        index += 1
        while tokens[index] != ("punct", ")"):
            if tokens[index] == ("punct", "."):
                pin = tokens[index + 1][1]
                index += 3
                if tokens[index] == ("punct", ")"):
                    index += 1
                    continue
                bits, index = self._expression(tokens, index)
                index += 1
                if len(bits) == 1:
                    instance.pins[pin] = bits[0]
                else:
                    for offset, bit in enumerate(bits):
                        instance.pins[(pin, offset, len(bits))] = bit
            else:
                index += 1
        self.instances[name] = instance
        return index + 2

    def bind(self, library):
        """Resolve bus pins against the Liberty pin names and check every master."""
        missing = sorted({instance.master for instance in self.instances.values()
                          if instance.master not in library.cells})
        if missing:
            sys.exit(f"eco: no Liberty cell for {', '.join(missing[:5])}")
        for instance in self.instances.values():
            cell = library.cells[instance.master]
            if any(isinstance(pin, tuple) for pin in instance.pins):
                pins = {}
                for pin, net in instance.pins.items():
                    if isinstance(pin, tuple):
                        base, offset, width = pin
                        members = [name for name in cell.inputs + cell.outputs if name.startswith(base + "[")]
                        if len(members) != width:
                            sys.exit(f"eco: {instance.name}/{base} has {width} bits, Liberty {len(members)}")
                        pins[members[offset]] = net
                    else:
                        pins[pin] = net
                instance.pins = pins


# Random words

class Patterns:
    """Source words: half of uniform bits, a quarter mostly zeros and a quarter mostly ones.

    The biased blocks make wide equality and zero tests true often enough
    that functions which differ only there are still told apart.
    """

    def __init__(self, width, seed):
        self.block = max(64, width // 4 // 64 * 64)
        self.width = 4 * self.block
        self.mask = (1 << self.width) - 1
        self.seed = seed

    def _bits(self, name, count):
        digest = hashlib.shake_256(f"{self.seed}:{name}".encode()).digest(count * self.block // 8)
        size = self.block // 8
        return [int.from_bytes(digest[k * size:(k + 1) * size], "little") for k in range(count)]

    def word(self, name):
        parts = self._bits(name, 10)
        uniform = parts[0] | (parts[1] << self.block)
        zeros = parts[2] & parts[3] & parts[4] & parts[5]
        ones = parts[6] | parts[7] | parts[8] | parts[9]
        return uniform | (zeros << (2 * self.block)) | (ones << (3 * self.block))


class Simulation:
    """Bit-parallel evaluation of a netlist's combinational logic.

    Register states, ports and macro outputs are sources, each with the
    word of its name, so that two netlists with the same registers see
    the same inputs.
    """

    def __init__(self, netlist, library, patterns, constants):
        self.netlist = netlist
        self.library = library
        self.patterns = patterns
        self.constants = constants
        self.mask = patterns.mask
        self.alias = {}
        for left, right in netlist.aliases:
            self.alias[left] = right
        self.drivers = {}
        self.loads = {}
        self.values = {}
        self.undriven = []
        for instance in netlist.instances.values():
            cell = library.cells[instance.master]
            for pin in list(instance.pins):
                instance.pins[pin] = self.root(instance.pins[pin])
            for pin, net in instance.pins.items():
                if pin in cell.output_set:
                    self.drivers[net] = (instance, pin)
                else:
                    self.loads.setdefault(net, []).append((instance, pin))
        for port in netlist.inputs:
            self.drivers[port] = (None, port)

    def root(self, net):
        seen = 0
        while net in self.alias and seen < 1000:
            net = self.alias[net]
            seen += 1
        return net

    def source(self, kind, name):
        return self.patterns.word(f"{kind}:{name}")

    def run(self):
        mask = self.mask
        values = self.values
        values["1'b0"] = 0
        values["1'b1"] = mask
        for port in self.netlist.inputs:
            if port in self.constants:
                values[port] = mask if self.constants[port] else 0
            else:
                values[port] = self.source("port", port)
        cells = self.library.cells
        combinational = []
        for instance in self.netlist.instances.values():
            cell = cells[instance.master]
            if cell.sequential:
                self._sequential(instance, cell)
            else:
                combinational.append(instance)
        # Nets that nothing drives read 0, as sign-off takes them.
        for net in self.loads:
            if net not in self.drivers and net not in values:
                values[net] = 0
                self.undriven.append(net)
        pending = {}
        waiting = {}
        ready = []
        for instance in combinational:
            cell = cells[instance.master]
            count = 0
            for pin, net in instance.pins.items():
                if pin in cell.input_set and net not in values:
                    waiting.setdefault(net, []).append(instance)
                    count += 1
            pending[instance.name] = count
            if count == 0:
                ready.append(instance)
        done = 0
        while ready:
            instance = ready.pop()
            done += 1
            cell = cells[instance.master]
            operands = {pin: values[net] for pin, net in instance.pins.items() if pin in cell.input_set}
            for pin in cell.outputs:
                net = instance.pins.get(pin)
                if net is None:
                    continue
                function = cell.functions.get(pin)
                if function is None:
                    raise ValueError(f"{instance.master}/{pin} has no function")
                values[net] = Function.get(function)(operands, mask)
                for reader in waiting.pop(net, ()):
                    pending[reader.name] -= 1
                    if pending[reader.name] == 0:
                        ready.append(reader)
        if done < len(combinational):
            stuck = next(instance for instance in combinational if pending[instance.name] > 0)
            raise ValueError(f"combinational loop through {stuck.name}")
        for left in self.alias:
            values[left] = values.get(self.root(left), 0)
        return values

    def _sequential(self, instance, cell):
        mask = self.mask
        if cell.macro:
            for pin in cell.outputs:
                if pin in instance.pins:
                    self.values[instance.pins[pin]] = self.source("macro", f"{instance.name}/{pin}")
            return
        if cell.clock_gate:
            for pin in cell.outputs:
                if pin in instance.pins:
                    self.values[instance.pins[pin]] = self.source("gate", instance.name)
            return
        state = self.source("register", register_name(instance.name))
        true_name, false_name = cell.state
        operands = {true_name: state, false_name: mask ^ state}
        for pin in cell.outputs:
            if pin in instance.pins:
                self.values[instance.pins[pin]] = Function.get(cell.functions[pin])(operands, mask)

    def pin_function(self, instance, text):
        """Evaluate a function of an instance's pins, such as a next state."""
        function = Function.get(text)
        operands = {}
        for name in function.names:
            net = instance.pins.get(name)
            operands[name] = self.values.get(net, 0) if net is not None else 0
        return function(operands, self.mask)


def register_name(instance_name):
    """A register's name without the suffix that synthesis gives its cell."""
    return instance_name.split("$")[0]


def read_def_components(path):
    """Locations (um) and masters of the components of a DEF."""
    places = {}
    units = 1000
    placed = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(path) as channel:
        inside = False
        pending = ""
        for line in channel:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                pending += line
                if ";" in line:
                    match = placed.match(pending.replace("\n", " "))
                    if match:
                        name = match.group(1).replace("\\", "")
                        places[name] = (match.group(2), int(match.group(3)) / units, int(match.group(4)) / units)
                    pending = ""
    return places


class Cones:
    """Supports and exhaustive truth tables of cones of a simulated netlist."""

    def __init__(self, simulation):
        self.simulation = simulation
        self.library = simulation.library
        self.supports = {}

    def source(self, net):
        """The source name of a net that a port or a sequential cell drives, else None."""
        simulation = self.simulation
        if net.startswith("1'b") or net in simulation.constants:
            return ""
        driver = simulation.drivers.get(net)
        if driver is None:
            return ""
        instance, pin = driver
        if instance is None:
            return f"port:{net}"
        cell = self.library.cells[instance.master]
        if cell.macro:
            return f"macro:{instance.name}/{pin}"
        if cell.clock_gate:
            return f"gate:{instance.name}"
        if cell.state is not None:
            return f"register:{register_name(instance.name)}"
        return None

    def inputs(self, net):
        instance, _ = self.simulation.drivers[net]
        cell = self.library.cells[instance.master]
        return [other for pin, other in instance.pins.items() if pin in cell.input_set]

    def support(self, net):
        """Sources that a net depends on through combinational cells."""
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if current in self.supports:
                continue
            source = self.source(current)
            if source is not None:
                self.supports[current] = frozenset([source]) if source else frozenset()
                continue
            if expanded:
                found = set()
                for other in self.inputs(current):
                    found |= self.supports[other]
                self.supports[current] = frozenset(found)
            else:
                stack.append((current, True))
                stack.extend((other, False) for other in self.inputs(current) if other not in self.supports)
        return self.supports[net]

    def truth_table(self, net, names):
        """The function of a net over the named sources, one bit a row."""
        width = 1 << len(names)
        mask = (1 << width) - 1
        variables = {}
        for index, name in enumerate(names):
            block = 1 << index
            word = ((1 << block) - 1) << block
            length = 2 * block
            while length < width:
                word |= word << length
                length *= 2
            variables[name] = word & mask
        simulation = self.simulation
        values = {}
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if current in values:
                continue
            source = self.source(current)
            if source is not None:
                if source == "":
                    constant = current == "1'b1" or simulation.constants.get(current, 0) == 1
                    values[current] = mask if constant else 0
                elif source.startswith("register:"):
                    instance, pin = simulation.drivers[current]
                    cell = self.library.cells[instance.master]
                    state = variables[source]
                    operands = {cell.state[0]: state, cell.state[1]: mask ^ state}
                    values[current] = Function.get(cell.functions[pin])(operands, mask)
                else:
                    values[current] = variables[source]
                continue
            instance, pin = simulation.drivers[current]
            cell = self.library.cells[instance.master]
            pending = [other for other in self.inputs(current) if other not in values]
            if expanded or not pending:
                operands = {name: values[other] for name, other in instance.pins.items() if name in cell.input_set}
                values[current] = Function.get(cell.functions[pin])(operands, mask)
            else:
                stack.append((current, True))
                stack.extend((other, False) for other in pending)
        return values[net]

    def function_table(self, instance, text, names):
        """A function of an instance's pins, such as a next state, over the named sources."""
        function = Function.get(text)
        width = 1 << len(names)
        mask = (1 << width) - 1
        operands = {}
        for name in function.names:
            net = instance.pins.get(name)
            operands[name] = self.truth_table(net, names) if net is not None else 0
        return function(operands, mask)

    def function_support(self, instance, text):
        found = set()
        for name in Function.get(text).names:
            net = instance.pins.get(name)
            if net is not None:
                found |= self.support(net)
        return frozenset(found)
