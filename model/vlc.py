# ============================================================================
# vlc.py  Exp-Golomb, table, CAVLC level and VC-1 codeword pairs
# ============================================================================

from collections import namedtuple

from .beats import (UndefinedInput, field, to_signed, VK_NONE, VK_UE, VK_SE, VK_TE,
                    VK_TABLE, VK_LEVEL, VK_RUNLEVEL, VK_RESERVED)
from .vlc_tables import H264_TABLES, VC1_TABLES, VC1_ESCAPE

MAX_VLC_LENGTH = 32
MAX_FLC_LENGTH = 12

Code = namedtuple("Code", "value length")

PairResult = namedtuple("PairResult", "code error")


def concat(*codes):
    value = 0
    length = 0
    for code_value, code_length in codes:
        value = (value << code_length) | code_value
        length += code_length
    return Code(value, length)


# ----------------------------------------------------------------------------
# Exp-Golomb, ITU-T H.264 clause 9.1
# ----------------------------------------------------------------------------

def ue(code_num):
    value = code_num + 1
    return Code(value, 2 * value.bit_length() - 1)


def se(value):
    code_num = 2 * value - 1 if value > 0 else -2 * value
    return ue(code_num)


def te(value, range_max):
    if range_max == 1:
        return Code((value & 1) ^ 1, 1)
    return ue(value)


# ----------------------------------------------------------------------------
# Table codes, ITU-T H.264 clause 9.2
# ----------------------------------------------------------------------------

def table_code(table_id, symbol):
    table = H264_TABLES.get(table_id)
    if table is None or symbol not in table:
        raise UndefinedInput(f"symbol {symbol} is not in table {table_id}")
    return Code(*table[symbol])


# ----------------------------------------------------------------------------
# CAVLC level, ITU-T H.264 clause 9.2.2.1 (encoder side)
# ----------------------------------------------------------------------------

LEVEL_PREFIX_ESCAPE = 15
LEVEL_SUFFIX_ESCAPE_SIZE = 12


def level_code(level, reduced):
    code = 2 * level - 2 if level > 0 else -2 * level - 1
    if reduced:
        code -= 2
    return code


def cavlc_level(level, suffix_length, reduced):
    """Returns (code, clipped) for one level with level_prefix at most 15."""
    if level == 0 or not 0 <= suffix_length <= 6:
        raise UndefinedInput(f"level {level} with suffixLength {suffix_length}")
    code_number = level_code(level, reduced)
    if code_number < 0:
        raise UndefinedInput("a reduced levelCode needs a level of magnitude 2 or more")
    clipped = False

    if suffix_length == 0 and code_number < 14:
        prefix, suffix, suffix_size = code_number, 0, 0
    elif suffix_length == 0 and code_number < 30:
        prefix, suffix, suffix_size = 14, code_number - 14, 4
    elif suffix_length > 0 and code_number < (15 << suffix_length):
        prefix = code_number >> suffix_length
        suffix = code_number & ((1 << suffix_length) - 1)
        suffix_size = suffix_length
    else:
        escape_base = 30 if suffix_length == 0 else 15 << suffix_length
        prefix = LEVEL_PREFIX_ESCAPE
        suffix = code_number - escape_base
        suffix_size = LEVEL_SUFFIX_ESCAPE_SIZE

        # A level beyond level_prefix 15 is clipped to the largest magnitude of
        # its sign. The escape base is even, so the suffix parity is the sign.
        if suffix >> LEVEL_SUFFIX_ESCAPE_SIZE:
            suffix = 0xFFE | (suffix & 1)
            clipped = True

    code = Code((1 << suffix_size) | suffix, prefix + 1 + suffix_size)
    return code, clipped


# ----------------------------------------------------------------------------
# VC-1 run-level codes with escapes, SMPTE 421M clause 11
# ----------------------------------------------------------------------------

# Escape mode 3 uses fixed fields of 6 bits for the run and 11 bits for the
# level instead of the per-picture ESCRUNSZ and ESCLVLSZ of SMPTE 421M. This is
# a stated departure, and the RTL makes the same one.
ESCAPE_RUN_BITS = 6
ESCAPE_LEVEL_BITS = 11


def _delta_tables(table):
    largest_level = {}
    largest_run = {}
    for last, run, level in table:
        largest_level[(last, run)] = max(largest_level.get((last, run), 0), level)
        largest_run[(last, level)] = max(largest_run.get((last, level), -1), run)
    return largest_level, largest_run


DELTAS = {table_id: _delta_tables(table) for table_id, table in VC1_TABLES.items()}


def delta_level(table_id, last, run):
    return DELTAS[table_id][0].get((last, run), 0)


def delta_run(table_id, last, level_abs):
    return DELTAS[table_id][1].get((last, level_abs), -1)


def vc1_escape_mode(table_id, last, run, level_abs):
    """0 for a code of the table, else the escape mode 1, 2 or 3."""
    table = VC1_TABLES[table_id]
    if (last, run, level_abs) in table:
        return 0
    level_delta = delta_level(table_id, last, run)
    if level_abs > level_delta and (last, run, level_abs - level_delta) in table:
        return 1
    run_delta = delta_run(table_id, last, level_abs)
    if 0 <= run_delta < run and (last, run - run_delta - 1, level_abs) in table:
        return 2
    return 3


def vc1_run_level(table_id, last, run, level):
    table = VC1_TABLES.get(table_id)
    if table is None or level == 0:
        raise UndefinedInput(f"VC-1 table {table_id} level {level}")
    level_abs = abs(level)
    sign = Code(int(level < 0), 1)
    escape = Code(*VC1_ESCAPE[table_id])
    mode = vc1_escape_mode(table_id, last, run, level_abs)

    if mode == 0:
        return concat(table[(last, run, level_abs)], sign)
    if mode == 1:
        entry = table[(last, run, level_abs - delta_level(table_id, last, run))]
        return concat(escape, (1, 1), entry, sign)
    if mode == 2:
        entry = table[(last, run - delta_run(table_id, last, level_abs) - 1, level_abs)]
        return concat(escape, (1, 2), entry, sign)

    if run >> ESCAPE_RUN_BITS or level_abs >> ESCAPE_LEVEL_BITS:
        raise UndefinedInput(f"run {run} level {level} exceed the escape fields")
    return concat(escape, (0, 2), (last, 1), (run, ESCAPE_RUN_BITS), sign,
                  (level_abs, ESCAPE_LEVEL_BITS))


# ----------------------------------------------------------------------------
# Codeword pair of one record
# ----------------------------------------------------------------------------

def vlc_part(record):
    """Returns (code, error) for the VLC element of a record."""
    if record.vk == VK_NONE:
        return Code(0, 0), False
    if record.vk == VK_UE:
        return ue(record.vval & 0xFFFF), False
    if record.vk == VK_SE:
        return se(to_signed(record.vval & 0xFFFF, 16)), False
    if record.vk == VK_TE:
        return te(record.vval & 0xFFFF, record.varg), False
    if record.vk == VK_TABLE:
        return table_code(record.varg, record.vval & 0x7F), False
    if record.vk == VK_LEVEL:
        level = to_signed(record.vval & 0xFFFF, 16)
        return cavlc_level(level, record.varg & 7, (record.varg >> 3) & 1)
    if record.vk == VK_RUNLEVEL:
        level = to_signed((field(record.varg, 4, 3) << 10) | field(record.vval, 9, 0), 12)
        return vc1_run_level(record.varg & 7, field(record.vval, 16, 16),
                             field(record.vval, 15, 10), level), False
    raise UndefinedInput(f"VLC kind {record.vk}")


def code_pair(record):
    """Codes one record. A reserved kind is dropped and sets the error flag."""
    if record.vk == VK_RESERVED:
        return PairResult(Code(0, 0), True)
    vlc, error = vlc_part(record)
    if vlc.length > MAX_VLC_LENGTH:
        raise UndefinedInput(f"VLC part of {vlc.length} bits exceeds {MAX_VLC_LENGTH}")
    if record.flen > MAX_FLC_LENGTH or record.fval >> record.flen:
        raise UndefinedInput(f"FLC value {record.fval:#x} does not fit {record.flen} bits")
    return PairResult(concat(vlc, (record.fval, record.flen)), error)
