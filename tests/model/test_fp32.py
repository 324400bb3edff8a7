import random
from fractions import Fraction

import numpy as np
import pytest

from model import fp32
from model.fp32 import QNAN, POS_ZERO, NEG_ZERO, ONE, POS_INF, NEG_INF

TWO = 0x40000000
THREE = 0x40400000
SIX = 0x40C00000
NEG_ONE = 0xBF800000
ONE_PLUS_ULP = 0x3F800001          # 1 + 2^-23
TWO_POW_M24 = 0x33800000
MIN_NORMAL = 0x00800000
MAX_FINITE = 0x7F7FFFFF
SNAN = 0x7F800001


def bits_of(mantissa, exponent, sign=0):
    return fp32.round_pack(sign, mantissa, exponent)


# ROUNDING

def test_tie_to_even_down():
    assert fp32.add(ONE, TWO_POW_M24) == ONE


def test_tie_to_even_up():
    assert fp32.add(ONE_PLUS_ULP, TWO_POW_M24) == 0x3F800002


def test_above_tie_rounds_up():
    assert fp32.add(ONE, 0x33800001) == ONE_PLUS_ULP


def test_division_rounding():
    assert fp32.div(ONE, THREE) == 0x3EAAAAAB
    assert fp32.div(TWO, THREE) == 0x3F2AAAAB


def test_sqrt_rounding():
    assert fp32.sqrt(TWO) == 0x3FB504F3
    assert fp32.sqrt(0x40800000) == TWO


# FLUSH AFTER ROUNDING

def test_result_below_min_normal_is_flushed():
    # IEEE gradual underflow would round this tie up to 2^-126.
    assert fp32.mul(0x3F7FFFFF, MIN_NORMAL) == POS_ZERO
    assert fp32.mul(0xBF7FFFFF, MIN_NORMAL) == NEG_ZERO


def test_result_rounded_up_to_min_normal_is_kept():
    # 18631 * 1801 = 2^25 - 1, so the exact product is 2^-126 * (1 - 2^-25).
    a = bits_of(18631, -60)
    b = bits_of(1801, -91)
    assert fp32.mul(a, b) == MIN_NORMAL
    assert fp32.mul(a | 0x80000000, b) == 0x80800000


def test_subnormal_input_reads_as_signed_zero():
    assert fp32.add(0x00000001, NEG_ZERO) == POS_ZERO
    assert fp32.add(0x80000001, NEG_ZERO) == NEG_ZERO
    assert fp32.mul(0x007FFFFF, MAX_FINITE) == POS_ZERO
    assert fp32.div(ONE, 0x00000001) == POS_INF


# NAN AND INFINITY

def test_nan_results_are_canonical():
    assert fp32.add(SNAN, ONE) == QNAN
    assert fp32.mul(0xFFC00001, ONE) == QNAN
    assert fp32.fma(POS_INF, POS_ZERO, ONE) == QNAN
    assert fp32.fma(ONE, POS_INF, NEG_INF) == QNAN
    assert fp32.fma(POS_INF, ONE, POS_INF, neg_add=True) == QNAN
    assert fp32.div(POS_ZERO, NEG_ZERO) == QNAN
    assert fp32.div(POS_INF, NEG_INF) == QNAN
    assert fp32.sqrt(NEG_ONE) == QNAN


def test_infinities():
    assert fp32.mul(MAX_FINITE, TWO) == POS_INF
    assert fp32.fma(MAX_FINITE, TWO, MAX_FINITE, neg_prod=True) == 0xFF7FFFFF
    assert fp32.fma(MAX_FINITE, TWO, MAX_FINITE, neg_prod=True, neg_add=True) == NEG_INF
    assert fp32.div(ONE, NEG_ZERO) == NEG_INF
    assert fp32.div(NEG_ONE, POS_ZERO) == NEG_INF
    assert fp32.div(ONE, POS_INF) == POS_ZERO
    assert fp32.div(NEG_ONE, POS_INF) == NEG_ZERO
    assert fp32.sqrt(POS_INF) == POS_INF
    assert fp32.fma(ONE, ONE, NEG_INF) == NEG_INF


# SIGNED ZEROS

def test_signed_zero_sums():
    assert fp32.add(NEG_ZERO, NEG_ZERO) == NEG_ZERO
    assert fp32.add(NEG_ZERO, POS_ZERO) == POS_ZERO
    assert fp32.fma(NEG_ONE, POS_ZERO, NEG_ZERO) == NEG_ZERO
    assert fp32.fma(ONE, POS_ZERO, NEG_ZERO) == POS_ZERO
    assert fp32.fma(ONE, POS_ZERO, POS_ZERO, neg_add=True) == POS_ZERO
    assert fp32.fma(POS_ZERO, ONE, POS_ZERO, neg_prod=True, neg_add=True) == NEG_ZERO


def test_signed_zero_products():
    assert fp32.mul(NEG_ONE, POS_ZERO) == NEG_ZERO
    assert fp32.mul(NEG_ZERO, NEG_ONE) == POS_ZERO
    assert fp32.sqrt(NEG_ZERO) == NEG_ZERO
    assert fp32.div(NEG_ZERO, ONE) == NEG_ZERO


# CANCELLATION AND FUSION

def test_exact_cancellation_is_positive_zero():
    assert fp32.fma(TWO, THREE, SIX, neg_add=True) == POS_ZERO
    assert fp32.fma(TWO, THREE, SIX, neg_prod=True) == POS_ZERO
    assert fp32.sub(0xC2F60000, 0xC2F60000) == POS_ZERO


def test_fused_differs_from_separate_ops():
    # (1 + 2^-23)^2 = 1 + 2^-22 + 2^-46, and the product alone rounds the last term away.
    square = fp32.mul(ONE_PLUS_ULP, ONE_PLUS_ULP)
    assert square == 0x3F800002
    assert fp32.sub(square, 0x3F800002) == POS_ZERO
    assert fp32.fma(ONE_PLUS_ULP, ONE_PLUS_ULP, 0x3F800002, neg_add=True) == 0x28800000


# COMPARE UNIT

def test_ordering_compares():
    assert not fp32.lt(NEG_ZERO, POS_ZERO)
    assert fp32.le(NEG_ZERO, POS_ZERO)
    assert fp32.eq(NEG_ZERO, POS_ZERO)
    assert fp32.eq(0x00000001, NEG_ZERO)
    assert fp32.lt(NEG_INF, NEG_ONE)
    assert fp32.lt(NEG_ONE, 0xBF7FFFFF)
    assert fp32.lt(ONE, ONE_PLUS_ULP)
    for op in (fp32.lt, fp32.le, fp32.eq):
        assert not op(QNAN, ONE)
        assert not op(ONE, QNAN)
        assert not op(QNAN, QNAN)


def test_min_max():
    assert fp32.fmin(NEG_ZERO, POS_ZERO) == NEG_ZERO
    assert fp32.fmin(POS_ZERO, NEG_ZERO) == NEG_ZERO
    assert fp32.fmax(NEG_ZERO, POS_ZERO) == POS_ZERO
    assert fp32.fmin(QNAN, THREE) == THREE
    assert fp32.fmax(TWO, SNAN) == TWO
    assert fp32.fmin(QNAN, SNAN) == QNAN
    assert fp32.fmin(NEG_ONE, ONE) == NEG_ONE
    assert fp32.fmax(NEG_ONE, ONE) == ONE


def test_select_abs():
    assert fp32.sel(TWO, THREE, ONE) == TWO
    assert fp32.sel(TWO, THREE, NEG_ZERO) == THREE
    assert fp32.sel(TWO, THREE, 0x80000001) == THREE
    assert fp32.sel(TWO, THREE, QNAN) == TWO
    assert fp32.fabs(0xC0400000) == THREE
    assert fp32.fabs(NEG_ZERO) == POS_ZERO
    assert fp32.fabs(0xFFC00000) == QNAN


def test_float_to_int():
    assert fp32.f2i(fp32.to_bits(-2.7)) == 0xFFFFFFFE
    assert fp32.f2i(fp32.to_bits(2.7)) == 2
    assert fp32.f2i(fp32.to_bits(0.99)) == 0
    assert fp32.f2i(fp32.to_bits(3e9)) == 0x7FFFFFFF
    assert fp32.f2i(fp32.to_bits(-3e9)) == 0x80000000
    assert fp32.f2i(NEG_INF) == 0x80000000
    assert fp32.f2i(QNAN) == 0
    assert fp32.f2i(0xCF000000) == 0x80000000


# RANDOM CROSS-CHECKS

def fraction_of(bits):
    kind, sign, mantissa, exponent = fp32.decode(bits)
    value = Fraction(mantissa) * Fraction(2) ** exponent
    return -value if sign else value


def round_fraction(value):
    """Second rounding reference, written on fractions instead of shifts."""
    sign = int(value < 0)
    value = abs(value)
    exponent = value.numerator.bit_length() - value.denominator.bit_length()
    while Fraction(2) ** exponent > value:
        exponent -= 1
    while Fraction(2) ** (exponent + 1) <= value:
        exponent += 1
    scaled = value / Fraction(2) ** (exponent - 23)
    whole = scaled.numerator // scaled.denominator
    rest = scaled - whole
    if rest > Fraction(1, 2) or (rest == Fraction(1, 2) and whole % 2):
        whole += 1
    if whole == 1 << 24:
        whole >>= 1
        exponent += 1
    if exponent < -126:
        return fp32.signed_zero(sign)
    if exponent > 127:
        return fp32.signed_inf(sign)
    return (sign << 31) | ((exponent + 127) << 23) | (whole & 0x7FFFFF)


def random_normal(rng, low=100, high=150):
    return (rng.getrandbits(1) << 31) | (rng.randint(low, high) << 23) | rng.getrandbits(23)


def test_fma_against_fraction_reference():
    rng = random.Random(7)
    for _ in range(3000):
        a = random_normal(rng)
        b = random_normal(rng)
        c = random_normal(rng, 70, 180)
        if rng.random() < 0.3:
            c = fp32.mul(a, b) ^ (rng.getrandbits(1) << 31) ^ rng.getrandbits(3)
        exact = fraction_of(a) * fraction_of(b) + fraction_of(c)
        expected = POS_ZERO if exact == 0 else round_fraction(exact)
        assert fp32.fma(a, b, c) == expected, (hex(a), hex(b), hex(c))


def numpy_bits(value):
    return int(np.array(value, dtype=np.float32).view(np.uint32))


def is_subnormal(bits):
    return (bits >> 23) & 0xFF == 0 and bits & 0x7FFFFF != 0


@pytest.mark.parametrize("name", ["mul", "add", "div", "sqrt"])
def test_against_numpy(name):
    rng = random.Random(name)
    checked = 0
    with np.errstate(all="ignore"):
        for _ in range(4000):
            a = random_normal(rng, 1, 254)
            b = random_normal(rng, 1, 254) if rng.random() < 0.5 else random_normal(rng)
            x = np.uint32(a).view(np.float32)
            y = np.uint32(b).view(np.float32)
            expected = numpy_bits({"mul": x * y, "add": x + y, "div": x / y, "sqrt": np.sqrt(x)}[name])
            if is_subnormal(expected):
                continue
            if fp32.decode(expected)[0] == fp32.NAN:
                expected = QNAN
            got = fp32.sqrt(a) if name == "sqrt" else getattr(fp32, name)(a, b)
            assert got == expected, (hex(a), hex(b))
            checked += 1
    assert checked > 1000
