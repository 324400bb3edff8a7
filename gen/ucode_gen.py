#!/usr/bin/env python3
import argparse
import importlib
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
sys.path.insert(0, HERE)
sys.path.insert(0, ROOT)

import microword as mw  # noqa: E402
from check import CheckError, Machine, run_kernel, run_routine  # noqa: E402
from cycle_model import kernel_span, pose_overhead  # noqa: E402
from emit import ScheduleError, build_word, compress, expand  # noqa: E402
from kernel import Kernel, pose_routine  # noqa: E402
from solve import best_schedule  # noqa: E402

COMMAND = 'python3 gen/ucode_gen.py'
PACKAGE = os.path.join(ROOT, 'rtl', 'p3p_ucode_pkg.sv')
COUNTS = os.path.join(HERE, 'ucode_counts.py')
ADDRESS_BITS = 12
FMA_TURNAROUND = 8
REJECT_GAPS = (1, 2, 3)
KERNEL_POINTS = (1, 2, 3, 7, 11, 12, 13, 31)


def solve_program(spec):
    module_name, _, function = spec.partition(':')
    module = importlib.import_module(module_name)
    return getattr(module, function)()


# PROOFS
def prove_solve(name, lanes, words, events, program):
    machine = Machine(lanes, name=name)
    run_routine(machine, expand(*compress(words, events)))
    machine.drain()
    expected = {}
    for op_id, opcode, sources, attributes in program.ops:
        if opcode == 'store':
            tags = tuple(None if s in ('ZERO', 'ONE') else ('v', s) for s in sources)
            expected[attributes['row']] = tags
    final = {}
    for _, row, tags in machine.stores:
        if row >= 0x60 and row < 0x70:
            continue
        final[row] = tags
    for row, tags in expected.items():
        got = final.get(row)
        if got is None:
            raise CheckError(f'{name}: row {row:#x} never written')
        normalized = tuple(t if t is None or t[0] == 'v' else ('v', source)
                           for t, source in zip(got, _sources(program, row)))
        if normalized != tags:
            raise CheckError(f'{name}: row {row:#x} holds {got}, expected {tags}')
    def origin(tag):
        return tag[1] if isinstance(tag[1], int) else tag[1][0]

    conds = sorted((bit, origin(tag)) for _, bit, tag in machine.cond)
    want = sorted((attributes['bit'], sources[0]) for _, opcode, sources, attributes in program.ops
                  if opcode == 'cond_and')
    if conds != want:
        raise CheckError(f'{name}: condition flags {conds} differ from {want}')
    return machine


def _sources(program, row):
    for _, opcode, sources, attributes in reversed(program.ops):
        if opcode == 'store' and attributes['row'] == row:
            return sources
    return (None, None)


def live_profile(machine_log):
    """Largest number of values held at once, from the write and last-read cycles of each tag."""
    written, read = machine_log.written_at, machine_log.read_at
    events = []
    for tag, start in written.items():
        end = read.get(tag)
        if end is not None and end > start:
            events.append((start + 1, 1))
            events.append((end + 1, -1))
    live = peak = 0
    for _, delta in sorted(events):
        live += delta
        peak = max(peak, live)
    return peak


def prove_kernel(name, lanes, kernel, pose_cycles, kernel_cycles):
    results = {}
    for points in KERNEL_POINTS:
        machine = Machine(lanes, name=f'{name} N={points}')
        machine.seed_candidates()
        run_routine(machine, pose_cycles)
        outcome, spent = run_kernel(machine, kernel_cycles, kernel.stages, points)
        machine.drain()
        tests = [point for _, pose, point in machine.tests]
        if outcome != 'survive' or tests != list(range(points)):
            raise CheckError(f'{name}: N={points} scored {tests}')
        if spent != kernel_span({'STAGES': kernel.stages, 'II': kernel.ii}, points):
            raise CheckError(f'{name}: N={points} took {spent} cycles, the cycle model gives another count')
        results[points] = (spent, live_profile(machine), machine.max_reads, machine.max_writes)
        if points == 12:
            listed = machine
    rejects = 0
    for residue in range(kernel.ii):
        for iteration in (1, kernel.stages + 1):
            for gap in REJECT_GAPS:
                machine = Machine(lanes, name=f'{name} reject at iteration {iteration} slot {residue} gap {gap}')
                machine.seed_candidates()
                run_routine(machine, pose_cycles)
                outcome, _ = run_kernel(machine, kernel_cycles, kernel.stages, 40, reject=(iteration, residue))
                if outcome != 'reject':
                    raise CheckError(f'{machine.name}: no reject')
                for _ in range(gap - 1):
                    machine.step(mw.new_word(), [])
                machine.pose += 1
                machine.next_point = 0
                machine.history = [None] * len(machine.history)
                before = len(machine.tests)
                run_routine(machine, pose_cycles)
                outcome, _ = run_kernel(machine, kernel_cycles, kernel.stages, 9)
                machine.drain()
                after = [(pose, point) for _, pose, point in machine.tests[before:]]
                if after != [(machine.pose, point) for point in range(9)]:
                    raise CheckError(f'{machine.name}: next pose scored {after}')
                rejects += 1
    return results, rejects, listed


# PACKAGE
def sv_rom(function, rom):
    lines = [f'  function automatic microword_t {function}(input logic [{ADDRESS_BITS - 1}:0] address);',
             '    case (address)']
    for address, word in enumerate(rom):
        bits = mw.pack(word)
        if bits:
            lines.append(f"      {ADDRESS_BITS}'d{address}: {function} = {mw.WORD_BITS}'h{bits:x};")
    lines += [f"      default: {function} = '0;", '    endcase', '  endfunction']
    return lines


def write_package(path, variants):
    lines = [f'// Generated by {COMMAND}; edit the generator, not this file.',
             'package p3p_ucode_pkg;', '']
    lines.append('  // MICROWORD')
    lines += mw.sv_typedefs()
    lines += ['', f'  localparam int UCODE_BITS = {mw.WORD_BITS};',
              f'  localparam int UCODE_ADDRESS_BITS = {ADDRESS_BITS};', '']
    lines.append('  // FIELD CODES')
    for name, value in (('MEM_NONE', mw.MEM_NONE), ('MEM_CORR_TRIPLE', mw.MEM_CORR_TRIPLE),
                        ('MEM_CORR_POINT', mw.MEM_CORR_POINT), ('MEM_HYP_READ', mw.MEM_HYP_READ),
                        ('MEM_HYP_WRITE', mw.MEM_HYP_WRITE), ('MEM_CORR_AGAIN', mw.MEM_CORR_AGAIN)):
        lines.append(f"  localparam logic [2:0] {name} = 3'd{value};")
    for name, value in (('BASE_ABS', mw.BASE_ABS), ('BASE_CAND', mw.BASE_CAND)):
        lines.append(f"  localparam logic [1:0] {name} = 2'd{value};")
    for name, value in (('LD_BEARING', mw.LD_BEARING), ('LD_POINT', mw.LD_POINT),
                        ('LD_HYP', mw.LD_HYP), ('LD_THR2', mw.LD_THR2)):
        lines.append(f"  localparam logic [1:0] {name} = 2'd{value};")
    lines.append('')
    for lanes, info in variants.items():
        prefix = f'L{lanes}_'
        lines.append(f'  // {lanes} LANES')
        for key in ('POSE_ENTRY', 'KERNEL_ENTRY', 'KERNEL_WORDS', 'SOLVE_ENTRY', 'ROM_WORDS',
                    'II', 'STAGES', 'KERNEL_TAIL', 'HISTORY'):
            lines.append(f'  localparam int {prefix}{key} = {info[key]};')
        lines.append('')
    for lanes, info in variants.items():
        lines += sv_rom(f'ucode_l{lanes}', info['rom'])
        lines.append('')
    lines.append('endpackage')
    with open(path, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')


def write_counts(path, variants):
    lines = [f'# Generated by {COMMAND}; edit the generator, not this file.', '', 'COUNTS = {']
    for lanes, info in variants.items():
        lines.append(f'    {lanes}: {{')
        for key in ('II', 'STAGES', 'KERNEL_TAIL', 'TEST_TIME', 'POSE_CYCLES', 'SOLVE_CYCLES', 'KERNEL_WORDS',
                    'ROM_WORDS', 'SPILL_STORES', 'RELOADS'):
            lines.append(f"        '{key}': {info[key]},")
        lines.append('    },')
    lines.append('}')
    with open(path, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')


def live_per_cycle(machine):
    counts = [0] * (machine.cycle + 1)
    for tag, start in machine.written_at.items():
        end = machine.read_at.get(tag)
        if end is not None and end > start:
            for cycle in range(start + 1, end + 1):
                counts[cycle] += 1
    return counts


def listing(handle, title, machine):
    handle.write(f'{title}\n')
    handle.write('cycle reads writes port3 live mem load\n')
    live = live_per_cycle(machine)
    for entry in machine.trace:
        cycle = entry['cycle']
        handle.write(f"{cycle:5d} {entry['reads']:5d} {entry.get('writes', 0):6d} {entry.get('port3', '-'):>5} "
                     f"{live[cycle]:4d} {int(entry['mem']):3d} {int(entry['load']):4d}\n")
    handle.write('\n')


# MAIN
def build(lanes, solve_spec, out):
    kernel = Kernel(lanes)
    pose_words, pose_events = pose_routine()
    pose_words[-1]['last'] = 0
    kernel_words, kernel_events = kernel.words()

    program = solve_program(solve_spec)
    scheduler = best_schedule(program, lanes, f'solve, {lanes} lanes')
    solve_words, solve_events = scheduler.words()

    pose_rom, pose_notes = compress(pose_words, pose_events)
    solve_rom, solve_notes = compress(solve_words, solve_events)
    rom = pose_rom + kernel_words + solve_rom
    info = {
        'POSE_ENTRY': 0,
        'KERNEL_ENTRY': len(pose_rom),
        'KERNEL_WORDS': len(kernel_words),
        'SOLVE_ENTRY': len(pose_rom) + len(kernel_words),
        'ROM_WORDS': len(rom),
        'II': kernel.ii,
        'STAGES': kernel.stages,
        'KERNEL_TAIL': max(0, mw.LAT_CMP - (kernel.ii - kernel.test_time() % kernel.ii)),
        'HISTORY': kernel.history_depth(),
        'TEST_TIME': kernel.test_time(),
        'POSE_CYCLES': len(expand(pose_rom, pose_notes)),
        'SOLVE_CYCLES': len(expand(solve_rom, solve_notes)),
        'SPILL_STORES': scheduler.stats['spill_stores'],
        'RELOADS': scheduler.stats['reloads'],
        'rom': rom,
    }
    if len(rom) >= 1 << ADDRESS_BITS:
        raise ScheduleError(f'{len(rom)} words exceed the address range')

    # Proofs run on the packed words, as the sequencer will see them
    def repacked(words, notes):
        return [mw.unpack(mw.pack(word)) for word in words], notes

    solve_machine = prove_solve(f'solve, {lanes} lanes', lanes, *repacked(solve_rom, solve_notes), program)
    pose_cycles = expand(*repacked(pose_rom, pose_notes))
    kernel_cycles = list(zip(*repacked(kernel_words, kernel_events)))
    kernel_results, rejects, kernel_machine = prove_kernel(f'kernel, {lanes} lanes', lanes, kernel, pose_cycles,
                                                           kernel_cycles)

    if mw.LAT_FMA > FMA_TURNAROUND:
        raise ScheduleError(f'FMA turnaround {mw.LAT_FMA} cycles exceeds {FMA_TURNAROUND}')
    report = kernel.report()
    out.write(f'{lanes} lanes\n')
    out.write(f'  FMA turnaround {mw.LAT_FMA} cycles, bound {FMA_TURNAROUND}\n')
    out.write(f'  kernel: II {kernel.ii}, {kernel.stages} stages, unrolled {kernel.unroll} times, '
              f'{report["registers"]} registers, reads per slot {report["reads_per_slot"]}\n')
    out.write(f'  kernel slots: {report["times"]}\n')
    for points, (spent, live, reads, writes) in kernel_results.items():
        out.write(f'  kernel N={points}: {spent} cycles, at most {live} values live, '
                  f'{reads} reads and {writes} writes in one cycle\n')
    out.write(f'  reject switch proven at {rejects} cases ({kernel.ii} residues x 2 iterations x {len(REJECT_GAPS)} gaps)\n')
    out.write(f'  solve: {info["SOLVE_CYCLES"]} cycles in {scheduler.order} order, {len(solve_rom)} words, '
              f'{scheduler.stats["spill_stores"]} spill stores, {scheduler.stats["reloads"]} reloads, '
              f'{scheduler.stats["scratch_rows"]} of them in unwritten candidate rows, {scheduler.stats["pruned"]} unused ops, '
              f'at most {live_profile(solve_machine)} values live, '
              f'{solve_machine.max_reads} reads and {solve_machine.max_writes} writes in one cycle\n')
    out.write(f'  ROM: {len(rom)} words of {mw.WORD_BITS} bits\n')
    out.write(f'FIGURE kernel_ii_l{lanes} {kernel.ii}\n')
    out.write(f'FIGURE pose_overhead_cycles_l{lanes} {pose_overhead(info)}\n')
    out.write(f'FIGURE solve_cycles_l{lanes} {info["SOLVE_CYCLES"]}\n')
    info['listing'] = {'solve': solve_machine, 'pose and kernel, N=12': kernel_machine}
    return info


def prove_routine(spec, lanes, out):
    """Builds and proves a hand-placed routine: a list of cycles, each a list of placed operations."""
    module_name, _, function = spec.partition(':')
    cycles = getattr(importlib.import_module(module_name), function)()
    words = []
    events = []
    for placed in cycles:
        word, event = build_word(placed, lanes)
        words.append(mw.unpack(mw.pack(word)))
        events.append(event)
    machine = Machine(lanes, name=spec)
    machine.seed_candidates()
    run_routine(machine, list(zip(words, events)))
    machine.drain()
    out.write(f'{spec}: {len(words)} cycles proven\n')


def main(argv=None):
    parser = argparse.ArgumentParser(description='Schedule, prove and write the microcode package.')
    parser.add_argument('--solve', default='model.p3p:solve_program',
                        help='module:function that returns the solve Program')
    parser.add_argument('--lanes', type=int, nargs='*', default=[3, 2])
    parser.add_argument('--package', default=PACKAGE)
    parser.add_argument('--counts', default=COUNTS)
    parser.add_argument('--listing', help='per-cycle resource listing')
    parser.add_argument('--check-only', action='store_true', help='prove without writing files')
    parser.add_argument('--routine', help='module:function giving a hand-placed routine to prove alone')
    args = parser.parse_args(argv)
    if args.routine:
        try:
            for lanes in args.lanes:
                prove_routine(args.routine, lanes, sys.stdout)
        except (ScheduleError, CheckError) as error:
            print(f'ERROR: {error}', file=sys.stderr)
            return 1
        return 0
    try:
        variants = {lanes: build(lanes, args.solve, sys.stdout) for lanes in args.lanes}
    except (ScheduleError, CheckError) as error:
        print(f'ERROR: {error}', file=sys.stderr)
        return 1
    if args.listing:
        with open(args.listing, 'w') as handle:
            for lanes, info in variants.items():
                for name, machine in info['listing'].items():
                    listing(handle, f'{name}, {lanes} lanes', machine)
    if not args.check_only:
        write_package(args.package, variants)
        write_counts(args.counts, variants)
    print('schedule proven')
    return 0


if __name__ == '__main__':
    sys.exit(main())
