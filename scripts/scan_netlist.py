import re
from dataclasses import dataclass, field
from pathlib import Path

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<directive>`[A-Za-z_]+[^\n]*)
  | (?P<symbol>[()\[\]{}:;,.=#])
""", re.VERBOSE | re.DOTALL)


class NetlistError(Exception):
    pass


def tokens(text, source):
    position = 0
    result = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"{source}:{line}: cannot read {text[position:position + 30]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "directive"):
            continue
        value = match.group()
        if kind == "escaped":
            value = value[1:]
        result.append((kind, value))
    return result


@dataclass
class Instance:
    name: str
    cell: str
    pins: dict = field(default_factory=dict)


@dataclass
class Module:
    name: str
    ports: list = field(default_factory=list)
    directions: dict = field(default_factory=dict)
    ranges: dict = field(default_factory=dict)
    instances: dict = field(default_factory=dict)
    assigns: list = field(default_factory=list)

    def port_bits(self, port):
        return expand_name(port, self.ranges)


def expand_name(name, ranges):
    if name not in ranges:
        return [name]
    high, low = ranges[name]
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


def constant_bits(text):
    match = re.fullmatch(r"(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_?]+)", text)
    if not match:
        return [f"1'b{bit}" for bit in format(int(text), "032b")]
    width = int(match.group(1) or 32)
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[match.group(2).lower()]
    digits = match.group(3).replace("_", "").lower()
    if any(digit in "xz?" for digit in digits):
        bits = "x" * width
    else:
        bits = format(int(digits, base), f"0{width}b")[-width:]
    return [f"1'b{bit}" for bit in bits]


class Parser:
    def __init__(self, items, source):
        self.items = items
        self.source = source
        self.index = 0

    def peek(self, offset=0):
        position = self.index + offset
        return self.items[position] if position < len(self.items) else ("end", "")

    def take(self, expected=None):
        item = self.peek()
        if expected is not None and item[1] != expected:
            raise NetlistError(f"{self.source}: expected {expected!r}, found {item[1]!r}")
        self.index += 1
        return item

    def number(self):
        kind, value = self.take()
        if kind != "number":
            raise NetlistError(f"{self.source}: expected a number, found {value!r}")
        return int(value)

    def modules(self):
        result = {}
        while self.peek()[0] != "end":
            kind, value = self.take()
            if value in ("module", "macromodule"):
                module = self.module()
                result[module.name] = module
            elif value == "primitive":
                while self.take()[1] != "endprimitive":
                    pass
        return result

    def module(self):
        module = Module(self.take()[1])
        if self.peek()[1] == "#":
            self.skip_group()
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                kind, value = self.take()
                if value in ("input", "output", "inout"):
                    self.declaration(module, value, header=True)
                    continue
                if kind in ("name", "escaped") and value not in ("wire", "reg", "logic"):
                    module.ports.append(value)
            self.take(")")
        self.take(";")
        while True:
            kind, value = self.peek()
            if kind == "end":
                raise NetlistError(f"{self.source}: module {module.name} has no endmodule")
            if value == "endmodule":
                self.take()
                return module
            if value in ("input", "output", "inout"):
                self.take()
                self.declaration(module, value)
            elif value in ("wire", "reg", "tri", "supply0", "supply1", "logic"):
                self.take()
                self.declaration(module, None)
            elif value == "assign":
                self.take()
                self.assignment(module)
            elif kind in ("name", "escaped"):
                self.instance(module)
            else:
                raise NetlistError(f"{self.source}: unexpected {value!r} in module {module.name}")

    def skip_group(self):
        self.take("#")
        depth = 0
        while True:
            value = self.take()[1]
            depth += value == "("
            depth -= value == ")"
            if depth == 0:
                return

    def declaration(self, module, direction, header=False):
        bit_range = None
        while self.peek()[1] in ("wire", "reg", "logic", "signed"):
            self.take()
        if self.peek()[1] == "[":
            self.take("[")
            high = self.number()
            self.take(":")
            low = self.number()
            self.take("]")
            bit_range = (high, low)
        while True:
            kind, name = self.take()
            if direction:
                module.directions[name] = direction
                if header:
                    module.ports.append(name)
            if bit_range:
                module.ranges[name] = bit_range
            separator = self.peek()[1]
            if separator == "," and not (header and self.peek(1)[1] in ("input", "output", "inout")):
                self.take()
                continue
            if separator == ",":
                self.take()
            elif separator == ";":
                self.take()
            return

    def expression(self, module):
        kind, value = self.peek()
        if value == "{":
            self.take()
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take()[1] == "}":
                    return bits
        if kind == "number":
            self.take()
            return constant_bits(value)
        if kind in ("name", "escaped"):
            self.take()
            if self.peek()[1] == "[":
                self.take("[")
                high = self.number()
                if self.peek()[1] == ":":
                    self.take()
                    low = self.number()
                    self.take("]")
                    step = -1 if high >= low else 1
                    return [f"{value}[{index}]" for index in range(high, low + step, step)]
                self.take("]")
                return [f"{value}[{high}]"]
            return expand_name(value, module.ranges)
        if value == ")":
            return []
        raise NetlistError(f"{self.source}: cannot read the expression at {value!r}")

    def assignment(self, module):
        target = self.expression(module)
        self.take("=")
        source = self.expression(module)
        self.take(";")
        if len(target) != len(source):
            raise NetlistError(f"{self.source}: assignment of {len(source)} bits to {len(target)}")
        module.assigns.extend(zip(target, source))

    def instance(self, module):
        cell = self.take()[1]
        if self.peek()[1] == "#":
            self.skip_group()
        name = self.take()[1]
        instance = Instance(name, cell)
        self.take("(")
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            instance.pins[pin] = self.expression(module)
            self.take(")")
            if self.peek()[1] == ",":
                self.take()
        self.take(")")
        self.take(";")
        if name in module.instances:
            raise NetlistError(f"{self.source}: instance {name} appears twice in {module.name}")
        module.instances[name] = instance


def read_modules(path):
    text = Path(path).read_text()
    return Parser(tokens(text, path), path).modules()


def read_cell_pins(paths):
    """Pin directions of library cells, by cell name; an LVT cell takes its RVT model's pins."""
    pins = {}
    header = re.compile(r"^\s*module\s+(\w+)\s*\((.*?)\);(.*?)^\s*endmodule", re.MULTILINE | re.DOTALL)
    for path in paths:
        for match in header.finditer(Path(path).read_text()):
            directions = {}
            for line in re.finditer(r"^\s*(input|output|inout)\b([^;]*);", match.group(3), re.MULTILINE):
                declared = re.sub(r"\b(wire|reg|logic)\b|\[[^\]]*\]", " ", line.group(2))
                for name in re.findall(r"\w+", declared):
                    directions[name] = line.group(1)
            pins[match.group(1)] = directions
    for name in list(pins):
        if name.endswith("_ASAP7_75t_R"):
            pins.setdefault(name[:-1] + "L", pins[name])
    return pins


def instance_span(text, cell, instance):
    """Start and end of an instance statement in the netlist text."""
    pattern = re.compile(r"^[ \t]*" + re.escape(cell) + r"\s+\\?" + re.escape(instance) + r"\s*\(", re.MULTILINE)
    matches = list(pattern.finditer(text))
    if len(matches) != 1:
        raise NetlistError(f"found {cell} {instance} {len(matches)} times in the text")
    end = text.index(";", matches[0].end())
    return matches[0].start(), end + 1


def pin_span(text, cell, instance, pin):
    start, end = instance_span(text, cell, instance)
    match = re.compile(r"\.\s*" + re.escape(pin) + r"\s*\(").search(text, start, end)
    if not match:
        raise NetlistError(f"{instance} has no pin {pin} in the text")
    depth = 1
    position = match.end()
    while depth:
        depth += {"(": 1, ")": -1}.get(text[position], 0)
        position += 1
    return match.end(), position - 1


def connection(text, cell, instance, pin):
    start, end = pin_span(text, cell, instance, pin)
    return text[start:end]


def reconnect(text, cell, instance, pin, expression):
    start, end = pin_span(text, cell, instance, pin)
    return text[:start] + expression + text[end:]


def replace_cell(text, cell, instance, new_cell):
    start, _ = instance_span(text, cell, instance)
    position = text.index(cell, start)
    return text[:position] + new_cell + text[position + len(cell):]
