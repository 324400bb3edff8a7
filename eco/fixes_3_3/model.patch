diff --git a/model/irq.py b/model/irq.py
index 88e3beb..2aa8101 100644
--- a/model/irq.py
+++ b/model/irq.py
@@ -39,7 +39,10 @@ class InterruptState:
             self.pending = True
         elif self.clear_due:
             self.pending = False
-        self.clear_due = irq_write is not None and bool(irq_write & 1)
+
+        # A clear applied at the edge of a completion was written before that
+        # completion could be seen, so it is dropped
+        self.clear_due = irq_write is not None and bool(irq_write & 1) and not completion
 
         # CTRL
         if ctrl_write is not None:
diff --git a/tests/model/test_irq.py b/tests/model/test_irq.py
index 5b39181..01950e7 100644
--- a/tests/model/test_irq.py
+++ b/tests/model/test_irq.py
@@ -103,10 +103,26 @@ def test_irq_clear_at_the_edge_of_a_completion_keeps_bit_0(mask):
     assert snapshot(state) == (1, 4 if mask else 0, 0 if mask else 1)
 
 
-def test_irq_write_applied_at_a_completion_clears_it_at_the_next_edge():
+def test_irq_write_applied_at_a_completion_keeps_bit_0():
     state = InterruptState()
     trace = run(state, [{"completion": True, "irq_write": 1}, {}])
-    assert trace == [(1, 0, 1), (0, 0, 0)]
+    assert trace == [(1, 0, 1), (1, 0, 1)]
+
+
+@pytest.mark.parametrize("set_before", [False, True])
+@pytest.mark.parametrize("offset", range(-3, 4))
+def test_irq_write_near_a_completion(offset, set_before):
+    # The completion falls at edge 0 and the write is applied at edge offset.
+    # The clear acts one edge later unless a completion falls at either edge.
+    state = InterruptState(pending=set_before)
+    trace = run(state, [{"completion": step == 0, "irq_write": 1 if step == offset else None}
+                        for step in range(-4, 6)])
+    bits = [irq for irq, _, _ in trace]
+    expected = []
+    for step in range(-4, 6):
+        cleared = (offset <= -2 and offset + 1 <= step < 0) or (offset >= 1 and step >= offset + 1)
+        expected.append(int((step >= 0 or set_before) and not cleared))
+    assert bits == expected
 
 
 def test_mask_set_at_the_edge_of_a_completion():
diff --git a/model/p3p.py b/model/p3p.py
index 2e59ad9..004650e 100644
--- a/model/p3p.py
+++ b/model/p3p.py
@@ -95,6 +95,25 @@ def null_vector(p, rows):
     return best, best_length
 
 
+# RANGE
+
+def power_of_two_above(p, value, shift):
+    """Smallest power of two at or above a normal value in (0, 2**103), with shift = 2**24."""
+    # value * (2**24 + 1) rounds the low term to the next power of two, or to zero on a tie
+    # when value is itself a power of two, which the MAX then returns.
+    rounded = p.fma(value, shift, value)
+    step = p.fma(value, shift, rounded, neg_prod=True)
+    return p.cmp("MAX", step, value)
+
+
+def normalized(p, vector, length, shift):
+    """Vector and its squared length scaled by a power of two, largest component in (0.5, 1]."""
+    largest = p.cmp("MAX", p.cmp("ABS", vector[0]), p.cmp("ABS", vector[1]))
+    largest = p.cmp("MAX", largest, p.cmp("ABS", vector[2]))
+    scale = p.div(p.ONE, power_of_two_above(p, largest, shift))
+    return [p.mul(value, scale) for value in vector], p.mul(p.mul(length, scale), scale)
+
+
 # SOLVE
 
 def build(newton_steps=NEWTON_STEPS, refine_steps=REFINE_STEPS):
@@ -102,6 +121,7 @@ def build(newton_steps=NEWTON_STEPS, refine_steps=REFINE_STEPS):
     two = p.const(fp32.to_bits(2.0))
     three = p.const(fp32.to_bits(3.0))
     half = p.const(fp32.to_bits(0.5))
+    shift = p.const(fp32.to_bits(2.0 ** 24))
 
     # BEARINGS AND POINTS
     bearings = []
@@ -202,8 +222,14 @@ def build(newton_steps=NEWTON_STEPS, refine_steps=REFINE_STEPS):
                  for j in range(3)] for i in range(3)]
         return null_vector(p, rows)
 
-    e1, n1 = eigenvector(sigma1)
-    e2, n2 = eigenvector(sigma2)
+    # A null vector from cross products is about as long as the product of the other two
+    # eigenvalues, and the line directions below are of seventh degree in these vectors, so their
+    # squares can leave the FP32 range. Each vector is scaled to unit size by a power of two. The
+    # scaling is exact, so every later result keeps its bits wherever it stayed in range before.
+    e1, n1 = normalized(p, *eigenvector(sigma1), shift)
+    e2, n2 = normalized(p, *eigenvector(sigma2), shift)
+    # The ratio is negative where both lines are complex, as for a triple with no real pose,
+    # and the NaN root then clears every valid bit, so it is not clamped.
     ratio = p.div(p.fma(sigma2, n1, p.ZERO, neg_prod=True, neg_add=True), p.mul(sigma1, n2))
     factor = p.sqrt(ratio)
 
@@ -231,7 +257,9 @@ def build(newton_steps=NEWTON_STEPS, refine_steps=REFINE_STEPS):
         qb = dot(p, v, g_e3)
         qc = dot(p, v, g_v)
 
-        # Roots of qa a^2 + 2 qb a b + qc b^2 as (a, b) pairs, so no root goes to infinity
+        # Roots of qa a^2 + 2 qb a b + qc b^2 as (a, b) pairs, so no root goes to infinity.
+        # The discriminant is left unclamped. It is negative where the line meets the conic in a
+        # complex pair, and the NaN root then clears both candidates' valid bits.
         root = p.sqrt(p.fma(qb, qb, p.mul(qa, qc), neg_add=True))
         positive = p.cmp("LE", p.ZERO, qb)
         big = p.fma(qb, p.ONE, select(p, root, p.neg(root), positive), neg_prod=True, neg_add=True)
diff --git a/tests/model/test_p3p_range.py b/tests/model/test_p3p_range.py
new file mode 100644
index 0000000..c76c8cc
--- /dev/null
+++ b/tests/model/test_p3p_range.py
@@ -0,0 +1,201 @@
+import numpy as np
+import pytest
+
+from model import fp32, p3p
+from model.program import Program
+
+TRUE_POSE_BOUND = 2e-2
+TRIPLES = 2000
+SEED = 20
+LINE_PAIRS = ({0, 1}, {2, 3})
+
+# Triples whose camera-frame points follow these rules are well conditioned
+DEPTH_RANGE = (2.0, 12.0)
+IMAGE_HALF_WIDTH = 0.6
+MIN_BEARING_ANGLE = 0.08
+MIN_POINT_DISTANCE = 0.3
+MIN_HEIGHT_RATIO = 0.05
+
+# A triple is near a double root, and is listed rather than checked, when its true depths are
+# close to a double solution of the distance equations or its cubic has two roots close together.
+# FP32 does not resolve the pose there, since rounding moves the root or the lines as far as the
+# roots are apart.
+DOUBLE_SOLUTION_CONDITIONING = 1e-3
+DOUBLE_ROOT_GAP = 0.03
+
+# Triple whose line directions overflow unless the null vectors are scaled (x, y, X, Y, Z bits)
+OVERFLOW_TRIPLE = [
+    [0xBD9704E4, 0x3F02749C, 0xC094B707, 0xC0666F6A, 0x410646EB],
+    [0x3E7BF3BD, 0x3E3D8EEB, 0xBF55B559, 0xC097E76C, 0x40DA319D],
+    [0x3F129BAB, 0x3ED0810A, 0x3F619B36, 0xC05ACABF, 0x41143A04],
+]
+OVERFLOW_ROTATION = np.array([
+    [0.896382, 0.068461, 0.437964],
+    [-0.364533, 0.676002, 0.640419],
+    [-0.252221, -0.733712, 0.630913],
+])
+OVERFLOW_TRANSLATION = np.array([0.062582, 0.024283, 0.033890])
+
+# The FP32 pose error of random triples whose cubic roots lie as far apart as this one's (root
+# gap above 0.3) has a 99th percentile of 5e-5, and the pose above is given to six decimals.
+OVERFLOW_BOUND = 1e-4
+
+
+# TRIPLES
+
+def random_rotation(rng):
+    w, x, y, z = rng.normal(size=4)
+    norm = np.sqrt(w * w + x * x + y * y + z * z)
+    w, x, y, z = w / norm, x / norm, y / norm, z / norm
+    return np.array([
+        [1 - 2 * (y * y + z * z), 2 * (x * y - z * w), 2 * (x * z + y * w)],
+        [2 * (x * y + z * w), 1 - 2 * (x * x + z * z), 2 * (y * z - x * w)],
+        [2 * (x * z - y * w), 2 * (y * z + x * w), 1 - 2 * (x * x + y * y)],
+    ])
+
+
+def well_conditioned(camera):
+    bearings = camera / np.linalg.norm(camera, axis=1, keepdims=True)
+    pairs = ((0, 1), (0, 2), (1, 2))
+    for i, j in pairs:
+        if np.arccos(np.clip(bearings[i] @ bearings[j], -1.0, 1.0)) < MIN_BEARING_ANGLE:
+            return False
+        if np.linalg.norm(camera[i] - camera[j]) < MIN_POINT_DISTANCE:
+            return False
+    longest = max(np.linalg.norm(camera[i] - camera[j]) for i, j in pairs)
+    area = np.linalg.norm(np.cross(camera[1] - camera[0], camera[2] - camera[0]))
+    return area / longest ** 2 >= MIN_HEIGHT_RATIO
+
+
+def random_triple(rng):
+    """FP32 map points and the FP32-rounded projections of them through (R, t)."""
+    rotation = random_rotation(rng)
+    translation = rng.uniform(-1.0, 1.0, 3)
+    while True:
+        depth = rng.uniform(*DEPTH_RANGE, 3)
+        image = rng.uniform(-IMAGE_HALF_WIDTH, IMAGE_HALF_WIDTH, (3, 2))
+        camera = np.column_stack([image * depth[:, None], depth])
+        world = np.array([[fp32.from_bits(fp32.to_bits(v)) for v in row]
+                          for row in (camera - translation) @ rotation])
+        camera = world @ rotation.T + translation
+        if well_conditioned(camera):
+            break
+    correspondences = []
+    for k in range(3):
+        bearing = [camera[k, 0] / camera[k, 2], camera[k, 1] / camera[k, 2]]
+        correspondences.append([fp32.to_bits(v) for v in bearing] + [fp32.to_bits(v) for v in world[k]])
+    return rotation, translation, correspondences
+
+
+# POSE CHECKS
+
+def has_nan(result, candidate):
+    return any(fp32.is_nan(bits) for bits in p3p.pose_words(result, candidate))
+
+
+def pose_error(result, candidate, rotation, translation):
+    if has_nan(result, candidate):
+        return np.inf
+    words = np.array([fp32.from_bits(bits) for bits in p3p.pose_words(result, candidate)])
+    rotation_error = np.max(np.abs(words[:9].reshape(3, 3) - rotation))
+    translation_error = np.max(np.abs(words[9:] - translation)) / max(1.0, np.linalg.norm(translation))
+    return max(rotation_error, translation_error)
+
+
+def finds_pose(result, rotation, translation, bound):
+    return any(result.cond[c] and pose_error(result, c, rotation, translation) < bound
+               for c in range(p3p.CANDIDATES))
+
+
+# DOUBLE ROOTS IN BINARY64
+
+def depth_conditioning(correspondences, rotation, translation):
+    """Reciprocal condition number of the distance equations' Jacobian at the true depths."""
+    values = [[fp32.from_bits(bits) for bits in row] for row in correspondences]
+    rays = [np.array([x, y, 1.0]) / np.sqrt(x * x + y * y + 1.0) for x, y, *_ in values]
+    depths = [np.linalg.norm(rotation @ np.array(point) + translation) for _, _, *point in values]
+    jacobian = np.zeros((3, 3))
+    for row, (i, j) in enumerate(((0, 1), (0, 2), (1, 2))):
+        cosine = rays[i] @ rays[j]
+        jacobian[row, i] = depths[i] - cosine * depths[j]
+        jacobian[row, j] = depths[j] - cosine * depths[i]
+    singular = np.linalg.svd(jacobian, compute_uv=False)
+    return singular[-1] / singular[0]
+
+
+def adjugate(matrix):
+    return np.array([[(-1) ** (i + j) * np.linalg.det(np.delete(np.delete(matrix, j, 0), i, 1))
+                      for j in range(3)] for i in range(3)])
+
+
+def cubic_roots(correspondences):
+    """Roots of det(D1 + g D2), the cubic of the solve's pencil, from the FP32 inputs."""
+    values = [[fp32.from_bits(bits) for bits in row] for row in correspondences]
+    rays = [np.array([x, y, 1.0]) / np.sqrt(x * x + y * y + 1.0) for x, y, *_ in values]
+    points = [np.array(point) for _, _, *point in values]
+    b12, b13, b23 = rays[0] @ rays[1], rays[0] @ rays[2], rays[1] @ rays[2]
+    a12, a13, a23 = (np.sum((points[i] - points[j]) ** 2) for i, j in ((0, 1), (0, 2), (1, 2)))
+    s12, s13 = a12 / a23, a13 / a23
+    d1 = np.array([[1.0, -b12, 0.0], [-b12, 1.0 - s12, s12 * b23], [0.0, s12 * b23, -s12]])
+    d2 = np.array([[1.0, 0.0, -b13], [0.0, -s13, s13 * b23], [-b13, s13 * b23, 1.0 - s13]])
+    return np.roots([np.linalg.det(d2), np.trace(adjugate(d2) @ d1),
+                     np.trace(adjugate(d1) @ d2), np.linalg.det(d1)])
+
+
+def root_gap(correspondences):
+    """Least chordal distance between two roots, which the solve's pencil flip leaves unchanged."""
+    roots = cubic_roots(correspondences)
+    scale = np.sqrt(1.0 + np.abs(roots) ** 2)
+    return min(abs(roots[i] - roots[j]) / (scale[i] * scale[j]) for i, j in ((0, 1), (0, 2), (1, 2)))
+
+
+def near_double_root(correspondences, rotation, translation):
+    return (depth_conditioning(correspondences, rotation, translation) < DOUBLE_SOLUTION_CONDITIONING
+            or root_gap(correspondences) < DOUBLE_ROOT_GAP)
+
+
+# TESTS
+
+@pytest.fixture(scope="module")
+def program():
+    return p3p.build()
+
+
+def test_power_of_two_above():
+    p = Program("power")
+    value = p.load("corr", 0, "x")
+    p.store(0, p3p.power_of_two_above(p, value, p.const(fp32.to_bits(2.0 ** 24))), p.ZERO)
+    for exponent in (-126, -1, 0, 1, 23, 24, 60, 102):
+        for mantissa in (0, 1, 2, 0x400000, 0x7FFFFE, 0x7FFFFF):
+            bits = (exponent + 127) << 23 | mantissa
+            expected = bits if mantissa == 0 else (exponent + 128) << 23
+            assert p.evaluate({("corr", 0, "x"): bits}).stores[0] == expected, hex(bits)
+
+
+def test_overflow_triple_gives_the_true_pose(program):
+    result = p3p.solve(OVERFLOW_TRIPLE, program)
+    assert not any(has_nan(result, c) for c in range(p3p.CANDIDATES))
+    assert finds_pose(result, OVERFLOW_ROTATION, OVERFLOW_TRANSLATION, OVERFLOW_BOUND)
+
+
+def test_random_triples_give_the_true_pose(program):
+    # A NaN candidate is expected only as both candidates of a line that meets the conic in a
+    # complex pair, so at least the other line's two candidates must be numbers.
+    misses = []
+    stray_nans = []
+    listed = []
+    for index in range(TRIPLES):
+        rotation, translation, correspondences = random_triple(np.random.default_rng([SEED, index]))
+        result = p3p.solve(correspondences, program)
+        nans = {c for c in range(p3p.CANDIDATES) if has_nan(result, c)}
+        found = finds_pose(result, rotation, translation, TRUE_POSE_BOUND)
+        if found and (not nans or nans in LINE_PAIRS):
+            continue
+        if near_double_root(correspondences, rotation, translation):
+            listed.append(index)
+        elif not found:
+            misses.append(index)
+        else:
+            stray_nans.append(index)
+    print(f"near a double root: {listed}")
+    assert (misses, stray_nans) == ([], [])
