#!/usr/bin/env python3
"""Write test vectors for the binary32 units from the reference model."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))
import fp32  # noqa: E402

MASK = 0xFFFF_FFFF


# OPERAND BUILDING
def pack(sign, exponent, fraction):
    return (sign << 31) | ((exponent & 0xFF) << 23) | (fraction & 0x7F_FFFF)


def next_up(x):
    return (x + 1) & MASK


SPECIALS = []
for sign in (0, 1):
    for exponent, fraction in (
        (0, 0),                # zero
        (0, 1),                # smallest subnormal
        (0, 0x40_0000),        # subnormal
        (0, 0x7F_FFFF),        # largest subnormal
        (1, 0),                # smallest normal
        (1, 0x7F_FFFF),
        (2, 0),
        (126, 0x7F_FFFF),      # just below one
        (127, 0),              # one
        (127, 1),
        (127, 0x40_0000),      # 1.5
        (128, 0),              # two
        (64, 0),
        (190, 0),
        (253, 0x7F_FFFF),
        (254, 0),
        (254, 0x7F_FFFF),      # largest normal
        (255, 0),              # infinity
        (255, 0x40_0000),      # quiet NaN
        (255, 1),              # signalling NaN
        (255, 0x7F_FFFF),
    ):
        SPECIALS.append(pack(sign, exponent, fraction))


def biased_exponent(rng):
    choice = rng.random()
    if choice < 0.55:
        return rng.randrange(100, 155)
    if choice < 0.75:
        return rng.randrange(1, 255)
    if choice < 0.90:
        return rng.choice((rng.randrange(1, 12), rng.randrange(243, 255)))
    if choice < 0.95:
        return 0
    return 255


def fraction(rng):
    choice = rng.random()
    if choice < 0.85:
        return rng.getrandbits(23)
    if choice < 0.90:
        return rng.choice((0, 1, 0x7F_FFFF, 0x7F_FFFE, 0x40_0000))
    # long runs of ones or zeros
    width = rng.randrange(1, 23)
    return ((1 << width) - 1) << rng.randrange(0, 24 - width) if rng.random() < 0.5 else 1 << rng.randrange(23)


def operand(rng):
    if rng.random() < 0.03:
        return rng.choice(SPECIALS)
    return pack(rng.getrandbits(1), biased_exponent(rng), fraction(rng))


def near(rng, x, spread):
    """An operand whose exponent lies within spread of x's."""
    exponent = ((x >> 23) & 0xFF) + rng.randrange(-spread, spread + 1)
    exponent = min(max(exponent, 1), 254)
    return pack(rng.getrandbits(1), exponent, fraction(rng))


# DIRECTED CASES
def mul_directed(rng):
    cases = [(x, y) for x in SPECIALS for y in SPECIALS]
    # Significand products just below 2^47 that round up to it, placed so that they round up to 2^-126 or to
    # 2^128, with the neighbours that do not round up.
    for _ in range(4000):
        ma = rng.randrange(1 << 23, 1 << 24)
        mb = ((1 << 47) - 1) // ma
        if ma * mb < (1 << 47) - (1 << 22) or mb < 1 << 23:
            continue
        for mb_try in (mb, mb - 1):
            for total in (-128, -127, 0, 126, 127):
                ea = rng.randrange(1, 255)
                eb = total - (ea - 127) + 127
                if 1 <= eb <= 254:
                    cases.append((pack(rng.getrandbits(1), ea, ma), pack(rng.getrandbits(1), eb, mb_try)))
    # Products around the smallest normal and the overflow limit with random significands.
    for _ in range(6000):
        total = rng.choice((-128, -127, -126, -125, 126, 127, 128))
        ea = rng.randrange(1, 255)
        eb = total - (ea - 127) + 127
        if 1 <= eb <= 254:
            cases.append((pack(rng.getrandbits(1), ea, fraction(rng)), pack(rng.getrandbits(1), eb, fraction(rng))))
    # Ties: odd significands of 13 and 12 bits, whose exact product has 25 bits about half the time.
    for _ in range(3000):
        ma = ((1 << 12) | rng.getrandbits(11) << 1 | 1) << 11
        mb = ((1 << 11) | rng.getrandbits(10) << 1 | 1) << 12
        cases.append((pack(0, 127, ma), pack(1, 127, mb)))
    return cases


def add_directed(rng):
    cases = [(sub, x, y) for x in SPECIALS for y in SPECIALS for sub in (0, 1)]
    # the largest normal plus half a unit (a tie that rounds up to infinity) and plus a quarter unit
    for small in (0x7300_0000, 0x7280_0000, 0x7340_0000):
        cases += [(0, 0x7F7F_FFFF, small), (1, 0xFF7F_FFFF, small), (0, 0x7F7F_FFFE, small)]
    for _ in range(6000):
        x = operand(rng)
        choice = rng.randrange(6)
        if choice == 0:
            cases.append((1, x, x))                              # exact cancellation
            cases.append((0, x, x ^ 0x8000_0000))
        elif choice == 1:
            cases.append((1, x, next_up(x)))                     # near cancellation
        elif choice == 2:
            distance = rng.randrange(0, 30)                      # every alignment distance
            y = pack(rng.getrandbits(1), max(((x >> 23) & 0xFF) - distance, 0), fraction(rng))
            cases.append((rng.getrandbits(1), x, y))
        elif choice == 3:
            # differences of small normals that fall below 2^-126
            cases.append((1, pack(rng.getrandbits(1), rng.randrange(1, 4), fraction(rng)),
                          pack(rng.getrandbits(1), rng.randrange(1, 4), fraction(rng))))
        elif choice == 4:
            # sums at the overflow limit
            larger = pack(0, 254, fraction(rng))
            cases.append((rng.getrandbits(1), larger, pack(rng.getrandbits(1), rng.randrange(228, 255), fraction(rng))))
        else:
            # ties: the smaller operand is exactly half a unit of the larger, or an odd multiple of it
            exponent = rng.randrange(25, 254)
            larger = pack(rng.getrandbits(1), exponent, fraction(rng))
            smaller = pack(rng.getrandbits(1), exponent - 24, rng.choice((0, 0x40_0000, 0x20_0000)))
            cases.append((rng.getrandbits(1), larger, smaller))
    return cases


def divsqrt_directed(rng):
    cases = [(0, x, y) for x in SPECIALS for y in SPECIALS]
    cases += [(1, x, 0) for x in SPECIALS]
    # Perfect squares and their neighbours, at both exponent parities.
    for _ in range(3000):
        root = rng.randrange(1 << 11, 1 << 12)
        square = root * root
        shift = 24 - square.bit_length()
        significand = square << shift
        exponent = rng.randrange(1, 255)
        x = pack(0, exponent, significand)
        cases += [(1, x, rng.getrandbits(32)), (1, next_up(x), 0), (1, (x - 1) & MASK, 0)]
    # Quotients near the underflow and overflow limits, and exact quotients.
    for _ in range(4000):
        total = rng.choice((-128, -127, -126, -125, 126, 127, 128))
        eb = rng.randrange(1, 255)
        ea = total + (eb - 127) + 127
        if 1 <= ea <= 254:
            cases.append((0, pack(rng.getrandbits(1), ea, fraction(rng)), pack(rng.getrandbits(1), eb, fraction(rng))))
    for _ in range(2000):
        q = rng.randrange(1, 1 << 12)
        d = rng.randrange(1, 1 << 12)
        x = fp32.from_float(float(q * d))
        y = fp32.from_float(float(d))
        cases.append((0, x, y))
        cases.append((0, x, x))
    return cases


def cmp_directed(rng):
    cases = [(x, y) for x in SPECIALS for y in SPECIALS]
    for _ in range(3000):
        x = operand(rng)
        cases += [(x, x), (x, next_up(x)), (next_up(x), x), (x, x ^ 0x8000_0000)]
    return cases


# EXPECTED RESULTS
def cmp_flags(x, y):
    return (fp32.is_nan(x) or fp32.is_nan(y)) << 2 | int(fp32.le(x, y)) << 1 | int(fp32.lt(x, y))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", required=True, help="output folder")
    parser.add_argument("--count", type=int, default=200_000, help="random operand sets per unit")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--corrupt", action="store_true", help="make one expected value in every file wrong")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    rng = random.Random(args.seed)
    files = {}

    # multiplier
    cases = mul_directed(rng)
    for _ in range(args.count):
        cases.append((operand(rng), operand(rng)))
    files["mul"] = [(x, y, fp32.mul(x, y)) for x, y in cases]

    # adder
    cases = add_directed(rng)
    for _ in range(args.count):
        x = operand(rng)
        y = near(rng, x, 30) if rng.random() < 0.5 and (x >> 23) & 0xFF not in (0, 255) else operand(rng)
        cases.append((rng.getrandbits(1), x, y))
    files["add"] = [(s, x, y, fp32.sub(x, y) if s else fp32.add(x, y)) for s, x, y in cases]

    # comparator
    cases = cmp_directed(rng)
    for _ in range(args.count):
        x = operand(rng)
        y = near(rng, x, 2) if rng.random() < 0.3 and (x >> 23) & 0xFF not in (0, 255) else operand(rng)
        cases.append((x, y))
    files["cmp"] = [(x, y, cmp_flags(x, y)) for x, y in cases]

    # divide and square root, mixed in one stream
    cases = divsqrt_directed(rng)
    for _ in range(args.count):
        op = rng.getrandbits(1)
        x = operand(rng)
        if op and rng.random() < 0.8:
            x &= 0x7FFF_FFFF
        cases.append((op, x, operand(rng)))
    rng.shuffle(cases)
    files["divsqrt"] = [(op, x, y, fp32.sqrt(x) if op else fp32.div(x, y)) for op, x, y in cases]

    # One file per unit, one vector a line in hexadecimal:
    #   mul.hex      a b y
    #   add.hex      sub a b y
    #   cmp.hex      a b flags, with flags = {unordered, le, lt}
    #   divsqrt.hex  op_sqrt a b y
    for name, rows in files.items():
        if args.corrupt:
            index = len(rows) // 2
            row = list(rows[index])
            row[-1] ^= 1
            rows[index] = tuple(row)
        path = os.path.join(args.out, name + ".hex")
        with open(path, "w") as handle:
            for row in rows:
                handle.write(" ".join("%08x" % value for value in row) + "\n")
        print("%s: %d vectors" % (path, len(rows)))


if __name__ == "__main__":
    main()
