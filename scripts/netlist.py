"""Structural Verilog netlists, read bit by bit, for the project's checks."""

import re
from pathlib import Path

MODULE = re.compile(r"\bmodule\s+(\\\S+|[\w$]+)\s*(?:#\s*\(.*?\)\s*)?\((.*?)\)\s*;(.*?)\bendmodule\b", re.S)
DECLARATION = re.compile(r"\b(input|output|inout|wire)\s+(?:wire\s+)?(\[\s*-?\d+\s*:\s*-?\d+\s*\])?\s*([^;]*);")
ASSIGN = re.compile(r"\bassign\s+(.*?)\s*=\s*(.*?)\s*;", re.S)
INSTANCE = re.compile(r"(?:(?<=;)|\A)\s*(\\\S+|[A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;",
                      re.S)
CONNECTION = re.compile(r"\.\s*(\\\S+|[\w$]+)\s*\(")
CONSTANT = re.compile(r"(\d+)?'([bhdoBHDO])([0-9a-fA-FxXzZ_]+)")
KEYWORDS = {"input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1", "tri"}
CELL_OUTPUTS = re.compile(r"\bmodule\s+(\w+)\s*\(.*?\);(.*?)\bendmodule", re.S)


class NetlistError(Exception):
    pass


def clean(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


def split_top(text):
    parts, depth, current = [], 0, ""
    for char in text:
        if char in "{(":
            depth += 1
        elif char in "})":
            depth -= 1
        if char == "," and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += char
    if current.strip():
        parts.append(current)
    return parts


def constant_bits(match):
    width, base, digits = match.groups()
    digits = digits.replace("_", "").lower()
    if "x" in digits or "z" in digits:
        raise NetlistError(f"unknown constant {match.group(0)}")
    value = int(digits, {"b": 2, "h": 16, "d": 10, "o": 8}[base.lower()])
    width = int(width) if width else 32
    return [f"1'b{(value >> bit) & 1}" for bit in range(width - 1, -1, -1)]


class Module:
    def __init__(self, name, body):
        self.name = name
        self.ranges = {}
        self.directions = {}
        self.instances = []
        self.assigns = {}
        body = re.sub(r"//[^\n]*|/\*.*?\*/", "", body, flags=re.S)
        for kind, bits, names in DECLARATION.findall(body):
            for net in split_top(names):
                net = clean(net)
                if bits:
                    high, low = (int(value) for value in bits.strip("[] ").split(":"))
                    self.ranges[net] = (high, low)
                if kind != "wire":
                    self.directions[net] = kind
        for left, right in ASSIGN.findall(body):
            targets, sources = self.expand(left), self.expand(right)
            if len(targets) != len(sources):
                raise NetlistError(f"{name}: assign widths differ: {left} = {right}")
            for target, source in zip(targets, sources):
                self.assigns[target] = source
        body = ASSIGN.sub(";", body)
        body = DECLARATION.sub(";", body)
        for master, instance, connections in INSTANCE.findall(body):
            if master in KEYWORDS:
                continue
            pins = {}
            for match in CONNECTION.finditer(connections):
                start = match.end()
                depth, position = 1, start
                while depth:
                    if connections[position] == "(":
                        depth += 1
                    elif connections[position] == ")":
                        depth -= 1
                    position += 1
                pins[clean(match.group(1))] = connections[start:position - 1].strip()
            self.instances.append((clean(master), clean(instance), pins))

    def port_bits(self, port):
        if port in self.ranges:
            high, low = self.ranges[port]
            step = -1 if high >= low else 1
            return [f"{port}[{bit}]" for bit in range(high, low + step, step)]
        return [port]

    def expand(self, expression):
        """Bits of an expression, most significant first."""
        expression = expression.strip()
        if not expression:
            return []
        if expression.startswith("{"):
            if not expression.endswith("}"):
                raise NetlistError(f"{self.name}: unparsed expression {expression}")
            bits = []
            for part in split_top(expression[1:-1]):
                bits += self.expand(part)
            return bits
        match = CONSTANT.fullmatch(expression)
        if match:
            return constant_bits(match)
        if expression.startswith("\\"):
            name, _, select = expression[1:].partition(" ")
            select = select.strip()
        else:
            match = re.fullmatch(r"([A-Za-z_][\w$]*)\s*(\[.*\])?", expression)
            if not match:
                raise NetlistError(f"{self.name}: unparsed expression {expression}")
            name, select = match.group(1), match.group(2) or ""
        if not select:
            return self.port_bits(name)
        match = re.fullmatch(r"\[\s*(\d+)\s*(?::\s*(\d+)\s*)?\]", select)
        if not match:
            raise NetlistError(f"{self.name}: unparsed select {expression}")
        high = int(match.group(1))
        low = int(match.group(2)) if match.group(2) is not None else high
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]


def read_modules(paths):
    modules = {}
    for path in paths:
        text = Path(path).read_text()
        found = False
        for match in MODULE.finditer(text):
            modules[clean(match.group(1))] = Module(clean(match.group(1)), match.group(3))
            found = True
        if not found:
            raise NetlistError(f"no module in {path}")
    return modules


def cell_outputs(models):
    """Output pins of every cell in a model file."""
    outputs = {}
    for name, body in CELL_OUTPUTS.findall(Path(models).read_text()):
        pins = set()
        for names in re.findall(r"\boutput\s+(?:reg\s+)?([^;]*);", body):
            pins.update(clean(pin) for pin in names.split(","))
        outputs[name] = pins
    return outputs
