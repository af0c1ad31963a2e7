"""Structural Verilog as OpenROAD writes it: ports, nets, assigns and instances of one module."""

import re
from dataclasses import dataclass, field
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:=]|\S")


class NetlistError(Exception):
    pass


@dataclass
class Module:
    name: str
    ports: dict = field(default_factory=dict)      # name: (direction, [bit names])
    nets: set = field(default_factory=set)          # every scalar net name, ports included
    assigns: list = field(default_factory=list)     # (left bit, right bit or constant)
    instances: list = field(default_factory=list)   # (cell, name, {pin bit: net bit or constant})


def bits(name, msb, lsb):
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


class Reader:
    def __init__(self, path):
        self.path = Path(path)
        if not self.path.is_file() or self.path.stat().st_size == 0:
            raise NetlistError(f"missing {self.path}")
        text = self.path.read_text()
        if "/*" in text or "//" in text:
            text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
            text = re.sub(r"//[^\n]*", " ", text)
        self.tokens = TOKEN.findall(text)
        self.position = 0
        self.widths = {}

    def fail(self, message):
        context = " ".join(self.tokens[max(0, self.position - 6):self.position + 6])
        raise NetlistError(f"{self.path}: {message} near: {context}")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            self.fail("unexpected end of file")
        if expected is not None and token != expected:
            self.fail(f"expected '{expected}', found '{token}'")
        self.position += 1
        return token

    def name(self):
        token = self.take()
        if token.startswith("\\"):
            return token[1:]
        if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", token):
            self.fail(f"'{token}' is no identifier")
        return token

    def number(self):
        token = self.take()
        if not token.isdigit():
            self.fail(f"'{token}' is no number")
        return int(token)

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        msb = self.number()
        self.take(":")
        lsb = self.number()
        self.take("]")
        return msb, lsb

    def declared(self, name):
        span = self.widths.get(name)
        return [name] if span is None else bits(name, *span)

    # One net bit, a part-select, a constant or a concatenation, as a list of bits, MSB first
    def expression(self):
        token = self.peek()
        if token == "{":
            self.take("{")
            parts = self.expression()
            while self.peek() == ",":
                self.take(",")
                parts += self.expression()
            self.take("}")
            return parts
        if re.fullmatch(r"\d+'[bB][01xXzZ_]+", token or ""):
            self.take()
            width, value = token.split("'")
            value = value[1:].replace("_", "")
            value = value.rjust(int(width), value[0] if value[0] in "xXzZ" else "0")[-int(width):]
            return [f"1'b{digit.lower()}" for digit in value]
        name = self.name()
        if self.peek() != "[":
            return self.declared(name)
        self.take("[")
        msb = self.number()
        if self.peek() == ":":
            self.take(":")
            lsb = self.number()
            self.take("]")
            return bits(name, msb, lsb)
        self.take("]")
        return [f"{name}[{msb}]"]

    def read(self):
        self.take("module")
        module = Module(self.name())
        self.take("(")
        while self.peek() != ")":
            self.name()
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        while True:
            token = self.peek()
            if token == "endmodule":
                self.take()
                break
            if token in ("input", "output", "inout", "wire"):
                self.take()
                span = self.range()
                names = [self.name()]
                while self.peek() == ",":
                    self.take(",")
                    names.append(self.name())
                self.take(";")
                for name in names:
                    if span is not None:
                        self.widths[name] = span
                    expanded = self.declared(name)
                    module.nets.update(expanded)
                    if token != "wire":
                        module.ports[name] = (token, expanded)
            elif token == "assign":
                self.take()
                left = self.expression()
                self.take("=")
                right = self.expression()
                self.take(";")
                if len(left) != len(right):
                    self.fail(f"assign of {len(right)} bits to {len(left)}")
                module.assigns.extend(zip(left, right))
            else:
                cell = self.name()
                name = self.name()
                self.take("(")
                pins = {}
                while self.peek() != ")":
                    self.take(".")
                    pin = self.name()
                    self.take("(")
                    if self.peek() == ")":
                        self.take(")")
                    else:
                        connected = self.expression()
                        self.take(")")
                        if len(connected) == 1:
                            pins[pin] = connected[0]
                        else:
                            for index, bit in enumerate(reversed(connected)):
                                pins[f"{pin}[{index}]"] = bit
                    if self.peek() == ",":
                        self.take(",")
                self.take(")")
                self.take(";")
                module.instances.append((cell, name, pins))
        if self.peek() is not None:
            self.fail("more than one module")
        return module


def read(path):
    return Reader(path).read()
