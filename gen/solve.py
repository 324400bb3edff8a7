from dataclasses import dataclass, field

import microword as mw
from emit import Placed, ScheduleError, build_word

SPILL_ROWS = list(range(0x60, 0x70))
CORR_WORD = {'x': (mw.LD_BEARING, 0), 'y': (mw.LD_BEARING, 1),
             'X': (mw.LD_POINT, 0), 'Y': (mw.LD_POINT, 1), 'Z': (mw.LD_POINT, 2)}
FLAG_CODE = {None: mw.FLAG_NONE, 'depth': mw.FLAG_DEPTH, 'test': mw.FLAG_TEST, 'cond': mw.FLAG_COND}
LATENCY = {'fma': mw.LAT_FMA, 'div': mw.LAT_DSQ, 'sqrt': mw.LAT_DSQ, 'cmp': mw.LAT_CMP, 'load': mw.LAT_LOAD}


@dataclass
class SOp:
    id: object
    kind: str                     # fma, div, sqrt, cmp, load, store
    srcs: list
    attrs: dict
    order: int
    readers: list = field(default_factory=list)
    height: int = 0
    time: int = None


def from_program(program):
    """Converts the model's Program ops; cond_and folds into the compare that feeds it."""
    ops = {}
    conds = {}
    for op_id, opcode, sources, attributes in program.ops:
        if opcode == 'cond_and':
            conds.setdefault(sources[0], []).append(attributes['bit'])
    order = []
    stored_tags = {}
    last_store = {}
    for op_id, opcode, sources, attributes in program.ops:
        if opcode == 'cond_and':
            continue
        attrs = dict(attributes)
        srcs = [s for s in sources]
        if opcode == 'load':
            if attrs['space'] == 'corr':
                source, word = CORR_WORD[attrs['word']]
                attrs = {'key': ('corr', attrs['slot']), 'src': source, 'word': word,
                         'tag': ('corr', attrs['slot'], 'b' if source == mw.LD_BEARING else 'p', word)}
            else:
                row, half = attrs['slot'], attrs['word']
                tag = stored_tags.get((row, half), ('ram', row, half))
                attrs = {'key': ('hyp', row), 'src': mw.LD_HYP, 'word': half, 'tag': tag,
                         'after': last_store.get(row)}
        elif opcode == 'store':
            for half, source in enumerate(srcs):
                stored_tags[(attrs['row'], half)] = tag_of(ops[source]) if source in ops else None
            last_store[attrs['row']] = op_id
        if opcode == 'cmp':
            bits = conds.get(op_id, [])
            attrs['cond'] = bits[0] if bits else 0
            ops[op_id] = SOp(op_id, 'cmp', srcs, attrs, len(order))
            order.append(op_id)
            for extra, bit in enumerate(bits[1:]):
                copy = dict(attrs, cond=bit, write=False)
                key = (op_id, 'cond', extra)
                ops[key] = SOp(key, 'cmp', srcs, copy, len(order))
                order.append(key)
            continue
        ops[op_id] = SOp(op_id, opcode, srcs, attrs, len(order))
        order.append(op_id)
    return [ops[key] for key in order]


def tag_of(op):
    if op.kind == 'load':
        return op.attrs['tag']
    return ('v', op.id)


def produces(op):
    if op.kind in ('fma', 'div', 'sqrt', 'load'):
        return True
    return op.kind == 'cmp' and op.attrs.get('write')


ORDERS = ('program', 0.0, 0.25, 0.5, 0.75, 1.0, 1.5, 2.0, 3.0)


def best_schedule(program, lanes, name='solve'):
    """Shortest schedule over the candidate orders; program order always fits the spill rows."""
    best = None
    for order in ORDERS:
        trial = Scheduler(from_program(program), lanes, name=name, order=order)
        try:
            trial.run()
        except ScheduleError:
            if order == 'program':
                raise
            continue
        if best is None or trial.end < best.end:
            best = trial
    return best


def list_order(ops, lanes, weight):
    """Operation order of a list schedule that ignores registers.

    The priority is the latency-weighted height less weight times the program position, so a
    larger weight keeps closer to program order and to its lower register pressure.
    """
    by_id = {op.id: op for op in ops}
    height = {}
    for op in reversed(ops):
        height[op.id] = LATENCY.get(op.kind, 1) + max((height[r] for r in op.readers), default=0)
    waiting = {op.id: len(set(s for s in op.srcs if s in by_id)) for op in ops}
    ready_at = {op.id: 0 for op in ops if waiting[op.id] == 0}
    available = [op for op in ops if waiting[op.id] == 0]
    order = []
    cycle = 0
    dsq_free = 0
    while available:
        fma = compare = memory = 0
        issued = []
        candidates = [op for op in available if ready_at[op.id] <= cycle]
        for op in sorted(candidates, key=lambda o: (weight * o.order - height[o.id], o.order)):
            if op.kind == 'fma':
                if fma >= lanes:
                    continue
                fma += 1
            elif op.kind == 'cmp':
                if compare:
                    continue
                compare = 1
            elif op.kind in ('div', 'sqrt'):
                if cycle < dsq_free:
                    continue
                dsq_free = cycle + mw.LAT_DSQ
            else:
                if memory:
                    continue
                memory = 1
            issued.append(op)
        for op in issued:
            available.remove(op)
            order.append(op)
            for reader in op.readers:
                waiting[reader] -= 1
                ready_at[reader] = max(ready_at.get(reader, 0), cycle + LATENCY.get(op.kind, 1))
                if waiting[reader] == 0:
                    available.append(by_id[reader])
        cycle += 1
    return order


class Scheduler:
    """Allocates registers in program order, then places every instruction at its earliest legal cycle.

    Allocation evicts the value with the farthest next use. An evicted value without a copy in
    the RAM is stored with a second register value in one spill row, because a row write has
    no mask. Every load is a request followed by its load exactly 3 cycles later, so no other
    request can take the captured row away first.
    """

    def __init__(self, ops, lanes, name='solve', registers=mw.REGS, spill_rows=None, order='program'):
        self.name = name
        self.lanes = lanes
        self.registers = registers
        self.spill_rows = list(SPILL_ROWS if spill_rows is None else spill_rows)
        self.order = order
        self.ops = self._prune(ops)
        if order != 'program':
            self.ops = list_order(self.ops, lanes, order)
        for index, op in enumerate(self.ops):
            op.order = index
        self.by_id = {op.id: op for op in self.ops}

    def _prune(self, ops):
        by_id = {op.id: op for op in ops}
        for op in ops:
            op.readers = []
        for op in ops:
            for src in set(s for s in op.srcs if s in by_id):
                by_id[src].readers.append(op.id)
        live = set()
        for op in reversed(ops):
            if op.kind == 'store' or (op.kind == 'cmp' and op.attrs.get('flag')) or any(r in live for r in op.readers):
                live.add(op.id)
        kept = [op for op in ops if op.id in live]
        self.pruned = len(ops) - len(kept)
        for op in kept:
            op.readers = [r for r in op.readers if r in live]
            if op.kind == 'cmp' and not op.readers:
                op.attrs['write'] = False
            if op.kind == 'load' and op.attrs['key'][0] != 'corr':
                raise ScheduleError(f'{self.name}: loads from the hypothesis RAM are not supported in a routine')
        return kept

    # REGISTER ALLOCATION
    def allocate(self):
        uses = {}
        for index, op in enumerate(self.ops):
            for src in dict.fromkeys(s for s in op.srcs if s in self.by_id):
                uses.setdefault(src, []).append(index)
        holder = [None] * self.registers
        register_of = {}
        freed_at = [-1] * self.registers
        home = {}
        row_values = {}
        free_rows = list(self.spill_rows)
        sequence = []
        stats = {'spill_stores': 0, 'reloads': 0, 'scratch_rows': 0, 'pruned': self.pruned}

        def next_use(value):
            return uses[value][0] if uses.get(value) else 1 << 30

        def release_home(value):
            place = home.pop(value, None)
            if place is None:
                return
            row_values[place[0]][place[1]] = None
            if all(v is None for v in row_values[place[0]]):
                del row_values[place[0]]
                if place[0] in self.spill_rows:
                    free_rows.append(place[0])

        # Candidate rows are free scratch until the routine writes its own candidate there
        deadline = {}
        for index, op in enumerate(self.ops):
            if op.kind == 'store' and op.attrs['row'] not in deadline:
                deadline[op.attrs['row']] = index
        scratch = sorted(row for row in deadline if row not in self.spill_rows)

        def last_use(value):
            return uses[value][-1] if uses.get(value) else -1

        def choose_row(victim, others):
            for row in sorted(scratch, key=lambda r: deadline[r]):
                if row in row_values or deadline[row] <= last_use(victim):
                    continue
                partner = next((v for v in others if deadline[row] > last_use(v)), None)
                return row, partner
            if not free_rows:
                return None, None
            row = free_rows.pop(0)
            return row, next(iter(others), None)

        def take_register(pinned, position):
            free = [r for r in range(self.registers) if holder[r] is None]
            if free:
                return min(free, key=lambda r: freed_at[r])
            candidates = [(next_use(v), r, v) for r, v in enumerate(holder) if v not in pinned]
            if not candidates:
                raise ScheduleError(f'{self.name}: no register to evict')
            candidates.sort(reverse=True)
            _, reg, victim = candidates[0]
            if victim not in home:
                others = [v for _, _, v in candidates[1:] if v not in home]
                row, partner = choose_row(victim, others)
                if row is None:
                    raise ScheduleError(f'{self.name}: spill rows exhausted at operation {position}')
                if row in scratch:
                    stats['scratch_rows'] += 1
                pair = [victim, partner]
                row_values[row] = list(pair)
                for half, value in enumerate(pair):
                    if value is not None:
                        home[value] = (row, half)
                sequence.append({'kind': 'spill', 'row': row,
                                 'srcs': [(v, register_of[v]) if v is not None else (None, None) for v in pair]})
                stats['spill_stores'] += 1
            holder[reg] = None
            del register_of[victim]
            freed_at[reg] = position
            return reg

        for position, op in enumerate(self.ops):
            sources = list(dict.fromkeys(s for s in op.srcs if s in self.by_id))
            for value in sources:
                if value in register_of:
                    continue
                reg = take_register(set(sources), position)
                row, half = home[value]
                sequence.append({'kind': 'reload', 'row': row, 'half': half, 'dst': (value, reg)})
                holder[reg] = value
                register_of[value] = reg
                stats['reloads'] += 1
            reads = [(s, register_of[s]) if s in self.by_id else (s, None) for s in op.srcs]
            for value in sources:
                uses[value].pop(0)
                if not uses[value]:
                    reg = register_of.pop(value)
                    holder[reg] = None
                    freed_at[reg] = position
                    release_home(value)
            dst = None
            if produces(op):
                reg = take_register(set(), position)
                holder[reg] = op.id
                register_of[op.id] = reg
                dst = (op.id, reg)
            sequence.append({'kind': op.kind, 'op': op, 'srcs': reads, 'dst': dst})
        self.sequence = sequence
        self.stats = stats
        return sequence

    # PLACEMENT
    def place(self):
        lanes_used, cmp_used, mem_used, load_used, port3_used = {}, {}, {}, {}, {}
        reads = {}
        dsq_busy = set()
        ready = [0] * self.registers
        last_read = [-1] * self.registers
        last_write = [-1] * self.registers
        row_store = {}
        row_read = {}
        placed = {}
        end = 0
        for item in self.sequence:
            kind = item['kind']
            latency = {'fma': mw.LAT_FMA, 'div': mw.LAT_DSQ, 'sqrt': mw.LAT_DSQ, 'cmp': mw.LAT_CMP,
                       'load': mw.LAT_MEM + 1, 'reload': mw.LAT_MEM + 1}.get(kind, 1)
            source_regs = {reg for value, reg in item['srcs'] if reg is not None} if 'srcs' in item else set()
            dst_reg = item['dst'][1] if item.get('dst') else None
            earliest = 0
            for reg in source_regs:
                earliest = max(earliest, ready[reg])
            if dst_reg is not None:
                earliest = max(earliest, last_read[dst_reg] - (latency - 1), last_write[dst_reg] + 1 - (latency - 1))
            if kind == 'reload':
                earliest = max(earliest, row_store[item['row']] + 1)
            if kind in ('spill', 'store'):
                row = item['row'] if kind == 'spill' else item['op'].attrs['row']
                earliest = max(earliest, row_read.get(row, -1) + 1, row_store.get(row, -1) + 1)
            cycle = max(earliest, 0)
            while True:
                if self._fits(kind, item, cycle, source_regs, latency, lanes_used, cmp_used, mem_used,
                              load_used, port3_used, reads, dsq_busy):
                    break
                cycle += 1
            write = cycle + latency - 1
            if source_regs:
                reads.setdefault(cycle, set()).update(source_regs)
                for reg in source_regs:
                    last_read[reg] = max(last_read[reg], cycle)
            lane = None
            if kind == 'fma':
                lane = lanes_used.get(cycle, 0)
                lanes_used[cycle] = lane + 1
            elif kind == 'cmp':
                cmp_used[cycle] = 1
            elif kind in ('div', 'sqrt'):
                dsq_busy.update(range(cycle, cycle + mw.LAT_DSQ))
            if kind in ('load', 'reload', 'store', 'spill'):
                mem_used[cycle] = 1
            if kind in ('load', 'reload'):
                load_used[write] = 1
            if dst_reg is not None and kind in ('div', 'sqrt', 'cmp', 'load', 'reload'):
                port3_used[write] = 1
            if dst_reg is not None:
                ready[dst_reg] = write + 1
                last_write[dst_reg] = write
            if kind == 'spill':
                row_store[item['row']] = cycle
            if kind == 'store':
                row_store[item['op'].attrs['row']] = cycle
            if kind == 'reload':
                row_read[item['row']] = max(row_read.get(item['row'], -1), cycle)
            item['time'] = cycle
            placed.setdefault(cycle, []).append(item)
            end = max(end, write + 1)
        self.placed = placed
        self.end = end
        return placed

    def _fits(self, kind, item, cycle, source_regs, latency, lanes_used, cmp_used, mem_used,
              load_used, port3_used, reads, dsq_busy):
        write = cycle + latency - 1
        if len(reads.get(cycle, set()) | source_regs) > mw.READ_PORTS:
            return False
        if kind == 'fma' and lanes_used.get(cycle, 0) >= self.lanes:
            return False
        if kind == 'cmp' and cmp_used.get(cycle):
            return False
        if kind in ('div', 'sqrt') and any(c in dsq_busy for c in range(cycle, cycle + mw.LAT_DSQ)):
            return False
        if kind in ('load', 'reload', 'store', 'spill') and mem_used.get(cycle):
            return False
        if kind in ('load', 'reload') and load_used.get(write):
            return False
        writes_port3 = item.get('dst') and kind in ('div', 'sqrt', 'cmp', 'load', 'reload')
        if writes_port3 and port3_used.get(write):
            return False
        return True

    def run(self):
        self.allocate()
        return self.place()

    # WORDS
    def words(self):
        cycles = [[] for _ in range(self.end)]
        for cycle, items in self.placed.items():
            for item in items:
                self._emit(cycles, cycle, item)
        words = []
        events = []
        for items in cycles:
            word, event = build_word(items, self.lanes)
            words.append(word)
            events.append(event)
        words[-1]['last'] = 1
        return words, events

    def _emit(self, cycles, cycle, item):
        kind = item['kind']
        if kind in ('load', 'reload'):
            value, reg = item['dst']
            if kind == 'load':
                op = item['op']
                request = {'op': mw.MEM_CORR_TRIPLE, 'slot': op.attrs['key'][1]}
                fields = {'src': op.attrs['src'], 'word': op.attrs['word'], 'dst': reg}
                tag = op.attrs['tag']
                key = op.attrs['key']
            else:
                request = {'op': mw.MEM_HYP_READ, 'row': item['row']}
                fields = {'src': mw.LD_HYP, 'word': item['half'], 'dst': reg}
                tag = tag_of(self.by_id[value])
                key = ('hyp', item['row'])
            cycles[cycle].append(Placed('mem', request, dst_tag=key))
            cycles[cycle + mw.LAT_MEM].append(Placed('load', fields, dst_tag=tag))
            return
        if kind == 'spill':
            operands = []
            for name, (value, reg) in zip(('sel_lo', 'sel_hi'), item['srcs']):
                if value is None:
                    operands.append((name, 'ZERO', None))
                else:
                    operands.append((name, reg, tag_of(self.by_id[value])))
            cycles[cycle].append(Placed('mem', {'op': mw.MEM_HYP_WRITE, 'row': item['row']}, operands))
            return
        op = item['op']
        operands = []
        for value, reg in item['srcs']:
            if value is None or value in ('ZERO', 'ONE'):
                operands.append(('ZERO' if value is None else value, None))
            else:
                operands.append((reg, tag_of(self.by_id[value])))
        dst = item['dst'][1] if item['dst'] else None
        cycles[cycle].append(self._placed(op, operands, dst))

    def _placed(self, op, operands, dst):
        def sel(index, name):
            if index >= len(operands):
                return (name, 'ZERO', None)
            source, tag = operands[index]
            return (name, source, tag)

        if op.kind == 'fma':
            fields = {'neg_prod': int(op.attrs['neg_prod']), 'neg_add': int(op.attrs['neg_add']), 'dst': dst}
            return Placed('fma', fields, [sel(0, 'sel_a'), sel(1, 'sel_b'), sel(2, 'sel_c')], ('v', op.id))
        if op.kind in ('div', 'sqrt'):
            fields = {'op': 0 if op.kind == 'div' else 1, 'dst': dst}
            selects = [sel(0, 'sel_a'), sel(1, 'sel_b')] if op.kind == 'div' else [sel(0, 'sel_a')]
            return Placed('dsq', fields, selects, ('v', op.id))
        if op.kind == 'cmp':
            write = bool(op.attrs.get('write'))
            fields = {'op': mw.CMP_OPS[op.attrs['op']], 'dst': dst if write else 0, 'wr': int(write),
                      'flag': FLAG_CODE[op.attrs.get('flag')], 'cond': op.attrs.get('cond', 0)}
            selects = [sel(i, name) for i, name in enumerate(('sel_a', 'sel_b', 'sel_c'))]
            selects = [s for s in selects if s[1] is not None]
            return Placed('cmp', fields, selects, ('v', op.id) if write else ('flag', op.id))
        if op.kind == 'store':
            fields = {'op': mw.MEM_HYP_WRITE, 'row': op.attrs['row']}
            return Placed('mem', fields, [sel(0, 'sel_lo'), sel(1, 'sel_hi')])
        raise ScheduleError(f'unknown operation {op.kind}')
