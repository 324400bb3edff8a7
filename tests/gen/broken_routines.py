import microword as mw
from emit import Placed
from model.program import Program


def _fma(dst, a, b, c, tag, sources):
    operands = [('sel_a', a, sources[0]), ('sel_b', b, sources[1]), ('sel_c', c, sources[2])]
    return Placed('fma', {'neg_prod': 0, 'neg_add': 0, 'dst': dst}, operands, tag)


def _loads(count):
    """Point words of triple member 0 into r0.. r(count-1), one per cycle."""
    cycles = [[Placed('mem', {'op': mw.MEM_CORR_TRIPLE, 'slot': 0}, dst_tag=('corr', 0))]]
    cycles += [[] for _ in range(mw.LAT_MEM - 1)]
    words = [('b', 0), ('b', 1), ('p', 0), ('p', 1), ('p', 2), ('p', 3)]
    for index in range(count):
        kind, word = words[index]
        source = mw.LD_BEARING if kind == 'b' else mw.LD_POINT
        cycles.append([Placed('load', {'src': source, 'word': word, 'dst': index}, dst_tag=('corr', 0, kind, word))])
    return cycles


def _tag(index):
    words = [('b', 0), ('b', 1), ('p', 0), ('p', 1), ('p', 2), ('p', 3)]
    return ('corr', 0) + words[index]


def good_routine():
    cycles = _loads(3)
    cycles.append([_fma(10, 0, 1, 2, ('v', 'sum'), [_tag(0), _tag(1), _tag(2)])])
    return cycles


def too_many_reads():
    """Three FMAs reading nine registers in one cycle."""
    cycles = _loads(6)
    cycles.append([_fma(20, 0, 1, 2, ('v', 'a'), [_tag(0), _tag(1), _tag(2)]),
                   _fma(21, 3, 4, 5, ('v', 'b'), [_tag(3), _tag(4), _tag(5)]),
                   _fma(22, 6, 7, 8, ('v', 'c'), [None, None, None])])
    return cycles


def early_read():
    """Reads an FMA result one cycle before it is written."""
    cycles = good_routine()
    cycles += [[] for _ in range(mw.LAT_FMA - 2)]
    cycles.append([_fma(11, 10, 0, 1, ('v', 'next'), [('v', 'sum'), _tag(0), _tag(1)])])
    return cycles


def port3_collision():
    """A compare result and a load land on write port 3 in the same cycle."""
    cycles = _loads(2)
    compare = Placed('cmp', {'op': mw.CMP_OPS['MIN'], 'dst': 12, 'wr': 1, 'flag': 0, 'cond': 0},
                     [('sel_a', 0, _tag(0)), ('sel_b', 1, _tag(1))], ('v', 'min'))
    cycles.append([compare, Placed('mem', {'op': mw.MEM_CORR_TRIPLE, 'slot': 0}, dst_tag=('corr', 0))])
    cycles += [[] for _ in range(mw.LAT_MEM - 1)]
    cycles.append([Placed('load', {'src': mw.LD_POINT, 'word': 1, 'dst': 13}, dst_tag=_tag(3))])
    cycles[-2].append(Placed('load', {'src': mw.LD_POINT, 'word': 2, 'dst': 14}, dst_tag=_tag(4)))
    return cycles


def divide_while_busy():
    cycles = _loads(2)
    divide = Placed('dsq', {'op': 0, 'dst': 15}, [('sel_a', 0, _tag(0)), ('sel_b', 1, _tag(1))], ('v', 'q1'))
    again = Placed('dsq', {'op': 0, 'dst': 16}, [('sel_a', 1, _tag(1)), ('sel_b', 0, _tag(0))], ('v', 'q2'))
    cycles.append([divide])
    cycles += [[] for _ in range(mw.LAT_DSQ - 2)]
    cycles.append([again])
    return cycles


def stale_load():
    """Loads a word after the next request has replaced the captured row."""
    cycles = _loads(1)
    cycles.append([Placed('mem', {'op': mw.MEM_CORR_TRIPLE, 'slot': 1}, dst_tag=('corr', 1))])
    cycles += [[] for _ in range(mw.LAT_MEM - 1)]
    cycles.append([Placed('load', {'src': mw.LD_POINT, 'word': 0, 'dst': 3}, dst_tag=('corr', 0, 'p', 0))])
    return cycles


def overfull_program():
    """Ninety values that all stay live to the end: more than the registers and spill rows hold."""
    p = Program('overfull')
    words = [p.load('corr', slot, word) for slot in range(3) for word in ('x', 'y', 'X', 'Y', 'Z')]
    held = [p.fma(words[i % 15], words[(i * 7 + 1) % 15], words[(i + 4) % 15]) for i in range(90)]
    total = held[0]
    for value in held[1:]:
        total = p.add(total, value)
    for value in held:
        total = p.fma(total, value, total)
    p.store(0x40, total, total)
    return p
