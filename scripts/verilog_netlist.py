"""Reader of mapped structural Verilog netlists, as written by Yosys and OpenROAD."""

# Only the structural subset is accepted: port and net declarations, assigns of nets,
# constants and concatenations, and cell instances with named connections. Anything
# else raises NetlistError with its line, so a check never runs on half a netlist.

import re
from dataclasses import dataclass, field

TOKEN = re.compile(
    r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[(){}\[\]:;,.#=])
    """,
    re.S | re.X,
)

NET_KEYWORDS = {"wire", "reg", "tri", "supply0", "supply1", "logic"}
PORT_KEYWORDS = {"input", "output", "inout"}


class NetlistError(Exception):
    pass


@dataclass
class Instance:
    cell: str
    name: str
    line: int
    pins: dict = field(default_factory=dict)


@dataclass
class Module:
    name: str
    directions: dict = field(default_factory=dict)
    ranges: dict = field(default_factory=dict)
    instances: list = field(default_factory=list)
    assigns: list = field(default_factory=list)


def tokenize(text):
    tokens = []
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"line {line}: cannot read {text[position:position + 20]!r}")
        kind = match.lastgroup
        value = match.group()
        if kind == "escaped":
            tokens.append(("name", value[1:], line))
        elif kind not in ("space", "comment", "attribute"):
            tokens.append((kind, value, line))
        line += value.count("\n")
        position = match.end()
    return tokens


def constant_bits(text, line):
    match = re.fullmatch(r"(\d*)\s*'[sS]?([bBoOdDhH])\s*([0-9a-fA-FxXzZ_?]+)", text)
    width = int(match.group(1)) if match.group(1) else 32
    base = match.group(2).lower()
    digits = match.group(3).replace("_", "").lower()
    if base == "d":
        if not digits.isdigit():
            raise NetlistError(f"line {line}: cannot read constant {text}")
        bits = bin(int(digits))[2:]
    else:
        step = {"b": 1, "o": 3, "h": 4}[base]
        bits = ""
        for digit in digits:
            if digit in "xz?":
                bits += ("x" if digit == "x" else "z") * step
            else:
                bits += bin(int(digit, 16))[2:].zfill(step)
    if len(bits) < width:
        bits = (bits[0] if bits[0] in "xz" else "0") * (width - len(bits)) + bits
    return [f"'{bit}" for bit in bits[-width:]]


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.index = 0

    def peek(self, offset=0):
        position = self.index + offset
        if position < len(self.tokens):
            return self.tokens[position]
        return ("end", "", self.tokens[-1][2] if self.tokens else 0)

    def take(self, value=None, kind=None):
        token = self.peek()
        if token[0] == "end":
            raise NetlistError(f"line {token[2]}: unexpected end of file")
        if (value is not None and token[1] != value) or (kind is not None and token[0] != kind):
            wanted = value if value is not None else kind
            raise NetlistError(f"line {token[2]}: expected {wanted}, found {token[1]!r}")
        self.index += 1
        return token

    def skip_parentheses(self):
        self.take("(")
        depth = 1
        while depth:
            token = self.take()
            depth += {"(": 1, ")": -1}.get(token[1], 0)

    def modules(self):
        found = {}
        while self.peek()[0] != "end":
            module = self.module()
            if module.name in found:
                raise NetlistError(f"module {module.name} is defined twice")
            found[module.name] = module
        if not found:
            raise NetlistError("no module found")
        return found

    def module(self):
        self.take("module")
        module = Module(self.take(kind="name")[1])
        if self.peek()[1] == "#":
            self.take("#")
            self.skip_parentheses()
        if self.peek()[1] == "(":
            self.skip_parentheses()
        self.take(";")
        while True:
            kind, value, line = self.peek()
            if value == "endmodule":
                self.take()
                return module
            if kind == "end":
                raise NetlistError(f"module {module.name} has no endmodule")
            if value in PORT_KEYWORDS or value in NET_KEYWORDS:
                self.declaration(module)
            elif value == "assign":
                self.assign(module)
            elif value in ("parameter", "localparam"):
                while self.take()[1] != ";":
                    pass
            elif kind == "name":
                self.instance(module)
            else:
                raise NetlistError(f"line {line}: cannot read {value!r}")

    def declaration(self, module):
        direction = None
        if self.peek()[1] in PORT_KEYWORDS:
            direction = self.take()[1]
        while self.peek()[1] in NET_KEYWORDS or self.peek()[1] == "signed":
            self.take()
        bounds = None
        if self.peek()[1] == "[":
            self.take("[")
            msb = int(self.take(kind="number")[1])
            self.take(":")
            lsb = int(self.take(kind="number")[1])
            self.take("]")
            bounds = (msb, lsb)
        while True:
            name = self.take(kind="name")[1]
            if bounds is not None:
                module.ranges[name] = bounds
            if direction is not None:
                module.directions[name] = direction
            if self.take()[1] == ";":
                return

    def bits(self, module):
        """One expression as a list of bit names, most significant first."""
        kind, value, line = self.peek()
        if value == "{":
            self.take("{")
            if self.peek()[0] == "number" and self.peek(1)[1] == "{":
                count = int(self.take()[1])
                inner = self.bits(module)
                self.take("}")
                return inner * count
            result = self.bits(module)
            while self.peek()[1] == ",":
                self.take(",")
                result += self.bits(module)
            self.take("}")
            return result
        if kind == "constant":
            self.take()
            return constant_bits(value, line)
        if kind == "name":
            self.take()
            bounds = module.ranges.get(value)
            if self.peek()[1] != "[":
                if bounds is None:
                    return [value]
                step = -1 if bounds[0] >= bounds[1] else 1
                return [f"{value}[{bit}]" for bit in range(bounds[0], bounds[1] + step, step)]
            self.take("[")
            high = int(self.take(kind="number")[1])
            low = high
            if self.peek()[1] == ":":
                self.take(":")
                low = int(self.take(kind="number")[1])
            self.take("]")
            if bounds is None:
                raise NetlistError(f"line {line}: {value} is not declared as a vector")
            step = -1 if high >= low else 1
            return [f"{value}[{bit}]" for bit in range(high, low + step, step)]
        raise NetlistError(f"line {line}: cannot read {value!r} in an expression")

    def assign(self, module):
        self.take("assign")
        while True:
            line = self.peek()[2]
            left = self.bits(module)
            self.take("=")
            right = self.bits(module)
            if len(right) < len(left):
                right = ["'0"] * (len(left) - len(right)) + right
            right = right[len(right) - len(left):]
            module.assigns += [(target, source, line) for target, source in zip(left, right)]
            if self.take()[1] == ";":
                return

    def instance(self, module):
        _, cell, line = self.take(kind="name")
        if self.peek()[1] == "#":
            self.take("#")
            self.skip_parentheses()
        instance = Instance(cell, self.take(kind="name")[1], line)
        if self.peek()[1] == "[":
            raise NetlistError(f"line {line}: instance arrays are not supported ({instance.name})")
        self.take("(")
        while self.peek()[1] != ")":
            if self.peek()[0] == "end":
                raise NetlistError(f"line {line}: unexpected end of file in {instance.name}")
            if self.peek()[1] != ".":
                raise NetlistError(f"line {self.peek()[2]}: {instance.name} has connections by position")
            self.take(".")
            pin = self.take(kind="name")[1]
            self.take("(")
            instance.pins[pin] = [] if self.peek()[1] == ")" else self.bits(module)
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append(instance)


def read_top(path):
    """The top module of a flat netlist: the one module that no other instantiates."""
    try:
        text = open(path, encoding="utf-8", errors="strict").read()
    except (OSError, UnicodeDecodeError) as error:
        raise NetlistError(f"cannot read {path}: {error}")
    modules = Parser(tokenize(text)).modules()
    used = {instance.cell for module in modules.values() for instance in module.instances}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise NetlistError(f"expected one top module, found {', '.join(sorted(tops)) or 'none'}")
    top = modules[tops[0]]
    nested = sorted({instance.cell for instance in top.instances if instance.cell in modules})
    if nested:
        raise NetlistError(f"netlist is hierarchical (instances of {', '.join(nested)}); flatten it first")
    return top
