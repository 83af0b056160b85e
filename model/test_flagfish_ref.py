import os
import random
import subprocess
import sys
from fractions import Fraction

import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import flagfish_ref as ref  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
MODEL = os.path.join(ROOT, "model", "flagfish_ref.py")
FP32 = ref.FP32
BF16 = ref.BF16


# KNOWN CASES

KNOWN_FP32 = [
    (ref.OP_ADD, 0x3F800000, 0x33800000, 0x3F800000),  # 1 + 2^-24 ties down to even
    (ref.OP_ADD, 0x3F800001, 0x33800000, 0x3F800002),  # ties up to even
    (ref.OP_ADD, 0x3F800000, 0x33800001, 0x3F800001),  # just above the tie
    (ref.OP_ADD, 0x3FFFFFFF, 0x33800000, 0x40000000),  # carry into the exponent
    (ref.OP_ADD, 0x7F7FFFFF, 0x7F7FFFFF, 0x7F800000),
    (ref.OP_ADD, 0x7F7FFFFF, 0x73000000, 0x7F800000),  # tie at the top rounds to infinity
    (ref.OP_ADD, 0x7F7FFFFF, 0x72FFFFFF, 0x7F7FFFFF),
    (ref.OP_ADD, 0xFF7FFFFF, 0xFF7FFFFF, 0xFF800000),
    (ref.OP_ADD, 0x7F800000, 0xFF800000, 0x7FC00000),
    (ref.OP_ADD, 0xFF800000, 0xFF800000, 0xFF800000),
    (ref.OP_ADD, 0x3F800000, 0xBF800000, 0x00000000),
    (ref.OP_ADD, 0x80000000, 0x80000000, 0x80000000),
    (ref.OP_ADD, 0x00000000, 0x80000000, 0x00000000),
    (ref.OP_ADD, 0x80000001, 0x80000000, 0x80000000),  # subnormal input flushed to -0
    (ref.OP_ADD, 0x00000001, 0x3F800000, 0x3F800000),
    (ref.OP_ADD, 0x00C00000, 0x80800000, 0x00000000),  # subnormal result flushed
    (ref.OP_ADD, 0x80C00000, 0x00800000, 0x80000000),
    (ref.OP_ADD, 0x01000001, 0x80800000, 0x00800002),
    (ref.OP_ADD, 0x7F800001, 0x3F800000, 0x7FC00000),  # signalling NaN
    (ref.OP_ADD, 0xFFC12345, 0x7F800000, 0x7FC00000),
    (ref.OP_ADD, 0x71800000, 0xBF800000, 0x71800000),  # 2^100 - 1
    (ref.OP_ADD, 0x3F800000, 0xBF7FFFFF, 0x33800000),
    (ref.OP_MIN, 0x00000000, 0x80000000, 0x80000000),
    (ref.OP_MIN, 0x80000000, 0x00000000, 0x80000000),
    (ref.OP_MAX, 0x80000000, 0x00000000, 0x00000000),
    (ref.OP_MIN, 0x80000001, 0x00000000, 0x80000000),  # result is the flushed input
    (ref.OP_MAX, 0x00000001, 0x80000000, 0x00000000),
    (ref.OP_MIN, 0x7FA00000, 0xFF800000, 0x7FC00000),
    (ref.OP_MAX, 0x3F800000, 0xFFC00000, 0x7FC00000),
    (ref.OP_MIN, 0xFF7FFFFF, 0xFF800000, 0xFF800000),
    (ref.OP_MAX, 0x7F7FFFFF, 0x7F800000, 0x7F800000),
    (ref.OP_MIN, 0x3F800000, 0xC0000000, 0xC0000000),
    (ref.OP_MAX, 0xBF800000, 0xC0000000, 0xBF800000),
]

KNOWN_BF16 = [
    (ref.OP_ADD, 0x3F80, 0x3B80, 0x3F80),  # 1 + 2^-8 ties down
    (ref.OP_ADD, 0x3F81, 0x3B80, 0x3F82),
    (ref.OP_ADD, 0x3FFF, 0x3B80, 0x4000),
    (ref.OP_ADD, 0x4380, 0x3F80, 0x4380),  # 256 + 1
    (ref.OP_ADD, 0x4380, 0x4040, 0x4382),  # 256 + 3
    (ref.OP_ADD, 0x7F7F, 0x7F7F, 0x7F80),
    (ref.OP_ADD, 0x7F7F, 0x7B00, 0x7F80),
    (ref.OP_ADD, 0x7F7E, 0x7B00, 0x7F7E),
    (ref.OP_ADD, 0x7F80, 0xFF80, 0x7FC0),
    (ref.OP_ADD, 0x8000, 0x8000, 0x8000),
    (ref.OP_ADD, 0x00C0, 0x8080, 0x0000),
    (ref.OP_ADD, 0x7F81, 0x0000, 0x7FC0),
    (ref.OP_MIN, 0x0000, 0x8000, 0x8000),
    (ref.OP_MAX, 0x8001, 0x0000, 0x0000),
    (ref.OP_MIN, 0x3F80, 0xFFFF, 0x7FC0),
]


@pytest.mark.parametrize("op, a, b, expected", KNOWN_FP32)
def test_known_fp32(op, a, b, expected):
    assert ref.operate(op, a, b, FP32) == expected
    assert ref.operate(op, b, a, FP32) == expected


@pytest.mark.parametrize("op, a, b, expected", KNOWN_BF16)
def test_known_bf16(op, a, b, expected):
    assert ref.operate(op, a, b, BF16) == expected
    assert ref.operate(op, b, a, BF16) == expected


def test_bf16_halves_are_independent():
    a = 0x3F80 << 16 | 0x7F7F
    b = 0x3B80 << 16 | 0x7F7F
    assert ref.operate_word(ref.OP_ADD, ref.FMT_BF16, a, b) == 0x3F80 << 16 | 0x7F80
    assert ref.operate_word(ref.OP_MIN, ref.FMT_BF16, 0x8000 << 16, 0x7FC0) == 0x8000 << 16 | 0x7FC0


def test_decimal_elements_round_to_nearest_even():
    assert ref.parse_element("1.5", FP32) == 0x3FC00000
    assert ref.parse_element("-0", BF16) == 0x8000
    assert ref.parse_element("1100", BF16) == 0x448A
    assert ref.parse_element("1300", BF16) == 0x44A2
    assert ref.parse_element("1e-45", FP32) == 0x00000001
    assert ref.parse_element("nan", FP32) == 0x7FC00000
    assert ref.parse_element("-inf", BF16) == 0xFF80


# INDEPENDENT ROUNDING

def value_of(bits, fmt):
    """Exact value after input flushing, or None for infinity and NaN."""
    exponent = (bits >> fmt.fraction_bits) & 0xFF
    if exponent == 0xFF:
        return None
    if exponent == 0:
        return Fraction(0)
    significand = Fraction((1 << fmt.fraction_bits) | (bits & fmt.fraction_mask), 1 << fmt.fraction_bits)
    value = significand * Fraction(2) ** (exponent - 127)
    return -value if bits & fmt.sign_bit else value


def round_by_search(value, negative_zero, fmt):
    """Round an exact sum by bisection over the ordered bit patterns."""
    sign = fmt.sign_bit if value < 0 or (value == 0 and negative_zero) else 0
    magnitude = abs(value)
    if magnitude < Fraction(2) ** -126:
        return sign
    low, high = 0, fmt.largest
    while low < high:
        middle = (low + high + 1) // 2
        if value_of(middle, fmt) <= magnitude:
            low = middle
        else:
            high = middle - 1
    below = value_of(low, fmt)
    if low == fmt.largest:
        above = Fraction(2) ** 128
    else:
        above = value_of(low + 1, fmt)
    if magnitude == below:
        return sign | low
    if magnitude - below < above - magnitude or (magnitude - below == above - magnitude and low % 2 == 0):
        return sign | low
    return sign | (low + 1)


def random_operands(generator, fmt):
    a = generator.getrandbits(fmt.width)
    if generator.random() < 0.5:
        return a, generator.getrandbits(fmt.width)
    shift = generator.randint(0, fmt.precision + 3)
    exponent = min(max(((a >> fmt.fraction_bits) & 0xFF) - shift, 0), 254)
    b = (exponent << fmt.fraction_bits) | generator.getrandbits(fmt.fraction_bits)
    return a, b | (generator.getrandbits(1) * fmt.sign_bit)


@pytest.mark.parametrize("fmt", [FP32, BF16], ids=["fp32", "bf16"])
def test_add_matches_exact_rational_sum(fmt):
    generator = random.Random(7)
    checked = 0
    for _ in range(5000):
        a, b = random_operands(generator, fmt)
        value_a = value_of(a, fmt)
        value_b = value_of(b, fmt)
        if value_a is None or value_b is None:
            continue
        both_negative = bool(a & b & fmt.sign_bit)
        expected = round_by_search(value_a + value_b, both_negative, fmt)
        assert ref.add(a, b, fmt) == expected, (hex(a), hex(b))
        checked += 1
    assert checked > 3500


@pytest.mark.parametrize("fmt", [FP32, BF16], ids=["fp32", "bf16"])
def test_minimum_and_maximum_follow_the_total_order(fmt):
    generator = random.Random(11)
    for _ in range(5000):
        a, b = random_operands(generator, fmt)
        value_a = value_of(a, fmt)
        value_b = value_of(b, fmt)
        if value_a is None or value_b is None:
            continue
        flushed_a = ref.flush_input(a, fmt)
        flushed_b = ref.flush_input(b, fmt)
        key_a = (value_a, flushed_a & fmt.sign_bit == 0)
        key_b = (value_b, flushed_b & fmt.sign_bit == 0)
        assert ref.minimum(a, b, fmt) == (flushed_a if key_a <= key_b else flushed_b)
        assert ref.maximum(a, b, fmt) == (flushed_a if key_a >= key_b else flushed_b)


# LINES

def scenario(text):
    return ref.parse_scenario(text.strip().splitlines())


def test_partial_masks_drop_elements_and_keep_the_rest():
    delta, dropped = ref.request_delta(ref.FMT_FP32, 0xFFEF083F, 0)
    assert [element is not None for element in delta] == [True, False, False, False, True, False, True, True]
    assert dropped == 3
    delta, dropped = ref.request_delta(ref.FMT_BF16, 0x0000000C, 0)
    assert [element is not None for element in delta][:2] == [False, True]
    assert dropped == 0


def test_fold_combines_deltas_before_memory():
    lines = ref.expected_memory(scenario("""
        mem 0x10 f32:1,0,0,0,0,0,0,0
        req 0x10 add fp32 0000000F f32:0x33800000,0,0,0,0,0,0,0
        req 0x10 add fp32 0000000F f32:0x33800000,0,0,0,0,0,0,0
    """))
    assert lines[0x10] & 0xFFFFFFFF == 0x3F800001


def test_flush_and_op_change_end_a_run():
    text = """
        mem 0x10 f32:1,0,0,0,0,0,0,0
        req 0x10 add fp32 0000000F f32:0x33800000,0,0,0,0,0,0,0
        %s
        req 0x10 add fp32 0000000F f32:0x33800000,0,0,0,0,0,0,0
    """
    assert ref.expected_memory(scenario(text % "flush 0x10"))[0x10] & 0xFFFFFFFF == 0x3F800000
    changed = ref.expected_memory(scenario(text % "req 0x10 max fp32 0000000F f32:0,0,0,0,0,0,0,0"))
    assert changed[0x10] & 0xFFFFFFFF == 0x3F800000
    kept = ref.expected_memory(scenario(text % "req 0x10 rsv fp32 0000000F f32:5,0,0,0,0,0,0,0"))
    assert kept[0x10] & 0xFFFFFFFF == 0x3F800001


def test_traffic_fields_and_markers(tmp_path):
    source = tmp_path / "fields.txt"
    source.write_text("""
        req 0x7FFFFFFFF max bf16 0000000F hex:%s gap=5
        req 0x3 add fp32 FFFFFFFF f32:1,2,3,4,5,6,7,8 tag=4095
        # window
        flush 0x3 gap=2
    """ % ("0" * 63 + "1"))
    ref.convert(str(source), False, "test")
    words = [int(line, 16) for line in (tmp_path / "fields.hex").read_text().splitlines()[1:]]
    assert words[0] >> 348 == 5
    assert (words[0] >> 344) & 0xF == ref.KIND_REQUEST
    assert (words[0] >> 340) & 0xF == ref.OP_MAX
    assert (words[0] >> 336) & 0xF == ref.FMT_BF16
    assert (words[0] >> 324) & 0xFFF == 0
    assert (words[0] >> 288) & 0xFFFFFFFFF == 0x7FFFFFFFF
    assert (words[0] >> 256) & 0xFFFFFFFF == 0xF
    assert words[0] & ((1 << 256) - 1) == 1
    assert (words[1] >> 324) & 0xFFF == 4095
    assert (words[2] >> 344) & 0xF == ref.KIND_WINDOW
    assert (words[3] >> 344) & 0xF == ref.KIND_FLUSH and words[3] >> 348 == 2
    assert (words[4] >> 344) & 0xF == ref.KIND_END
    memory = (tmp_path / "fields_mem.hex").read_text().splitlines()[1:]
    assert [len(line) for line in memory] == [137] * 3
    assert memory[-1].startswith("FFFFFFFFF")


def test_default_tag_counts_requests():
    items = scenario("""
        req 0x1 add fp32 FFFFFFFF f32:1,1,1,1,1,1,1,1
        flush 0x1
        req 0x1 add fp32 FFFFFFFF f32:1,1,1,1,1,1,1,1
    """).items
    assert [item.tag for item in items if item.kind == ref.KIND_REQUEST] == [0, 1]


# CONVERTER CHECKS

MALFORMED = [
    "req 0x10 add fp32 FFFFFFFF f32:1,2,3,4,5,6,7",
    "req 0x10 add fp32 FFFFFFF f32:1,2,3,4,5,6,7,8",
    "req 0x10 sub fp32 FFFFFFFF f32:1,2,3,4,5,6,7,8",
    "req 0x10 add fp16 FFFFFFFF f32:1,2,3,4,5,6,7,8",
    "req 16 add fp32 FFFFFFFF f32:1,2,3,4,5,6,7,8",
    "req 0x800000000 add fp32 FFFFFFFF f32:1,2,3,4,5,6,7,8",
    "req 0x10 add fp32 FFFFFFFF f32:1,2,3,4,5,6,7,eight",
    "req 0x10 add fp32 FFFFFFFF f32:1,2,3,4,5,6,7,0x100000000",
    "req 0x10 add fp32 FFFFFFFF hex:1234",
    "req 0x10 add fp32 FFFFFFFF 1,2,3,4,5,6,7,8",
    "req 0x10 add fp32 FFFFFFFF f32:1,2,3,4,5,6,7,8 gap=70000",
    "req 0x10 add fp32 FFFFFFFF f32:1,2,3,4,5,6,7,8 tag=4096",
    "req 0x10 add fp32 FFFFFFFF f32:1,2,3,4,5,6,7,8 delay=3",
    "req 0x10 add fp32 FFFFFFFF",
    "flush",
    "flush 0x10 gap=x",
    "mem 0x10",
    "write 0x10 f32:1,2,3,4,5,6,7,8",
]


@pytest.mark.parametrize("line", MALFORMED)
def test_converter_rejects_malformed_lines(line):
    with pytest.raises(ref.ScenarioError, match=r":2: "):
        ref.parse_scenario(["# first", line])


def test_converter_rejects_repeated_memory_lines():
    with pytest.raises(ref.ScenarioError):
        scenario("mem 0x1 f32:1,1,1,1,1,1,1,1\nmem 0x1 f32:2,2,2,2,2,2,2,2")


def test_converter_command_fails_on_a_bad_scenario(tmp_path):
    source = tmp_path / "bad.txt"
    source.write_text("req 0x10 add fp32 FFFFFFFF f32:1\n")
    result = subprocess.run([sys.executable, MODEL, "traffic", str(source)], capture_output=True, text=True)
    assert result.returncode == 1
    assert "bad.txt:1:" in result.stderr
    assert not (tmp_path / "bad.hex").exists()


ROUNDING_SENSITIVE = """
    mem 0x20 f32:1,0,0,0,0,0,0,0
    req 0x20 add fp32 FFFFFFFF f32:0x33800000,0,0,0,0,0,0,0
    req 0x20 add fp32 FFFFFFFF f32:0x33800000,0,0,0,0,0,0,0
"""


def test_exact_rejects_a_rounding_sensitive_scenario():
    with pytest.raises(ref.ScenarioError, match="split"):
        ref.expected_memory(scenario(ROUNDING_SENSITIVE), exact=True)
    ref.expected_memory(scenario(ROUNDING_SENSITIVE), exact=False)


def test_exact_rejects_overflow_and_subnormal_deltas():
    overflow = "req 0x1 add fp32 0000000F f32:0x7F7FFFFF,0,0,0,0,0,0,0\n" * 2
    with pytest.raises(ref.ScenarioError):
        ref.expected_memory(scenario(overflow), exact=True)
    subnormal = "req 0x1 add bf16 00000003 bf16:0x0001,0,0,0,0,0,0,0,0,0,0,0,0,0,0,0"
    with pytest.raises(ref.ScenarioError):
        ref.expected_memory(scenario(subnormal), exact=True)


def test_exact_accepts_sums_that_cancel_exactly():
    lines = ref.expected_memory(scenario("""
        mem 0x1 bf16:inf,200,0,0,0,0,0,0,0,0,0,0,0,0,0,0
        req 0x1 add bf16 0000000F bf16:5,100,0,0,0,0,0,0,0,0,0,0,0,0,0,0
        req 0x1 add bf16 0000000F bf16:-5,-100,0,0,0,0,0,0,0,0,0,0,0,0,0,0
        req 0x1 min bf16 0000000F bf16:nan,-inf,0,0,0,0,0,0,0,0,0,0,0,0,0,0
    """), exact=True)
    assert lines[0x1] & 0xFFFFFFFF == 0xFF807FC0


# SPLITS AND GENERATED FILES

def split_memory(parsed, generator):
    """Expected lines when runs are closed early at random points, as full and age closes do."""
    lines = dict(parsed.memory)
    runs = {}

    def close(address):
        run = runs.pop(address, None)
        if run:
            line = lines.get(address, 0)
            lines[address] = ref.apply(run.op, run.fmt_code, line, ref.fold(run.op, run.fmt_code, run.deltas))

    for item in parsed.items:
        if item.kind == ref.KIND_WINDOW:
            continue
        lines.setdefault(item.address, 0)
        if item.kind == ref.KIND_FLUSH or generator.random() < 0.2:
            close(item.address)
        if item.kind == ref.KIND_FLUSH or item.op == ref.OP_RESERVED:
            continue
        run = runs.get(item.address)
        if run is None or (run.op, run.fmt_code) != (item.op, item.fmt_code):
            close(item.address)
            run = runs[item.address] = ref.Run(item.op, item.fmt_code)
        run.deltas.append(ref.request_delta(item.fmt_code, item.mask, item.data)[0])
    for address in list(runs):
        close(address)
    return lines


@pytest.mark.parametrize("name", ["random_1", "random_2", "same_address"])
def test_exact_scenarios_survive_random_splits(name):
    with open(os.path.join(CASES, name + ".txt")) as source:
        parsed = ref.parse_scenario(source)
    expected = ref.expected_memory(parsed, exact=True)
    for seed in range(3):
        assert split_memory(parsed, random.Random(seed)) == expected


def test_splits_change_a_rounding_sensitive_scenario():
    parsed = scenario(ROUNDING_SENSITIVE)
    results = {split_memory(parsed, random.Random(seed))[0x20] for seed in range(20)}
    assert len(results) == 2


def generated_files():
    with open(os.path.join(ROOT, "model", "cases.mk")) as makefile:
        exact = [word for line in makefile if line.startswith("CASES_EXACT")
                 for word in line.split("+=")[1].split()]
    names = sorted(name[:-4] for name in os.listdir(CASES) if name.endswith(".txt"))
    assert {"arith", "random_1", "random_2", "workload", "same_address"} <= set(names)
    return [(name, name in exact) for name in names]


def test_generated_files_are_current(tmp_path):
    for name, exact in generated_files():
        with open(os.path.join(CASES, name + ".txt")) as source:
            parsed = ref.parse_scenario(source, name)
        expected = ref.expected_memory(parsed, exact)
        copy = tmp_path / (name + ".txt")
        copy.write_text(open(os.path.join(CASES, name + ".txt")).read())
        ref.convert(str(copy), exact, "check")
        for suffix in (".hex", "_mem.hex"):
            committed = open(os.path.join(CASES, name + suffix)).read().splitlines()
            fresh = (tmp_path / (name + suffix)).read_text().splitlines()
            assert committed[0].startswith("// Generated by python3 model/flagfish_ref.py traffic")
            assert committed[1:] == fresh[1:], name + suffix
        assert len(parsed.items) + 1 < ref.TRAFFIC_LINES
        assert len(expected) + 1 < ref.MEMORY_LINES

    lane = tmp_path / "arith_lane.hex"
    ref.write_lane_vectors(str(lane), "check")
    committed = open(os.path.join(CASES, "arith_lane.hex")).read().splitlines()
    assert committed[1:] == lane.read_text().splitlines()[1:]


def test_lane_vectors_cover_every_op_and_format():
    vectors = ref.lane_vectors()
    assert len(vectors) + 1 < ref.TRAFFIC_LINES
    kinds = {(op, fmt_code) for op, fmt_code, _, _, _ in vectors}
    assert kinds == {(op, fmt_code) for op in range(3) for fmt_code in range(2)}
    results = {expected for op, fmt_code, _, _, expected in vectors if fmt_code == ref.FMT_FP32}
    assert {0x7F800000, 0xFF800000, 0x7FC00000, 0x80000000, 0x00000000, 0x7F7FFFFF} <= results


def test_workload_shape():
    with open(os.path.join(CASES, "workload.txt")) as source:
        parsed = ref.parse_scenario(source)
    kinds = [item.kind for item in parsed.items]
    marker = kinds.index(ref.KIND_WINDOW)
    window = parsed.items[marker + 1:]
    assert marker == 600 and len(window) == 2000
    assert [item.gap for item in parsed.items if item.gap] == [3, 3]
    assert parsed.items[300].gap == 3 and window[0].gap == 3
    hot = window[15].address
    assert [index for index, item in enumerate(window) if item.address == hot] == list(range(15, 2000, 16))
    assert {(item.op, item.fmt_code, item.mask) for item in window} == {(ref.OP_ADD, ref.FMT_FP32, 0xFFFFFFFF)}
    for earlier, later in zip(parsed.items[:marker], parsed.items[1:marker]):
        assert earlier.address != later.address


def test_generators_are_repeatable(tmp_path):
    first = ref.random_scenario(3, 200, 20, "check")
    assert first == ref.random_scenario(3, 200, 20, "check")
    target = tmp_path / "random_3.txt"
    ref.write_scenario(str(target), first)
    ref.convert(str(target), True, "check")
