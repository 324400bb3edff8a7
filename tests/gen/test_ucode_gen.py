import os
import random
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
GEN = os.path.join(ROOT, 'gen')
sys.path.insert(0, GEN)
sys.path.insert(0, ROOT)

import microword as mw  # noqa: E402
import ucode_gen  # noqa: E402
from check import CheckError, Machine, run_kernel, run_routine  # noqa: E402
from emit import ScheduleError, compress, expand  # noqa: E402
from kernel import Kernel, pose_routine  # noqa: E402
from model import fp32, p3p, ransac  # noqa: E402
from solve import Scheduler, best_schedule, from_program  # noqa: E402

BROKEN = ['too_many_reads', 'early_read', 'port3_collision', 'divide_while_busy', 'stale_load']


def run_generator(*arguments):
    return subprocess.run([sys.executable, os.path.join(GEN, 'ucode_gen.py'), *arguments],
                          cwd=ROOT, capture_output=True, text=True, timeout=300)


# FORMAT
def test_pack_round_trip():
    rng = random.Random(7)
    for _ in range(200):
        word = mw.new_word()
        for name, width, _ in mw.TOP_FIELDS:
            if name == 'rd_addr':
                word[name] = [rng.randrange(32) for _ in range(mw.READ_PORTS)]
            elif name == 'lane':
                for lane in word['lane']:
                    for lane_name, lane_width, _ in mw.LANE_FIELDS:
                        lane[lane_name] = rng.randrange(1 << lane_width)
            else:
                word[name] = rng.randrange(1 << width)
        assert mw.unpack(mw.pack(word)) == word


def test_field_overflow_is_refused():
    word = mw.new_word()
    word['mem_op'] = 8
    with pytest.raises(ValueError):
        mw.pack(word)


# WHOLE GENERATOR
def test_generator_proves_the_model_routines():
    result = run_generator('--check-only')
    assert result.returncode == 0, result.stderr
    assert 'schedule proven' in result.stdout
    assert 'FIGURE kernel_ii_l3 5' in result.stdout
    assert 'FIGURE kernel_ii_l2 8' in result.stdout


def test_committed_package_is_current(tmp_path):
    package = tmp_path / 'p3p_ucode_pkg.sv'
    counts = tmp_path / 'ucode_counts.py'
    result = run_generator('--package', str(package), '--counts', str(counts))
    assert result.returncode == 0, result.stderr
    with open(os.path.join(ROOT, 'rtl', 'p3p_ucode_pkg.sv')) as handle:
        assert package.read_text() == handle.read()
    with open(os.path.join(GEN, 'ucode_counts.py')) as handle:
        assert counts.read_text() == handle.read()


def test_good_routine_passes():
    result = run_generator('--routine', 'tests.gen.broken_routines:good_routine')
    assert result.returncode == 0, result.stderr


@pytest.mark.parametrize('name', BROKEN)
def test_broken_routine_fails(name):
    result = run_generator('--routine', f'tests.gen.broken_routines:{name}')
    assert result.returncode == 1
    assert result.stderr.startswith('ERROR: ')


def test_overfull_solve_fails():
    result = run_generator('--solve', 'tests.gen.broken_routines:overfull_program', '--check-only')
    assert result.returncode == 1
    assert 'spill rows exhausted' in result.stderr


# KERNEL
@pytest.mark.parametrize('lanes', [3, 2])
def test_kernel_resources(lanes):
    kernel = Kernel(lanes)
    report = kernel.report()
    assert kernel.ii == (5 if lanes == 3 else 8)
    assert max(report['reads_per_slot']) <= mw.READ_PORTS
    assert report['registers'] <= mw.REGS


def test_corrupted_kernel_word_is_caught():
    kernel = Kernel(3)
    words, events = kernel.words()
    words[7]['rd_addr'] = [(reg + 1) % 32 for reg in words[7]['rd_addr']]
    pose_words, pose_events = pose_routine()
    machine = Machine(3)
    machine.seed_candidates()
    run_routine(machine, expand(*compress(pose_words, pose_events)))
    with pytest.raises(CheckError):
        run_kernel(machine, list(zip(words, events)), kernel.stages, 12)


def _scoring_replay(lanes, scene, pose, thr2, reject=None):
    kernel = Kernel(lanes)
    words, events = kernel.words()
    pose_words, pose_events = pose_routine()
    machine = Machine(lanes)
    machine.seed_candidates()
    rows = [pose[2 * b] | pose[2 * b + 1] << 32 for b in range(6)]
    for row, word in enumerate(rows):
        machine.ram_values[0x40 + row] = (word & 0xFFFFFFFF, word >> 32)
    machine.thr2 = thr2
    correspondences = scene.correspondences
    machine.corr = lambda index: ((correspondences[index][1] << 32) | correspondences[index][0],
                                  (correspondences[index][5] << 96) | (correspondences[index][4] << 64)
                                  | (correspondences[index][3] << 32) | correspondences[index][2])
    machine.point_order = list(range(len(correspondences)))
    run_routine(machine, expand(*compress(pose_words, pose_events)))
    run_kernel(machine, list(zip(words, events)), kernel.stages, len(correspondences), reject)
    machine.drain()
    return machine


@pytest.mark.parametrize('lanes', [3, 2])
def test_kernel_arithmetic_matches_model(lanes):
    scene = ransac.make_scene(3, 20, outlier_rate=0.3, noise=1e-3)
    rotation = scene.rotation
    translation = scene.translation
    pose = [fp32.to_bits(float(v)) for v in list(rotation.flatten()) + list(translation)]
    thr2 = 0x3A83126F
    machine = _scoring_replay(lanes, scene, pose, thr2)
    expected = []
    for point, (x, y, big_x, big_y, big_z, _) in enumerate(scene.correspondences):
        depth, test = ransac.score_point(pose, (big_x, big_y, big_z), (x, y), thr2)
        expected.append((0, point, depth, test))
    assert machine.outcomes == expected
    assert any(test for *_, test in expected) and not all(test for *_, test in expected)


# SOLVE
def _solve_replay(lanes, correspondences):
    program = p3p.solve_program()
    scheduler = best_schedule(program, lanes)
    words, events = scheduler.words()
    machine = Machine(lanes)
    machine.corr = lambda index: ((correspondences[index][1] << 32) | correspondences[index][0],
                                  (correspondences[index][4] << 64) | (correspondences[index][3] << 32)
                                  | correspondences[index][2])
    run_routine(machine, expand(*compress(words, events)))
    machine.drain()
    inputs = {}
    for slot in range(3):
        for index, name in enumerate(('x', 'y', 'X', 'Y', 'Z')):
            inputs[('corr', slot, name)] = correspondences[slot][index]
    return machine, program.evaluate(inputs)


def test_list_order_beats_program_order():
    program = p3p.solve_program()
    scheduler = Scheduler(from_program(program), 3)
    scheduler.run()
    assert scheduler.end > best_schedule(program, 3).end


@pytest.mark.parametrize('lanes', [3, 2])
def test_solve_matches_model(lanes):
    for seed in range(3):
        scene = ransac.make_scene(seed + 11, 6)
        machine, expected = _solve_replay(lanes, scene.correspondences[:3])
        for row, word in expected.stores.items():
            low, high = machine.ram_values[row]
            assert (high << 32 | low) == word, f'row {row:#x}'
        assert machine.valid == expected.cond


def test_spill_rows_are_the_only_scratch_outside_candidates():
    scheduler = best_schedule(p3p.solve_program(), 3)
    rows = {item['row'] for item in scheduler.sequence if item['kind'] == 'spill'}
    assert rows <= set(range(0x40, 0x58)) | set(range(0x60, 0x70))


def test_schedule_error_on_register_starved_machine():
    with pytest.raises(ScheduleError):
        scheduler = Scheduler(from_program(p3p.solve_program()), 3, registers=3)
        scheduler.run()
