from model import fp32

CORR_WORDS = ("x", "y", "X", "Y", "Z")
COMPARE_OPS = ("LT", "LE", "EQ", "MIN", "MAX", "SEL", "ABS", "F2I")
FLAG_DESTINATIONS = (None, "depth", "test", "cond")
POSE_BITS = 4

# Constants have no register of their own. ZERO and ONE are operand select codes
# that every unit offers. Any other constant is built once per routine from ONE with
# ordinary operations (see Program.const), so the routine needs no constant store,
# no preloaded RAM row and no extra sequencer path.
ZERO = "ZERO"
ONE = "ONE"
SELECT_VALUES = {ZERO: fp32.POS_ZERO, ONE: fp32.ONE}


class Result:
    def __init__(self, values, flags, stores, cond):
        self.values = values    # op id -> 32-bit value
        self.flags = flags      # compare op id -> bool
        self.stores = stores    # hypothesis row -> 64-bit word
        self.cond = cond        # pose-valid bits, list of POSE_BITS booleans

    def value(self, source):
        if source in SELECT_VALUES:
            return SELECT_VALUES[source]
        return self.values[source]

    def valid_mask(self):
        return sum(1 << k for k, bit in enumerate(self.cond) if bit)


class Program:
    ZERO = ZERO
    ONE = ONE

    def __init__(self, name):
        self.name = name
        self.ops = []
        self.constants = {}

    # RECORDING

    def _emit(self, opcode, sources, **attributes):
        for source in sources:
            if source is None or source in SELECT_VALUES:
                continue
            if not isinstance(source, int) or not 0 <= source < len(self.ops):
                raise ValueError(f"{self.name}: unknown source {source!r} for {opcode}")
        op_id = len(self.ops)
        self.ops.append((op_id, opcode, tuple(sources), attributes))
        return op_id

    def load(self, space, slot, word):
        if space == "corr":
            if slot not in (0, 1, 2) or word not in CORR_WORDS:
                raise ValueError(f"bad correspondence load {slot}, {word}")
        elif space == "hyp":
            if not 0 <= slot <= 0xFF or word not in (0, 1):
                raise ValueError(f"bad hypothesis load {slot}, {word}")
        else:
            raise ValueError(f"unknown load space {space}")
        return self._emit("load", (), space=space, slot=slot, word=word)

    def fma(self, a, b, c, neg_prod=False, neg_add=False):
        return self._emit("fma", (a, b, c), neg_prod=bool(neg_prod), neg_add=bool(neg_add))

    def mul(self, a, b):
        # The addend is the ZERO select negated, so -0 products keep their sign.
        return self.fma(a, b, ZERO, neg_add=True)

    def add(self, a, b):
        return self.fma(a, ONE, b)

    def sub(self, a, b):
        return self.fma(a, ONE, b, neg_add=True)

    def neg(self, a):
        return self.fma(a, ONE, ZERO, neg_prod=True, neg_add=True)

    def div(self, a, b):
        return self._emit("div", (a, b))

    def sqrt(self, a):
        return self._emit("sqrt", (a,))

    def cmp(self, op, a, b=None, c=None, write=True, flag=None):
        if op not in COMPARE_OPS:
            raise ValueError(f"unknown compare op {op}")
        if flag not in FLAG_DESTINATIONS:
            raise ValueError(f"unknown flag destination {flag}")
        if op in ("ABS", "F2I"):
            b = None
        if op != "SEL":
            c = None
        return self._emit("cmp", (a, b, c), op=op, write=bool(write), flag=flag)

    def cond_and(self, k, cmp_value):
        if not 0 <= k < POSE_BITS:
            raise ValueError(f"pose bit {k} out of range")
        opcode, attributes = self.ops[cmp_value][1], self.ops[cmp_value][3]
        if opcode != "cmp" or attributes["op"] not in ("LT", "LE", "EQ"):
            raise ValueError("cond_and needs an LT, LE or EQ compare")
        if attributes["flag"] not in (None, "cond"):
            raise ValueError("compare flag already goes elsewhere")
        attributes["flag"] = "cond"
        return self._emit("cond_and", (cmp_value,), bit=k)

    def store(self, row, lo, hi):
        if not 0 <= row <= 0xFF:
            raise ValueError(f"row {row} out of range")
        return self._emit("store", (lo, hi), row=row)

    # CONSTANTS

    def const(self, bits):
        """Any finite constant m * 2**e with an odd m below 2**8, built once from ONE."""
        bits &= 0xFFFFFFFF
        if bits in (fp32.POS_ZERO, fp32.ONE):
            return ZERO if bits == fp32.POS_ZERO else ONE
        if bits in self.constants:
            return self.constants[bits]
        kind, sign, mantissa, exponent = fp32.decode(bits)
        if kind != fp32.NORMAL:
            raise ValueError(f"constant {bits:#010x} is not a normal number")
        while mantissa % 2 == 0:
            mantissa //= 2
            exponent += 1
        if mantissa >= 1 << 8:
            raise ValueError(f"constant {bits:#010x} needs more than 8 mantissa bits")

        # Odd integer part, most significant bit first
        value = ONE
        for position in range(mantissa.bit_length() - 2, -1, -1):
            value = self.fma(value, self._power_of_two(1), ONE if mantissa >> position & 1 else ZERO)
        if exponent:
            value = self.mul(value, self._power_of_two(exponent))
        if sign:
            value = self.neg(value)
        self.constants[bits] = value
        return value

    def _power_of_two(self, exponent):
        bits = (exponent + 127) << 23
        if bits in self.constants:
            return self.constants[bits]
        if exponent == 0:
            return ONE
        if exponent == 1:
            value = self.add(ONE, ONE)
        elif exponent == -1:
            value = self.div(ONE, self._power_of_two(1))
        else:
            step = 1 if exponent > 0 else -1
            half = exponent // 2 if exponent > 0 else -((-exponent) // 2)
            value = self.mul(self._power_of_two(half), self._power_of_two(half))
            if exponent != 2 * half:
                value = self.mul(value, self._power_of_two(step))
        self.constants[bits] = value
        return value

    # EVALUATION

    def evaluate(self, inputs):
        """Run every op in order. inputs maps ('corr', slot, word) and ('hyp', row, half) to bits."""
        values = {}
        flags = {}
        stores = {}
        cond = [True] * POSE_BITS

        def read(source):
            if source in SELECT_VALUES:
                return SELECT_VALUES[source]
            return values[source]

        for op_id, opcode, sources, attributes in self.ops:
            if opcode == "load":
                key = (attributes["space"], attributes["slot"], attributes["word"])
                if attributes["space"] == "hyp" and key not in inputs:
                    word = stores.get(attributes["slot"])
                    if word is None:
                        raise KeyError(f"{self.name}: row {attributes['slot']:#x} read before written")
                    values[op_id] = word >> (32 * attributes["word"]) & 0xFFFFFFFF
                else:
                    values[op_id] = inputs[key] & 0xFFFFFFFF
            elif opcode == "fma":
                a, b, c = (read(source) for source in sources)
                values[op_id] = fp32.fma(a, b, c, attributes["neg_prod"], attributes["neg_add"])
            elif opcode == "div":
                values[op_id] = fp32.div(read(sources[0]), read(sources[1]))
            elif opcode == "sqrt":
                values[op_id] = fp32.sqrt(read(sources[0]))
            elif opcode == "cmp":
                result, flag = compare(attributes["op"], *(None if s is None else read(s) for s in sources))
                flags[op_id] = flag
                if attributes["write"]:
                    values[op_id] = result
            elif opcode == "cond_and":
                cond[attributes["bit"]] = cond[attributes["bit"]] and flags[sources[0]]
            elif opcode == "store":
                lo, hi = (read(source) for source in sources)
                stores[attributes["row"]] = (hi << 32) | lo
        return Result(values, flags, stores, cond)

    # STATISTICS

    def counts(self):
        totals = {}
        for _, opcode, _, _ in self.ops:
            totals[opcode] = totals.get(opcode, 0) + 1
        return totals


def compare(op, a, b, c):
    """Compare unit: returns (written value, flag)."""
    if op in ("LT", "LE", "EQ"):
        flag = {"LT": fp32.lt, "LE": fp32.le, "EQ": fp32.eq}[op](a, b)
        return fp32.bool_bits(flag), flag
    if op == "MIN":
        return fp32.fmin(a, b), False
    if op == "MAX":
        return fp32.fmax(a, b), False
    if op == "SEL":
        return fp32.sel(a, b, c), False
    if op == "ABS":
        return fp32.fabs(a), False
    return fp32.f2i(a), False
