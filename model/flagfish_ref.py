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
    shift = 0
    while numerator >= denominator << (shift + fmt.precision):
        shift += 1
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


def from_fraction(value, fmt, flush=False):
    value = Fraction(value)
    scaled = abs(value) / Fraction(2) ** fmt.unit_exponent
    return encode(value < 0, scaled.numerator, scaled.denominator, fmt, flush)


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


# COMMAND LINE

def repository_path(path):
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    return os.path.relpath(os.path.abspath(path), root)


def main(arguments=None):
    parser = argparse.ArgumentParser(prog="flagfish_ref.py")
    commands = parser.add_subparsers(dest="command", required=True)

    lane = commands.add_parser("lane")
    lane.add_argument("output")

    options = parser.parse_args(arguments)
    if options.command == "lane":
        command = "python3 model/flagfish_ref.py lane %s" % repository_path(options.output)
        write_lane_vectors(options.output, command)
    return 0


if __name__ == "__main__":
    sys.exit(main())
