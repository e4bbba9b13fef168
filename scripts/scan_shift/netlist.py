# Structural Verilog reader

import re

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<other>.)
""", re.VERBOSE | re.DOTALL)


class ParseError(Exception):
    pass


def tokens(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group()
        if kind == "escaped":
            kind, value = "name", value[1:]
        yield kind, value


def constant_bits(text):
    if "'" not in text:
        size, base, digits = 32, "d", text
    else:
        size_text, rest = text.split("'", 1)
        rest = rest.lstrip("sS")
        base, digits = rest[0].lower(), rest[1:].replace("_", "")
        size = int(size_text) if size_text else 32
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(format(int(d, 16), "04b") if d not in "xXzZ" else d * 4 for d in digits)
    elif base == "o":
        bits = "".join(format(int(d, 8), "03b") if d not in "xXzZ" else d * 3 for d in digits)
    else:
        bits = format(int(digits), "b")
    bits = bits.rjust(size, "0")[-size:]
    return ["1'b" + b.lower() for b in bits]


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.ports = {}        # name -> (direction, msb, lsb) with msb/lsb None for scalars
        self.wires = {}        # bus name -> (msb, lsb)
        self.instances = []    # (master, name, {pin: [bits, msb first]})
        self.assigns = []      # (left bits, right bits)

    def port_bits(self, name):
        direction, msb, lsb = self.ports[name]
        if msb is None:
            return [name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]


class Parser:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.position = 0

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else (None, None)

    def take(self, expected=None):
        if self.position >= len(self.items):
            raise ParseError("unexpected end of file")
        kind, value = self.items[self.position]
        if expected is not None and value != expected:
            raise ParseError(f"expected {expected!r}, found {value!r} near token {self.position}")
        self.position += 1
        return value

    def skip_to(self, value):
        while self.take() != value:
            pass

    def range(self):
        if self.peek()[1] != "[":
            return None, None
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def modules(self):
        result = {}
        while self.position < len(self.items):
            value = self.take()
            if value == "module":
                module = self.module()
                result[module.name] = module
        return result

    def module(self):
        module = Module(self.take())
        if self.peek()[1] == "#":
            self.take("#")
            self.skip_balanced()
        self.take("(")
        ansi_direction = None
        while self.peek()[1] != ")":
            value = self.take()
            if value in ("input", "output", "inout"):
                ansi_direction = value
                while self.peek()[1] in ("wire", "reg", "logic", "signed"):
                    self.take()
                msb, lsb = self.range()
                continue
            if value == ",":
                continue
            module.port_order.append(value)
            if ansi_direction is not None:
                module.ports[value] = (ansi_direction, msb, lsb)
        self.take(")")
        self.take(";")

        while True:
            value = self.take()
            if value == "endmodule":
                return module
            if value in ("input", "output", "inout"):
                while self.peek()[1] in ("wire", "reg", "logic", "signed"):
                    self.take()
                msb, lsb = self.range()
                while True:
                    module.ports[self.take()] = (value, msb, lsb)
                    if self.take() == ";":
                        break
            elif value in ("wire", "reg", "logic", "supply0", "supply1", "tri"):
                msb, lsb = self.range()
                while True:
                    name = self.take()
                    if msb is not None:
                        module.wires[name] = (msb, lsb)
                    if self.take() == ";":
                        break
            elif value == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                module.assigns.append((left, right))
            elif self.peek()[0] == "name" or self.peek()[1] == "#":
                self.instance(module, value)
            else:
                raise ParseError(f"unexpected {value!r} in module {module.name}")

    def skip_balanced(self):
        self.take("(")
        depth = 1
        while depth:
            value = self.take()
            depth += value == "("
            depth -= value == ")"

    def instance(self, module, master):
        if self.peek()[1] == "#":
            self.take("#")
            self.skip_balanced()
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            if self.peek()[1] == ",":
                self.take()
                continue
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = [] if self.peek()[1] == ")" else self.expression(module)
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances.append((master, name, pins))

    def expression(self, module):
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take() == "}":
                    return bits
        if kind == "number":
            return constant_bits(self.take())
        name = self.take()
        if self.peek()[1] == "[":
            self.take("[")
            msb = int(self.take())
            if self.peek()[1] == ":":
                self.take(":")
                lsb = int(self.take())
                self.take("]")
                step = -1 if msb >= lsb else 1
                return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
            self.take("]")
            return [f"{name}[{msb}]"]
        if name in module.wires:
            msb, lsb = module.wires[name]
        elif name in module.ports and module.ports[name][1] is not None:
            msb, lsb = module.ports[name][1:]
        else:
            return [name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]


def read_modules(path):
    with open(path) as handle:
        return Parser(handle.read()).modules()


MODEL = re.compile(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", re.DOTALL)
DECLARATION = re.compile(
    r"\b(input|output|inout)\s+(?:(?:wire|reg|logic|signed)\s+)*(\[[^\]]*\]\s*)?([\w\s,]+?)(?=[;,)]\s*(?:input|output|inout|\)|;|$)|;)")


# Read only the port declarations of behavioural models, whose bodies the parser does not handle
def model_ports(text):
    result = {}
    for match in MODEL.finditer(text):
        ports = {}
        for declaration in DECLARATION.finditer(match.group(2)):
            direction, width, names = declaration.groups()
            msb = lsb = None
            if width:
                numbers = re.fullmatch(r"\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*", width)
                msb, lsb = (int(numbers.group(1)), int(numbers.group(2))) if numbers else (-1, -1)
            for name in re.findall(r"\w+", names):
                if name not in ("wire", "reg", "logic", "signed"):
                    ports[name] = (direction, msb, lsb)
        result[match.group(1)] = ports
    return result


# Name each connected bit, msb first, by the pin bit it reaches
def pin_bits(ports, pin, connected):
    direction, msb, lsb = ports[pin]
    if msb is None and len(connected) == 1:
        return [pin]
    if msb is None or msb < 0:
        count = len(connected)
        return [f"{pin}[{i}]" for i in range(count - 1, -1, -1)]
    step = -1 if msb >= lsb else 1
    names = [f"{pin}[{i}]" for i in range(msb, lsb + step, step)]
    return names[len(names) - len(connected):]
