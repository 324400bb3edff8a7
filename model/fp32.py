import math
import struct

QNAN = 0x7FC00000
POS_ZERO = 0x00000000
NEG_ZERO = 0x80000000
ONE = 0x3F800000
POS_INF = 0x7F800000
NEG_INF = 0xFF800000

INT32_MAX = 0x7FFFFFFF
INT32_MIN = -0x80000000

# Kinds of a decoded operand
ZERO = 0
NORMAL = 1
INF = 2
NAN = 3


# HOST CONVERSION

def to_bits(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def from_bits(bits):
    return struct.unpack("<f", struct.pack("<I", bits & 0xFFFFFFFF))[0]


# DECODE AND ROUND

def decode(bits):
    """Return (kind, sign, mantissa, exponent) with value = mantissa * 2**exponent."""
    bits &= 0xFFFFFFFF
    sign = bits >> 31
    field = (bits >> 23) & 0xFF
    fraction = bits & 0x7FFFFF
    if field == 0xFF:
        return (NAN if fraction else INF), sign, 0, 0
    if field == 0:
        return ZERO, sign, 0, 0
    return NORMAL, sign, fraction | 0x800000, field - 150


def signed_zero(sign):
    return NEG_ZERO if sign else POS_ZERO


def signed_inf(sign):
    return NEG_INF if sign else POS_INF


def round_pack(sign, mantissa, exponent):
    """Round sign * mantissa * 2**exponent (mantissa > 0, exact) to binary32."""
    width = mantissa.bit_length()
    shift = width - 24
    if shift > 0:
        kept = mantissa >> shift
        rest = mantissa & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and kept & 1):
            kept += 1
    else:
        kept = mantissa << -shift
    top = exponent + width - 1
    if kept >> 24:
        kept >>= 1
        top += 1

    # Flush after rounding: the test uses the exponent of the rounded result.
    if top < -126:
        return signed_zero(sign)
    if top > 127:
        return signed_inf(sign)
    return (sign << 31) | ((top + 127) << 23) | (kept & 0x7FFFFF)


def round_inexact(sign, mantissa, exponent, inexact):
    # Appending a sticky bit below at least two guard bits keeps round to nearest even exact.
    return round_pack(sign, (mantissa << 1) | int(inexact), exponent - 1)


# FUSED MULTIPLY-ADD

def fma(a, b, c, neg_prod=False, neg_add=False):
    kind_a, sign_a, man_a, exp_a = decode(a)
    kind_b, sign_b, man_b, exp_b = decode(b)
    kind_c, sign_c, man_c, exp_c = decode(c)
    sign_p = sign_a ^ sign_b ^ int(bool(neg_prod))
    sign_c ^= int(bool(neg_add))

    if NAN in (kind_a, kind_b, kind_c):
        return QNAN
    product_inf = kind_a == INF or kind_b == INF
    if product_inf and ZERO in (kind_a, kind_b):
        return QNAN
    if product_inf:
        if kind_c == INF and sign_c != sign_p:
            return QNAN
        return signed_inf(sign_p)
    if kind_c == INF:
        return signed_inf(sign_c)

    product_zero = kind_a == ZERO or kind_b == ZERO
    if product_zero and kind_c == ZERO:
        return signed_zero(sign_p & sign_c)
    if product_zero:
        return (sign_c << 31) | (c & 0x7FFFFFFF)
    product = man_a * man_b
    exp_p = exp_a + exp_b
    if kind_c == ZERO:
        return round_pack(sign_p, product, exp_p)

    # Exact sum on the smaller exponent
    low = min(exp_p, exp_c)
    term_p = (product << (exp_p - low)) * (-1 if sign_p else 1)
    term_c = (man_c << (exp_c - low)) * (-1 if sign_c else 1)
    total = term_p + term_c
    if total == 0:
        return POS_ZERO
    return round_pack(int(total < 0), abs(total), low)


def mul(a, b):
    # The addend is -0, so a product of zero keeps its IEEE sign.
    return fma(a, b, POS_ZERO, neg_add=True)


def add(a, b):
    return fma(a, ONE, b)


def sub(a, b):
    return fma(a, ONE, b, neg_add=True)


# DIVIDE AND SQUARE ROOT

def div(a, b):
    kind_a, sign_a, man_a, exp_a = decode(a)
    kind_b, sign_b, man_b, exp_b = decode(b)
    sign = sign_a ^ sign_b
    if kind_a == NAN or kind_b == NAN:
        return QNAN
    if kind_a == INF:
        return QNAN if kind_b == INF else signed_inf(sign)
    if kind_b == INF:
        return signed_zero(sign)
    if kind_b == ZERO:
        return QNAN if kind_a == ZERO else signed_inf(sign)
    if kind_a == ZERO:
        return signed_zero(sign)
    quotient, remainder = divmod(man_a << 50, man_b)
    return round_inexact(sign, quotient, exp_a - exp_b - 50, remainder != 0)


def sqrt(a):
    kind, sign, man, exp = decode(a)
    if kind == NAN:
        return QNAN
    if kind == ZERO:
        return signed_zero(sign)
    if sign:
        return QNAN
    if kind == INF:
        return POS_INF
    if exp & 1:
        man <<= 1
        exp -= 1
    radicand = man << 60
    root = math.isqrt(radicand)
    return round_inexact(0, root, (exp - 60) // 2, root * root != radicand)


# COMPARE UNIT

def canonical(a):
    """Operand as the compare unit reads it: subnormals are signed zeros, NaNs are canonical."""
    kind, sign, _, _ = decode(a)
    if kind == NAN:
        return QNAN
    if kind == ZERO:
        return signed_zero(sign)
    return a & 0xFFFFFFFF


def is_nan(a):
    return decode(a)[0] == NAN


def is_zero(a):
    return decode(a)[0] == ZERO


def order_key(a):
    """Integer with the same order as the value; both zeros map to 0."""
    kind, sign, _, _ = decode(a)
    if kind == ZERO:
        return 0
    magnitude = a & 0x7FFFFFFF
    return -magnitude if sign else magnitude


def lt(a, b):
    if is_nan(a) or is_nan(b):
        return False
    return order_key(a) < order_key(b)


def le(a, b):
    if is_nan(a) or is_nan(b):
        return False
    return order_key(a) <= order_key(b)


def eq(a, b):
    if is_nan(a) or is_nan(b):
        return False
    return order_key(a) == order_key(b)


def _pick(a, b, want_min):
    a = canonical(a)
    b = canonical(b)
    if a == QNAN:
        return b
    if b == QNAN:
        return a
    key_a = order_key(a)
    key_b = order_key(b)
    if key_a == key_b:
        # -0 is the smaller zero
        if want_min:
            return a | b
        return a & b
    if (key_a < key_b) == want_min:
        return a
    return b


def fmin(a, b):
    return _pick(a, b, True)


def fmax(a, b):
    return _pick(a, b, False)


def sel(a, b, c):
    return canonical(a) if not is_zero(c) else canonical(b)


def fabs(a):
    value = canonical(a)
    if value == QNAN:
        return QNAN
    return value & 0x7FFFFFFF


def f2i(a):
    """Truncate toward zero to int32 with saturation; returns the 32-bit pattern."""
    kind, sign, man, exp = decode(a)
    if kind == NAN or kind == ZERO:
        return 0
    if kind == INF:
        value = INT32_MIN if sign else INT32_MAX
    else:
        magnitude = man << exp if exp >= 0 else man >> -exp
        value = -magnitude if sign else magnitude
        value = max(INT32_MIN, min(INT32_MAX, value))
    return value & 0xFFFFFFFF


def bool_bits(flag):
    return ONE if flag else POS_ZERO
