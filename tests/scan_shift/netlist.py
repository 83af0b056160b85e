import re


class Instance:
    def __init__(self, cell, name, pins):
        self.cell = cell
        self.name = name
        self.pins = pins


class Netlist:
    def __init__(self):
        self.module = None
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def port_bits(self, name):
        return expand(name, self.ranges.get(name))


TOKEN = re.compile(r"""
    \\(?P<escaped>\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+ | \d+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<symbol>[()\[\]{}.,;:=#])
  | (?P<space>\s+)
  | (?P<other>.)
""", re.X)

COMMENT = re.compile(r"(?:^|(?<=\s))(?://[^\n]*|/\*.*?\*/)|\(\*.*?\*\)", re.S)

DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1"}


def expand(name, bit_range):
    if bit_range is None:
        return [name]
    msb, lsb = bit_range
    step = -1 if msb >= lsb else 1
    return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


def constant_bits(text):
    if "'" not in text:
        value = int(text)
        return ["1'b1" if value & (1 << bit) else "1'b0" for bit in range(31, -1, -1)]
    width, rest = text.split("'")
    rest = rest.lstrip("sS")
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[rest[0].lower()]
    digits = rest[1:].replace("_", "").lower()
    width = int(width) if width else 32
    if base == 2:
        bits = [f"1'b{digit}" for digit in digits]
    elif any(digit in "xz?" for digit in digits):
        raise ValueError(f"cannot read constant {text}")
    else:
        value = int(digits, base)
        bits = ["1'b1" if value & (1 << bit) else "1'b0" for bit in range(width - 1, -1, -1)]
    bits = ["1'bx" if bit in ("1'bz", "1'b?") else bit for bit in bits]
    return (["1'b0"] * width + bits)[-width:]


def read(path):
    with open(path) as text:
        source = COMMENT.sub(" ", text.read())
    items = []
    for match in TOKEN.finditer(source):
        kind = match.lastgroup
        if kind == "space":
            continue
        if kind == "other":
            raise ValueError(f"{path}: unexpected character '{match.group()}'")
        items.append((kind, match.group(kind)))
    statements = []
    current = []
    for item in items:
        current.append(item)
        if item == ("symbol", ";") or item == ("name", "endmodule"):
            statements.append(current)
            current = []

    netlist = Netlist()
    body = []
    for statement in statements:
        head = statement[0][1]
        if head == "module":
            if netlist.module is not None:
                raise ValueError(f"{path}: more than one module")
            netlist.module = statement[1][1]
        elif head in DECLARATIONS:
            declare(netlist, statement)
        elif head != "endmodule":
            body.append(statement)
    if netlist.module is None:
        raise ValueError(f"{path}: no module")
    for statement in body:
        if statement[0][1] == "assign":
            read_assign(netlist, statement)
        else:
            read_instance(netlist, statement)
    return netlist


def declare(netlist, statement):
    kind = statement[0][1]
    position = 1
    bit_range = None
    if statement[position] == ("name", "signed"):
        position += 1
    if statement[position] == ("symbol", "["):
        msb = int(statement[position + 1][1])
        lsb = int(statement[position + 3][1])
        bit_range = (msb, lsb)
        position += 5
    for item_kind, value in statement[position:]:
        if item_kind in ("name", "escaped"):
            name = value if item_kind == "name" else "\\" + value
            if bit_range is not None:
                netlist.ranges[name] = bit_range
            if kind in ("input", "output", "inout"):
                netlist.directions[name] = kind
                netlist.ports.append(name)


class Reader:
    def __init__(self, netlist, statement):
        self.netlist = netlist
        self.items = statement
        self.position = 0

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else (None, None)

    def take(self, expected=None):
        item = self.peek()
        if expected is not None and item[1] != expected:
            raise ValueError(f"expected '{expected}', found '{item[1]}' in {self.text()}")
        self.position += 1
        return item

    def text(self):
        return " ".join(value for _, value in self.items[:12])

    def expression(self):
        kind, value = self.peek()
        if value == "{":
            self.take()
            bits = []
            while True:
                bits += self.expression()
                if self.take()[1] == "}":
                    return bits
        if kind == "number":
            self.take()
            return constant_bits(value)
        if kind in ("name", "escaped"):
            self.take()
            name = value if kind == "name" else "\\" + value
            if self.peek()[1] == "[":
                self.take()
                msb = int(self.take()[1])
                lsb = msb
                if self.peek()[1] == ":":
                    self.take()
                    lsb = int(self.take()[1])
                self.take("]")
                return expand(name, (msb, lsb))
            return expand(name, self.netlist.ranges.get(name))
        if value == ")":
            return []
        raise ValueError(f"cannot read connection in {self.text()}")


def read_assign(netlist, statement):
    reader = Reader(netlist, statement)
    reader.take("assign")
    while True:
        left = reader.expression()
        reader.take("=")
        right = reader.expression()
        if len(left) != len(right):
            raise ValueError(f"assign of unequal widths in {reader.text()}")
        netlist.assigns += list(zip(left, right))
        if reader.take()[1] == ";":
            return


def read_instance(netlist, statement):
    reader = Reader(netlist, statement)
    cell = reader.take()[1]
    if reader.peek()[1] == "#":
        raise ValueError(f"parameters on instance in {reader.text()}")
    kind, name = reader.take()
    name = name if kind == "name" else "\\" + name
    reader.take("(")
    pins = {}
    while reader.peek()[1] == ".":
        reader.take(".")
        pin = reader.take()[1]
        reader.take("(")
        pins[pin] = reader.expression()
        reader.take(")")
        if reader.peek()[1] == ",":
            reader.take()
    reader.take(")")
    reader.take(";")
    netlist.instances.append(Instance(cell, name, pins))
