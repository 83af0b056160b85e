#!/usr/bin/env python3
import argparse
import os
import random
import sys
from fractions import Fraction

# FORMATS

OP_ADD = 0
OP_MIN = 1
OP_MAX = 2
OP_RESERVED = 3
OP_NAMES = {"add": OP_ADD, "min": OP_MIN, "max": OP_MAX, "rsv": OP_RESERVED}

FMT_FP32 = 0
FMT_BF16 = 1
FMT_NAMES = {"fp32": FMT_FP32, "bf16": FMT_BF16}


class Format:
    def __init__(self, name, width, fraction_bits):
        self.name = name
        self.width = width
        self.fraction_bits = fraction_bits
        self.precision = fraction_bits + 1
        self.exponent_max = 255
        self.sign_bit = 1 << (width - 1)
        self.magnitude_mask = self.sign_bit - 1
        self.fraction_mask = (1 << fraction_bits) - 1
        self.infinity = self.exponent_max << fraction_bits
        self.quiet_nan = self.infinity | (1 << (fraction_bits - 1))
        self.largest = self.infinity - 1

        # Magnitudes are counted in units of the smallest subnormal, 2^(-126 - fraction bits).
        self.unit_exponent = -126 - fraction_bits


FP32 = Format("fp32", 32, 23)
BF16 = Format("bf16", 16, 7)
FORMATS = {FMT_FP32: FP32, FMT_BF16: BF16}

# ELEMENT DECODE AND ENCODE

NUMBER = 0
INFINITY = 1
NAN = 2


def decode(bits, fmt, flush=True):
    negative = bool(bits & fmt.sign_bit)
    exponent = (bits & fmt.magnitude_mask) >> fmt.fraction_bits
    fraction = bits & fmt.fraction_mask
    if exponent == fmt.exponent_max:
        return (NAN if fraction else INFINITY), negative, 0
    if exponent == 0:
        return NUMBER, negative, (0 if flush else fraction)
    return NUMBER, negative, ((fraction | (1 << fmt.fraction_bits)) << (exponent - 1))


def is_nan(bits, fmt):
    return decode(bits, fmt)[0] == NAN


def flush_input(bits, fmt):
    kind, negative, magnitude = decode(bits, fmt)
    if kind == NUMBER and magnitude == 0:
        return bits & fmt.sign_bit
    return bits


def encode(negative, numerator, denominator, fmt, flush):
    sign = fmt.sign_bit if negative else 0
    if numerator == 0:
        return sign

    # scale so that the quotient keeps exactly the precision bits
    shift = max(0, (numerator // denominator).bit_length() - fmt.precision)
    divisor = denominator << shift
    quotient, remainder = divmod(numerator, divisor)

    # round to nearest, ties to even
    if 2 * remainder > divisor or (2 * remainder == divisor and quotient & 1):
        quotient += 1
    if quotient >> fmt.precision:
        quotient >>= 1
        shift += 1

    if quotient < 1 << fmt.fraction_bits:
        return sign if flush else sign | quotient
    exponent = shift + 1
    if exponent >= fmt.exponent_max:
        return sign | fmt.infinity
    return sign | (exponent << fmt.fraction_bits) | (quotient & fmt.fraction_mask)


def from_fraction(value, fmt):
    value = Fraction(value)
    scaled = abs(value) / Fraction(2) ** fmt.unit_exponent
    return encode(value < 0, scaled.numerator, scaled.denominator, fmt, flush=False)


def to_fraction(bits, fmt):
    kind, negative, magnitude = decode(bits, fmt, flush=False)
    if kind != NUMBER:
        raise ValueError("not a finite number")
    value = Fraction(magnitude) * Fraction(2) ** fmt.unit_exponent
    return -value if negative else value


# ELEMENT OPERATIONS

def add(a, b, fmt):
    kind_a, negative_a, magnitude_a = decode(a, fmt)
    kind_b, negative_b, magnitude_b = decode(b, fmt)
    if kind_a == NAN or kind_b == NAN:
        return fmt.quiet_nan
    if kind_a == INFINITY and kind_b == INFINITY:
        return fmt.quiet_nan if negative_a != negative_b else a
    if kind_a == INFINITY:
        return a
    if kind_b == INFINITY:
        return b

    total = (-magnitude_a if negative_a else magnitude_a) + (-magnitude_b if negative_b else magnitude_b)
    if total == 0:
        return fmt.sign_bit if negative_a and negative_b else 0
    return encode(total < 0, abs(total), 1, fmt, flush=True)


def order_key(bits, fmt):
    kind, negative, magnitude = decode(bits, fmt)
    if kind == INFINITY:
        magnitude = 1 << 300
    if negative:
        return (-magnitude, 0)
    return (magnitude, 1)


def minimum(a, b, fmt):
    a = flush_input(a, fmt)
    b = flush_input(b, fmt)
    if is_nan(a, fmt) or is_nan(b, fmt):
        return fmt.quiet_nan
    return a if order_key(a, fmt) <= order_key(b, fmt) else b


def maximum(a, b, fmt):
    a = flush_input(a, fmt)
    b = flush_input(b, fmt)
    if is_nan(a, fmt) or is_nan(b, fmt):
        return fmt.quiet_nan
    return a if order_key(a, fmt) >= order_key(b, fmt) else b


OPERATIONS = {OP_ADD: add, OP_MIN: minimum, OP_MAX: maximum}


def operate(op, a, b, fmt):
    return OPERATIONS[op](a, b, fmt)


def operate_word(op, fmt_code, a, b):
    if fmt_code == FMT_FP32:
        return operate(op, a, b, FP32)
    low = operate(op, a & 0xFFFF, b & 0xFFFF, BF16)
    high = operate(op, a >> 16, b >> 16, BF16)
    return high << 16 | low


# LANE VECTORS

def power(exponent):
    return Fraction(2) ** exponent


def special_values(fmt):
    one = 127 << fmt.fraction_bits
    values = [
        0, 1, fmt.fraction_mask, 1 << fmt.fraction_bits,
        one, one + 1, one - 1, from_fraction(power(-fmt.precision), fmt),
        fmt.largest, fmt.infinity,
    ]
    signed = values + [value | fmt.sign_bit for value in values]
    nans = [fmt.quiet_nan, fmt.quiet_nan | fmt.sign_bit | 0x5, fmt.infinity | 1]
    return signed + nans


def targeted_sums(fmt):
    ulp = power(1 - fmt.precision)
    half = ulp / 2
    minimum_normal = power(-126)
    largest = to_fraction(fmt.largest, fmt)
    top_half_ulp = power(127 - fmt.precision)
    pairs = [
        # ties to even, down and up
        (1, half), (1 + ulp, half), (-1, -half), (-1 - ulp, -half),
        (2, -half), (2, -3 * half), (power(fmt.precision), 1), (power(fmt.precision), 3),
        # just off a tie
        (1, half * (1 + ulp)), (1, half * (1 - ulp / 2)), (1 + ulp, half * (1 - ulp / 2)),
        # round up carrying into the exponent
        (2 - ulp, half), (2 - ulp, 3 * half / 2), (-2 + ulp, -half), (power(100) * (2 - ulp), power(100) * half),
        # overflow and near overflow
        (largest, largest), (largest, top_half_ulp), (largest, top_half_ulp * (1 - ulp / 2)),
        (-largest, -largest), (-largest, -top_half_ulp), (largest, power(127)), (power(127), power(127)),
        (largest, -largest), (largest, -top_half_ulp),
        # results below the normal range
        (minimum_normal * Fraction(3, 2), -minimum_normal), (-minimum_normal * Fraction(3, 2), minimum_normal),
        (minimum_normal * (1 + ulp), -minimum_normal), (minimum_normal, -minimum_normal),
        (minimum_normal * 2, -minimum_normal * (2 - ulp)), (-minimum_normal * 2, minimum_normal * (2 - ulp)),
        # massive cancellation and large exponent differences
        (1 + ulp, -1), (1, -(1 - half)), (power(20), -(power(20) - power(20) * half)),
        (power(100), 1), (power(100), -1), (1, power(-100)), (1, -power(-100)), (-1, power(-100)),
        (1, -power(-fmt.precision - 1)), (power(60), -power(60) * (1 - half)),
        (3, -(3 - 2 * ulp)), (power(-120), -power(-120) * (1 + ulp)),
    ]
    vectors = []
    for first, second in pairs:
        a = from_fraction(first, fmt)
        b = from_fraction(second, fmt)
        assert to_fraction(a, fmt) == first and to_fraction(b, fmt) == second
        vectors.append((a, b))
        vectors.append((b, a))
    return vectors


def random_pair(fmt, generator):
    a = generator.getrandbits(fmt.width)
    style = generator.randrange(4)
    if style == 0:
        return a, generator.getrandbits(fmt.width)

    # operands of nearby magnitude, often of opposite sign
    exponent_step = generator.randint(-3, 3) if style == 1 else 0
    exponent = (a >> fmt.fraction_bits) & 0xFF
    exponent = min(max(exponent + exponent_step, 0), 254)
    fraction = (a + generator.randint(-4, 4)) & fmt.fraction_mask
    if style == 3:
        fraction = a & fmt.fraction_mask
    b = (exponent << fmt.fraction_bits) | fraction
    if generator.random() < 0.6:
        b |= (a ^ fmt.sign_bit) & fmt.sign_bit
    else:
        b |= a & fmt.sign_bit
    return a, b


def lane_vectors(seed=1):
    generator = random.Random(seed)
    vectors = []
    for fmt_code, fmt in FORMATS.items():
        cases = {op: [] for op in OPERATIONS}
        values = special_values(fmt)
        for op in OPERATIONS:
            cases[op] += [(a, b) for a in values for b in values]
        cases[OP_ADD] += targeted_sums(fmt)
        cases[OP_ADD] += [random_pair(fmt, generator) for _ in range(1200)]
        cases[OP_MIN] += [random_pair(fmt, generator) for _ in range(300)]
        cases[OP_MAX] += [random_pair(fmt, generator) for _ in range(300)]

        for op, pairs in cases.items():
            if fmt_code == FMT_FP32:
                vectors += [(op, fmt_code, a, b) for a, b in pairs]
                continue

            # two unrelated cases a word
            generator.shuffle(pairs)
            if len(pairs) % 2:
                pairs.append(pairs[0])
            for low, high in zip(pairs[0::2], pairs[1::2]):
                vectors.append((op, fmt_code, high[0] << 16 | low[0], high[1] << 16 | low[1]))
    return [(op, fmt_code, a, b, operate_word(op, fmt_code, a, b)) for op, fmt_code, a, b in vectors]


LANE_END = "F" * 26


def write_lane_vectors(path, command):
    with open(path, "w") as out:
        out.write("// Generated by %s\n" % command)
        for op, fmt_code, a, b, expected in lane_vectors():
            out.write("%01X%01X%08X%08X%08X\n" % (op, fmt_code, a, b, expected))
        out.write(LANE_END + "\n")


# LINES AND DELTAS

LINE_BITS = 256
ELEMENT_WIDTHS = {FMT_FP32: 32, FMT_BF16: 16}


def split_elements(line, fmt_code):
    width = ELEMENT_WIDTHS[fmt_code]
    return [(line >> (width * index)) & ((1 << width) - 1) for index in range(LINE_BITS // width)]


def join_elements(elements, fmt_code):
    width = ELEMENT_WIDTHS[fmt_code]
    line = 0
    for index, element in enumerate(elements):
        line |= element << (width * index)
    return line


def request_delta(fmt_code, mask, data):
    """Return the request's elements (None where absent or dropped) and the dropped count."""
    width_bytes = ELEMENT_WIDTHS[fmt_code] // 8
    full = (1 << width_bytes) - 1
    delta = []
    dropped = 0
    for index, element in enumerate(split_elements(data, fmt_code)):
        bytes_set = (mask >> (width_bytes * index)) & full
        if bytes_set == full:
            delta.append(element)
        else:
            delta.append(None)
            dropped += bytes_set != 0
    return delta, dropped


def merge(op, fmt_code, entry, other):
    fmt = FORMATS[fmt_code]
    merged = []
    for held, new in zip(entry, other):
        if held is None or new is None:
            merged.append(new if held is None else held)
        else:
            merged.append(operate(op, held, new, fmt))
    return merged


def fold(op, fmt_code, deltas):
    result = deltas[0]
    for delta in deltas[1:]:
        result = merge(op, fmt_code, result, delta)
    return result


def apply(op, fmt_code, line, delta):
    fmt = FORMATS[fmt_code]
    elements = split_elements(line, fmt_code)
    for index, element in enumerate(delta):
        if element is not None:
            elements[index] = operate(op, elements[index], element, fmt)
    return join_elements(elements, fmt_code)


# SPLIT INVARIANCE

class InexactRun(Exception):
    pass


def exact_value(bits, fmt):
    kind, negative, magnitude = decode(bits, fmt, flush=False)
    if kind != NUMBER:
        return None
    if magnitude and magnitude < 1 << fmt.fraction_bits:
        return None
    return -magnitude if negative else magnitude


def representable(total, fmt):
    magnitude = abs(total)
    if magnitude == 0:
        return True
    if magnitude < 1 << fmt.fraction_bits:
        return False
    kind, _, rounded = decode(encode(False, magnitude, 1, fmt, flush=True), fmt)
    return kind == NUMBER and rounded == magnitude


def check_exact_sum(memory, deltas, fmt):
    """Raise InexactRun unless every sum that a split of the run can form is exact.

    A split folds consecutive deltas from any start and adds the memory element to a prefix,
    so those are the sums checked. Infinity and NaN in memory absorb every finite sum.
    """
    values = [exact_value(delta, fmt) for delta in deltas]
    if None in values:
        raise InexactRun("an add delta is infinite, NaN or subnormal")
    memory_value = exact_value(memory, fmt)
    kind = decode(memory, fmt)[0]
    if memory_value is None and kind == NUMBER:
        raise InexactRun("memory element is subnormal")

    # quick bound: every sum is a multiple of the finest unit and below the precision
    terms = [abs(value) for value in values + [memory_value or 0] if value]
    if not terms:
        return
    unit = min(value & -value for value in terms)
    if sum(terms) < unit << fmt.precision and unit >= 1 << fmt.fraction_bits:
        return

    for start in range(len(values)):
        total = 0
        for value in values[start:]:
            total += value
            if not representable(total, fmt):
                raise InexactRun("a partial sum of deltas is not exact")
    if memory_value is not None:
        total = memory_value
        for value in values:
            total += value
            if not representable(total, fmt):
                raise InexactRun("memory plus a prefix of the deltas is not exact")


def check_exact(op, fmt_code, line, deltas):
    if op != OP_ADD:
        return
    fmt = FORMATS[fmt_code]
    for index, memory in enumerate(split_elements(line, fmt_code)):
        column = [delta[index] for delta in deltas if delta[index] is not None]
        if column:
            try:
                check_exact_sum(memory, column, fmt)
            except InexactRun as error:
                raise InexactRun("element %d: %s" % (index, error))


# SCENARIOS

TRAFFIC_LINES = 8192
MEMORY_LINES = 2048
ADDRESS_LIMIT = 1 << 35
GAP_LIMIT = 1 << 16
TAG_LIMIT = 1 << 12

KIND_REQUEST = 0
KIND_FLUSH = 1
KIND_WINDOW = 2
KIND_END = 15
MEMORY_END = (1 << 36) - 1
WINDOW_COMMENT = "# window"


class ScenarioError(Exception):
    pass


class Item:
    def __init__(self, kind, address=0, op=0, fmt_code=0, mask=0, data=0, gap=0, tag=0):
        self.kind = kind
        self.address = address
        self.op = op
        self.fmt_code = fmt_code
        self.mask = mask
        self.data = data
        self.gap = gap
        self.tag = tag


class Scenario:
    def __init__(self):
        self.items = []
        self.memory = {}


def parse_number(text, what, base=10):
    try:
        return int(text, base)
    except ValueError:
        raise ScenarioError("bad %s '%s'" % (what, text))


def parse_address(text):
    if not text.lower().startswith("0x"):
        raise ScenarioError("address '%s' must be hex (0x...)" % text)
    address = parse_number(text[2:], "address", 16)
    if address >= ADDRESS_LIMIT:
        raise ScenarioError("address '%s' is wider than 35 bits" % text)
    return address


def parse_element(text, fmt):
    if text.lower().startswith("0x"):
        bits = parse_number(text[2:], "element", 16)
        if bits >> fmt.width:
            raise ScenarioError("element '%s' is wider than %d bits" % (text, fmt.width))
        return bits
    word = text.lower()
    negative = word.startswith("-")
    magnitude = word.lstrip("+-")
    sign = fmt.sign_bit if negative else 0
    if magnitude == "inf":
        return sign | fmt.infinity
    if magnitude == "nan":
        return sign | fmt.quiet_nan
    try:
        value = Fraction(magnitude)
    except ValueError:
        raise ScenarioError("bad element '%s'" % text)
    return sign | from_fraction(value, fmt)


def parse_value(text):
    prefix, separator, body = text.partition(":")
    if not separator:
        raise ScenarioError("value '%s' needs a hex:, f32: or bf16: prefix" % text)
    if prefix == "hex":
        if len(body) != 64:
            raise ScenarioError("hex value needs 64 digits, got %d" % len(body))
        return parse_number(body, "hex value", 16)
    formats = {"f32": FMT_FP32, "bf16": FMT_BF16}
    if prefix not in formats:
        raise ScenarioError("unknown value prefix '%s'" % prefix)
    fmt_code = formats[prefix]
    fields = body.split(",")
    count = LINE_BITS // ELEMENT_WIDTHS[fmt_code]
    if len(fields) != count:
        raise ScenarioError("%s value needs %d elements, got %d" % (prefix, count, len(fields)))
    return join_elements([parse_element(field, FORMATS[fmt_code]) for field in fields], fmt_code)


def parse_options(fields, allowed):
    options = {}
    for field in fields:
        key, separator, text = field.partition("=")
        if not separator or key not in allowed or key in options:
            raise ScenarioError("unexpected field '%s'" % field)
        options[key] = parse_number(text, key)
    return options


def parse_line(scenario, text, request_count):
    fields = text.split()
    keyword = fields[0]
    if keyword == "mem":
        if len(fields) != 3:
            raise ScenarioError("mem takes ADDR VALUE")
        address = parse_address(fields[1])
        if address in scenario.memory:
            raise ScenarioError("second mem line for 0x%x" % address)
        scenario.memory[address] = parse_value(fields[2])
        return None

    if keyword == "flush":
        if len(fields) < 2:
            raise ScenarioError("flush takes ADDR [gap=N]")
        options = parse_options(fields[2:], ("gap",))
        return Item(KIND_FLUSH, address=parse_address(fields[1]), gap=options.get("gap", 0))

    if keyword == "req":
        if len(fields) < 6:
            raise ScenarioError("req takes ADDR OP FMT MASK VALUE [gap=N] [tag=N]")
        address = parse_address(fields[1])
        if fields[2] not in OP_NAMES:
            raise ScenarioError("unknown op '%s'" % fields[2])
        if fields[3] not in FMT_NAMES:
            raise ScenarioError("unknown format '%s'" % fields[3])
        if len(fields[4]) != 8:
            raise ScenarioError("mask '%s' needs 8 hex digits" % fields[4])
        mask = parse_number(fields[4], "mask", 16)
        data = parse_value(fields[5])
        options = parse_options(fields[6:], ("gap", "tag"))
        return Item(KIND_REQUEST, address, OP_NAMES[fields[2]], FMT_NAMES[fields[3]], mask, data,
                    options.get("gap", 0), options.get("tag", request_count % TAG_LIMIT))

    raise ScenarioError("unknown item '%s'" % keyword)


def parse_scenario(lines, name="scenario"):
    scenario = Scenario()
    request_count = 0
    window_seen = False
    for number, raw in enumerate(lines, 1):
        text = raw.strip()
        try:
            if text == WINDOW_COMMENT:
                if window_seen:
                    raise ScenarioError("second window marker")
                window_seen = True
                scenario.items.append(Item(KIND_WINDOW))
                continue
            if not text or text.startswith("#"):
                continue
            item = parse_line(scenario, text, request_count)
            if item is None:
                continue
            if item.gap >= GAP_LIMIT:
                raise ScenarioError("gap %d does not fit 16 bits" % item.gap)
            if item.tag >= TAG_LIMIT:
                raise ScenarioError("tag %d does not fit 12 bits" % item.tag)
            request_count += item.kind == KIND_REQUEST
            scenario.items.append(item)
        except ScenarioError as error:
            raise ScenarioError("%s:%d: %s" % (name, number, error))

    if len(scenario.items) + 1 > TRAFFIC_LINES:
        raise ScenarioError("%s: %d items do not fit %d traffic lines" % (name, len(scenario.items), TRAFFIC_LINES - 1))
    touched = set(scenario.memory) | {item.address for item in scenario.items if item.kind != KIND_WINDOW}
    if len(touched) + 1 > MEMORY_LINES:
        raise ScenarioError("%s: %d addresses do not fit %d memory lines" % (name, len(touched), MEMORY_LINES - 1))
    return scenario


# EXPECTED MEMORY

class Run:
    def __init__(self, op, fmt_code):
        self.op = op
        self.fmt_code = fmt_code
        self.deltas = []


def expected_memory(scenario, exact=False):
    """Return the pool lines after all traffic and a final flush of every address."""
    lines = dict(scenario.memory)
    runs = {}

    def close(address):
        run = runs.pop(address, None)
        if run is None:
            return
        line = lines.get(address, 0)
        if exact:
            try:
                check_exact(run.op, run.fmt_code, line, run.deltas)
            except InexactRun as error:
                raise ScenarioError("0x%x: a split of a run could change the result (%s)" % (address, error))
        lines[address] = apply(run.op, run.fmt_code, line, fold(run.op, run.fmt_code, run.deltas))

    for item in scenario.items:
        if item.kind == KIND_WINDOW:
            continue
        lines.setdefault(item.address, 0)
        if item.kind == KIND_FLUSH:
            close(item.address)
            continue
        if item.op == OP_RESERVED:
            continue
        run = runs.get(item.address)
        if run is None or run.op != item.op or run.fmt_code != item.fmt_code:
            close(item.address)
            run = runs[item.address] = Run(item.op, item.fmt_code)
        run.deltas.append(request_delta(item.fmt_code, item.mask, item.data)[0])

    for address in list(runs):
        close(address)
    return lines


# VECTOR FILES

def traffic_word(item):
    word = item.gap
    word = word << 4 | item.kind
    word = word << 4 | item.op
    word = word << 4 | item.fmt_code
    word = word << 12 | item.tag
    word = word << 36 | item.address
    word = word << 32 | item.mask
    return word << 256 | item.data


def write_traffic(scenario, initial, expected, traffic_path, memory_path, command):
    with open(traffic_path, "w") as out:
        out.write("// Generated by %s\n" % command)
        for item in scenario.items + [Item(KIND_END)]:
            out.write("%091X\n" % traffic_word(item))
    with open(memory_path, "w") as out:
        out.write("// Generated by %s\n" % command)
        for address in sorted(expected):
            out.write("%09X%064X%064X\n" % (address, initial.get(address, 0), expected[address]))
        out.write("%09X%064X%064X\n" % (MEMORY_END, 0, 0))


def convert(path, exact, command):
    with open(path) as source:
        scenario = parse_scenario(source, repository_path(path))
    try:
        expected = expected_memory(scenario, exact)
    except ScenarioError as error:
        raise ScenarioError("%s: %s" % (repository_path(path), error))
    base = os.path.splitext(path)[0]
    write_traffic(scenario, scenario.memory, expected, base + ".hex", base + "_mem.hex", command)
    return scenario, expected


# SCENARIO GENERATORS

ELEMENT_COUNTS = {FMT_FP32: 8, FMT_BF16: 16}
FORMAT_PREFIXES = {FMT_FP32: "f32", FMT_BF16: "bf16"}
OP_WORDS = {code: name for name, code in OP_NAMES.items()}
FMT_WORDS = {code: name for name, code in FMT_NAMES.items()}

# Keeps every partial sum of an add run well inside the significand of the format.
EXACT_LIMITS = {FMT_FP32: 1 << 20, FMT_BF16: 200}


def value_text(fmt_code, tokens):
    return "%s:%s" % (FORMAT_PREFIXES[fmt_code], ",".join(tokens))


def request_text(address, op, fmt_code, mask, tokens, gap=0):
    text = "req   0x%x %s %s %08X %s" % (address, OP_WORDS[op], FMT_WORDS[fmt_code], mask, value_text(fmt_code, tokens))
    return text + (" gap=%d" % gap if gap else "")


def flush_text(address, gap=0):
    return "flush 0x%x" % address + (" gap=%d" % gap if gap else "")


class ElementTracker:
    """Follows one element of one address, so that add deltas keep every split exact."""

    def __init__(self, bits, fmt_code, limit):
        self.bits = bits
        self.fmt = FORMATS[fmt_code]
        self.limit = limit
        self.run_op = None
        self.suffix_sums = []
        self.prefix_sum = 0
        self.run_start = 0

    def end_run(self):
        self.run_op = None

    def start_run(self, op):
        self.run_op = op
        self.suffix_sums = []
        self.prefix_sum = 0
        kind = decode(self.bits, self.fmt)[0]
        self.run_start = to_fraction(self.bits, self.fmt) if kind == NUMBER else 0

    def fits(self, value):
        sums = [total + value for total in self.suffix_sums] + [value, self.run_start + self.prefix_sum + value]
        return all(abs(total) < self.limit for total in sums)

    def choose_add(self, value):
        for candidate in (value, -value, 0):
            if self.fits(candidate):
                return candidate
        raise AssertionError("no exact delta")

    def take(self, op, bits):
        if op == OP_ADD:
            value = to_fraction(bits, self.fmt)
            self.suffix_sums = [total + value for total in self.suffix_sums] + [value]
            self.prefix_sum += value
        self.bits = operate(op, self.bits, bits, self.fmt)


def integer_token(value):
    return "%d" % value


def special_token(generator, fmt, op):
    # Mostly the infinity that min or max discards, because NaN and the other infinity stick to the line.
    choice = generator.random()
    if choice < 0.62:
        return generator.choice(["0", "-0"])
    if choice < 0.82:
        return "inf" if op == OP_MIN else "-inf"
    if choice < 0.96:
        return "-inf" if op == OP_MIN else "inf"
    if choice < 0.98:
        return "nan"
    payload = generator.randrange(1, fmt.fraction_mask + 1)
    sign = generator.choice([0, fmt.sign_bit])
    return "0x%X" % (sign | fmt.infinity | payload)


def random_mask(generator, fmt_code):
    width_bytes = ELEMENT_WIDTHS[fmt_code] // 8
    full = (1 << width_bytes) - 1
    if generator.random() < 0.01:
        return 0
    mask = 0
    for index in range(ELEMENT_COUNTS[fmt_code]):
        choice = generator.random()
        if choice < 0.88:
            bytes_set = full
        elif choice < 0.96:
            bytes_set = 0
        else:
            bytes_set = generator.randrange(1, full)
        mask |= bytes_set << (width_bytes * index)
    return mask


def element_valid(fmt_code, mask, index):
    width_bytes = ELEMENT_WIDTHS[fmt_code] // 8
    full = (1 << width_bytes) - 1
    return (mask >> (width_bytes * index)) & full == full


def random_gap(generator):
    choice = generator.random()
    if choice < 0.003:
        return generator.randrange(280, 400)
    if choice < 0.02:
        return generator.randrange(8, 60)
    if choice < 0.5:
        return 0
    return generator.randint(1, 3)


def random_scenario(seed, count, address_count, command):
    generator = random.Random(seed)
    addresses = []
    while len(addresses) < address_count:
        address = generator.getrandbits(35)
        if address not in addresses:
            addresses.append(address)
    hot = addresses[:2]
    formats = {address: generator.choice([FMT_FP32, FMT_BF16]) for address in addresses}
    formats[hot[0]] = FMT_FP32
    formats[hot[1]] = FMT_BF16

    lines = ["# Generated by %s" % command, ""]

    # INITIAL LINES
    trackers = {}
    for address in addresses:
        fmt_code = formats[address]
        tokens = ["0"] * ELEMENT_COUNTS[fmt_code]
        if generator.random() < 0.7:
            tokens = [integer_token(generator.randint(-20, 20)) for _ in tokens]
            lines.append("mem   0x%x %s" % (address, value_text(fmt_code, tokens)))
        fmt = FORMATS[fmt_code]
        trackers[address] = [ElementTracker(parse_element(token, fmt), fmt_code, EXACT_LIMITS[fmt_code])
                             for token in tokens]
    lines.append("")

    # TRAFFIC
    last_op = {address: generator.randrange(3) for address in addresses}
    flush_points = set(generator.sample(range(count // 10, count), 6))
    for position in range(count):
        if position in flush_points:
            address = generator.choice(addresses[:2] + addresses[2:12])
            for tracker in trackers[address]:
                tracker.end_run()
            lines.append(flush_text(address, random_gap(generator)))

        choice = generator.random()
        if choice < 0.24:
            address = hot[0] if choice < 0.12 else hot[1]
        else:
            address = generator.choice(addresses[2:])
        fmt_code = formats[address]
        fmt = FORMATS[fmt_code]
        mask = random_mask(generator, fmt_code)
        gap = random_gap(generator)

        if generator.random() < 0.01:
            tokens = [integer_token(generator.randint(-9, 9)) for _ in range(ELEMENT_COUNTS[fmt_code])]
            lines.append(request_text(address, OP_RESERVED, fmt_code, mask, tokens, gap))
            continue

        op = last_op[address]
        if generator.random() < 0.3:
            op = generator.randrange(3)
        last_op[address] = op

        tokens = []
        for index, tracker in enumerate(trackers[address]):
            if tracker.run_op != op:
                tracker.start_run(op)
            if op == OP_ADD:
                token = integer_token(tracker.choose_add(generator.randint(-4, 4)))
            elif generator.random() < 0.06:
                token = special_token(generator, fmt, op)
            else:
                token = integer_token(generator.randint(-50, 50))
            tokens.append(token)
            if element_valid(fmt_code, mask, index):
                tracker.take(op, parse_element(token, fmt))
        lines.append(request_text(address, op, fmt_code, mask, tokens, gap))
    return lines


def workload_scenario(seed, command):
    generator = random.Random(seed)
    pool = []
    while len(pool) < 1201:
        address = generator.getrandbits(35)
        if address not in pool:
            pool.append(address)
    hot = pool.pop()

    lines = ["# Generated by %s" % command, ""]
    next_address = 0

    def request(address, gap=0):
        tokens = [integer_token(generator.randint(1, 9)) for _ in range(8)]
        lines.append(request_text(address, OP_ADD, FMT_FP32, 0xFFFFFFFF, tokens, gap))

    # FILL FROM EMPTY
    for phase in range(2):
        for index in range(300):
            request(pool[next_address % len(pool)], 3 if phase and index == 0 else 0)
            next_address += 1

    # MEASURED WINDOW
    lines.append("")
    lines.append(WINDOW_COMMENT)
    for index in range(2000):
        if index % 16 == 15:
            request(hot)
            continue
        request(pool[next_address % len(pool)], 3 if index == 0 else 0)
        next_address += 1
    return lines


def same_address_scenario(seed, command):
    generator = random.Random(seed)
    address = generator.getrandbits(35)
    lines = ["# Generated by %s" % command, ""]
    lines.append("mem   0x%x %s" % (address, value_text(FMT_FP32, [integer_token(generator.randint(-100, 100)) for _ in range(8)])))
    for _ in range(1000):
        tokens = [integer_token(generator.randint(-9, 9)) for _ in range(8)]
        lines.append(request_text(address, OP_ADD, FMT_FP32, 0xFFFFFFFF, tokens))
    return lines


def write_scenario(path, lines):
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


# COMMAND LINE

def repository_path(path):
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    return os.path.relpath(os.path.abspath(path), root)


def main(arguments=None):
    parser = argparse.ArgumentParser(prog="flagfish_ref.py")
    commands = parser.add_subparsers(dest="command", required=True)

    lane = commands.add_parser("lane")
    lane.add_argument("output")

    traffic = commands.add_parser("traffic")
    traffic.add_argument("--exact", action="store_true")
    traffic.add_argument("scenario")

    generator = commands.add_parser("random")
    generator.add_argument("--seed", type=int, required=True)
    generator.add_argument("--count", type=int, required=True)
    generator.add_argument("--addresses", type=int, required=True)
    generator.add_argument("output")

    for name in ("workload", "same_address"):
        generator = commands.add_parser(name)
        generator.add_argument("--seed", type=int, default=1)
        generator.add_argument("output")

    options = parser.parse_args(arguments)
    if options.command == "random":
        if options.addresses < 12 or options.count < 10:
            parser.error("random needs at least 12 addresses and 10 requests")
        command = "python3 model/flagfish_ref.py random --seed %d --count %d --addresses %d %s" % (
            options.seed, options.count, options.addresses, repository_path(options.output))
        write_scenario(options.output, random_scenario(options.seed, options.count, options.addresses, command))
    elif options.command in ("workload", "same_address"):
        command = "python3 model/flagfish_ref.py %s --seed %d %s" % (
            options.command, options.seed, repository_path(options.output))
        build = workload_scenario if options.command == "workload" else same_address_scenario
        write_scenario(options.output, build(options.seed, command))
    elif options.command == "lane":
        command = "python3 model/flagfish_ref.py lane %s" % repository_path(options.output)
        write_lane_vectors(options.output, command)
    elif options.command == "traffic":
        exact = " --exact" if options.exact else ""
        command = "python3 model/flagfish_ref.py traffic%s %s" % (exact, repository_path(options.scenario))
        try:
            convert(options.scenario, options.exact, command)
        except ScenarioError as error:
            print("error: %s" % error, file=sys.stderr)
            return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
