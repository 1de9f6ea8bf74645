"""Structural Verilog netlists as written by OpenROAD"""

import re


class NetlistError(Exception):
    pass


TOKEN = re.compile(r"\s*(?:(\\\S+)|([A-Za-z_][\w$]*)|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+)|(\d+)|(\S))", re.S)


def tokens(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    found = []
    position = 0
    length = len(text)
    while position < length:
        match = TOKEN.match(text, position)
        if match is None:
            break
        escaped, name, constant, number, symbol = match.groups()
        if escaped is not None:
            found.append(("name", escaped[1:]))
        elif name is not None:
            found.append(("name", name))
        elif constant is not None:
            found.append(("constant", constant))
        elif number is not None:
            found.append(("number", int(number)))
        else:
            found.append(("symbol", symbol))
        position = match.end()
    return found


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.aliases = []

    def bits(self, name):
        """A net's bits, most significant first"""
        if name in self.ranges:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]

    def port_bits(self):
        """Every port bit with its direction"""
        return [(bit, self.directions[port]) for port in self.ports for bit in self.bits(port)]


class Parser:
    def __init__(self, text):
        self.items = tokens(text)
        self.index = 0

    def peek(self, offset=0):
        position = self.index + offset
        return self.items[position] if position < len(self.items) else ("end", None)

    def take(self, kind=None, value=None):
        item = self.peek()
        if (kind and item[0] != kind) or (value is not None and item[1] != value):
            raise NetlistError(f"expected {value or kind}, found {item[1]!r} at token {self.index}")
        self.index += 1
        return item[1]

    def skip_to(self, symbol):
        while self.peek()[1] != symbol:
            if self.peek()[0] == "end":
                raise NetlistError(f"missing '{symbol}'")
            self.index += 1
        self.index += 1

    def range(self):
        if self.peek()[1] != "[":
            return None
        self.take("symbol", "[")
        high = self.take("number")
        self.take("symbol", ":")
        low = self.take("number")
        self.take("symbol", "]")
        return high, low

    def expression(self, module):
        """Net bits of a connection, most significant first"""
        kind, value = self.peek()
        if value == "{":
            self.take()
            bits = self.expression(module)
            while self.peek()[1] == ",":
                self.take()
                bits += self.expression(module)
            self.take("symbol", "}")
            return bits
        if kind == "constant":
            self.take()
            width, digits = value.split("'")
            base = digits[0].lower()
            if base != "b":
                number = int(digits[1:].replace("_", ""), {"h": 16, "d": 10, "o": 8}[base])
                digits = "b" + format(number, f"0{width}b")
            return [f"1'b{bit}" for bit in digits[1:].replace("_", "").zfill(int(width))[-int(width):]]
        if kind == "name":
            self.take()
            if self.peek()[1] == "[":
                self.take()
                high = self.take("number")
                if self.peek()[1] == ":":
                    self.take()
                    low = self.take("number")
                    self.take("symbol", "]")
                    step = -1 if high >= low else 1
                    return [f"{value}[{index}]" for index in range(high, low + step, step)]
                self.take("symbol", "]")
                return [f"{value}[{high}]"]
            return module.bits(value)
        raise NetlistError(f"cannot read a connection at {value!r}")

    def module(self):
        self.take("name", "module")
        module = Module(self.take("name"))
        if self.peek()[1] == "(":
            self.take()
            while self.peek()[1] != ")":
                kind, value = self.peek()
                if kind == "name":
                    module.ports.append(value)
                self.index += 1
            self.take("symbol", ")")
        self.take("symbol", ";")
        while True:
            kind, value = self.peek()
            if value == "endmodule":
                self.take()
                return module
            if kind == "end":
                raise NetlistError(f"module {module.name} has no endmodule")
            if value in ("input", "output", "inout", "wire", "supply0", "supply1", "tri"):
                self.take()
                bounds = self.range()
                while True:
                    name = self.take("name")
                    if bounds:
                        module.ranges[name] = bounds
                    if value in ("input", "output", "inout"):
                        module.directions[name] = value
                    if self.peek()[1] == ",":
                        self.take()
                        continue
                    break
                self.take("symbol", ";")
            elif value == "assign":
                self.take()
                target = self.expression(module)
                self.take("symbol", "=")
                source = self.expression(module)
                self.take("symbol", ";")
                if len(target) != len(source):
                    raise NetlistError(f"assign of {len(source)} bits to {len(target)} in {module.name}")
                module.aliases += list(zip(target, source))
            elif kind == "name":
                cell = self.take()
                if self.peek()[1] == "#":
                    raise NetlistError(f"parameters on {cell} in {module.name}")
                name = self.take("name")
                self.take("symbol", "(")
                pins = {}
                while self.peek()[1] != ")":
                    self.take("symbol", ".")
                    pin = self.take("name")
                    self.take("symbol", "(")
                    pins[pin] = [] if self.peek()[1] == ")" else self.expression(module)
                    self.take("symbol", ")")
                    if self.peek()[1] == ",":
                        self.take()
                self.take("symbol", ")")
                self.take("symbol", ";")
                module.instances.append((cell, name, pins))
            else:
                raise NetlistError(f"cannot read {value!r} in module {module.name}")


def read(path):
    """Modules of a netlist by name"""
    with open(path) as text:
        parser = Parser(text.read())
    modules = {}
    while parser.peek()[0] != "end":
        module = parser.module()
        modules[module.name] = module
    return modules
