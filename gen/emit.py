from dataclasses import dataclass, field

import microword as mw


class ScheduleError(Exception):
    pass


@dataclass
class Placed:
    unit: str                 # fma, dsq, cmp, mem, load
    fields: dict              # unit fields other than operand selects
    operands: list = field(default_factory=list)   # (field name, register or 'ZERO'/'ONE', expected tag)
    dst_tag: object = None    # tag written by this operation
    stage: int = 0
    lane: int = 0
    note: str = ''


def build_word(placed, lanes):
    word = mw.new_word()
    ports = []

    def port_of(reg):
        if reg not in ports:
            ports.append(reg)
        return ports.index(reg)

    events = []
    lane_next = 0
    for op in placed:
        sels = {}
        expect = []
        for name, source, tag in op.operands:
            if source == 'ZERO':
                sels[name] = mw.SEL_ZERO
            elif source == 'ONE':
                sels[name] = mw.SEL_ONE
            else:
                sels[name] = port_of(source)
            expect.append((name, tag))
        if op.unit == 'fma':
            lane = lane_next
            lane_next += 1
            if lane >= lanes:
                raise ScheduleError(f'more than {lanes} FMA operations in one cycle')
            slot = word['lane'][lane]
            slot.update(issue=1, stage=op.stage, **op.fields)
            for name, value in sels.items():
                slot[name] = value
            events.append(('fma', lane, expect, op.dst_tag, op.stage))
        elif op.unit == 'dsq':
            for name in ('sel_a', 'sel_b'):
                sels.setdefault(name, mw.SEL_ZERO)
            if word['dsq_issue']:
                raise ScheduleError('two divide or square root operations in one cycle')
            word['dsq_issue'] = 1
            word['dsq_op'] = op.fields['op']
            word['dsq_dst'] = op.fields['dst']
            for name, value in sels.items():
                word['dsq_' + name] = value
            events.append(('dsq', 0, expect, op.dst_tag, op.stage))
        elif op.unit == 'cmp':
            for name in ('sel_a', 'sel_b', 'sel_c'):
                sels.setdefault(name, mw.SEL_ZERO)
            if word['cmp_issue']:
                raise ScheduleError('two compare operations in one cycle')
            word['cmp_issue'] = 1
            word['cmp_stage'] = op.stage
            for name, value in op.fields.items():
                word['cmp_' + name] = value
            for name, value in sels.items():
                word['cmp_' + name] = value
            events.append(('cmp', 0, expect, op.dst_tag, op.stage))
        elif op.unit == 'mem':
            if word['mem_op']:
                raise ScheduleError('two memory requests in one cycle')
            word['mem_stage'] = op.stage
            for name, value in op.fields.items():
                word['mem_' + name] = value
            for name, value in sels.items():
                word['mem_' + name] = value
            events.append(('mem', 0, expect, op.dst_tag, op.stage))
        elif op.unit == 'load':
            if word['ld_issue']:
                raise ScheduleError('two loads in one cycle')
            word['ld_issue'] = 1
            word['ld_stage'] = op.stage
            for name, value in op.fields.items():
                word['ld_' + name] = value
            events.append(('load', 0, expect, op.dst_tag, op.stage))
        else:
            raise ScheduleError(f'unknown unit {op.unit}')
    if len(ports) > mw.READ_PORTS:
        raise ScheduleError(f'{len(ports)} registers read in one cycle, {mw.READ_PORTS} ports')
    for port, reg in enumerate(ports):
        word['rd_addr'][port] = reg
    return word, events


def compress(words, events):
    """Folds runs of empty words into the wait field of the word before them."""
    rom = []
    notes = []
    for word, event in zip(words, events):
        empty = not event and not word['last'] and not word['loop'] and not word['shift']
        if empty and rom and rom[-1]['idle'] < mw.MAX_WAIT:
            rom[-1]['idle'] += 1
            continue
        rom.append(word)
        notes.append(event)
    return rom, notes


def expand(rom, notes):
    """Inverse of compress: one entry per cycle, as the sequencer presents them."""
    cycles = []
    for word, event in zip(rom, notes):
        cycles.append((word, event))
        for _ in range(word['idle']):
            cycles.append((mw.new_word(), []))
    return cycles
