# Sequencer state machine, in cycles
START_TO_STRIDE = 9        # frame_done to the stride wait: grant, best-row clearing
TRIPLE_WAIT = 3            # draw request to triple_valid in the sampler
ENGINE_START = 2           # engine start to the first word in the microword register
COPY = 24                  # six best-pose rows, read then written
DIVIDE = 18                # one quotient bit per cycle
TABLE = 4                  # stopping-table read
REJECT_TO_NEXT = 2         # reject to the next pose decision


def counts_for(lanes):
    from ucode_counts import COUNTS
    return COUNTS[lanes]


def kernel_span(counts, points):
    """Kernel start to the cycle the sequencer sees the kernel end."""
    return (points + counts['STAGES'] - 1) * counts['II']


def pose_overhead(counts):
    """Cycles of a surviving pose beyond one initiation interval per point, without a best update."""
    return ENGINE_START + counts['POSE_CYCLES'] + kernel_span(counts, 0) + 3 + counts['KERNEL_TAIL'] + 1


def pose_cycles(lanes, points, scored, survived, improved, table_loaded):
    """From the pose decision to the next one."""
    counts = counts_for(lanes)
    kernel_start = ENGINE_START + counts['POSE_CYCLES']
    if not survived:
        reject = kernel_start + (scored - 1) * counts['II'] + counts['TEST_TIME'] + 3
        return reject + REJECT_TO_NEXT
    end = kernel_start + kernel_span(counts, points)
    cycles = end + 3 + counts['KERNEL_TAIL']
    if improved:
        cycles += COPY
        if table_loaded:
            cycles += DIVIDE + TABLE
    return cycles + 1


def iteration_cycles(lanes, points, iteration, best_before, table_loaded):
    counts = counts_for(lanes)
    cycles = 1 + TRIPLE_WAIT + ENGINE_START + counts['SOLVE_CYCLES']
    best = best_before
    scored = {pose.candidate: pose for pose in iteration.poses}
    for candidate in range(4):
        pose = scored.get(candidate)
        if pose is None:
            cycles += 2
            continue
        improved = pose.survived and pose.inliers > best
        cycles += pose_cycles(lanes, points, pose.scored, pose.survived, improved, table_loaded)
        if improved:
            best = pose.inliers
    return cycles + 1, best


def job_cycles(result, lanes, points, stride_wait, table_loaded=False):
    """Cycles from frame_done to the start of the result packet (the state-row write).

    stride_wait is the number of cycles the sequencer waits for the sampler's stride,
    which depends on N.
    """
    cycles = START_TO_STRIDE + stride_wait
    best = 0
    for iteration in result.details:
        spent, best = iteration_cycles(lanes, points, iteration, best, table_loaded)
        cycles += spent
    return cycles + 1
