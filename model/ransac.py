import math
from dataclasses import dataclass, field

import numpy as np

from model import fp32, p3p

MAX_CORRESPONDENCES = 1024
SEED_REPLACEMENT = 0x2545F491
ACC_LIMIT = 1 << 24
TABLE_ENTRIES = 128

ROW_TABLE = 0x00
ROW_CANDIDATE = 0x40
ROW_BEST = 0x58
ROW_STATE = 0x5E
ROW_LOG_FIRST = 0x70
ROW_LOG_LAST = 0xFF

# Error codes (beat 6, bits 51:48)
OK = 0
NO_POSE = 1
TOO_MANY = 2
BAD_TLAST = 3
TUSER_IN_FRAME = 4
TOO_FEW = 5

# Stop reasons (beat 6, bits 53:52)
STOP_TABLE = 0
STOP_MAX_ITER = 1
STOP_BUDGET = 2
STOP_NONE = 3

DEFAULTS = {
    "seed": 0x12345678,
    "max_iter": 256,
    "thr2": 0x3A83126F,
    "sprt_inlier": 0xFFFF0000,
    "sprt_outlier": 0x00008000,
    "sprt_limit": 0x00040000,
    "prosac_growth": 0x0100,
    "table_loaded": False,
}


# INTEGER HELPERS

def xorshift32(state):
    state ^= (state << 13) & 0xFFFFFFFF
    state ^= state >> 17
    state ^= (state << 5) & 0xFFFFFFFF
    return state


def mulhi(value, modulus):
    return (value * modulus) >> 32


def signed24(value):
    value &= 0xFFFFFF
    return value - (1 << 24) if value & 0x800000 else value


def saturate24(value):
    return max(-(1 << 23), min((1 << 23) - 1, value))


def stride(n):
    step = max((n * 633) >> 10, 1)
    while math.gcd(step, n) != 1:
        step += 1
    return step


class Random:
    def __init__(self, seed):
        self.state = (seed & 0xFFFFFFFF) or SEED_REPLACEMENT

    def next(self):
        self.state = xorshift32(self.state)
        return self.state


# FRAME PARSING

@dataclass
class Frame:
    correspondences: list     # (x, y, X, Y, Z, qid) bits, at most 1,024
    error: int
    beats: int                # beats taken by this frame, discarded ones included


def parse_frames(beats, after_reset=True):
    """Split (tdata, tuser, tlast) beats into frames with their malformed-frame status."""
    frames = []
    current = None
    count = 0
    waiting = after_reset

    def close(error):
        size = min(count // 3, MAX_CORRESPONDENCES)
        if error == OK:
            if count % 3:
                error = BAD_TLAST
            elif count // 3 > MAX_CORRESPONDENCES:
                error = TOO_MANY
            elif size < 3:
                error = TOO_FEW
        frames.append(Frame(current[:size], error, count))

    words = []
    for data, user, last in beats:
        if waiting and not user:
            continue
        waiting = False

        # A tuser beat inside a frame ends it and opens the next one.
        if user and current is not None:
            close(TUSER_IN_FRAME)
            current = None
        if current is None:
            current = []
            count = 0
            words = []

        if count < 3 * MAX_CORRESPONDENCES:
            words.append(data & 0xFFFFFFFFFFFFFFFF)
            if len(words) == 3:
                bearing, point, tail = words
                current.append((bearing & 0xFFFFFFFF, bearing >> 32, point & 0xFFFFFFFF,
                                point >> 32, tail & 0xFFFFFFFF, tail >> 32))
                words = []
        count += 1

        if last:
            close(OK)
            current = None
    return frames


def frame_beats(correspondences):
    beats = []
    for index, (x, y, big_x, big_y, big_z, qid) in enumerate(correspondences):
        beats.append(((y << 32) | x, index == 0, False))
        beats.append(((big_y << 32) | big_x, False, False))
        beats.append(((qid << 32) | big_z, False, index == len(correspondences) - 1))
    return beats


# SCORING

def residual_terms(pose, point, bearing):
    """Section order of the scoring kernel; returns (camera z, z squared, squared residual)."""
    rotation, translation = pose[:9], pose[9:]
    camera = []
    for i in range(3):
        partial = fp32.fma(rotation[3 * i + 2], point[2], translation[i])
        partial = fp32.fma(rotation[3 * i + 1], point[1], partial)
        camera.append(fp32.fma(rotation[3 * i], point[0], partial))
    ux = fp32.fma(bearing[0], camera[2], camera[0], neg_prod=True)
    uy = fp32.fma(bearing[1], camera[2], camera[1], neg_prod=True)
    zz = fp32.mul(camera[2], camera[2])
    e = fp32.mul(ux, ux)
    s = fp32.fma(uy, uy, e)
    return camera[2], zz, s


def score_point(pose, point, bearing, thr2):
    """Returns (depth flag, test flag) of one point."""
    depth, zz, s = residual_terms(pose, point, bearing)
    return fp32.lt(fp32.POS_ZERO, depth), fp32.lt(s, fp32.mul(thr2, zz))


@dataclass
class PoseScore:
    candidate: int
    start: int
    scored: int               # points scored up to and including the rejecting one
    inliers: int
    survived: bool
    words: list               # pose words as written to the candidate rows


@dataclass
class Iteration:
    number: int
    draw_size: int
    triple: tuple
    valid_mask: int
    poses: list = field(default_factory=list)

    @property
    def surviving_mask(self):
        return sum(1 << pose.candidate for pose in self.poses if pose.survived)


@dataclass
class JobResult:
    beats: list
    iterations: int
    inliers: int
    error: int
    stop_reason: int
    best_pose: list
    details: list
    log_rows: dict            # hypothesis row -> 64-bit word
    ram: dict                 # rows written by the job, table rows included
    stride: int = 0


def packet(pose_words, inliers, iterations, error, stop_reason):
    beats = [pose_words[2 * b] | (pose_words[2 * b + 1] << 32) for b in range(6)]
    status = (inliers & 0xFFFFFFFF) | ((iterations & 0xFFFF) << 32)
    status |= (error & 0xF) << 48
    status |= (stop_reason & 0x3) << 52
    return beats + [status]


def log_row(iteration):
    i0, i1, i2 = iteration.triple
    word = i0 | (i1 << 10) | (i2 << 20)
    word |= iteration.valid_mask << 30
    word |= iteration.surviving_mask << 34
    word |= (iteration.number & 0xFFFF) << 48
    return word


def pose_rows(words):
    return [words[2 * b] | (words[2 * b + 1] << 32) for b in range(6)]


# JOB

_solver = None


def solver():
    global _solver
    if _solver is None:
        _solver = p3p.build()
    return _solver


def run_job(frame, cfg=None, table=None, stop_after=None):
    """One job on a frame (list of beats) or on correspondences.

    The cycle budget needs RTL timing, so the model stops with the budget reason
    before iteration stop_after instead (None: the budget never runs out).
    """
    settings = dict(DEFAULTS)
    settings.update(cfg or {})
    if frame and len(frame[0]) == 3:
        frames = parse_frames(frame)
        if not frames:
            raise ValueError("no frame in the beats")
        correspondences, error = frames[0].correspondences, frames[0].error
    else:
        correspondences = [tuple(c) + (0,) * (6 - len(c)) for c in frame]
        error = OK
        if len(correspondences) > MAX_CORRESPONDENCES:
            correspondences, error = correspondences[:MAX_CORRESPONDENCES], TOO_MANY
        elif len(correspondences) < 3:
            error = TOO_FEW

    ram = {}
    if table is not None:
        for entry in range(0, TABLE_ENTRIES, 2):
            ram[ROW_TABLE + entry // 2] = (table[entry] & 0xFFFFFFFF) | ((table[entry + 1] & 0xFFFFFFFF) << 32)
    if error != OK:
        return JobResult(packet([0] * 12, 0, 0, error, STOP_NONE), 0, 0, error, STOP_NONE,
                         [0] * 12, [], {}, ram)

    n = len(correspondences)
    table_loaded = bool(settings["table_loaded"])
    if table_loaded and (table is None or len(table) != TABLE_ENTRIES):
        raise ValueError("table_loaded needs a table of 128 entries")
    max_iter = settings["max_iter"] & 0xFFFF
    thr2 = settings["thr2"] & 0xFFFFFFFF
    inc_inlier = signed24(settings["sprt_inlier"])
    inc_outlier = signed24(settings["sprt_outlier"])
    limit_sprt = signed24(settings["sprt_limit"])
    growth = settings["prosac_growth"] & 0xFFFF

    random = Random(settings["seed"])
    step = stride(n)
    acc = 0
    best_inliers = 0
    best_pose = [0] * 12
    limit = max_iter
    details = []
    log_rows = {}
    program = solver()
    for row in range(6):
        ram[ROW_BEST + row] = 0

    t = 0
    while True:
        # STOP CHECKS
        # The configured maximum is checked first, so the table reason means a
        # limit below MAX_ITER came from the stopping table.
        if t >= max_iter:
            stop_reason = STOP_MAX_ITER
            break
        if t >= limit:
            stop_reason = STOP_TABLE
            break
        if stop_after is not None and t >= stop_after:
            stop_reason = STOP_BUDGET
            break

        # TRIPLE DRAW
        draw_size = min(n, 3 + (acc >> 8))
        acc = min(acc + growth, ACC_LIMIT)
        i0 = draw_size - 1
        i1 = mulhi(random.next(), draw_size - 1)
        i2 = mulhi(random.next(), draw_size - 2)
        if i2 >= i1:
            i2 += 1

        # SOLVE
        solved = p3p.solve([correspondences[i][:5] for i in (i0, i1, i2)], program)
        iteration = Iteration(t, draw_size, (i0, i1, i2), solved.valid_mask())
        for row in range(ROW_CANDIDATE, ROW_CANDIDATE + 24):
            ram[row] = solved.stores[row]

        # SCORING
        for candidate in range(p3p.CANDIDATES):
            if not solved.cond[candidate]:
                continue
            words = p3p.pose_words(solved, candidate)
            start = mulhi(random.next(), n)
            address = start
            ratio = 0
            inliers = 0
            scored = 0
            survived = True
            for _ in range(n):
                x, y, big_x, big_y, big_z, _ = correspondences[address]
                depth_ok, test_ok = score_point(words, (big_x, big_y, big_z), (x, y), thr2)
                inlier = depth_ok and test_ok
                inliers += inlier
                scored += 1
                ratio = saturate24(ratio + (inc_inlier if inlier else inc_outlier))
                if ratio > limit_sprt:
                    survived = False
                    break
                address += step
                if address >= n:
                    address -= n
            iteration.poses.append(PoseScore(candidate, start, scored, inliers, survived, words))

            # BEST POSE
            if survived and inliers > best_inliers:
                best_inliers = inliers
                best_pose = words
                for row, word in enumerate(pose_rows(words)):
                    ram[ROW_BEST + row] = word
                if table_loaded:
                    limit = table[min(TABLE_ENTRIES - 1, (128 * inliers) // n)] & 0xFFFFFFFF

        # LOG
        row = ROW_LOG_FIRST + t % (ROW_LOG_LAST - ROW_LOG_FIRST + 1)
        log_rows[row] = log_row(iteration)
        ram[row] = log_rows[row]
        details.append(iteration)
        t += 1

    error = NO_POSE if best_inliers == 0 else OK
    ram[ROW_STATE] = best_inliers | ((t & 0xFFFFFFFF) << 32)
    result = JobResult(packet(best_pose, best_inliers, t, error, stop_reason), t, best_inliers,
                       error, stop_reason, best_pose, details, log_rows, ram)
    result.stride = step
    return result


# SYNTHETIC SCENES

@dataclass
class Scene:
    correspondences: list     # (x, y, X, Y, Z, qid) bits in descending quality
    beats: list
    rotation: np.ndarray
    translation: np.ndarray
    inlier: list


def random_rotation(rng):
    w, x, y, z = rng.normal(size=4)
    norm = math.sqrt(w * w + x * x + y * y + z * z)
    w, x, y, z = w / norm, x / norm, y / norm, z / norm
    return np.array([
        [1 - 2 * (y * y + z * z), 2 * (x * y - z * w), 2 * (x * z + y * w)],
        [2 * (x * y + z * w), 1 - 2 * (x * x + z * z), 2 * (y * z - x * w)],
        [2 * (x * z - y * w), 2 * (y * z + x * w), 1 - 2 * (x * x + y * y)],
    ])


def make_scene(seed, n, outlier_rate=0.0, noise=0.0):
    """Frame of n correspondences whose outlier share grows along the quality order."""
    rng = np.random.default_rng(seed)
    rotation = random_rotation(rng)
    translation = rng.normal(size=3)
    depth = rng.uniform(2.0, 10.0, n)
    camera = np.stack([rng.uniform(-0.8, 0.8, n) * depth, rng.uniform(-0.6, 0.6, n) * depth, depth], axis=1)
    world = (camera - translation) @ rotation

    # Outlier chance rises linearly with rank and averages outlier_rate
    rank = np.arange(n) / max(n - 1, 1)
    outlier = rng.random(n) < np.clip(2.0 * outlier_rate * rank, 0.0, 1.0)

    correspondences = []
    for k in range(n):
        if outlier[k]:
            x, y = rng.uniform(-0.8, 0.8), rng.uniform(-0.6, 0.6)
        else:
            x = camera[k, 0] / camera[k, 2] + rng.normal() * noise
            y = camera[k, 1] / camera[k, 2] + rng.normal() * noise
        quality = 0xFFFF - (k * 0xFFFF) // max(n, 1)
        qid = (quality << 16) | (k & 0xFFFF)
        correspondences.append(tuple(fp32.to_bits(float(v)) for v in (x, y, *world[k])) + (qid,))
    return Scene(correspondences, frame_beats(correspondences), rotation, translation,
                 [not flag for flag in outlier])


def pose_floats(words):
    values = [fp32.from_bits(word) for word in words]
    return np.array(values[:9]).reshape(3, 3), np.array(values[9:])
