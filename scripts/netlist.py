"""Reader for the gate-level Verilog that synthesis and the layout flow write."""

import re

TOKEN = re.compile(r"""
    (?P<skip>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<based>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<punct>[()\[\]{},;.:=\#])
""", re.X | re.S)

DIRECTIONS = ("input", "output", "inout")
# Words that start a statement which a gate-level netlist does not hold
KEYWORDS = {"always", "always_comb", "always_ff", "always_latch", "begin", "case", "end", "force",
            "function", "generate", "genvar", "if", "initial", "integer", "localparam", "logic",
            "parameter", "real", "reg", "specify", "supply0", "supply1", "task", "tri", "wand", "wor"}

# Cells that pass a signal from A to Y, by master name
BUFFER = re.compile(r"^(BUFx|HB\d)")
INVERTER = re.compile(r"^(INVx|CKINVDCx)")
# Standard cell output pins; a hierarchical instance takes its module's ports
CELL_OUTPUTS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}
VT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")


class NetlistError(Exception):
    pass


class Instance:
    __slots__ = ("master", "name", "pins")

    def __init__(self, master, name, pins):
        self.master = master
        self.name = name
        self.pins = pins  # pin name -> list of bits, most significant first


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []
        self._drivers = None
        self._aliases = None

    def bits(self, name):
        """The bits of a declared net or port, most significant first."""
        if name not in self.ranges:
            raise NetlistError(f"module {self.name}: {name} is not declared")
        span = self.ranges[name]
        if span is None:
            return [name]
        high, low = span
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def port_bits(self, direction):
        return [bit for port in self.ports if self.directions[port] == direction
                for bit in self.bits(port)]

    def resolve(self, bit):
        """The net that a bit stands for once the assigns are followed."""
        if self._aliases is None:
            self._aliases = {}
            for left, right in self.assigns:
                for target, source in zip(left, right):
                    self._aliases[target] = source
        seen = set()
        while bit in self._aliases:
            if bit in seen:
                raise NetlistError(f"module {self.name}: assigns loop at {bit}")
            seen.add(bit)
            bit = self._aliases[bit]
        return bit

    def drivers(self, modules):
        """Net -> (instance, pin, index within the pin) of its single driver."""
        if self._drivers is not None:
            return self._drivers
        drivers = {}
        for inst in self.instances:
            child = modules.get(inst.master)
            for pin, bits in inst.pins.items():
                if child is not None:
                    if child.directions.get(pin) != "output":
                        continue
                elif pin not in CELL_OUTPUTS:
                    continue
                for index, bit in enumerate(bits):
                    if bit.startswith("const"):
                        continue
                    net = self.resolve(bit)
                    if net in drivers:
                        other = drivers[net]
                        raise NetlistError(f"module {self.name}: {net} is driven by "
                                           f"{other[0].name}/{other[1]} and {inst.name}/{pin}")
                    drivers[net] = (inst, pin, index)
        self._drivers = drivers
        return drivers


class Netlist:
    def __init__(self):
        self.modules = {}
        self.files = []

    def read(self, path):
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            raise NetlistError(f"cannot read {path}: {error}")
        parser = _Parser(text, path)
        for module in parser.modules():
            if module.name in self.modules:
                raise NetlistError(f"{path}: module {module.name} is defined twice")
            self.modules[module.name] = module
        self.files.append(path)
        return self

    def module(self, name):
        if name not in self.modules:
            raise NetlistError(f"no module {name} in {', '.join(self.files)}")
        return self.modules[name]


# Only ports, wires, assigns and instances are read. Any other statement
# stops the reader, so that no check counts or traces a netlist that it has
# only partly understood.
class _Parser:
    def __init__(self, text, path):
        self.path = path
        self.tokens = []
        self.lines = []
        position = 0
        line = 1
        for match in TOKEN.finditer(text):
            if match.start() != position:
                break
            position = match.end()
            kind = match.lastgroup
            value = match.group()
            if kind != "skip":
                if kind == "escaped":
                    kind, value = "name", value[1:]
                self.tokens.append((kind, value))
                self.lines.append(line)
            line += value.count("\n") if kind == "skip" else 0
        if position != len(text):
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"{path}:{line}: cannot read '{text[position:position + 20]}'")
        self.index = 0

    # tokens
    def fail(self, message):
        line = self.lines[min(self.index, len(self.lines) - 1)] if self.lines else 0
        raise NetlistError(f"{self.path}:{line}: {message}")

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else ("end", "")

    def take(self, value=None, kind=None):
        token = self.peek()
        if (value is not None and token[1] != value) or (kind is not None and token[0] != kind):
            self.fail(f"expected {value or kind}, found '{token[1]}'")
        self.index += 1
        return token[1]

    def accept(self, value):
        if self.peek()[1] == value:
            self.index += 1
            return True
        return False

    # statements
    def modules(self):
        found = []
        while self.peek()[0] != "end":
            if self.peek()[1] != "module":
                self.fail(f"expected module, found '{self.peek()[1]}'")
            found.append(self.module())
        if not found:
            raise NetlistError(f"{self.path}: no module")
        return found

    def module(self):
        self.take("module")
        module = Module(self.take(kind="name"))
        if self.accept("("):
            if not self.accept(")"):
                while True:
                    module.ports.append(self.take(kind="name"))
                    if self.accept(")"):
                        break
                    self.take(",")
        self.take(";")
        while True:
            word = self.peek()[1]
            if word == "endmodule":
                self.take()
                break
            if word in DIRECTIONS or word == "wire":
                self.declaration(module)
            elif word == "assign":
                self.assign(module)
            elif self.peek()[0] == "name" and word not in KEYWORDS:
                self.instance(module)
            else:
                self.fail(f"unexpected '{word}' in module {module.name}")
        for port in module.ports:
            if port not in module.directions:
                self.fail(f"port {port} of {module.name} has no direction")
        return module

    def declaration(self, module):
        kind = self.take()
        span = None
        if self.accept("["):
            high = int(self.take(kind="number"))
            self.take(":")
            low = int(self.take(kind="number"))
            self.take("]")
            span = (high, low)
        while True:
            name = self.take(kind="name")
            if kind in DIRECTIONS:
                module.directions[name] = kind
            if name in module.ranges and module.ranges[name] != span:
                self.fail(f"{name} is declared with two ranges")
            module.ranges[name] = span
            if self.accept(";"):
                break
            self.take(",")

    def assign(self, module):
        self.take("assign")
        left = self.expression(module)
        self.take("=")
        right = self.expression(module)
        self.take(";")
        if len(left) != len(right):
            self.fail(f"assign of {len(right)} bits to {len(left)}")
        module.assigns.append((left, right))

    def instance(self, module):
        master = self.take(kind="name")
        if self.peek()[1] == "#":
            self.fail(f"parameters on {master} are not expected in a netlist")
        name = self.take(kind="name")
        self.take("(")
        pins = {}
        if not self.accept(")"):
            while True:
                self.take(".")
                pin = self.take(kind="name")
                self.take("(")
                pins[pin] = [] if self.peek()[1] == ")" else self.expression(module)
                self.take(")")
                if self.accept(")"):
                    break
                self.take(",")
        self.take(";")
        module.instances.append(Instance(master, name, pins))

    def expression(self, module):
        if self.accept("{"):
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.accept("}"):
                    return bits
                self.take(",")
        kind, value = self.peek()
        if kind == "based":
            self.take()
            return constant_bits(value, self)
        if kind == "number":
            self.fail(f"unsized constant {value}")
        name = self.take(kind="name")
        if name not in module.ranges:
            self.fail(f"{name} is not declared in {module.name}")
        if self.accept("["):
            high = int(self.take(kind="number"))
            if self.accept(":"):
                low = int(self.take(kind="number"))
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{name}[{high}]"]
        return module.bits(name)


def constant_bits(text, parser):
    match = re.fullmatch(r"(\d*)'[sS]?([bBhH])([0-9a-fA-FxXzZ_]+)", text)
    if not match:
        parser.fail(f"cannot read constant {text}")
    width = int(match.group(1) or 32)
    digits = match.group(3).replace("_", "").lower()
    per_digit = 1 if match.group(2).lower() == "b" else 4
    bits = []
    for digit in digits:
        if digit in "xz":
            bits.extend([digit] * per_digit)
        else:
            bits.extend(format(int(digit, 16), f"0{per_digit}b"))
    bits = (["0"] * width + bits)[-width:]
    return [f"const{bit}" for bit in bits]


def vt_of(master):
    """R, L or SL for a standard cell, None for anything else."""
    match = VT_SUFFIX.search(master)
    return match.group(1) if match else None


def trace_back(netlists, module, net, is_start, stop_at):
    """Walk from a net back through buffers, inverters and scan flops.

    Returns (flops, inverters, net where is_start held). A scan flop is
    followed from QN to SI. A hierarchical instance is followed through its
    own module by stop_at(child, port bit) -> (flops, inverters, input bit).
    """
    drivers = module.drivers(netlists.modules)
    flops = 0
    inverters = 0
    seen = set()
    while True:
        net = module.resolve(net)
        if is_start(net):
            return flops, inverters, net
        if net in seen:
            raise NetlistError(f"{module.name}: the chain loops at {net}")
        seen.add(net)
        if net.startswith("const"):
            raise NetlistError(f"{module.name}: the chain starts at a constant {net[5:]}")
        if net not in drivers:
            raise NetlistError(f"{module.name}: {net} has no driver")
        inst, pin, index = drivers[net]
        child = netlists.modules.get(inst.master)
        if child is not None:
            child_bit = child.bits(pin)[index]
            child_flops, child_inverters, child_input = stop_at(child, child_bit)
            flops += child_flops
            inverters += child_inverters
            port = child_input.partition("[")[0]
            position = child.bits(port).index(child_input)
            net = inst.pins[port][position]
            continue
        master = inst.master
        if master.startswith("SDFH") and pin == "QN":
            flops += 1
            net = single(inst, "SI")
        elif BUFFER.match(master) and pin == "Y":
            net = single(inst, "A")
        elif INVERTER.match(master) and pin == "Y":
            inverters += 1
            net = single(inst, "A")
        else:
            raise NetlistError(f"{module.name}: the chain passes through {master} "
                               f"{inst.name}/{pin}, which the check cannot follow")


def single(inst, pin):
    bits = inst.pins.get(pin)
    if not bits or len(bits) != 1:
        raise NetlistError(f"{inst.name} ({inst.master}) has no single {pin} connection")
    return bits[0]
