from model import fp32
from model.program import Program

NEWTON_STEPS = 12
REFINE_STEPS = 2
POSE_ROW = 0x40
POSE_ROWS = 6
CANDIDATES = 4


# SUMS OF PRODUCTS

def sum_products(p, terms):
    """Sum of +-a*b over terms (a, b, negative); terms with a None factor are zero."""
    terms = [term for term in terms if term[0] is not None and term[1] is not None]
    if not terms:
        return None
    a, b, negative = terms[0]
    total = p.fma(a, b, p.ZERO, neg_prod=negative, neg_add=True)
    for a, b, negative in terms[1:]:
        total = p.fma(a, b, total, neg_prod=negative)
    return total


def dot(p, u, v):
    return sum_products(p, [(u[i], v[i], False) for i in range(3)])


def cross(p, u, v):
    return [
        sum_products(p, [(u[1], v[2], False), (u[2], v[1], True)]),
        sum_products(p, [(u[2], v[0], False), (u[0], v[2], True)]),
        sum_products(p, [(u[0], v[1], False), (u[1], v[0], True)]),
    ]


def or_zero(p, value):
    return p.ZERO if value is None else value


def select(p, a, b, flag):
    """a where flag (a 1.0/0.0 compare result) is set, else b."""
    if a == b:
        return a
    return p.cmp("SEL", or_zero(p, a), or_zero(p, b), flag)


# SYMMETRIC 3x3 MATRICES
# A symmetric matrix is a dict {(i, j): value} for i <= j; None is an exact zero.

def entry(m, i, j):
    return m[(min(i, j), max(i, j))]


def cofactors(p, m):
    def minor(i, j, k, l, negative=False):
        return sum_products(p, [
            (entry(m, i, k), entry(m, j, l), negative),
            (entry(m, i, l), entry(m, j, k), not negative),
        ])
    return {
        (0, 0): minor(1, 2, 1, 2),
        (1, 1): minor(0, 2, 0, 2),
        (2, 2): minor(0, 1, 0, 1),
        (0, 1): minor(1, 2, 0, 2, negative=True),
        (0, 2): minor(1, 2, 0, 1),
        (1, 2): minor(0, 2, 0, 1, negative=True),
    }


def determinant(p, m, cof):
    return sum_products(p, [(entry(m, 0, j), cof[(0, j)], False) for j in range(3)])


def mixed_trace(p, cof, m, two):
    """trace(adj(A) * B) for symmetric A, B, given the cofactors of A."""
    diagonal = sum_products(p, [(cof[(i, i)], m[(i, i)], False) for i in range(3)])
    off = sum_products(p, [(cof[key], m[key], False) for key in ((0, 1), (0, 2), (1, 2))])
    if off is None:
        return diagonal
    return p.fma(off, two, or_zero(p, diagonal))


def null_vector(p, rows):
    """Null vector of a rank-2 matrix: the longest cross product of two of its rows."""
    pairs = [cross(p, rows[0], rows[1]), cross(p, rows[0], rows[2]), cross(p, rows[1], rows[2])]
    lengths = [dot(p, v, v) for v in pairs]

    first = p.cmp("LT", lengths[0], lengths[1])
    best = [select(p, pairs[1][i], pairs[0][i], first) for i in range(3)]
    best_length = p.cmp("MAX", lengths[0], lengths[1])
    second = p.cmp("LT", best_length, lengths[2])
    best = [select(p, pairs[2][i], best[i], second) for i in range(3)]
    best_length = p.cmp("MAX", best_length, lengths[2])
    return best, best_length


# SOLVE

def build(newton_steps=NEWTON_STEPS, refine_steps=REFINE_STEPS):
    p = Program("p3p")
    two = p.const(fp32.to_bits(2.0))
    three = p.const(fp32.to_bits(3.0))
    half = p.const(fp32.to_bits(0.5))

    # BEARINGS AND POINTS
    bearings = []
    points = []
    for slot in range(3):
        x = p.load("corr", slot, "x")
        y = p.load("corr", slot, "y")
        points.append([p.load("corr", slot, word) for word in ("X", "Y", "Z")])
        length = p.sqrt(p.fma(x, x, p.fma(y, y, p.ONE)))
        inverse = p.div(p.ONE, length)
        bearings.append([p.mul(x, inverse), p.mul(y, inverse), inverse])

    b12 = dot(p, bearings[0], bearings[1])
    b13 = dot(p, bearings[0], bearings[2])
    b23 = dot(p, bearings[1], bearings[2])

    d12 = [p.sub(points[0][i], points[1][i]) for i in range(3)]
    d13 = [p.sub(points[0][i], points[2][i]) for i in range(3)]
    d23 = [p.sub(points[1][i], points[2][i]) for i in range(3)]
    a12 = dot(p, d12, d12)
    a13 = dot(p, d13, d13)
    a23 = dot(p, d23, d23)

    # PENCIL OF CONICS
    # Squared distances are scaled by 1/a23 so that the matrix entries stay near 1.
    scale = p.div(p.ONE, a23)
    s12 = p.mul(a12, scale)
    s13 = p.mul(a13, scale)
    d1 = {
        (0, 0): p.ONE, (0, 1): p.neg(b12), (0, 2): None,
        (1, 1): p.sub(p.ONE, s12), (1, 2): p.mul(s12, b23), (2, 2): p.neg(s12),
    }
    d2 = {
        (0, 0): p.ONE, (0, 1): None, (0, 2): p.neg(b13),
        (1, 1): p.neg(s13), (1, 2): p.mul(s13, b23), (2, 2): p.sub(p.ONE, s13),
    }

    # CUBIC COEFFICIENTS
    cof1 = cofactors(p, d1)
    cof2 = cofactors(p, d2)
    c0 = determinant(p, d1, cof1)
    c3 = determinant(p, d2, cof2)
    c1 = mixed_trace(p, cof1, d2, two)
    c2 = mixed_trace(p, cof2, d1, two)

    # The pencil is reversed when |det D1| > |det D2| to keep the leading coefficient away from zero.
    flip = p.cmp("LT", p.cmp("ABS", c3), p.cmp("ABS", c0))
    lead = select(p, c0, c3, flip)
    k2 = select(p, c1, c2, flip)
    k1 = select(p, c2, c1, flip)
    k0 = select(p, c3, c0, flip)
    fixed = {key: select(p, d2[key], d1[key], flip) for key in d1}
    moving = {key: select(p, d1[key], d2[key], flip) for key in d1}

    # CUBIC ROOT
    # Newton starts outside every root, right of the inflection point when the cubic is
    # negative there and left otherwise. The cubic is convex toward the start on that side,
    # so the steps move monotonically to a real root and never overshoot.
    inverse_lead = p.div(p.ONE, lead)
    cb = p.mul(k2, inverse_lead)
    cc = p.mul(k1, inverse_lead)
    cd = p.mul(k0, inverse_lead)
    third = p.div(cb, three)
    inflection = p.neg(third)
    depressed_p = p.fma(cb, third, cc, neg_prod=True)
    depressed_q = p.fma(p.fma(p.add(inflection, cb), inflection, cc), inflection, cd)
    size = p.add(p.cmp("ABS", depressed_p), p.cmp("ABS", depressed_q))
    bound = p.cmp("MAX", p.sqrt(size), p.ONE)
    right = p.cmp("LT", depressed_q, p.ZERO)
    t = select(p, bound, p.neg(bound), right)
    for _ in range(newton_steps):
        value = p.fma(p.fma(t, t, depressed_p), t, depressed_q)
        slope = p.fma(p.mul(t, three), t, depressed_p)
        t = p.sub(t, p.div(value, slope))
    gamma = p.add(t, inflection)

    # DEGENERATE CONIC
    d0 = {}
    for key in d1:
        if moving[key] is None:
            d0[key] = fixed[key]
        else:
            d0[key] = p.fma(moving[key], gamma, or_zero(p, fixed[key]))
    cof0 = cofactors(p, d0)
    trace = p.add(p.add(d0[(0, 0)], d0[(1, 1)]), d0[(2, 2)])
    minors = p.add(p.add(cof0[(0, 0)], cof0[(1, 1)]), cof0[(2, 2)])

    # EIGENVALUES
    # The zero eigenvalue is known, so the other two are the roots of s^2 - trace*s + minors.
    root = p.sqrt(p.fma(trace, trace, p.mul(minors, p.const(fp32.to_bits(4.0))), neg_add=True))
    positive = p.cmp("LE", p.ZERO, trace)
    sigma1 = p.mul(p.add(trace, select(p, root, p.neg(root), positive)), half)
    sigma2 = p.div(minors, sigma1)

    # EIGENVECTORS
    def eigenvector(sigma):
        rows = [[p.sub(entry(d0, i, j), sigma) if i == j else or_zero(p, entry(d0, i, j))
                 for j in range(3)] for i in range(3)]
        return null_vector(p, rows)

    e1, n1 = eigenvector(sigma1)
    e2, n2 = eigenvector(sigma2)
    ratio = p.div(p.fma(sigma2, n1, p.ZERO, neg_prod=True, neg_add=True), p.mul(sigma1, n2))
    factor = p.sqrt(ratio)

    # SHARED POSE TERMS
    normal = cross(p, d12, d13)
    normal_length = dot(p, normal, normal)
    inverse_det = p.div(p.ONE, normal_length)
    inverse_rows = [cross(p, d13, normal), cross(p, normal, d12), normal]
    inverse_rows = [[p.mul(value, inverse_det) for value in row] for row in inverse_rows]
    spread = p.cmp("LT", p.ZERO, normal_length)

    # LINES OF THE DEGENERATE CONIC
    # Each line is spanned by the null vector e3 and a vector v of the eigenvector plane,
    # which avoids dividing by a plane coefficient that can be near zero.
    e3 = cross(p, e1, e2)
    g = {key: or_zero(p, value) for key, value in moving.items()}
    g_e3 = [sum_products(p, [(entry(g, i, j), e3[j], False) for j in range(3)]) for i in range(3)]
    qa = dot(p, e3, g_e3)
    scaled_e1 = [p.mul(p.mul(factor, n2), e1[i]) for i in range(3)]

    candidate = 0
    for line_sign in (False, True):
        v = [p.fma(n1, e2[i], scaled_e1[i], neg_prod=line_sign) for i in range(3)]
        g_v = [sum_products(p, [(entry(g, i, j), v[j], False) for j in range(3)]) for i in range(3)]
        qb = dot(p, v, g_e3)
        qc = dot(p, v, g_v)

        # Roots of qa a^2 + 2 qb a b + qc b^2 as (a, b) pairs, so no root goes to infinity
        root = p.sqrt(p.fma(qb, qb, p.mul(qa, qc), neg_add=True))
        positive = p.cmp("LE", p.ZERO, qb)
        big = p.fma(qb, p.ONE, select(p, root, p.neg(root), positive), neg_prod=True, neg_add=True)

        for along_e3, along_v in ((big, qa), (qc, big)):
            direction = [p.fma(along_e3, e3[i], p.mul(along_v, v[i])) for i in range(3)]
            span = p.fma(direction[1], direction[1], p.mul(direction[2], direction[2]))
            span = p.fma(p.mul(b23, two), p.mul(direction[1], direction[2]), span, neg_prod=True)
            length = p.sqrt(p.div(a23, span))
            total = p.add(p.add(direction[0], direction[1]), direction[2])
            length = select(p, length, p.neg(length), p.cmp("LE", p.ZERO, total))
            depths = [p.mul(length, direction[i]) for i in range(3)]
            depths = refine(p, depths, (b12, b13, b23), (a12, a13, a23), half, refine_steps)
            write_pose(p, candidate, depths, bearings, points[0], inverse_rows)

            for depth in depths:
                p.cond_and(candidate, p.cmp("LT", p.ZERO, depth, write=False))
            p.cond_and(candidate, spread)
            candidate += 1
    return p


def solve_program():
    return build()


def refine(p, depths, cosines, distances, half, steps):
    """Newton steps on the three distance equations."""
    b12, b13, b23 = cosines
    a12, a13, a23 = distances
    pairs = ((0, 1, b12, a12), (0, 2, b13, a13), (1, 2, b23, a23))
    for _ in range(steps):
        residuals = []
        jacobian = [[None] * 3 for _ in range(3)]
        for row, (i, j, b, a) in enumerate(pairs):
            cross_term = p.mul(depths[i], depths[j])
            value = p.fma(depths[i], depths[i], p.fma(depths[j], depths[j], a, neg_add=True))
            residuals.append(p.fma(p.add(b, b), cross_term, value, neg_prod=True))
            jacobian[row][i] = p.fma(b, depths[j], depths[i], neg_prod=True)
            jacobian[row][j] = p.fma(b, depths[i], depths[j], neg_prod=True)

        # Adjugate solve; the half accounts for the factor 2 taken out of the Jacobian.
        adjugate = [[None] * 3 for _ in range(3)]
        for r in range(3):
            for c in range(3):
                i0, i1 = [k for k in range(3) if k != c]
                j0, j1 = [k for k in range(3) if k != r]
                negative = (r + c) % 2 == 1
                adjugate[r][c] = sum_products(p, [
                    (jacobian[i0][j0], jacobian[i1][j1], negative),
                    (jacobian[i0][j1], jacobian[i1][j0], not negative),
                ])
        det = sum_products(p, [(jacobian[0][k], adjugate[k][0], False) for k in range(3)])
        step_scale = p.div(half, det)
        depths = [
            p.fma(sum_products(p, [(adjugate[r][k], residuals[k], False) for k in range(3)]),
                  step_scale, depths[r], neg_prod=True)
            for r in range(3)
        ]
    return depths


def write_pose(p, candidate, depths, bearings, first_point, inverse_rows):
    """R = Y X^-1 from the depth-scaled bearings, t = lambda1 y1 - R P1."""
    scaled = [[p.mul(depths[k], bearings[k][i]) for i in range(3)] for k in range(3)]
    column_a = [p.sub(scaled[0][i], scaled[1][i]) for i in range(3)]
    column_b = [p.sub(scaled[0][i], scaled[2][i]) for i in range(3)]
    column_n = cross(p, column_a, column_b)
    columns = (column_a, column_b, column_n)
    rotation = [
        [sum_products(p, [(columns[k][i], inverse_rows[k][j], False) for k in range(3)]) for j in range(3)]
        for i in range(3)
    ]
    translation = []
    for i in range(3):
        value = scaled[0][i]
        for j in (2, 1, 0):
            value = p.fma(rotation[i][j], first_point[j], value, neg_prod=True)
        translation.append(value)

    words = [rotation[i][j] for i in range(3) for j in range(3)] + translation
    for beat in range(POSE_ROWS):
        p.store(POSE_ROW + POSE_ROWS * candidate + beat, words[2 * beat], words[2 * beat + 1])


def solve(correspondences, program=None):
    """Evaluate the solve on three (x, y, X, Y, Z) tuples of FP32 bits."""
    program = program or build()
    inputs = {}
    for slot, values in enumerate(correspondences):
        for word, bits in zip(("x", "y", "X", "Y", "Z"), values):
            inputs[("corr", slot, word)] = bits
    return program.evaluate(inputs)


def pose_words(result, candidate):
    words = []
    for beat in range(POSE_ROWS):
        row = result.stores[POSE_ROW + POSE_ROWS * candidate + beat]
        words += [row & 0xFFFFFFFF, row >> 32]
    return words
