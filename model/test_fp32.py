import random
import sys

import numpy

import fp32

RANDOM_COUNT = 20000
SEED = 0x5EED


# OPERAND GENERATION
def _random_normal(rng, low=-30, high=30):
    """Normal encoding with an unbiased exponent in [low, high]."""
    sign = rng.getrandbits(1)
    exponent = rng.randint(low, high) + fp32.BIAS
    fraction = rng.getrandbits(23)

    # One in four gets a short fraction, so that ties and exact results are common
    if rng.random() < 0.25:
        fraction &= ~((1 << rng.randint(8, 22)) - 1) & 0x7F_FFFF
    return (sign << 31) | (exponent << 23) | fraction


def _bits(values):
    return [int(v) for v in numpy.asarray(values, dtype=numpy.float32).view(numpy.uint32)]


def _is_normal(x):
    exponent = (x >> 23) & 0xFF
    return 0 < exponent < 0xFF


# RANDOM OPERANDS AGAINST NUMPY
def _check_against_numpy(name, model_op, numpy_op, operand_count, low=-30, high=30):
    rng = random.Random(f"{SEED}-{name}-{low}")
    operands = [[_random_normal(rng, low, high) for _ in range(RANDOM_COUNT)]
                for _ in range(operand_count)]

    # Mix in close magnitudes, where cancellation and exact zero sums happen
    if operand_count == 2:
        for i in range(0, RANDOM_COUNT, 5):
            delta = rng.randint(-3, 3)
            x = operands[0][i]
            operands[1][i] = (x & 0x8000_0000) ^ (rng.getrandbits(1) << 31) | ((x & 0x7FFF_FFFF) + delta)

    arrays = [numpy.array(column, dtype=numpy.uint32).view(numpy.float32) for column in operands]
    with numpy.errstate(all="ignore"):
        expected = _bits(numpy_op(*arrays))

    compared = 0
    failures = []
    for i, want in enumerate(expected):
        if not _is_normal(want):
            continue
        args = [column[i] for column in operands]
        got = model_op(*args)
        compared += 1
        if got != want:
            failures.append((args, got, want))

    assert compared > RANDOM_COUNT // 4, f"{name}: only {compared} normal results compared"
    for args, got, want in failures[:10]:
        print(f"{name}({', '.join(f'{a:08x}' for a in args)}) = {got:08x}, numpy {want:08x}")
    assert not failures, f"{name}: {len(failures)} of {compared} differ from numpy"


def test_mul_random():
    _check_against_numpy("mul", fp32.mul, numpy.multiply, 2)


def test_add_random():
    _check_against_numpy("add", fp32.add, numpy.add, 2)


def test_sub_random():
    _check_against_numpy("sub", fp32.sub, numpy.subtract, 2)


def test_div_random():
    _check_against_numpy("div", fp32.div, numpy.divide, 2)


def test_mul_random_wide():
    _check_against_numpy("mul", fp32.mul, numpy.multiply, 2, -100, 100)


def test_div_random_wide():
    _check_against_numpy("div", fp32.div, numpy.divide, 2, -100, 100)


def test_add_random_wide():
    _check_against_numpy("add", fp32.add, numpy.add, 2, -126, 127)


def test_sqrt_random():
    _check_against_numpy("sqrt", lambda x: fp32.sqrt(x & 0x7FFF_FFFF),
                         lambda x: numpy.sqrt(numpy.abs(x)), 1, -126, 127)


# HAND-WORKED SPECIAL CASES
ONE = 0x3F80_0000
TWO = 0x4000_0000
THREE = 0x4040_0000
HALF = 0x3F00_0000
MAX = 0x7F7F_FFFF
MIN_NORMAL = 0x0080_0000
SUBNORMAL = 0x0000_0001
NEG_SUBNORMAL = 0x8000_0001
NEG_NAN = 0xFFC0_0001
SIGNALLING_NAN = 0x7F80_0001
P = fp32.POS_ZERO
N = fp32.NEG_ZERO
INF = fp32.POS_INF
NINF = fp32.NEG_INF
QNAN = fp32.QNAN

SPECIAL_CASES = [
    # zero signs
    ("add", ONE, ONE | 0x8000_0000, P),
    ("add", N, N, N),
    ("add", P, N, P),
    ("add", N, P, P),
    ("sub", N, P, N),
    ("sub", P, P, P),
    ("sub", THREE, THREE, P),
    ("sub", THREE | 0x8000_0000, THREE | 0x8000_0000, P),
    ("mul", N, THREE, N),
    ("mul", N, N, P),
    ("div", N, THREE, N),
    ("div", P, NINF, N),
    ("div", ONE | 0x8000_0000, INF, N),
    ("sqrt", N, None, N),
    ("sqrt", P, None, P),

    # invalid operations and NaN operands
    ("mul", P, INF, QNAN),
    ("mul", NINF, N, QNAN),
    ("add", INF, NINF, QNAN),
    ("sub", INF, INF, QNAN),
    ("div", P, N, QNAN),
    ("div", INF, NINF, QNAN),
    ("sqrt", ONE | 0x8000_0000, None, QNAN),
    ("sqrt", NINF, None, QNAN),
    ("add", NEG_NAN, ONE, QNAN),
    ("mul", ONE, SIGNALLING_NAN, QNAN),
    ("div", NEG_NAN, P, QNAN),
    ("sqrt", NEG_NAN, None, QNAN),
    ("add", INF, NEG_NAN, QNAN),

    # infinities
    ("div", ONE, P, INF),
    ("div", ONE, N, NINF),
    ("div", ONE | 0x8000_0000, P, NINF),
    ("div", INF, N, NINF),
    ("add", INF, MAX | 0x8000_0000, INF),
    ("mul", NINF, THREE, NINF),
    ("sqrt", INF, None, INF),

    # subnormal operands read as zero
    ("add", SUBNORMAL, P, P),
    ("add", NEG_SUBNORMAL, NEG_SUBNORMAL, N),
    ("add", NEG_SUBNORMAL, SUBNORMAL, P),
    ("add", SUBNORMAL, ONE, ONE),
    ("mul", NEG_SUBNORMAL, ONE, N),
    ("mul", 0x0040_0000, 0x7E80_0000, P),
    ("div", ONE, SUBNORMAL, INF),
    ("div", SUBNORMAL, SUBNORMAL, QNAN),
    ("div", NEG_SUBNORMAL, ONE, N),
    ("sqrt", NEG_SUBNORMAL, None, N),
    ("mul", SUBNORMAL, INF, QNAN),

    # results below the normal range become zero with the exact sign
    ("mul", 0x2000_0000, 0x1F80_0000, P),
    ("mul", 0xA000_0000, 0x1F80_0000, N),
    ("mul", 0x8080_0000, HALF, N),
    ("add", 0x0080_0001, 0x8080_0000, P),
    ("add", 0x0080_0000, 0x8080_0001, N),
    ("div", MIN_NORMAL, TWO, P),
    ("mul", MIN_NORMAL, 0x3F7F_FFFF, P),

    # rounding up to the smallest normal number is kept
    ("mul", 0x0080_0001, 0x3F7F_FFFE, MIN_NORMAL),

    # overflow
    ("mul", MAX, TWO, INF),
    ("mul", MAX | 0x8000_0000, TWO, NINF),
    ("add", MAX, MAX, INF),
    ("add", MAX, 0x7300_0000, INF),
    ("add", MAX, 0x72FF_FFFF, MAX),
    ("div", MAX, HALF, INF),

    # ties to even
    ("add", ONE, 0x3380_0000, ONE),
    ("add", 0x3F80_0001, 0x3380_0000, 0x3F80_0002),
    ("sub", ONE, 0x3300_0000, ONE),
    ("sub", ONE, 0x3300_0001, 0x3F7F_FFFF),

    # correctly rounded quotients and roots
    ("div", ONE, THREE, 0x3EAA_AAAB),
    ("div", TWO, THREE, 0x3F2A_AAAB),
    ("div", 0x40E0_0000, TWO, 0x4060_0000),
    ("sqrt", TWO, None, 0x3FB5_04F3),
    ("sqrt", 0x4080_0000, None, TWO),
    ("sqrt", MIN_NORMAL, None, 0x2000_0000),
    ("sqrt", MAX, None, 0x5F7F_FFFF),

    # sign flip
    ("neg", P, None, N),
    ("neg", NINF, None, INF),
    ("neg", QNAN, None, 0xFFC0_0000),
]

COMPARE_CASES = [
    ("lt", QNAN, ONE, False),
    ("lt", ONE, QNAN, False),
    ("le", QNAN, QNAN, False),
    ("le", NEG_NAN, INF, False),
    ("lt", N, P, False),
    ("le", N, P, True),
    ("le", P, N, True),
    ("lt", ONE | 0x8000_0000, N, True),
    ("lt", NINF, INF, True),
    ("le", INF, INF, True),
    ("lt", INF, INF, False),
    ("lt", SUBNORMAL, P, False),
    ("lt", P, SUBNORMAL, False),
    ("lt", NEG_SUBNORMAL, P, False),
    ("le", SUBNORMAL, N, True),
    ("lt", TWO | 0x8000_0000, ONE | 0x8000_0000, True),
    ("lt", ONE | 0x8000_0000, TWO | 0x8000_0000, False),
    ("lt", ONE, 0x3F80_0001, True),
    ("le", 0x3F80_0001, ONE, False),
    ("eq", N, P, True),
    ("eq", QNAN, QNAN, False),
]


def _apply(name, x, y):
    operation = getattr(fp32, name)
    return operation(x) if y is None else operation(x, y)


def test_special_cases():
    failures = []
    for name, x, y, want in SPECIAL_CASES:
        got = _apply(name, x, y)
        if got != want:
            failures.append(f"{name}({x:08x}{'' if y is None else f', {y:08x}'}) = {got:08x}, want {want:08x}")
    assert not failures, "\n".join(failures)


def test_comparisons():
    failures = []
    for name, x, y, want in COMPARE_CASES:
        got = _apply(name, x, y)
        if got != want:
            failures.append(f"{name}({x:08x}, {y:08x}) = {got}, want {want}")
    assert not failures, "\n".join(failures)


def test_comparisons_random():
    rng = random.Random(f"{SEED}-compare")
    for _ in range(RANDOM_COUNT):
        x = _random_normal(rng, -3, 3)
        y = x if rng.random() < 0.1 else _random_normal(rng, -3, 3)
        fx, fy = fp32.to_float(x), fp32.to_float(y)
        assert fp32.lt(x, y) == (fx < fy)
        assert fp32.le(x, y) == (fx <= fy)


def test_float_helpers():
    for value in (0.0, -0.0, 1.0, -2.5, 2.0 ** 127, float("inf")):
        assert fp32.to_float(fp32.from_float(value)) == value
    assert fp32.from_float(-0.0) == N
    assert fp32.from_float(1.0) == ONE


def _main():
    tests = [(name, function) for name, function in sorted(globals().items())
             if name.startswith("test_") and callable(function)]
    failed = 0
    for name, function in tests:
        try:
            function()
            print(f"PASS {name}")
        except AssertionError as error:
            failed += 1
            print(f"FAIL {name}: {error}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(_main())
