import gzip
import itertools
import re


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.state = None
        self.next_state = None
        self.clocked_on = None
        self.clock_gate = {}


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


GROUP = re.compile(r'^\s*(cell|pin|ff|latch|statetable|bus|bundle)\s*\(\s*"?([^")]*)"?\s*\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')


def read_cells(paths, wanted):
    cells = {}
    for path in paths:
        with open_text(path) as text:
            read_file(text, wanted, cells)
    return cells


def read_file(text, wanted, cells):
    depth = 0
    cell = None
    cell_depth = 0
    group = None
    group_name = None
    group_depth = 0
    direction = None
    for line in text:
        match = GROUP.match(line)
        if match:
            kind, name = match.groups()
            if kind == "cell" and depth == 1:
                cell = Cell(name) if name in wanted else None
                cell_depth = depth + 1
            elif cell is not None and depth == cell_depth:
                group, group_name, group_depth = kind, name, depth + 1
                direction = None
                if kind == "ff":
                    cell.state = [part.strip() for part in name.split(",")]
        elif cell is not None and depth >= cell_depth:
            match = ATTRIBUTE.match(line)
            if match:
                record(cell, group, group_name, depth == group_depth, match.groups(), direction)
                if group == "pin" and match.group(1) == "direction":
                    direction = match.group(2).strip()
                    if direction == "input":
                        cell.inputs.append(group_name)
                    elif direction == "output":
                        cell.outputs.setdefault(group_name, None)

        depth += count_braces(line)
        if cell is not None and depth < group_depth:
            group = None
            group_depth = 0
        if cell is not None and depth < cell_depth:
            cells[cell.name] = cell
            cell = None


def record(cell, group, group_name, direct, attribute, direction):
    key, value = attribute
    value = value.strip()
    if group is None:
        if key == "clock_gating_integrated_cell":
            cell.clock_gate["kind"] = value
    elif group == "pin" and direct:
        if key == "function":
            cell.outputs[group_name] = value
        elif key.startswith("clock_gate_") and key.endswith("_pin") and value == "true":
            cell.clock_gate[key[len("clock_gate_"):-len("_pin")]] = group_name
    elif group == "ff" and direct:
        if key == "next_state":
            cell.next_state = value
        elif key == "clocked_on":
            cell.clocked_on = value


def count_braces(line):
    outside = re.sub(r'"[^"]*"', "", line)
    return outside.count("{") - outside.count("}")


# BOOLEAN FUNCTIONS
TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[()!'*&+|^])")


def tokens(expression):
    found = []
    position = 0
    expression = expression.strip()
    while position < len(expression):
        match = TOKEN.match(expression, position)
        if not match:
            raise ValueError(f"cannot read function '{expression}'")
        found.append(match.group(1))
        position = match.end()
        while position < len(expression) and expression[position].isspace():
            position += 1
    return found


# Juxtaposition is AND in Liberty, so any name that follows a name is ANDed.
def evaluate(expression, values):
    items = tokens(expression)
    position = 0

    def peek():
        return items[position] if position < len(items) else None

    def take():
        nonlocal position
        position += 1
        return items[position - 1]

    def either():
        value = exclusive()
        while peek() in ("+", "|"):
            take()
            value = exclusive() | value
        return value

    def exclusive():
        value = both()
        while peek() == "^":
            take()
            value ^= both()
        return value

    def both():
        value = unary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            value &= unary()
        return value

    def unary():
        item = take()
        if item == "!":
            value = 1 - unary()
        elif item == "(":
            value = either()
            if take() != ")":
                raise ValueError(f"unbalanced function '{expression}'")
        elif item in ("0", "1"):
            value = int(item)
        elif item in values:
            value = values[item]
        else:
            raise ValueError(f"unknown name '{item}' in function '{expression}'")
        while peek() == "'":
            take()
            value = 1 - value
        return value

    result = either()
    if position != len(items):
        raise ValueError(f"cannot read function '{expression}'")
    return result


# CELL ROLES
def buffer_parity(cell):
    if len(cell.inputs) != 1 or len(cell.outputs) != 1 or cell.state:
        return None
    source = cell.inputs[0]
    output, function = next(iter(cell.outputs.items()))
    if not function:
        return None
    low = evaluate(function, {source: 0})
    high = evaluate(function, {source: 1})
    if low == high:
        return None
    return source, output, low


def scan_parity(cell):
    if not cell.state or not cell.next_state or "SI" not in cell.inputs or "SE" not in cell.inputs:
        return None
    others = [pin for pin in cell.inputs if pin not in ("SI", "SE")]
    stored = []
    for scan_in in (0, 1):
        results = set()
        for other in itertools.product((0, 1), repeat=len(others)):
            values = dict(zip(others, other))
            values.update(SE=1, SI=scan_in)
            results.add(evaluate(cell.next_state, values))
        if len(results) != 1:
            return None
        stored.append(results.pop())
    if stored[0] == stored[1]:
        return None
    for output, function in cell.outputs.items():
        if not function:
            continue
        values = {cell.state[0]: stored[0]}
        if len(cell.state) > 1:
            values[cell.state[1]] = 1 - stored[0]
        try:
            return output, evaluate(function, values)
        except ValueError:
            continue
    return None
