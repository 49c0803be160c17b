"""Structural Verilog and Liberty readers for the netlist counts."""

import gzip
import re
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;:.=#]")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", re.S)
DIRECTIONS = {"input", "output", "inout"}
CONSTANT = "<constant>"
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.assigns = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]


class Parser:
    def __init__(self, path):
        text = COMMENT.sub(" ", Path(path).read_text())
        self.tokens = TOKEN.findall(text)
        self.position = 0
        self.path = path

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise NetlistError(f"{self.path}: expected {expected or 'more'} at token {self.position}, found {token}")
        self.position += 1
        return token

    def name(self):
        token = self.take()
        return token[1:] if token.startswith("\\") else token

    def modules(self):
        found = {}
        while self.peek() is not None:
            if self.take() != "module":
                continue
            module = self.module()
            found[module.name] = module
        return found

    def module(self):
        module = Module(self.name())
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                token = self.take()
                if token not in {",", *DIRECTIONS}:
                    module.ports.setdefault(token.lstrip("\\"), None)
            self.take(")")
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in DIRECTIONS or token in {"wire", "reg", "supply0", "supply1", "tri"}:
                self.declaration(module, token)
            elif token == "assign":
                self.assignment(module)
            else:
                self.instance(module, token.lstrip("\\"))

    def declaration(self, module, kind):
        declared_range = None
        while True:
            if self.peek() == "[":
                self.take("[")
                high = int(self.take())
                self.take(":")
                low = int(self.take())
                self.take("]")
                declared_range = (high, low)
                continue
            if self.peek() in {"wire", "reg"}:
                self.take()
                continue
            name = self.name()
            if declared_range:
                module.ranges[name] = declared_range
            if kind in DIRECTIONS:
                module.ports[name] = kind
            separator = self.take()
            if separator == ";":
                return
            if separator != ",":
                raise NetlistError(f"{self.path}: unexpected {separator} in the declaration of {name}")

    def expression(self, module):
        token = self.peek()
        if token == "{":
            self.take("{")
            bits = []
            while self.peek() != "}":
                bits.extend(self.expression(module))
                if self.peek() == ",":
                    self.take(",")
            self.take("}")
            return bits
        if token == ")":
            return []
        if "'" in token:
            self.take()
            width = int(token.split("'")[0])
            return [CONSTANT] * width
        name = self.name()
        if self.peek() != "[":
            return module.bits(name)
        self.take("[")
        high = int(self.take())
        if self.peek() == ":":
            self.take(":")
            low = int(self.take())
            self.take("]")
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        self.take("]")
        return [f"{name}[{high}]"]

    def assignment(self, module):
        left = self.expression(module)
        self.take("=")
        right = self.expression(module)
        self.take(";")
        if len(left) != len(right):
            raise NetlistError(f"{self.path}: assign of {len(right)} bits to {len(left)} in {module.name}")
        module.assigns.extend(zip(left, right))

    def instance(self, module, master):
        if self.peek() == "#":
            self.take("#")
            depth = 0
            while True:
                token = self.take()
                depth += token == "("
                depth -= token == ")"
                if depth == 0:
                    break
        name = self.name()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            if self.peek() == ",":
                self.take(",")
                continue
            self.take(".")
            pin = self.name()
            self.take("(")
            pins[pin] = self.expression(module)
            self.take(")")
        self.take(")")
        self.take(";")
        if name in module.instances:
            raise NetlistError(f"{self.path}: instance {name} appears twice in {module.name}")
        module.instances[name] = (master, pins)


def read_verilog(paths):
    modules = {}
    for path in paths:
        if not Path(path).is_file():
            raise NetlistError(f"no netlist {path}")
        modules.update(Parser(path).modules())
    return modules


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.clock_pins = []
        self.gate_clock = None
        self.gate_output = None
        self.sequential = None

    @property
    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]

    @property
    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]

    def kind(self):
        if self.gate_clock:
            return "gate"
        if self.sequential:
            return self.sequential
        if len(self.inputs) == 1 and len(self.outputs) == 1:
            function = self.functions.get(self.outputs[0], "").replace(" ", "").strip("()")
            if function == self.inputs[0]:
                return "buffer"
            if function in {f"!{self.inputs[0]}", f"{self.inputs[0]}'"}:
                return "inverter"
        return "logic"


LIBERTY_LINE = re.compile(r'^\s*(cell|pin|bus|direction|function|ff|latch|clock_gating_integrated_cell|clock|'
                          r'clock_gate_clock_pin|clock_gate_out_pin)\s*([(:])\s*("[^"]*"|[^);]*)')


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as stream:
            for line in stream:
                match = LIBERTY_LINE.match(line)
                if not match:
                    continue
                key, _, value = match.groups()
                value = value.strip().strip('"').strip()
                if key == "cell":
                    cell = cells.setdefault(value, Cell(value))
                    pin = None
                elif cell is None:
                    continue
                elif key in {"pin", "bus"}:
                    pin = value
                elif key == "direction" and pin:
                    cell.directions[pin] = value
                elif key == "function" and pin:
                    cell.functions[pin] = value
                elif key in {"ff", "latch"}:
                    cell.sequential = "flop" if key == "ff" else "latch"
                elif key == "clock" and pin and value == "true":
                    cell.clock_pins.append(pin)
                elif key == "clock_gate_clock_pin" and pin and value == "true":
                    cell.gate_clock = pin
                elif key == "clock_gate_out_pin" and pin and value == "true":
                    cell.gate_output = pin
    if not cells:
        raise NetlistError("no Liberty cells read")
    return cells


def vt_of(master):
    match = re.search(r"_ASAP7_75t_(SL|L|R|SRAM)$", master)
    return {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}[match[1]] if match else None
