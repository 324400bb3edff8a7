import itertools
import math
from dataclasses import dataclass, field

import microword as mw
from emit import Placed, ScheduleError, build_word

POSE_WORDS = ['R00', 'R01', 'R02', 'R10', 'R11', 'R12', 'R20', 'R21', 'R22', 't0', 't1', 't2']
RESIDENT = {name: index for index, name in enumerate(POSE_WORDS)}
RESIDENT['thr2'] = 12
FIRST_ROTATING = 13


@dataclass
class KOp:
    name: str
    unit: str                  # fma, cmp, load, mem
    srcs: list = field(default_factory=list)   # value names, resident names or ZERO/ONE
    attrs: dict = field(default_factory=dict)
    time: int = None


def kernel_ops():
    ops = []
    for name, src, word, group in (('X2', mw.LD_POINT, 2, 'reqX2'), ('X1', mw.LD_POINT, 1, 'reqX1'),
                                   ('X0', mw.LD_POINT, 0, 'reqX0'), ('bx', mw.LD_BEARING, 0, 'reqb'),
                                   ('by', mw.LD_BEARING, 1, 'reqb')):
        ops.append(KOp(name, 'load', attrs={'src': src, 'word': word, 'group': group}))
    for group in ('reqX2', 'reqX1', 'reqX0', 'reqb'):
        ops.append(KOp(group, 'mem', attrs={'op': mw.MEM_CORR_POINT}))

    # CAMERA POINT
    for i in range(3):
        ops.append(KOp(f'p{i}', 'fma', [f'R{i}2', 'X2', f't{i}']))
    for i in range(3):
        ops.append(KOp(f'q{i}', 'fma', [f'R{i}1', 'X1', f'p{i}']))
    for i in range(3):
        ops.append(KOp(f'c{i}', 'fma', [f'R{i}0', 'X0', f'q{i}']))

    # RESIDUAL AND TEST
    ops.append(KOp('ux', 'fma', ['bx', 'c2', 'c0'], {'neg_prod': 1}))
    ops.append(KOp('uy', 'fma', ['by', 'c2', 'c1'], {'neg_prod': 1}))
    ops.append(KOp('zz', 'fma', ['c2', 'c2', 'ZERO'], {'neg_add': 1}))
    ops.append(KOp('depth', 'cmp', ['ZERO', 'c2'], {'flag': mw.FLAG_DEPTH}))
    ops.append(KOp('e', 'fma', ['ux', 'ux', 'ZERO'], {'neg_add': 1}))
    ops.append(KOp('r', 'fma', ['thr2', 'zz', 'ZERO'], {'neg_add': 1}))
    ops.append(KOp('s', 'fma', ['uy', 'uy', 'e']))
    ops.append(KOp('test', 'cmp', ['s', 'r'], {'flag': mw.FLAG_TEST}))
    return ops


LATENCY = {'fma': mw.LAT_FMA, 'load': mw.LAT_LOAD, 'cmp': mw.LAT_CMP}


class Kernel:
    def __init__(self, lanes):
        self.lanes = lanes
        self.ii = math.ceil(15 / lanes)
        self.ops = kernel_ops()
        self.by_name = {op.name: op for op in self.ops}
        self._schedule()
        self._allocate()

    # MODULO SCHEDULE
    def _schedule(self):
        ii = self.ii
        table = [{'fma': 0, 'cmp': 0, 'reads': set(), 'port3': 0, 'mem': 0} for _ in range(ii)]

        def reads_of(op, time):
            keys = set()
            for src in op.srcs:
                if src in ('ZERO', 'ONE'):
                    continue
                keys.add(('res', src) if src in RESIDENT else (src, time))
            return keys

        def fits(op, time):
            slot = table[time % ii]
            if op.unit == 'fma' and slot['fma'] >= self.lanes:
                return False
            if op.unit == 'cmp' and slot['cmp'] >= 1:
                return False
            if op.unit == 'load' and slot['port3'] >= 1:
                return False
            if op.unit == 'mem' and slot['mem'] >= 1:
                return False
            return len(slot['reads'] | reads_of(op, time)) <= mw.READ_PORTS

        def place(op, time):
            slot = table[time % ii]
            slot['reads'] |= reads_of(op, time)
            if op.unit == 'fma':
                slot['fma'] += 1
            elif op.unit == 'cmp':
                slot['cmp'] += 1
            elif op.unit == 'load':
                slot['port3'] += 1
            elif op.unit == 'mem':
                slot['mem'] += 1
            op.time = time

        # Arithmetic first, as if every loaded value were there when needed
        for op in self.ops:
            if op.unit not in ('fma', 'cmp'):
                continue
            earliest = 0
            for src in op.srcs:
                producer = self.by_name.get(src)
                if producer is not None and producer.unit != 'load':
                    earliest = max(earliest, producer.time + LATENCY[producer.unit])
                elif producer is not None:
                    earliest = max(earliest, 1 + mw.LAT_MEM + 1)
            time = earliest
            while not fits(op, time):
                time += 1
                if time > earliest + ii:
                    raise ScheduleError(f'kernel op {op.name} finds no slot at II {ii}')
            place(op, time)

        # Loads and point requests
        self._place_loads(table, fits, place)
        self.length = max(op.time for op in self.ops) + 1
        self.stages = max(op.time for op in self.ops) // ii + 1
        self.table = table

    def _place_loads(self, table, fits, place):
        """Places each load group's request and loads as late as the capture windows allow.

        A captured row is held only until the next request's capture, so every load of a group
        must fall between 3 cycles after its request and 2 cycles after the next request.
        """
        ii = self.ii
        groups = {}
        for op in self.ops:
            if op.unit == 'load':
                groups.setdefault(op.attrs['group'], []).append(op)
        need = {}
        for name, loads in groups.items():
            for load in loads:
                consumers = [op.time for op in self.ops if load.name in op.srcs]
                need[load.name] = min(consumers)
        order = sorted(groups, key=lambda name: min(need[load.name] for load in groups[name]))
        best = None
        for deltas in itertools.product(range(ii + 2), repeat=len(order)):
            plan = self._try_loads(order, groups, need, deltas, table)
            if plan is not None and (best is None or plan[0] < best[0]):
                best = plan
        if best is None:
            raise ScheduleError('point loads find no capture window')
        _, requests, loads = best
        shift = min(requests.values())
        for name, time in requests.items():
            place(self.by_name[name], time)
        for name, time in loads.items():
            place(self.by_name[name], time)

        # Stepping request first, at slot 0
        for op in self.ops:
            op.time -= shift
        first = min(requests, key=requests.get)
        self.by_name[first].attrs['step'] = 1
        if self.by_name[first].time % ii:
            raise ScheduleError('stepping request not at slot 0')

    def _try_loads(self, order, groups, need, deltas, table):
        ii = self.ii
        requests = {}
        loads = {}
        port3 = set()
        for group, delta in zip(order, deltas):
            members = sorted(groups[group], key=lambda load: need[load.name])
            for index, load in enumerate(members):
                loads[load.name] = need[load.name] - 1 - delta - (len(members) - 1 - index)
            for load in members:
                slot = loads[load.name] % ii
                if slot in port3 or table[slot]['port3']:
                    return None
                port3.add(slot)
            requests[group] = min(loads[load.name] for load in members) - mw.LAT_MEM
        slots = [time % ii for time in requests.values()]
        if len(set(slots)) != len(slots) or any(table[slot]['mem'] for slot in slots):
            return None
        for group, time in requests.items():
            gaps = [(other - time) % ii or ii for other in requests.values()]
            gaps = [gap for gap in gaps if gap] + [ii]
            limit = time + min(gaps) + mw.LAT_MEM - 1
            for load in groups[group]:
                if not time + mw.LAT_MEM <= loads[load.name] <= limit:
                    return None
        first = min(requests.values())
        if list(requests.values()).count(first) > 1:
            return None
        cost = sum(need[name] - time for name, time in loads.items())
        return cost, requests, loads

    # ROTATING REGISTERS
    def _allocate(self):
        ii = self.ii
        self.write_time = {}
        self.last_read = {}
        for op in self.ops:
            if op.unit == 'fma':
                self.write_time[op.name] = op.time + mw.LAT_FMA - 1
            elif op.unit == 'load':
                self.write_time[op.name] = op.time
        for op in self.ops:
            for src in op.srcs:
                if src in self.write_time:
                    self.last_read[src] = max(self.last_read.get(src, 0), op.time)
        span = max(self.last_read[name] - self.write_time[name] for name in self.write_time)
        best = None
        for unroll in range(max(1, math.ceil(span / ii)), 9):
            assignment = self._color(unroll)
            if assignment is None:
                continue
            count = len(set(assignment.values()))
            if best is None or count < best[0]:
                best = (count, unroll, assignment)
        if best is None or FIRST_ROTATING + best[0] > mw.REGS:
            raise ScheduleError('kernel temporaries do not fit the register file')
        self.unroll = best[1]
        self.assignment = best[2]
        self.registers = FIRST_ROTATING + best[0]

    def _color(self, unroll):
        """Greedy colouring of the value lifetimes on the circle of unroll * II cycles."""
        length = unroll * self.ii
        arcs = []
        for name, written in self.write_time.items():
            for copy in range(unroll):
                start = written + copy * self.ii
                arcs.append((start, self.last_read[name] + copy * self.ii, name, copy))
        arcs.sort()
        busy = {}
        assignment = {}
        for start, end, name, copy in arcs:
            cycles = {c % length for c in range(start + 1, end + 1)}
            if end - start >= length:
                return None
            for reg in range(FIRST_ROTATING, mw.REGS):
                if not busy.get(reg, set()) & cycles:
                    busy.setdefault(reg, set()).update(cycles)
                    assignment[(name, copy)] = reg
                    break
            else:
                return None
        return assignment

    def register(self, name, instance):
        if name in RESIDENT:
            return RESIDENT[name]
        return self.assignment[(name, instance % self.unroll)]

    def tag(self, name):
        if name in RESIDENT:
            return ('pose', 'P', RESIDENT[name]) if name != 'thr2' else ('thr2',)
        if name in ('X2', 'X1', 'X0'):
            return ('point', 'P', 'J', 'p', {'X0': 0, 'X1': 1, 'X2': 2}[name])
        if name in ('bx', 'by'):
            return ('point', 'P', 'J', 'b', {'bx': 0, 'by': 1}[name])
        return ('k', name, 'J', 'P')

    # KERNEL WORDS
    def words(self):
        ii = self.ii
        words = []
        events = []
        for unrolled in range(self.unroll):
            for slot in range(ii):
                placed = []
                for op in self.ops:
                    if op.time % ii != slot:
                        continue
                    stage = op.time // ii
                    instance = unrolled - stage
                    if op.unit == 'mem':
                        if op.attrs.get('step'):
                            fields = {'op': mw.MEM_CORR_POINT}
                        else:
                            fields = {'op': mw.MEM_CORR_AGAIN, 'row': stage}
                        placed.append(Placed('mem', fields, stage=stage, dst_tag=('point', 'J')))
                        continue
                    if op.unit == 'load':
                        fields = {'src': op.attrs['src'], 'word': op.attrs['word'],
                                  'dst': self.register(op.name, instance)}
                        placed.append(Placed('load', fields, dst_tag=self.tag(op.name), stage=stage))
                        continue
                    operands = []
                    for name, src in zip(('sel_a', 'sel_b', 'sel_c'), op.srcs):
                        if src in ('ZERO', 'ONE'):
                            operands.append((name, src, None))
                        else:
                            operands.append((name, self.register(src, instance), self.tag(src)))
                    if op.unit == 'fma':
                        fields = {'neg_prod': op.attrs.get('neg_prod', 0), 'neg_add': op.attrs.get('neg_add', 0),
                                  'dst': self.register(op.name, instance)}
                        placed.append(Placed('fma', fields, operands, self.tag(op.name), stage))
                    else:
                        fields = {'op': mw.CMP_OPS['LT'], 'dst': 0, 'wr': 0,
                                  'flag': op.attrs['flag'], 'cond': 0}
                        placed.append(Placed('cmp', fields, operands, ('flag', op.name, 'J', 'P'), stage))
                word, event = build_word(placed, self.lanes)
                word['shift'] = 1 if slot == 0 else 0
                words.append(word)
                events.append(event)
        words[-1]['loop'] = 1
        return words, events

    def history_depth(self):
        """Entries of the point-index history, a power of two above the deepest re-read."""
        deepest = max(op.time // self.ii for op in self.ops if op.unit == 'mem')
        depth = 2
        while depth <= deepest:
            depth *= 2
        return depth

    def test_time(self):
        return self.by_name['test'].time

    def report(self):
        reads = [len(slot['reads']) for slot in self.table]
        return {
            'ii': self.ii,
            'stages': self.stages,
            'unroll': self.unroll,
            'kernel_words': self.unroll * self.ii,
            'registers': self.registers,
            'reads_per_slot': reads,
            'times': {op.name: op.time for op in self.ops},
        }


def pose_routine():
    """Loads the twelve words of candidate pose p and the threshold into their resident registers."""
    placed_by_cycle = {}

    def put(cycle, placed):
        placed_by_cycle.setdefault(cycle, []).append(placed)

    put(0, Placed('load', {'src': mw.LD_THR2, 'word': 0, 'dst': RESIDENT['thr2']}, dst_tag=('thr2',)))
    for row in range(6):
        request = 2 * row
        put(request, Placed('mem', {'op': mw.MEM_HYP_READ, 'base': mw.BASE_CAND, 'row': row},
                            dst_tag=('hyprow', 'P', row)))
        for half in range(2):
            index = 2 * row + half
            put(request + mw.LAT_MEM + half,
                Placed('load', {'src': mw.LD_HYP, 'word': half, 'dst': index}, dst_tag=('pose', 'P', index)))
    length = max(placed_by_cycle) + 1
    words = []
    events = []
    for cycle in range(length):
        word, event = build_word(placed_by_cycle.get(cycle, []), mw.MAX_LANES)
        words.append(word)
        events.append(event)
    words[-1]['last'] = 1
    return words, events
