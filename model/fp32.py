import math
import struct

SIGN = 0x8000_0000
MASK = 0xFFFF_FFFF
POS_ZERO = 0x0000_0000
NEG_ZERO = 0x8000_0000
POS_INF = 0x7F80_0000
NEG_INF = 0xFF80_0000
QNAN = 0x7FC0_0000

FRAC_BITS = 23
PRECISION = 24
BIAS = 127
EXP_MIN = -126
EXP_MAX = 127

# Extra quotient and root bits beyond the precision, so that guard and sticky are exact
EXTRA_BITS = 3

_ZERO = 0
_NORMAL = 1
_INF = 2
_NAN = 3


# DECODING
def sign_of(x):
    return (x >> 31) & 1


def is_nan(x):
    return (x & 0x7F80_0000) == 0x7F80_0000 and (x & 0x007F_FFFF) != 0


def is_inf(x):
    return (x & 0x7FFF_FFFF) == POS_INF


def is_zero(x):
    """True for either zero and for a subnormal, which reads as zero."""
    return (x & 0x7F80_0000) == 0


def _classify(x):
    exponent = (x >> FRAC_BITS) & 0xFF
    if exponent == 0:
        return _ZERO
    if exponent == 0xFF:
        return _NAN if x & 0x007F_FFFF else _INF
    return _NORMAL


def _unpack(x):
    """Significand and exponent of a normal number: magnitude = m * 2**e."""
    exponent = (x >> FRAC_BITS) & 0xFF
    significand = (x & 0x007F_FFFF) | (1 << FRAC_BITS)
    return significand, exponent - BIAS - FRAC_BITS


def _signed_zero(sign):
    return NEG_ZERO if sign else POS_ZERO


def _signed_inf(sign):
    return NEG_INF if sign else POS_INF


# ROUNDING
def _round(sign, significand, exponent, sticky=False):
    """Round (significand + sticky fraction) * 2**exponent to binary32.

    sticky tells that the exact magnitude is a little above the significand,
    by less than one unit of its last place. The caller gives at least
    PRECISION + 2 significand bits whenever sticky is set.
    """
    assert significand > 0
    width = significand.bit_length()

    if width > PRECISION:
        shift = width - PRECISION
        kept = significand >> shift
        rest = significand & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and (sticky or (kept & 1))):
            kept += 1
        exponent += shift
        if kept >> PRECISION:
            kept >>= 1
            exponent += 1
    else:
        assert not sticky
        kept = significand << (PRECISION - width)
        exponent -= PRECISION - width

    # Range checks on the rounded value, as if the exponent were unbounded
    unbiased = exponent + FRAC_BITS
    if unbiased < EXP_MIN:
        return _signed_zero(sign)
    if unbiased > EXP_MAX:
        return _signed_inf(sign)

    field = unbiased + BIAS
    return (sign << 31) | (field << FRAC_BITS) | (kept & 0x007F_FFFF)


# OPERATIONS
def neg(x):
    return (x ^ SIGN) & MASK


def mul(x, y):
    kind_x, kind_y = _classify(x), _classify(y)
    sign = sign_of(x) ^ sign_of(y)

    if kind_x == _NAN or kind_y == _NAN:
        return QNAN
    if kind_x == _INF or kind_y == _INF:
        if kind_x == _ZERO or kind_y == _ZERO:
            return QNAN
        return _signed_inf(sign)
    if kind_x == _ZERO or kind_y == _ZERO:
        return _signed_zero(sign)

    mx, ex = _unpack(x)
    my, ey = _unpack(y)
    return _round(sign, mx * my, ex + ey)


def add(x, y):
    kind_x, kind_y = _classify(x), _classify(y)
    sign_x, sign_y = sign_of(x), sign_of(y)

    if kind_x == _NAN or kind_y == _NAN:
        return QNAN
    if kind_x == _INF and kind_y == _INF:
        return x if sign_x == sign_y else QNAN
    if kind_x == _INF:
        return x
    if kind_y == _INF:
        return y
    if kind_x == _ZERO and kind_y == _ZERO:
        return _signed_zero(sign_x & sign_y)

    terms = []
    for kind, sign, value in ((kind_x, sign_x, x), (kind_y, sign_y, y)):
        if kind == _NORMAL:
            significand, exponent = _unpack(value)
            terms.append((-significand if sign else significand, exponent))
    base = min(exponent for _, exponent in terms)
    total = sum(significand << (exponent - base) for significand, exponent in terms)

    # An exact zero sum of non-zero terms is +0 in round to nearest
    if total == 0:
        return POS_ZERO
    return _round(1 if total < 0 else 0, abs(total), base)


def sub(x, y):
    return add(x, neg(y))


def div(x, y):
    kind_x, kind_y = _classify(x), _classify(y)
    sign = sign_of(x) ^ sign_of(y)

    if kind_x == _NAN or kind_y == _NAN:
        return QNAN
    if kind_x == _INF:
        return QNAN if kind_y == _INF else _signed_inf(sign)
    if kind_y == _INF:
        return _signed_zero(sign)
    if kind_y == _ZERO:
        return QNAN if kind_x == _ZERO else _signed_inf(sign)
    if kind_x == _ZERO:
        return _signed_zero(sign)

    mx, ex = _unpack(x)
    my, ey = _unpack(y)
    scale = PRECISION + EXTRA_BITS
    quotient, remainder = divmod(mx << scale, my)
    return _round(sign, quotient, ex - ey - scale, remainder != 0)


def sqrt(x):
    kind = _classify(x)
    if kind == _NAN:
        return QNAN
    if kind == _ZERO:
        return _signed_zero(sign_of(x))
    if sign_of(x):
        return QNAN
    if kind == _INF:
        return POS_INF

    significand, exponent = _unpack(x)
    if exponent & 1:
        significand <<= 1
        exponent -= 1
    scale = PRECISION + EXTRA_BITS
    radicand = significand << (2 * scale)
    root = math.isqrt(radicand)
    return _round(0, root, exponent // 2 - scale, root * root != radicand)


# COMPARISONS
def _order_key(x):
    """Integer that orders non-NaN encodings by value, with both zeros equal."""
    if is_zero(x):
        return 0
    magnitude = x & 0x7FFF_FFFF
    return -magnitude if sign_of(x) else magnitude


def lt(x, y):
    if is_nan(x) or is_nan(y):
        return False
    return _order_key(x) < _order_key(y)


def le(x, y):
    if is_nan(x) or is_nan(y):
        return False
    return _order_key(x) <= _order_key(y)


def eq(x, y):
    if is_nan(x) or is_nan(y):
        return False
    return _order_key(x) == _order_key(y)


# TEST HELPERS
def from_float(value):
    """Encoding of a Python float, rounded to binary32 by the host."""
    return struct.unpack("<I", struct.pack("<f", value))[0]


def to_float(x):
    return struct.unpack("<f", struct.pack("<I", x & MASK))[0]
