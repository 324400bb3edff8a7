import numpy as np
import pytest

from model import fp32, ransac


def status_fields(beat):
    return {
        "inliers": beat & 0xFFFFFFFF,
        "iterations": (beat >> 32) & 0xFFFF,
        "error": (beat >> 48) & 0xF,
        "stop": (beat >> 52) & 0x3,
        "zero": beat >> 54,
    }


def pose_error(result, scene):
    rotation, translation = ransac.pose_floats(result.best_pose)
    return max(np.abs(rotation - scene.rotation).max(), np.abs(translation - scene.translation).max())


def flat_table(value):
    return [value] * ransac.TABLE_ENTRIES


# NORMAL JOBS

def test_outlier_free_frame_selects_true_pose():
    scene = ransac.make_scene(1, 30)
    result = ransac.run_job(scene.beats, {"max_iter": 6})
    assert result.error == ransac.OK
    assert result.inliers == 30
    assert pose_error(result, scene) < 1e-4
    assert result.beats[:6] == ransac.pose_rows(result.best_pose)
    status = status_fields(result.beats[6])
    assert status == {"inliers": 30, "iterations": 6, "error": 0, "stop": result.stop_reason, "zero": 0}


def test_outliers_and_noise():
    scene = ransac.make_scene(2, 60, outlier_rate=0.3, noise=0.002)
    result = ransac.run_job(scene.correspondences, {"max_iter": 30})
    assert result.inliers >= 0.9 * sum(scene.inlier)
    assert pose_error(result, scene) < 0.05


def test_correspondences_and_beats_agree():
    scene = ransac.make_scene(3, 20, outlier_rate=0.2, noise=0.001)
    from_beats = ransac.run_job(scene.beats, {"max_iter": 5})
    from_list = ransac.run_job(scene.correspondences, {"max_iter": 5})
    assert from_beats.beats == from_list.beats
    assert from_beats.log_rows == from_list.log_rows


# SAMPLER

def test_xorshift_and_mulhi():
    assert ransac.xorshift32(1) == 270369
    assert ransac.mulhi(0xFFFFFFFF, 10) == 9
    assert ransac.mulhi(0x80000000, 7) == 3


def test_stride_is_coprime():
    assert ransac.stride(3) == 1
    assert ransac.stride(10) == 7
    assert ransac.stride(1024) == 633
    for n in range(3, 200):
        step = ransac.stride(n)
        assert step >= (n * 633) >> 10
        assert np.gcd(step, n) == 1


@pytest.mark.parametrize("growth", [0x180, 0xFF])
def test_draw_set_growth_and_triples(growth):
    scene = ransac.make_scene(4, 12)
    result = ransac.run_job(scene.correspondences, {"max_iter": 14, "prosac_growth": growth})
    for iteration in result.details:
        expected = min(12, 3 + ((iteration.number * growth) >> 8))
        assert iteration.draw_size == expected
        i0, i1, i2 = iteration.triple
        assert i0 == expected - 1
        assert len({i0, i1, i2}) == 3 and max(i1, i2) < i0


def test_seed_zero_is_replaced():
    scene = ransac.make_scene(5, 8)
    zero = ransac.run_job(scene.correspondences, {"seed": 0, "max_iter": 4})
    replaced = ransac.run_job(scene.correspondences, {"seed": ransac.SEED_REPLACEMENT, "max_iter": 4})
    other = ransac.run_job(scene.correspondences, {"seed": 1, "max_iter": 4})
    assert [it.triple for it in zero.details] == [it.triple for it in replaced.details]
    assert zero.log_rows == replaced.log_rows
    assert [p.start for it in zero.details for p in it.poses] != [p.start for it in other.details for p in it.poses]


def test_every_point_is_scored_once_by_survivors():
    scene = ransac.make_scene(6, 25)
    result = ransac.run_job(scene.correspondences, {"max_iter": 3})
    survivors = [pose for it in result.details for pose in it.poses if pose.survived]
    assert survivors and all(pose.scored == 25 for pose in survivors)


# STOPPING

def test_n3_uses_clamped_table_index():
    scene = ransac.make_scene(7, 3)
    table = flat_table(1000)
    table[127] = 5
    result = ransac.run_job(scene.correspondences, {"max_iter": 50, "table_loaded": True}, table)
    assert result.inliers == 3
    assert result.iterations == 5
    assert result.stop_reason == ransac.STOP_TABLE


def test_all_inliers_clamp_index_to_127():
    scene = ransac.make_scene(8, 40)
    table = flat_table(1000)
    table[127] = 3
    table[126] = 2
    result = ransac.run_job(scene.correspondences, {"max_iter": 50, "table_loaded": True}, table)
    assert result.inliers == 40
    assert result.iterations == 3
    assert result.stop_reason == ransac.STOP_TABLE


def test_table_ignored_until_loaded():
    scene = ransac.make_scene(8, 20)
    result = ransac.run_job(scene.correspondences, {"max_iter": 4, "table_loaded": False}, flat_table(1))
    assert result.iterations == 4


def test_max_iter_below_table_limit():
    scene = ransac.make_scene(9, 20)
    result = ransac.run_job(scene.correspondences, {"max_iter": 4, "table_loaded": True}, flat_table(100))
    assert result.iterations == 4
    assert result.stop_reason == ransac.STOP_MAX_ITER


def test_budget_stop():
    scene = ransac.make_scene(9, 20)
    result = ransac.run_job(scene.correspondences, {"max_iter": 10}, stop_after=2)
    assert result.iterations == 2
    assert result.stop_reason == ransac.STOP_BUDGET


def test_max_iter_zero_gives_no_pose():
    scene = ransac.make_scene(10, 10)
    result = ransac.run_job(scene.correspondences, {"max_iter": 0})
    assert result.iterations == 0
    assert result.error == ransac.NO_POSE
    assert result.beats[:6] == [0] * 6


def test_all_outliers_gives_no_pose():
    scene = ransac.make_scene(11, 12)
    shuffled = [c[:2] + scene.correspondences[(k + 5) % 12][2:] for k, c in enumerate(scene.correspondences)]
    result = ransac.run_job(shuffled, {"max_iter": 3, "sprt_inlier": 0, "sprt_limit": 0})
    assert any(it.valid_mask for it in result.details)
    assert result.error == ransac.NO_POSE
    assert status_fields(result.beats[6])["error"] == ransac.NO_POSE


# SPRT

def test_sprt_arithmetic():
    assert ransac.signed24(0xFFFF0000) == -65536
    assert ransac.signed24(0x00800000) == -(1 << 23)
    assert ransac.saturate24((1 << 23) + 5) == (1 << 23) - 1
    assert ransac.saturate24(-(1 << 24)) == -(1 << 23)


def test_sprt_rejects_on_first_outlier():
    scene = ransac.make_scene(12, 30, outlier_rate=0.5)
    cfg = {"max_iter": 5, "sprt_outlier": 0x10000, "sprt_limit": 0x8000, "sprt_inlier": 0}
    result = ransac.run_job(scene.correspondences, cfg)
    for iteration in result.details:
        for pose in iteration.poses:
            assert pose.survived == (pose.scored == 30 and pose.inliers == 30)
            if not pose.survived:
                assert pose.inliers == pose.scored - 1


def test_sprt_reject_needs_ratio_above_limit():
    scene = ransac.make_scene(12, 30, outlier_rate=0.5)
    cfg = {"max_iter": 5, "sprt_outlier": 0x8000, "sprt_limit": 0x8000, "sprt_inlier": 0}
    result = ransac.run_job(scene.correspondences, cfg)
    rejected = [pose for it in result.details for pose in it.poses if not pose.survived]
    assert rejected
    assert all(pose.scored - pose.inliers == 2 for pose in rejected)


def replay_sprt(pose, scene, step, cfg):
    """Saturating 24-bit ratio, kept as a wrapped register plus overflow check."""
    ratio = 0
    address = pose.start
    for scored in range(1, len(scene.correspondences) + 1):
        x, y, big_x, big_y, big_z, _ = scene.correspondences[address]
        depth_ok, test_ok = ransac.score_point(pose.words, (big_x, big_y, big_z), (x, y), ransac.DEFAULTS["thr2"])
        increment = cfg["sprt_inlier"] if depth_ok and test_ok else cfg["sprt_outlier"]
        total = (ratio + increment) & 0xFFFFFF
        if (ratio ^ total) & (increment ^ total) & 0x800000:
            total = 0x800000 if increment & 0x800000 else 0x7FFFFF
        ratio = total
        signed = ratio - 0x1000000 if ratio & 0x800000 else ratio
        if signed > cfg["sprt_limit"]:
            return scored, False
        address = (address + step) % len(scene.correspondences)
    return len(scene.correspondences), True


def test_sprt_saturates():
    scene = ransac.make_scene(20, 30, outlier_rate=0.4)
    cfg = {"max_iter": 6, "sprt_inlier": 0x800000, "sprt_outlier": 0x400000, "sprt_limit": 0}
    result = ransac.run_job(scene.correspondences, cfg)
    poses = [pose for it in result.details for pose in it.poses]
    assert any(pose.inliers >= 2 for pose in poses)
    for pose in poses:
        assert (pose.scored, pose.survived) == replay_sprt(pose, scene, result.stride, cfg)


# LOG

def test_log_rows_and_ring_wrap():
    scene = ransac.make_scene(13, 3)
    result = ransac.run_job(scene.correspondences, {"max_iter": 146})
    assert len(result.log_rows) == 144
    for iteration in result.details[-5:]:
        row = result.log_rows[0x70 + iteration.number % 144]
        i0, i1, i2 = iteration.triple
        assert row & 0x3FF == i0 and (row >> 10) & 0x3FF == i1 and (row >> 20) & 0x3FF == i2
        assert (row >> 30) & 0xF == iteration.valid_mask
        assert (row >> 34) & 0xF == iteration.surviving_mask
        assert (row >> 38) & 0x3FF == 0
        assert row >> 48 == iteration.number
    assert result.log_rows[0x70] >> 48 == 144
    assert result.ram[0x5E] == 3 | (146 << 32)


# MALFORMED FRAMES

def assert_malformed(result, error):
    assert result.error == error
    assert result.beats[:6] == [0] * 6
    assert status_fields(result.beats[6]) == {"inliers": 0, "iterations": 0, "error": error, "stop": 3, "zero": 0}


def test_too_few():
    beats = ransac.make_scene(14, 2).beats
    assert_malformed(ransac.run_job(beats), ransac.TOO_FEW)


def test_bad_tlast():
    beats = ransac.make_scene(14, 5).beats[:13]
    beats[-1] = (beats[-1][0], False, True)
    assert_malformed(ransac.run_job(beats), ransac.BAD_TLAST)


def test_too_many():
    scene = ransac.make_scene(15, 1030)
    frames = ransac.parse_frames(scene.beats)
    assert len(frames) == 1
    assert frames[0].error == ransac.TOO_MANY
    assert len(frames[0].correspondences) == 1024
    assert frames[0].beats == 3090
    assert_malformed(ransac.run_job(scene.beats), ransac.TOO_MANY)


def test_exactly_1024_is_accepted():
    frames = ransac.parse_frames(ransac.make_scene(15, 1024).beats)
    assert frames[0].error == ransac.OK
    assert len(frames[0].correspondences) == 1024


def test_tuser_in_frame_starts_next_frame():
    first = ransac.make_scene(16, 6).beats
    second = ransac.make_scene(17, 4).beats
    beats = [(data, user, False) for data, user, _ in first[:7]] + second
    frames = ransac.parse_frames(beats)
    assert [frame.error for frame in frames] == [ransac.TUSER_IN_FRAME, ransac.OK]
    assert len(frames[1].correspondences) == 4
    assert_malformed(ransac.run_job(beats), ransac.TUSER_IN_FRAME)


def test_error_priority():
    short = ransac.make_scene(18, 2).beats
    beats = [(data, user, False) for data, user, _ in short[:4]] + ransac.make_scene(18, 3).beats
    assert ransac.parse_frames(beats)[0].error == ransac.TUSER_IN_FRAME
    beats = short[:4]
    beats[-1] = (beats[-1][0], False, True)
    assert ransac.parse_frames(beats)[0].error == ransac.BAD_TLAST
    many = ransac.make_scene(18, 1025).beats
    many[-2] = (many[-2][0], False, True)
    assert ransac.parse_frames(many[:-1])[0].error == ransac.BAD_TLAST


def test_beats_before_first_tuser_are_discarded():
    scene = ransac.make_scene(19, 4)
    stray = [(0x1234, False, False), (0x5678, False, True)]
    frames = ransac.parse_frames(stray + scene.beats)
    assert len(frames) == 1
    assert frames[0].error == ransac.OK
    assert frames[0].correspondences == [tuple(c) for c in scene.correspondences]
