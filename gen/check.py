import microword as mw
from model import fp32
from model.program import compare


class CheckError(Exception):
    pass


def bind(tag, point, pose):
    if not isinstance(tag, tuple):
        return tag
    return tuple(point if item == 'J' else pose if item == 'P' else item for item in tag)


class Machine:
    def __init__(self, lanes, name='routine'):
        self.lanes = lanes
        self.name = name
        self.cycle = 0
        self.regs = [None] * mw.REGS
        self.writes = []          # (cycle, port, register, tag, unit)
        self.flags = []           # (cycle, destination, tag, cond bit)
        self.captures = []        # (cycle, memory, data)
        self.hold = {'corr': None, 'hyp': None}
        self.ram = {}
        self.dsq_free = 0
        self.fifo = []
        self.cond = []
        self.tests = []
        self.stores = []
        self.history = [None] * 16  # point requests, 0 = this iteration
        self.next_point = 0
        self.pose = 0
        self.triple = (0, 1, 2)
        self.written_at = {}
        self.read_at = {}
        self.max_reads = 0
        self.max_writes = 0
        self.errors = []
        self.trace = []

        # Values beside the tags, for the numeric replay
        self.values = [0] * mw.REGS
        self.ram_values = {}
        self.corr = lambda index: (0, 0)
        self.triple_index = (0, 1, 2)
        self.point_order = []
        self.thr2 = 0
        self.valid = [True] * 4
        self.outcomes = []

    def seed_candidates(self):
        for pose in range(4):
            for row in range(6):
                self.ram[0x40 + 6 * pose + row] = (('pose', pose, 2 * row), ('pose', pose, 2 * row + 1))

    def fail(self, text):
        message = f'{self.name} cycle {self.cycle}: {text}'
        self.errors.append(message)
        raise CheckError(message)

    # OPERANDS
    def read(self, word, select, expected, point):
        if select == mw.SEL_ZERO or select == mw.SEL_ONE:
            if expected is not None:
                self.fail(f'constant select where {expected} was expected')
            return None
        if select >= mw.READ_PORTS:
            self.fail(f'undefined operand select {select}')
        register = word['rd_addr'][select]
        found = self.regs[register]
        want = bind(expected, point, self.pose)
        if found != want:
            self.fail(f'r{register} holds {found}, expected {want}')
        self.read_at[found] = self.cycle
        return register

    # ONE CYCLE
    def step(self, word, events, stage_valid=None, kernel_iteration=0, squash=False):
        ports = set()
        by_unit = {}
        for event in events:
            by_unit.setdefault((event[0], event[1]), []).append(event)

        def event_for(unit, index):
            found = by_unit.get((unit, index))
            if not found:
                self.fail(f'{unit} {index} issues with no scheduled operation')
            return found[0]

        def enabled(stage):
            if squash:
                return False
            if stage_valid is None:
                return True
            return bool(stage_valid >> stage & 1)

        def operands(event, names, prefix=''):
            _, _, expect, _, stage = event
            point = kernel_iteration - stage
            expect_map = dict(expect)
            for name in names:
                select = word[prefix + name] if prefix else lane_word[name]
                register = self.read(word, select, expect_map.get(name), point)
                if register is not None:
                    ports.add(select)
            return point

        def value(select):
            if select < mw.READ_PORTS:
                return self.values[word['rd_addr'][select]]
            return fp32.ONE if select == mw.SEL_ONE else fp32.POS_ZERO

        for lane in range(mw.MAX_LANES):
            lane_word = word['lane'][lane]
            if not lane_word['issue']:
                continue
            if lane >= self.lanes:
                self.fail(f'lane {lane} issues with {self.lanes} lanes')
            event = event_for('fma', lane)
            if not enabled(lane_word['stage']):
                continue
            point = operands(event, ('sel_a', 'sel_b', 'sel_c'))
            result = fp32.fma(value(lane_word['sel_a']), value(lane_word['sel_b']), value(lane_word['sel_c']),
                              lane_word['neg_prod'], lane_word['neg_add'])
            self.writes.append((self.cycle + mw.LAT_FMA - 1, lane, lane_word['dst'], bind(event[3], point, self.pose), 'fma', result))

        if word['dsq_issue']:
            event = event_for('dsq', 0)
            if enabled(0):
                if self.cycle < self.dsq_free:
                    self.fail('divide or square root issued while busy')
                names = ('sel_a',) if word['dsq_op'] else ('sel_a', 'sel_b')
                point = operands(event, names, 'dsq_')
                self.dsq_free = self.cycle + mw.LAT_DSQ
                a, b = value(word['dsq_sel_a']), value(word['dsq_sel_b'])
                result = fp32.sqrt(a) if word['dsq_op'] else fp32.div(a, b)
                self.writes.append((self.cycle + mw.LAT_DSQ - 1, mw.LOAD_PORT, word['dsq_dst'], bind(event[3], point, self.pose), 'dsq', result))

        if word['cmp_issue']:
            event = event_for('cmp', 0)
            if enabled(word['cmp_stage']):
                names = {mw.CMP_OPS['SEL']: ('sel_a', 'sel_b', 'sel_c'), mw.CMP_OPS['ABS']: ('sel_a',),
                         mw.CMP_OPS['F2I']: ('sel_a',)}.get(word['cmp_op'], ('sel_a', 'sel_b'))
                point = operands(event, names, 'cmp_')
                tag = bind(event[3], point, self.pose)
                done = self.cycle + mw.LAT_CMP - 1
                op = {code: name for name, code in mw.CMP_OPS.items()}[word['cmp_op']]
                result, outcome = compare(op, value(word['cmp_sel_a']), value(word['cmp_sel_b']), value(word['cmp_sel_c']))
                if word['cmp_wr']:
                    self.writes.append((done, mw.LOAD_PORT, word['cmp_dst'], tag, 'cmp', result))
                if word['cmp_flag'] != mw.FLAG_NONE:
                    self.flags.append((done, word['cmp_flag'], tag, word['cmp_cond'], outcome))

        if word['mem_op']:
            event = event_for('mem', 0)
            if enabled(word['mem_stage']):
                self.memory(word, event, operands, kernel_iteration, value)

        if word['ld_issue']:
            event = event_for('load', 0)
            if enabled(word['ld_stage']):
                point = kernel_iteration - event[4]
                self.load(word, bind(event[3], point, self.pose))

        self.max_reads = max(self.max_reads, len(ports))
        self.trace.append({'cycle': self.cycle, 'reads': len(ports), 'mem': int(bool(word['mem_op'])) and not squash,
                           'load': int(bool(word['ld_issue'])) and not squash, 'squash': squash})
        if squash:
            self.kill()
        self.finish_cycle()

    def corr_values(self, index):
        bearing, point = self.corr(index)
        values = {('b', w): bearing >> (32 * w) & 0xFFFFFFFF for w in range(2)}
        values.update({('p', w): point >> (32 * w) & 0xFFFFFFFF for w in range(4)})
        return values

    def memory(self, word, event, operands, kernel_iteration, value):
        kind = word['mem_op']
        if kind == mw.MEM_CORR_TRIPLE:
            slot = word['mem_slot']
            data = {('b', w): ('corr', slot, 'b', w) for w in range(2)}
            data.update({('p', w): ('corr', slot, 'p', w) for w in range(4)})
            self.captures.append((self.cycle + mw.LAT_MEM - 1, 'corr', data, self.corr_values(self.triple_index[slot])))
        elif kind in (mw.MEM_CORR_POINT, mw.MEM_CORR_AGAIN):
            if kind == mw.MEM_CORR_POINT:
                point = self.next_point
                self.next_point += 1
                self.history[0] = point
            else:
                point = self.history[word['mem_row']]
            expected = kernel_iteration - word['mem_stage']
            if point != expected:
                self.fail(f'point request reads point {point}, expected {expected}')
            data = {('b', w): ('point', self.pose, point, 'b', w) for w in range(2)}
            data.update({('p', w): ('point', self.pose, point, 'p', w) for w in range(4)})
            index = self.point_order[point] if point < len(self.point_order) else 0
            self.captures.append((self.cycle + mw.LAT_MEM - 1, 'corr', data, self.corr_values(index)))
        elif kind == mw.MEM_HYP_READ:
            row = self.row(word)
            lo, hi = self.ram.get(row, (('ram', row, 0), ('ram', row, 1)))
            low, high = self.ram_values.get(row, (0, 0))
            self.captures.append((self.cycle + mw.LAT_MEM - 1, 'hyp', {('h', 0): lo, ('h', 1): hi},
                                  {('h', 0): low, ('h', 1): high}))
        elif kind == mw.MEM_HYP_WRITE:
            row = self.row(word)
            _, _, expect, _, stage = event
            expect_map = dict(expect)
            tags = []
            for name in ('sel_lo', 'sel_hi'):
                select = word['mem_' + name]
                register = self.read(word, select, expect_map.get(name), 0)
                tags.append(None if register is None else self.regs[register])
            self.ram[row] = tuple(tags)
            self.ram_values[row] = tuple(value(word['mem_' + name]) for name in ('sel_lo', 'sel_hi'))
            self.stores.append((self.cycle, row, tuple(tags)))
        else:
            self.fail(f'undefined memory request {kind}')

    def row(self, word):
        if word['mem_base'] == mw.BASE_CAND:
            return 0x40 + 6 * self.pose + word['mem_row']
        return word['mem_row']

    def load(self, word, expected):
        source = word['ld_src']
        result = 0
        if source == mw.LD_THR2:
            tag = ('thr2',)
            result = self.thr2
        else:
            memory = 'hyp' if source == mw.LD_HYP else 'corr'
            held = self.hold[memory]
            if held is None:
                self.fail(f'load from {memory} with no captured row')
            key = {mw.LD_BEARING: 'b', mw.LD_POINT: 'p', mw.LD_HYP: 'h'}[source]
            tag = held[0].get((key, word['ld_word']))
            result = held[1].get((key, word['ld_word']), 0)
        if tag != expected:
            self.fail(f'load gives {tag}, expected {expected}')
        self.writes.append((self.cycle, mw.LOAD_PORT, word['ld_dst'], tag, 'load', result))

    def kill(self):
        self.writes = [w for w in self.writes if w[4] not in ('fma', 'cmp') or w[0] <= self.cycle]
        self.flags = [f for f in self.flags if f[0] < self.cycle]
        self.fifo = []

    # END OF CYCLE
    def finish_cycle(self):
        now = [w for w in self.writes if w[0] == self.cycle]
        self.writes = [w for w in self.writes if w[0] != self.cycle]
        ports = [w[1] for w in now]
        if len(set(ports)) != len(ports):
            self.fail(f'two writes on one port: {now}')
        registers = [w[2] for w in now]
        if len(set(registers)) != len(registers):
            self.fail(f'two writes to one register: {now}')
        if len(now) > mw.WRITE_PORTS:
            self.fail('more than 4 writes')
        self.max_writes = max(self.max_writes, len(now))
        if self.trace and self.trace[-1]['cycle'] == self.cycle:
            self.trace[-1]['writes'] = len(now)
            self.trace[-1]['port3'] = next((w[4] for w in now if w[1] == mw.LOAD_PORT), '-')
        for _, _, register, tag, _, result in now:
            self.regs[register] = tag
            self.values[register] = result
            self.written_at[tag] = self.cycle

        for done, destination, tag, bit, outcome in [f for f in self.flags if f[0] == self.cycle]:
            if destination == mw.FLAG_DEPTH:
                self.fifo.append((tag, outcome))
            elif destination == mw.FLAG_TEST:
                if not self.fifo:
                    self.fail('test flag with an empty depth queue')
                depth, depth_ok = self.fifo.pop(0)
                self.outcomes.append((tag[3], tag[2], depth_ok, outcome))
                if depth[2:] != tag[2:]:
                    self.fail(f'test flag of {tag} meets depth flag {depth}')
                self.tests.append((self.cycle, tag[3], tag[2]))
            elif destination == mw.FLAG_COND:
                self.cond.append((self.cycle, bit, tag))
                self.valid[bit] = self.valid[bit] and outcome
        self.flags = [f for f in self.flags if f[0] != self.cycle]

        for done, memory, data, values in [c for c in self.captures if c[0] == self.cycle]:
            self.hold[memory] = (data, values)
        self.captures = [c for c in self.captures if c[0] != self.cycle]
        self.cycle += 1

    def idle(self):
        return not self.writes and not self.flags and not self.captures

    def drain(self, limit=64):
        for _ in range(limit):
            if self.idle():
                return
            self.step(mw.new_word(), [])
        self.fail('operations still in flight after the drain')

    def shift_history(self):
        self.history = [None] + self.history[:-1]


def run_routine(machine, cycles):
    for word, events in cycles:
        machine.step(word, events)


def run_kernel(machine, kernel_cycles, stages, points, reject=None):
    """Runs the kernel as the sequencer does; reject = (iteration, slot) squashes and kills there.

    Returns 'survive' or 'reject' and the number of cycles spent.
    """
    start = machine.cycle
    stage_valid = 0
    remaining = points
    iteration = -1
    index = 0
    while True:
        word, events = kernel_cycles[index]
        if word['shift']:
            stage_valid = (stage_valid << 1 | (1 if remaining else 0)) & ((1 << stages) - 1)
            remaining = max(0, remaining - 1)
            iteration += 1
            machine.shift_history()
            if stage_valid == 0:
                return 'survive', machine.cycle - start
            slot = 0
        else:
            slot += 1
        if reject is not None and (iteration, slot) == reject:
            machine.step(word, events, stage_valid, iteration, squash=True)
            return 'reject', machine.cycle - start
        machine.step(word, events, stage_valid, iteration)
        index = 0 if word['loop'] else index + 1
