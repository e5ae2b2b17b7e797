"""Bit-level reader of structural Verilog netlists and of cell pin directions in LEF."""

import re

TOKEN = re.compile(
    r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)"
    r"|(\\\S+)"
    r"|(\d*'[sS]?[bBhHoOdD][0-9a-fA-FxXzZ_?]+)"
    r"|([A-Za-z_][A-Za-z0-9_$]*)"
    r"|(\d+)"
    r"|(\S)",
    re.S,
)

DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1", "wor", "wand"}
DIRECTIONS = {"input", "output", "inout"}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def port_bits(self, port):
        return bit_names(port, self.ranges.get(port))

    def all_port_bits(self, direction=None):
        bits = []
        for port in self.ports:
            if direction is None or self.directions.get(port) == direction:
                bits.extend(self.port_bits(port))
        return bits


class Instance:
    def __init__(self, cell, name, pins):
        self.cell = cell
        self.name = name
        self.pins = pins


def bit_names(name, span):
    if span is None:
        return [name]
    high, low = span
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


def tokens(text):
    for match in TOKEN.finditer(text):
        escaped, constant, word, number, mark = match.groups()
        if escaped is not None:
            yield ("id", escaped[1:])
        elif constant is not None:
            yield ("const", constant)
        elif word is not None:
            yield ("id", word)
        elif number is not None:
            yield ("num", number)
        elif mark is not None:
            yield ("mark", mark)


def constant_bits(text):
    size, _, rest = text.partition("'")
    rest = rest.lstrip("sS")
    base, digits = rest[0].lower(), rest[1:].replace("_", "").lower()
    if base == "d":
        value = int(digits)
        width = int(size) if size else max(value.bit_length(), 1)
        bits = format(value, f"0{width}b")
    else:
        per_digit = {"b": 1, "o": 3, "h": 4}[base]
        bits = ""
        for digit in digits:
            if digit in "xz?":
                bits += ("x" if digit == "x" else "z") * per_digit
            else:
                bits += format(int(digit, 16), f"0{per_digit}b")
        if size:
            width = int(size)
            bits = bits[-width:].rjust(width, bits[0] if bits[0] in "xz" else "0")
    return ["1'b" + bit for bit in bits]


class Parser:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        return self.items[index] if index < len(self.items) else ("end", "")

    def take(self, value=None):
        item = self.peek()
        if value is not None and item[1] != value:
            raise ValueError(f"netlist: expected '{value}', found '{item[1]}' at token {self.position}")
        self.position += 1
        return item

    def skip_to(self, value):
        while self.peek()[1] != value:
            if self.peek()[0] == "end":
                raise ValueError(f"netlist: missing '{value}'")
            self.position += 1
        self.position += 1

    def span(self):
        self.take("[")
        high = int(self.take()[1])
        self.take(":")
        low = int(self.take()[1])
        self.take("]")
        return high, low

    def expression(self, module):
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            if self.peek()[0] == "num" and self.peek(1)[1] == "{":
                count = int(self.take()[1])
                self.take("{")
                inner = self.expression_list(module)
                self.take("}")
                self.take("}")
                return inner * count
            bits = self.expression_list(module)
            self.take("}")
            return bits
        if kind == "const":
            self.take()
            return constant_bits(value)
        if kind == "num":
            self.take()
            return constant_bits(f"32'd{value}")
        if kind == "id":
            self.take()
            if self.peek()[1] == "[":
                self.take("[")
                high = int(self.take()[1])
                if self.peek()[1] == ":":
                    self.take(":")
                    low = int(self.take()[1])
                    self.take("]")
                    return bit_names(value, (high, low))
                self.take("]")
                return [f"{value}[{high}]"]
            return bit_names(value, module.ranges.get(value))
        raise ValueError(f"netlist: unexpected '{value}' in an expression")

    def expression_list(self, module):
        bits = self.expression(module)
        while self.peek()[1] == ",":
            self.take(",")
            bits = bits + self.expression(module)
        return bits

    def module(self):
        self.take("module")
        module = Module(self.take()[1])
        if self.peek()[1] == "#":
            self.skip_to(")")
        direction = None
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                kind, value = self.take()
                if value in DIRECTIONS:
                    direction = value
                    span = self.span() if self.peek()[1] == "[" else None
                    name = self.take()[1]
                    module.ports.append(name)
                    module.directions[name] = direction
                    module.ranges[name] = span
                elif kind == "id" and value not in ("wire", "logic", "reg"):
                    module.ports.append(value)
                elif value == "[":
                    self.position -= 1
                    span = self.span()
                    name = self.take()[1]
                    module.ports.append(name)
                    module.directions[name] = direction
                    module.ranges[name] = span
            self.take(")")
        self.take(";")
        while True:
            kind, value = self.peek()
            if value == "endmodule":
                self.take()
                return module
            if kind == "end":
                raise ValueError(f"netlist: module {module.name} has no endmodule")
            if value in DECLARATIONS:
                self.take()
                if self.peek()[1] in ("wire", "logic", "reg"):
                    self.take()
                span = self.span() if self.peek()[1] == "[" else None
                while True:
                    name = self.take()[1]
                    module.ranges[name] = span
                    if value in DIRECTIONS:
                        module.directions[name] = value
                    if self.peek()[1] == ",":
                        self.take(",")
                        continue
                    break
                self.skip_to(";")
            elif value == "assign":
                self.take()
                while True:
                    left = self.expression(module)
                    self.take("=")
                    right = self.expression(module)
                    module.assigns.append((left, right))
                    if self.peek()[1] == ",":
                        self.take(",")
                        continue
                    break
                self.take(";")
            elif kind == "id":
                cell = self.take()[1]
                if self.peek()[1] == "#":
                    self.take("#")
                    depth = 0
                    while True:
                        mark = self.take()[1]
                        depth += {"(": 1, ")": -1}.get(mark, 0)
                        if depth == 0:
                            break
                name = self.take()[1]
                self.take("(")
                pins = {}
                while self.peek()[1] != ")":
                    if self.peek()[1] == ",":
                        self.take(",")
                        continue
                    self.take(".")
                    pin = self.take()[1]
                    self.take("(")
                    pins[pin] = [] if self.peek()[1] == ")" else self.expression_list(module)
                    self.take(")")
                self.take(")")
                self.take(";")
                module.instances.append(Instance(cell, name, pins))
            else:
                self.skip_to(";")

    def modules(self):
        found = {}
        while self.peek()[0] != "end":
            if self.peek()[1] == "module":
                module = self.module()
                found[module.name] = module
            else:
                self.take()
        return found


def read_netlist(path):
    with open(path) as handle:
        return Parser(handle.read()).modules()


def read_lef_pins(paths):
    """Pin directions of every LEF macro: {macro: {pin: direction}}, with bus bits as name[i]."""
    pins = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    pins[macro] = {}
                elif words[0] == "PIN" and macro is not None:
                    pin = words[1].replace("<", "[").replace(">", "]")
                elif words[0] == "DIRECTION" and pin is not None:
                    pins[macro][pin] = words[1].lower()
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return pins


def read_lef_sizes(paths):
    """Width and height in um of every LEF macro, and its class."""
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    sizes[macro] = {"class": "", "width": 0.0, "height": 0.0}
                elif macro is not None and words[0] == "CLASS" and not sizes[macro]["class"]:
                    sizes[macro]["class"] = " ".join(words[1:]).upper()
                elif macro is not None and words[0] == "SIZE":
                    sizes[macro]["width"] = float(words[1])
                    sizes[macro]["height"] = float(words[3])
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes
