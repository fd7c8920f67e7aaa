import re

# LIBERTY
class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}           # pin or bus name: direction
        self.functions = {}      # output pin: function
        self.clocked_on = None   # flop clock expression
        self.latch = False
        self.clock_gate = False
        self.area = 0.0

    def is_flop(self):
        return self.clocked_on is not None

    def is_buffer(self):
        return len(self.inputs()) == 1 and any(f.strip() in self.inputs() for f in self.functions.values())

    def is_inverter(self):
        return len(self.inputs()) == 1 and any(
            re.fullmatch(r"\s*!\s*\(?\s*(\w+)\s*\)?\s*", f) for f in self.functions.values())

    def inputs(self):
        return [p for p, d in self.pins.items() if d == "input"]

    def outputs(self):
        return [p for p, d in self.pins.items() if d == "output"]


def read_liberty(paths):
    cells = {}
    group = re.compile(r"^\s*(cell|pin|bus|ff|latch|statetable)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{")
    attribute = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")
    for path in paths:
        stack = []               # open groups: kind, name, depth outside them
        depth = 0
        cell = None
        with open(path) as text:
            for line in text:
                found = group.match(line)
                if found:
                    kind, name = found.groups()
                    stack.append((kind, name, depth))
                    if kind == "cell":
                        cell = Cell(name)
                        cells[name] = cell
                    elif kind == "latch" and cell is not None:
                        cell.latch = True
                else:
                    found = attribute.match(line)
                    if found and stack and cell is not None:
                        key, value = found.groups()
                        kind, name = stack[-1][0], stack[-1][1]
                        if key == "direction" and kind in ("pin", "bus"):
                            # a pin inside a bus group counts under the bus's name
                            owner = next((n for k, n, _ in reversed(stack) if k == "bus"), name)
                            cell.pins.setdefault(owner, value)
                        elif key == "function" and kind == "pin":
                            cell.functions[name] = value
                        elif key == "clocked_on" and kind == "ff":
                            cell.clocked_on = value
                        elif key == "area" and kind == "cell":
                            cell.area = float(value)
                        elif key == "clock_gating_integrated_cell":
                            cell.clock_gate = True
                depth += line.count("{") - line.count("}")
                while stack and stack[-1][2] >= depth:
                    if stack.pop()[0] == "cell":
                        cell = None
    return cells


# VERILOG
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|/\*.*?\*/|//[^\n]*|\S", re.S)


class Instance:
    def __init__(self, kind, name):
        self.kind = kind
        self.name = name
        self.pins = {}           # pin bit name: net bit name


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}          # port name: (direction, msb, lsb) with msb None for a scalar
        self.order = []
        self.vectors = {}        # vector name: (msb, lsb)
        self.instances = []

    def port_bits(self, name):
        direction, msb, lsb = self.ports[name]
        if msb is None:
            return [name]
        step = -1 if msb >= lsb else 1
        return ["%s[%d]" % (name, i) for i in range(msb, lsb + step, step)]

    def bits(self, name):
        if name in self.vectors:
            msb, lsb = self.vectors[name]
            step = -1 if msb >= lsb else 1
            return ["%s[%d]" % (name, i) for i in range(msb, lsb + step, step)]
        return [name]


def read_verilog(path):
    with open(path) as text:
        tokens = [t for t in TOKEN.findall(text.read()) if not t.startswith(("/*", "//"))]
    modules = {}
    position = 0

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def expression(module):
        nonlocal position
        token = take()
        if token == "{":
            bits = []
            while True:
                bits += expression(module)
                token = take()
                if token == "}":
                    return bits
        if token == ")":
            position -= 1
            return []
        if "'" in token:
            width, value = token.split("'")
            digits = bin(int(value[1:].replace("_", ""), {"b": 2, "h": 16, "d": 10}[value[0].lower()]))[2:]
            return ["1'b" + d for d in digits.zfill(int(width))[-int(width):]]
        name = token
        if tokens[position] == "[":
            take()
            index = take()
            if tokens[position] == ":":
                take()
                low = take()
                take()
                high = int(index)
                step = -1 if high >= int(low) else 1
                return ["%s[%d]" % (name, i) for i in range(high, int(low) + step, step)]
            take()
            return ["%s[%s]" % (name, index)]
        return module.bits(name)

    while position < len(tokens):
        token = take()
        if token != "module":
            continue
        module = Module(take())
        modules[module.name] = module
        while take() != ";":
            pass
        while True:
            token = take()
            if token == "endmodule":
                break
            if token in ("input", "output", "inout", "wire"):
                msb = lsb = None
                if tokens[position] == "[":
                    take()
                    msb = int(take())
                    take()
                    lsb = int(take())
                    take()
                names = []
                while True:
                    names.append(take())
                    if take() == ";":
                        break
                for name in names:
                    if msb is not None:
                        module.vectors[name] = (msb, lsb)
                    if token != "wire":
                        module.ports[name] = (token, msb, lsb)
                        module.order.append(name)
                continue
            if token == "assign":
                target = expression(module)
                take()
                source = expression(module)
                take()
                for a, b in zip(target, source):
                    module.instances.append(_assignment(a, b))
                continue
            instance = Instance(token, take())
            if tokens[position] == "#":
                raise ValueError("parameterized instance %s in %s" % (instance.name, path))
            take()
            while True:
                token = take()
                if token == ")":
                    break
                if token == ",":
                    continue
                if token != ".":
                    raise ValueError("connection by order in %s of %s" % (instance.name, path))
                pin = take()
                take()
                bits = expression(module)
                take()
                if len(bits) == 1:
                    instance.pins[pin] = bits[0]
                else:
                    for offset, bit in enumerate(bits):
                        instance.pins["%s[%d]" % (pin, len(bits) - 1 - offset)] = bit
            take()
            module.instances.append(instance)
    return modules


def _assignment(target, source):
    instance = Instance("assign", "assign %s = %s" % (target, source))
    instance.pins["A"] = source
    instance.pins["X"] = target
    return instance


ASSIGN = Cell("assign")
ASSIGN.pins = {"A": "input", "X": "output"}
ASSIGN.functions = {"X": "A"}


def base_pin(pin):
    return pin.split("[")[0]


# CONNECTIVITY
class Graph:
    """Drivers and loads of every net of one module."""

    def __init__(self, module, cells, blocks=None):
        self.module = module
        self.cells = cells
        self.blocks = blocks or {}
        self.driver = {}
        self.loads = {}
        self.instances = {i.name: i for i in module.instances}
        for name in module.order:
            direction = module.ports[name][0]
            for bit in module.port_bits(name):
                if direction == "input":
                    self.driver[bit] = ("port", bit)
                else:
                    self.loads.setdefault(bit, []).append(("port", bit))
        for instance in module.instances:
            for pin, net in instance.pins.items():
                direction = self.direction(instance, pin)
                if direction == "output":
                    if net in self.driver and not net.startswith("1'b"):
                        raise ValueError("net %s has two drivers" % net)
                    self.driver[net] = (instance, pin)
                elif direction == "input":
                    self.loads.setdefault(net, []).append((instance, pin))

    def cell(self, instance):
        if instance.kind == "assign":
            return ASSIGN
        if instance.kind in self.cells:
            return self.cells[instance.kind]
        if instance.kind in self.blocks:
            return self.blocks[instance.kind]
        raise KeyError("no library cell or module for %s (%s)" % (instance.kind, instance.name))

    def direction(self, instance, pin):
        cell = self.cell(instance)
        return cell.pins.get(base_pin(pin), cell.pins.get(pin))

    def input_net(self, instance):
        """The net on the single input of a buffer or inverter."""
        cell = self.cell(instance)
        return instance.pins[cell.inputs()[0]]


def module_as_cell(module):
    cell = Cell(module.name)
    for name, (direction, msb, lsb) in module.ports.items():
        cell.pins[name] = direction
    return cell


def clock_root(graph, net):
    """Follows a clock net back to a port or a non-clock driver: root, gates passed, inversions."""
    gates = []
    inversions = 0
    seen = set()
    while net not in seen:
        seen.add(net)
        driver = graph.driver.get(net)
        if driver is None:
            return None, gates, inversions
        if driver[0] == "port":
            return driver[1], gates, inversions
        instance, pin = driver
        cell = graph.cell(instance)
        if cell.clock_gate:
            gates.append(instance)
            net = instance.pins["CLK"]
        elif cell.is_buffer():
            net = graph.input_net(instance)
        elif cell.is_inverter():
            inversions += 1
            net = graph.input_net(instance)
        else:
            return instance, gates, inversions
    return None, gates, inversions
