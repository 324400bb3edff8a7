READ_PORTS = 8
WRITE_PORTS = 4
LOAD_PORT = 3
REGS = 32
MAX_LANES = 3
MAX_WAIT = 63

# Operand select codes
SEL_ZERO = 8
SEL_ONE = 9

# Compare unit
CMP_OPS = {'LT': 0, 'LE': 1, 'EQ': 2, 'MIN': 3, 'MAX': 4, 'SEL': 5, 'ABS': 6, 'F2I': 7}
FLAG_NONE, FLAG_DEPTH, FLAG_TEST, FLAG_COND = 0, 1, 2, 3

# Memory request kinds
MEM_NONE, MEM_CORR_TRIPLE, MEM_CORR_POINT, MEM_HYP_READ, MEM_HYP_WRITE, MEM_CORR_AGAIN = 0, 1, 2, 3, 4, 5
BASE_ABS, BASE_CAND = 0, 1

# Load sources
LD_BEARING, LD_POINT, LD_HYP, LD_THR2 = 0, 1, 2, 3

# Latency from issue to the first cycle that may read the result
LAT_FMA = 6
LAT_CMP = 3
LAT_DSQ = 16
LAT_MEM = 3
LAT_LOAD = 1

LANE_FIELDS = [
    ('issue', 1, 'start an FMA'),
    ('neg_prod', 1, 'negate a*b'),
    ('neg_add', 1, 'negate c'),
    ('sel_a', 4, 'operand select'),
    ('sel_b', 4, 'operand select'),
    ('sel_c', 4, 'operand select'),
    ('dst', 5, 'result register'),
    ('stage', 4, 'kernel stage predicate'),
]

TOP_FIELDS = [
    ('rd_addr', 40, 'read port addresses, port 0 in bits 4:0'),
    ('lane', 24 * MAX_LANES, 'FMA lanes, lane 0 in the low bits'),
    ('dsq_issue', 1, 'start a divide or square root'),
    ('dsq_op', 1, '0 a/b, 1 sqrt a'),
    ('dsq_sel_a', 4, ''),
    ('dsq_sel_b', 4, ''),
    ('dsq_dst', 5, ''),
    ('cmp_issue', 1, 'start a compare'),
    ('cmp_op', 3, ''),
    ('cmp_sel_a', 4, ''),
    ('cmp_sel_b', 4, ''),
    ('cmp_sel_c', 4, ''),
    ('cmp_dst', 5, ''),
    ('cmp_wr', 1, 'write the result to the register file'),
    ('cmp_flag', 2, 'flag destination'),
    ('cmp_cond', 2, 'pose-valid bit for a condition flag'),
    ('cmp_stage', 4, 'kernel stage predicate'),
    ('mem_op', 3, 'memory request kind'),
    ('mem_slot', 2, 'triple member of a correspondence read'),
    ('mem_base', 2, 'row base, absolute or candidate pose'),
    ('mem_row', 8, 'row, offset from the base, or iterations back for a point re-read'),
    ('mem_sel_lo', 4, 'write data bits 31:0'),
    ('mem_sel_hi', 4, 'write data bits 63:32'),
    ('mem_stage', 4, 'kernel stage predicate'),
    ('ld_issue', 1, 'write captured memory data to port 3'),
    ('ld_src', 2, 'bearing, point, hypothesis row or threshold'),
    ('ld_word', 2, '32-bit word of the source'),
    ('ld_dst', 5, ''),
    ('ld_stage', 4, 'kernel stage predicate'),
    ('shift', 1, 'first word of a kernel iteration'),
    ('loop', 1, 'last word of the kernel'),
    ('last', 1, 'last word of a routine'),
    ('idle', 6, 'idle cycles after this word'),
]

WORD_BITS = sum(width for _, width, _ in TOP_FIELDS)
LANE_BITS = sum(width for _, width, _ in LANE_FIELDS)


def new_word():
    word = {name: 0 for name, _, _ in TOP_FIELDS if name not in ('rd_addr', 'lane')}
    word['rd_addr'] = [0] * READ_PORTS
    word['lane'] = [{name: 0 for name, _, _ in LANE_FIELDS} for _ in range(MAX_LANES)]
    return word


def _put(value, width, name):
    if value < 0 or value >= (1 << width):
        raise ValueError(f'field {name} value {value} does not fit {width} bits')
    return value


def pack(word):
    bits = 0
    for name, width, _ in TOP_FIELDS:
        if name == 'rd_addr':
            field = 0
            for port in reversed(range(READ_PORTS)):
                field = (field << 5) | _put(word['rd_addr'][port], 5, 'rd_addr')
        elif name == 'lane':
            field = 0
            for lane in reversed(range(MAX_LANES)):
                for lane_name, lane_width, _ in LANE_FIELDS:
                    field = (field << lane_width) | _put(word['lane'][lane][lane_name], lane_width, lane_name)
        else:
            field = _put(word[name], width, name)
        bits = (bits << width) | field
    return bits


def unpack(bits):
    word = new_word()
    for name, width, _ in reversed(TOP_FIELDS):
        field = bits & ((1 << width) - 1)
        bits >>= width
        if name == 'rd_addr':
            for port in range(READ_PORTS):
                word['rd_addr'][port] = (field >> (5 * port)) & 31
        elif name == 'lane':
            for lane in range(MAX_LANES):
                chunk = (field >> (LANE_BITS * lane)) & ((1 << LANE_BITS) - 1)
                for lane_name, lane_width, _ in reversed(LANE_FIELDS):
                    word['lane'][lane][lane_name] = chunk & ((1 << lane_width) - 1)
                    chunk >>= lane_width
        else:
            word[name] = field
    return word


def _declarations(fields, kind):
    rows = []
    for name, width, comment in fields:
        if kind == 'top' and name == 'rd_addr':
            decl = f'logic [{READ_PORTS - 1}:0][4:0]'
        elif kind == 'top' and name == 'lane':
            decl = f'lane_word_t [{MAX_LANES - 1}:0]'
        else:
            decl = 'logic' if width == 1 else f'logic [{width - 1}:0]'
        rows.append((f'{decl} {name};', comment))
    column = max(len(text) for text, _ in rows) + 1
    return [f'    {text:<{column}}// {comment}'.rstrip() if comment else f'    {text}' for text, comment in rows]


def sv_typedefs():
    lines = ['  typedef struct packed {']
    lines += _declarations(LANE_FIELDS, 'lane')
    lines += ['  } lane_word_t;', '', '  typedef struct packed {']
    lines += _declarations(TOP_FIELDS, 'top')
    lines.append('  } microword_t;')
    return lines
