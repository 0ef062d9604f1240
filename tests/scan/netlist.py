# ---------------------------------------------------------------------------
# netlist.py : structural Verilog reader and hierarchy flattener
# ---------------------------------------------------------------------------

import re

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=#])
  | (?P<other>\S)
""", re.S | re.X)

DIRECTIONS = ("input", "output", "inout")


class NetlistError(Exception):
    pass


def tokens(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group()
        if kind == "escaped":
            value = value[1:]
        yield kind, value


class Module:
    def __init__(self, name):
        self.name      = name
        self.ports     = []
        self.direction = {}
        self.ranges    = {}
        self.instances = []
        self.assigns   = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


# ---------------------------------------------------------------------------
# Parser
# ---------------------------------------------------------------------------

class Parser:
    def __init__(self, text):
        self.items    = list(tokens(text))
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        return self.items[index][1] if index < len(self.items) else None

    def take(self, expected=None):
        if self.position >= len(self.items):
            raise NetlistError("unexpected end of netlist")
        value = self.items[self.position][1]
        if expected is not None and value != expected:
            raise NetlistError(f"expected '{expected}', found '{value}' at token {self.position}")
        self.position += 1
        return value

    def skip_to(self, symbol):
        while self.take() != symbol:
            pass

    def modules(self):
        found = {}
        while self.position < len(self.items):
            if self.take() == "module":
                module = self.module()
                found[module.name] = module
        return found

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def module(self):
        module = Module(self.take())
        if self.peek() == "#":
            raise NetlistError(f"module {module.name}: parameters are not read")
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                word = self.take()
                if word not in (",",) + DIRECTIONS and word not in ("wire", "logic"):
                    module.ports.append(word)
            self.take(")")
        self.take(";")

        while True:
            word = self.take()
            if word == "endmodule":
                return module
            if word in DIRECTIONS or word in ("wire", "supply0", "supply1", "tri"):
                self.declaration(module, word)
            elif word == "assign":
                self.assign(module)
            elif word in ("specify", "initial", "always"):
                raise NetlistError(f"module {module.name}: '{word}' is not structural")
            else:
                self.instance(module, word)

    def declaration(self, module, kind):
        width = None
        while self.peek() in ("wire", "reg", "signed"):
            self.take()
        if self.peek() == "[":
            width = self.range()
        while True:
            name = self.take()
            if width is not None:
                module.ranges[name] = width
            if kind in DIRECTIONS:
                module.direction[name] = kind
            separator = self.take()
            if separator == ";":
                return
            if separator != ",":
                raise NetlistError(f"module {module.name}: bad declaration near '{name}'")

    def expression(self):
        """A connection as a list of terms: (name, index or None) or ('const', bit)."""
        word = self.peek()
        if word == "{":
            self.take("{")
            terms = []
            while True:
                terms += self.expression()
                separator = self.take()
                if separator == "}":
                    return terms
        if word == ")":
            return []
        kind = self.items[self.position][0]
        self.take()
        if kind == "number":
            return [("const", bit) for bit in constant_bits(word)]
        if self.peek() == "[":
            self.take("[")
            first = int(self.take())
            if self.peek() == ":":
                self.take(":")
                last = int(self.take())
                self.take("]")
                step = -1 if first >= last else 1
                return [(word, index) for index in range(first, last + step, step)]
            self.take("]")
            return [(word, first)]
        return [(word, None)]

    def assign(self, module):
        left = self.expression()
        self.take("=")
        right = self.expression()
        self.take(";")
        module.assigns.append((left, right))

    def instance(self, module, cell):
        if self.peek() == "#":
            raise NetlistError(f"instance of {cell} in {module.name}: parameters are not read")
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = self.expression()
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))


def constant_bits(word):
    if "'" not in word:
        value = int(word)
        return [str((value >> shift) & 1) for shift in range(31, -1, -1)]
    size, rest = word.split("'")
    base = rest.lstrip("sS")[0].lower()
    digits = rest.lstrip("sS")[1:].replace("_", "").lower()
    width = int(size) if size else 32
    if base == "b":
        bits = list(digits)
    elif base == "h":
        bits = []
        for digit in digits:
            bits += list(digit * 4) if digit in "xz?" else list(format(int(digit, 16), "04b"))
    elif base == "o":
        bits = []
        for digit in digits:
            bits += list(digit * 3) if digit in "xz?" else list(format(int(digit, 8), "03b"))
    else:
        bits = list(format(int(digits), "b"))
    bits = ["x" if bit == "?" else bit for bit in bits]
    bits = ["0"] * max(0, width - len(bits)) + bits
    return bits[-width:]


def read_modules(paths):
    found = {}
    for path in paths:
        with open(path) as source:
            try:
                found.update(Parser(source.read()).modules())
            except NetlistError as error:
                raise NetlistError(f"{path}: {error}")
    return found


# ---------------------------------------------------------------------------
# Flattening
# ---------------------------------------------------------------------------

class Flat:
    """Leaf cells of a design with every net bit merged across the hierarchy."""

    def __init__(self, modules, top):
        if top not in modules:
            raise NetlistError(f"top module {top} is not in the netlist")
        self.modules = modules
        self.top     = modules[top]
        self.parent  = {}
        self.cells   = []
        self.expand(self.top, "")
        self.ports = {}
        for port in self.top.ports:
            for bit in self.top.bits(port):
                self.ports[bit] = (self.top.direction.get(port), self.find(bit))
        self.loads   = {}
        self.drivers = {}

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            if second.startswith("const:"):
                first, second = second, first
            self.parent[second] = first

    @staticmethod
    def term_net(module, prefix, term):
        name, index = term
        if name == "const":
            return f"const:{index}"
        if index is None:
            return [prefix + bit for bit in module.bits(name)]
        return prefix + f"{name}[{index}]"

    def term_bits(self, module, prefix, terms):
        bits = []
        for term in terms:
            net = self.term_net(module, prefix, term)
            bits += net if isinstance(net, list) else [net]
        return bits

    def expand(self, module, prefix):
        for left, right in module.assigns:
            left_bits  = self.term_bits(module, prefix, left)
            right_bits = self.term_bits(module, prefix, right)
            right_bits = right_bits[-len(left_bits):]
            for target, source in zip(left_bits, right_bits):
                self.join(source, target)

        for cell, name, pins in module.instances:
            path = prefix + name
            if cell in self.modules:
                child = self.modules[cell]
                inner = path + "/"
                for pin, terms in pins.items():
                    outer_bits = self.term_bits(module, prefix, terms)
                    inner_bits = [inner + bit for bit in child.bits(pin)]
                    if outer_bits and len(outer_bits) != len(inner_bits):
                        raise NetlistError(f"{path}.{pin}: {len(outer_bits)} bits for {len(inner_bits)}")
                    for outer, inside in zip(outer_bits, inner_bits):
                        self.join(outer, inside)
                self.expand(child, inner)
            else:
                connections = {}
                for pin, terms in pins.items():
                    bits = self.term_bits(module, prefix, terms)
                    if len(bits) == 1:
                        connections[pin] = bits[0]
                    for position, bit in enumerate(bits if len(bits) > 1 else []):
                        connections[f"{pin}#{len(bits) - 1 - position}"] = bit
                self.cells.append((path, cell, connections))

    def resolve(self):
        """Nets of every leaf pin, after all joins."""
        resolved = []
        for path, cell, connections in self.cells:
            resolved.append((path, cell, {pin: self.find(net) for pin, net in connections.items()}))
        self.cells = resolved
        return self
