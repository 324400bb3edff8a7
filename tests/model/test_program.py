import pytest

from model import fp32
from model.program import Program


def test_constants_are_exact():
    p = Program("constants")
    values = [2.0, 0.5, 3.0, -0.25, 1.5, 6.0, 2.0 ** -20, 200.0, -96.0, 4.0]
    ids = [p.const(fp32.to_bits(value)) for value in values]
    result = p.evaluate({})
    for value, op_id in zip(values, ids):
        assert result.value(op_id) == fp32.to_bits(value)
    assert p.const(fp32.to_bits(2.0)) == ids[0]
    assert p.const(fp32.ONE) == p.ONE
    assert p.const(fp32.POS_ZERO) == p.ZERO


def test_constant_outside_the_rule_is_refused():
    p = Program("constants")
    with pytest.raises(ValueError):
        p.const(fp32.to_bits(0.1))
    with pytest.raises(ValueError):
        p.const(fp32.POS_INF)


def test_mul_keeps_negative_zero():
    p = Program("zero")
    x = p.load("corr", 0, "x")
    product = p.mul(x, p.ZERO)
    total = p.add(x, p.ZERO)
    result = p.evaluate({("corr", 0, "x"): fp32.to_bits(-3.0)})
    assert result.value(product) == fp32.NEG_ZERO
    assert result.value(total) == fp32.to_bits(-3.0)
    assert p.ops[product][1:] == ("fma", (x, "ZERO", "ZERO"), {"neg_prod": False, "neg_add": True})


def test_stores_and_pose_bits():
    p = Program("pose")
    x = p.load("corr", 2, "Z")
    y = p.load("hyp", 0x10, 1)
    square = p.mul(x, x)
    p.store(0x41, square, y)
    p.cond_and(1, p.cmp("LT", p.ZERO, x, write=False))
    p.cond_and(3, p.cmp("LE", x, p.ZERO))
    p.cond_and(3, p.cmp("LT", x, p.ZERO))
    inputs = {("corr", 2, "Z"): fp32.to_bits(-2.0), ("hyp", 0x10, 1): 0x12345678}
    result = p.evaluate(inputs)
    assert result.stores == {0x41: (0x12345678 << 32) | fp32.to_bits(4.0)}
    assert result.cond == [True, False, True, True]
    assert result.valid_mask() == 0b1101
    assert p.ops[-1][1] == "cond_and" and p.ops[-2][3]["flag"] == "cond"


def test_nan_compares_clear_pose_bits():
    p = Program("nan")
    x = p.load("corr", 0, "x")
    root = p.sqrt(x)
    p.cond_and(0, p.cmp("LT", p.ZERO, root, write=False))
    p.cond_and(1, p.cmp("LE", root, p.ONE, write=False))
    result = p.evaluate({("corr", 0, "x"): fp32.to_bits(-1.0)})
    assert result.value(root) == fp32.QNAN
    assert result.cond == [False, False, True, True]


def test_compare_unit_values():
    p = Program("compare")
    a = p.load("corr", 0, "x")
    b = p.load("corr", 0, "y")
    ids = {op: p.cmp(op, a, b, p.ONE) for op in ("LT", "LE", "EQ", "MIN", "MAX", "SEL", "ABS", "F2I")}
    result = p.evaluate({("corr", 0, "x"): fp32.to_bits(-2.5), ("corr", 0, "y"): fp32.to_bits(1.0)})
    expected = {
        "LT": fp32.ONE, "LE": fp32.ONE, "EQ": fp32.POS_ZERO, "MIN": fp32.to_bits(-2.5),
        "MAX": fp32.ONE, "SEL": fp32.to_bits(-2.5), "ABS": fp32.to_bits(2.5), "F2I": 0xFFFFFFFE,
    }
    for op, op_id in ids.items():
        assert result.value(op_id) == expected[op], op


def test_bad_programs_are_refused():
    p = Program("bad")
    x = p.load("corr", 0, "x")
    with pytest.raises(ValueError):
        p.fma(x, 99, p.ZERO)
    with pytest.raises(ValueError):
        p.load("corr", 3, "x")
    with pytest.raises(ValueError):
        p.load("corr", 0, "W")
    with pytest.raises(ValueError):
        p.cond_and(0, p.add(x, x))
    with pytest.raises(ValueError):
        p.cond_and(4, p.cmp("LT", x, x))
    with pytest.raises(ValueError):
        p.cmp("CLASS", x, x)
