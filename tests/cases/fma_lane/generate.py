#!/usr/bin/env python3
import random
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parents[2] / "model"))
import fp32  # noqa: E402

SEED = 0x5EED_F3A1


# OPERAND PATTERNS

def pack(sign, field, fraction):
    return (sign << 31) | ((field & 0xFF) << 23) | (fraction & 0x7FFFFF)


def random_normal(rng, low=1, high=254):
    return pack(rng.getrandbits(1), rng.randint(low, high), rng.getrandbits(23))


def short_mantissa(rng, field):
    # A few set bits keep products exact or close to a tie.
    fraction = 0
    for _ in range(rng.randint(0, 3)):
        fraction |= 1 << rng.randint(0, 22)
    return pack(rng.getrandbits(1), field, fraction)


SPECIALS = [
    0x00000000, 0x80000000, 0x00000001, 0x807FFFFF, 0x00800000, 0x80800000,
    0x3F800000, 0xBF800000, 0x3F800001, 0x3FFFFFFF, 0x7F7FFFFF, 0xFF7FFFFF,
    0x7F800000, 0xFF800000, 0x7FC00000, 0xFFC00001, 0x7F800001, 0x1F800000,
    0x5F800000, 0x00FFFFFF,
]


def tie_addend(a, b):
    # An addend that puts the exact sum on (or one product ulp beside) a rounding tie.
    kind_a, _, man_a, exp_a = fp32.decode(a)
    kind_b, _, man_b, exp_b = fp32.decode(b)
    if kind_a != fp32.NORMAL or kind_b != fp32.NORMAL:
        return None
    product = man_a * man_b
    drop = product.bit_length() - 24
    low = product & ((1 << drop) - 1)
    offset = (1 << (drop - 1)) - low
    return offset, exp_a + exp_b


def encode_value(sign, integer, exponent):
    if integer == 0:
        return None
    width = integer.bit_length()
    if width > 24:
        return None
    top = exponent + width - 1
    if top < -126 or top > 127:
        return None
    mantissa = integer << (24 - width)
    return pack(sign, top + 127, mantissa)


def vectors(rng):
    cases = []

    def add(a, b, c, neg_prod, neg_add):
        cases.append((a, b, c, neg_prod, neg_add, fp32.fma(a, b, c, neg_prod, neg_add)))

    def flags():
        return rng.getrandbits(1), rng.getrandbits(1)

    # SPECIAL VALUES, EVERY TRIPLE OF A SUBSET
    subset = SPECIALS[:14]
    for a in subset:
        for b in subset:
            for c in rng.sample(SPECIALS, 6):
                add(a, b, c, *flags())

    # RANDOM OVER THE FULL RANGE
    for _ in range(1500):
        add(random_normal(rng), random_normal(rng), random_normal(rng), *flags())

    # NEAR ALIGNMENT AND CANCELLATION
    for _ in range(1500):
        a = random_normal(rng, 100, 154)
        b = random_normal(rng, 100, 154)
        product = fp32.fma(a, b, 0x80000000, 0, 1)
        if fp32.decode(product)[0] != fp32.NORMAL:
            continue
        field = ((product >> 23) & 0xFF) + rng.randint(-26, 26)
        c = pack(rng.getrandbits(1), min(254, max(1, field)), rng.getrandbits(23))
        if rng.random() < 0.3:
            c = product ^ 0x80000000 ^ rng.choice([0, 0, 1, 2, 0x80000000])
        add(a, b, c, 0, rng.getrandbits(1))

    # ROUNDING TIES
    for _ in range(1500):
        a = random_normal(rng, 110, 144)
        b = random_normal(rng, 110, 144)
        offset, exponent = tie_addend(a, b)
        offset += rng.choice([0, 0, 0, 1, -1])
        sign = 0 if offset >= 0 else 1
        c = encode_value(sign, abs(offset), exponent)
        if c is None:
            continue
        add(a, b, c, 0, 0)

    # EXACT PRODUCTS AND EXACT ZERO SUMS
    for _ in range(600):
        a = short_mantissa(rng, rng.randint(100, 154))
        b = short_mantissa(rng, rng.randint(100, 154))
        exact = fp32.fma(a, b, 0x80000000, 0, 1)
        add(a, b, exact, 0, 1)
        add(a, b, exact ^ 0x80000000, 1, 1)

    # TIES BROKEN BY AN ADDEND BELOW THE PRODUCT
    # Only the sticky bit of the far addend, and for a subtraction the borrow,
    # decide these, in either direction.
    ties = 0
    while ties < 300:
        a = short_mantissa(rng, rng.randint(110, 144))
        b = short_mantissa(rng, rng.randint(110, 144))
        product = fp32.decode(a)[2] * fp32.decode(b)[2]
        while product % 2 == 0:
            product //= 2
        if product.bit_length() != 25:
            continue
        ties += 1
        field = ((a >> 23) & 0xFF) + ((b >> 23) & 0xFF) - 127 - rng.randint(26, 60)
        c = pack(rng.getrandbits(1), field, rng.getrandbits(23))
        add(a, b, c, rng.getrandbits(1), 0)

    # UNDERFLOW AND OVERFLOW BOUNDARIES
    for _ in range(800):
        total = rng.choice([-126, -127, -125, 127, 128, 126]) + 254
        field_a = rng.randint(max(1, total - 254), min(254, total - 1))
        field_b = total - field_a
        a = pack(rng.getrandbits(1), field_a, rng.choice([0x7FFFFF, 0x7FFFFE, 0, rng.getrandbits(23)]))
        b = pack(rng.getrandbits(1), field_b, rng.choice([0x7FFFFF, 0x000001, 0, rng.getrandbits(23)]))
        c = rng.choice([0x00000000, 0x80000000, 0x00800000, 0x80800000, 0x7F7FFFFF,
                        random_normal(rng, 1, 4), random_normal(rng, 250, 254)])
        add(a, b, c, *flags())

    # ADDEND FAR ABOVE OR BELOW THE PRODUCT
    for _ in range(600):
        a = random_normal(rng, 60, 190)
        b = random_normal(rng, 60, 190)
        field = ((a >> 23) & 0xFF) + ((b >> 23) & 0xFF) - 127
        c = pack(rng.getrandbits(1), min(254, max(1, field + rng.choice([-60, -49, -48, -26, -25, 24, 25, 26, 27, 49, 60]))),
                 rng.getrandbits(23))
        add(a, b, c, *flags())

    rng.shuffle(cases)
    return cases


def main():
    rng = random.Random(SEED)
    cases = vectors(rng)
    lines = ["// Generated by tests/cases/fma_lane/generate.py from model/fp32.py, do not edit.",
             "// a b c {neg_prod neg_add} expected"]
    for a, b, c, neg_prod, neg_add, expected in cases:
        lines.append(f"{a:08x}{b:08x}{c:08x}{neg_prod * 2 + neg_add:01x}{expected:08x}")
    output = Path(sys.argv[1]) if len(sys.argv) > 1 else HERE / "vectors.hex"
    output.write_text("\n".join(lines) + "\n")
    print(f"fma_lane: {len(cases)} vectors")


if __name__ == "__main__":
    main()
