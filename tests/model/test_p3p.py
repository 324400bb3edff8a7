import numpy as np
import pytest

from model import fp32, p3p

SCENES = 300
REQUIRED_RATE = 0.97        # ill-conditioned triples (two points close together) miss the tolerance
TOLERANCE = 1e-3


def random_rotation(rng):
    w, x, y, z = rng.normal(size=4)
    norm = np.sqrt(w * w + x * x + y * y + z * z)
    w, x, y, z = w / norm, x / norm, y / norm, z / norm
    return np.array([
        [1 - 2 * (y * y + z * z), 2 * (x * y - z * w), 2 * (x * z + y * w)],
        [2 * (x * y + z * w), 1 - 2 * (x * x + z * z), 2 * (y * z - x * w)],
        [2 * (x * z - y * w), 2 * (y * z + x * w), 1 - 2 * (x * x + y * y)],
    ])


def random_scene(rng):
    rotation = random_rotation(rng)
    translation = rng.normal(size=3) * 2.0
    camera = np.stack([rng.uniform(-4, 4, 3), rng.uniform(-3, 3, 3), rng.uniform(2, 10, 3)], axis=1)
    world = (camera - translation) @ rotation
    correspondences = []
    for k in range(3):
        bearing = [camera[k, 0] / camera[k, 2], camera[k, 1] / camera[k, 2]]
        correspondences.append([fp32.to_bits(v) for v in bearing + list(world[k])])
    return rotation, translation, correspondences


def candidate_pose(result, candidate):
    words = np.array([fp32.from_bits(bits) for bits in p3p.pose_words(result, candidate)])
    return words[:9].reshape(3, 3), words[9:]


def matches(rotation, translation, truth_rotation, truth_translation):
    rotation_error = np.linalg.norm(rotation - truth_rotation) / np.sqrt(3)
    translation_error = np.linalg.norm(translation - truth_translation) / max(1.0, np.linalg.norm(truth_translation))
    return rotation_error < TOLERANCE and translation_error < TOLERANCE


def solve_rate(program, scenes=SCENES, seed=11):
    rng = np.random.default_rng(seed)
    solved = 0
    for _ in range(scenes):
        truth_rotation, truth_translation, correspondences = random_scene(rng)
        result = p3p.solve(correspondences, program)
        solved += any(
            result.cond[c] and matches(*candidate_pose(result, c), truth_rotation, truth_translation)
            for c in range(p3p.CANDIDATES)
        )
    return solved / scenes


@pytest.fixture(scope="module")
def program():
    return p3p.build()


def test_true_pose_is_among_valid_candidates(program):
    rate = solve_rate(program)
    print(f"solved {rate:.3f}")
    assert rate >= REQUIRED_RATE


def test_valid_candidates_reproject_the_triple(program):
    rng = np.random.default_rng(3)
    checked = 0
    for _ in range(60):
        _, _, correspondences = random_scene(rng)
        result = p3p.solve(correspondences, program)
        for c in range(p3p.CANDIDATES):
            if not result.cond[c]:
                continue
            rotation, translation = candidate_pose(result, c)
            for values in correspondences:
                x, y, *point = [fp32.from_bits(bits) for bits in values]
                camera = rotation @ np.array(point) + translation
                assert camera[2] > 0
                assert abs(camera[0] / camera[2] - x) < 1e-3 and abs(camera[1] / camera[2] - y) < 1e-3
            checked += 1
    assert checked >= 60


def test_every_candidate_row_is_written(program):
    rng = np.random.default_rng(4)
    _, _, correspondences = random_scene(rng)
    result = p3p.solve(correspondences, program)
    assert sorted(result.stores) == list(range(0x40, 0x58))


def test_collinear_points_give_no_pose(program):
    rng = np.random.default_rng(5)
    _, _, correspondences = random_scene(rng)
    first = [fp32.from_bits(bits) for bits in correspondences[0][2:]]
    second = [fp32.from_bits(bits) for bits in correspondences[1][2:]]
    middle = [fp32.to_bits((a + b) / 2) for a, b in zip(first, second)]
    correspondences[2] = correspondences[2][:2] + middle
    result = p3p.solve(correspondences, program)
    assert result.valid_mask() == 0


def test_solve_has_no_data_dependent_shape(program):
    counts = program.counts()
    assert counts["store"] == 24
    assert counts["cond_and"] == 16
    assert counts["load"] == 15
