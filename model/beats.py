# ============================================================================
# beats.py  Quantizer beat and codeword-pair record formats
# ============================================================================

from collections import namedtuple


class UndefinedInput(Exception):
    """Input for which the interface defines no outcome."""


# ----------------------------------------------------------------------------
# Field access
# ----------------------------------------------------------------------------

def field(word, msb, lsb):
    return (word >> lsb) & ((1 << (msb - lsb + 1)) - 1)


def place(value, msb, lsb):
    width = msb - lsb + 1
    if value < 0 or value >> width:
        raise UndefinedInput(f"value {value} does not fit bits {msb}:{lsb}")
    return value << lsb


def to_signed(value, width):
    if value >> (width - 1):
        return value - (1 << width)
    return value


def to_unsigned(value, width):
    if not -(1 << (width - 1)) <= value < (1 << (width - 1)):
        raise UndefinedInput(f"value {value} is not a {width}-bit signed number")
    return value & ((1 << width) - 1)


# ----------------------------------------------------------------------------
# Beat kinds and codes
# ----------------------------------------------------------------------------

KIND_SLICE = 1
KIND_ELEM = 2
KIND_CELEM = 3
KIND_CSTART = 4
KIND_BLOCK = 5
KIND_MBEND = 6
KIND_END = 7

STD_CAVLC = 0
STD_CABAC = 1
STD_VC1 = 2

INIT_TYPE_I = 3

CK_BINS = 0
CK_BYPASS = 1
CK_TERM = 2
CK_MVD = 3

CAT_LUMA_DC = 0
CAT_LUMA_AC = 1
CAT_LUMA_4X4 = 2
CAT_CHROMA_DC = 3
CAT_CHROMA_AC = 4
CAT_LUMA_8X8 = 5
CAT_VC1 = 6

MAX_NUM_COEFF = {0: 16, 1: 15, 2: 16, 3: 4, 4: 15, 5: 64}


def beat_kind(beat):
    return field(beat, 127, 124)


# ----------------------------------------------------------------------------
# Codeword-pair records
# ----------------------------------------------------------------------------

VK_NONE = 0
VK_UE = 1
VK_SE = 2
VK_TE = 3
VK_TABLE = 4
VK_LEVEL = 5
VK_RUNLEVEL = 6
VK_RESERVED = 7

RECORD_BITS = 41


class Record(namedtuple("Record", "vk varg vval flen fval")):
    __slots__ = ()

    def pack(self):
        return (place(self.vk, 40, 38)
                | place(self.varg, 37, 33)
                | place(self.vval, 32, 16)
                | place(self.flen, 15, 12)
                | place(self.fval, 11, 0))

    @classmethod
    def unpack(cls, word):
        return cls(field(word, 40, 38),
                   field(word, 37, 33),
                   field(word, 32, 16),
                   field(word, 15, 12),
                   field(word, 11, 0))

    def is_empty(self):
        return self.vk == VK_NONE and self.flen == 0


EMPTY_RECORD = Record(VK_NONE, 0, 0, 0, 0)


def flc_record(length, value):
    return Record(VK_NONE, 0, 0, length, value)


def ue_record(value, flen=0, fval=0):
    return Record(VK_UE, 0, value, flen, fval)


def se_record(value, flen=0, fval=0):
    return Record(VK_SE, 0, to_unsigned(value, 16), flen, fval)


def te_record(value, range_max, flen=0, fval=0):
    return Record(VK_TE, range_max, value, flen, fval)


def table_record(table_id, symbol, flen=0, fval=0):
    return Record(VK_TABLE, table_id, symbol, flen, fval)


def level_record(level, suffix_length, reduced):
    return Record(VK_LEVEL, suffix_length | (int(reduced) << 3), to_unsigned(level, 16), 0, 0)


def runlevel_record(table_id, last, run, level):
    level_bits = to_unsigned(level, 12)
    varg = table_id | ((level_bits >> 10) << 3)
    vval = place(last, 16, 16) | place(run, 15, 10) | (level_bits & 0x3FF)
    return Record(VK_RUNLEVEL, varg, vval, 0, 0)


# ----------------------------------------------------------------------------
# Beat builders
# ----------------------------------------------------------------------------

def slice_beat(std, qp, init_type, mb_cols, first_col):
    return (place(KIND_SLICE, 127, 124)
            | place(std, 123, 122)
            | place(qp, 121, 116)
            | place(init_type, 115, 114)
            | place(mb_cols, 113, 105)
            | place(first_col, 104, 97))


def elem_beat(records):
    if len(records) > 3:
        raise UndefinedInput("an ELEM beat holds three records")
    beat = place(KIND_ELEM, 127, 124)
    for index, record in enumerate(records):
        beat |= record.pack() << (RECORD_BITS * index)
    return beat


def celem_bins_beat(bins):
    if not 1 <= len(bins) <= 8:
        raise UndefinedInput("a BINS beat holds 1 to 8 bins")
    beat = place(KIND_CELEM, 127, 124) | place(CK_BINS, 123, 120) | place(len(bins), 119, 116)
    for index, (value, ctx_idx) in enumerate(bins):
        beat |= place(value, 11 * index + 10, 11 * index + 10)
        beat |= place(ctx_idx, 11 * index + 9, 11 * index)
    return beat


def celem_bypass_beat(value, count):
    if not 1 <= count <= 32 or value >> count:
        raise UndefinedInput("a BYPASS beat holds 1 to 32 bins")
    return (place(KIND_CELEM, 127, 124)
            | place(CK_BYPASS, 123, 120)
            | place(count, 117, 112)
            | place(value, 31, 0))


def celem_term_beat(value):
    return place(KIND_CELEM, 127, 124) | place(CK_TERM, 123, 120) | place(value, 0, 0)


def celem_mvd_beat(value, ctx_offset, bin0_inc):
    return (place(KIND_CELEM, 127, 124)
            | place(CK_MVD, 123, 120)
            | place(bin0_inc, 27, 26)
            | place(ctx_offset, 25, 16)
            | place(to_unsigned(value, 16), 15, 0))


def cstart_beat():
    return place(KIND_CSTART, 127, 124)


def block_beats(cat, coefficients, blk=0, comp=0, intra=0, table=0):
    count = len(coefficients)
    header = (place(KIND_BLOCK, 127, 124)
              | place(cat, 123, 121)
              | place(blk, 120, 117)
              | place(comp, 116, 116)
              | place(intra, 115, 115)
              | place(table, 114, 112)
              | place(count, 110, 104))
    beats = [header]
    for start in range(0, count, 8):
        beat = 0
        for index, value in enumerate(coefficients[start:start + 8]):
            beat |= to_unsigned(value, 16) << (16 * index)
        beats.append(beat)
    return beats


def mbend_beat(pcm=0, skip=0, intra=0):
    return (place(KIND_MBEND, 127, 124)
            | place(pcm, 123, 123)
            | place(skip, 122, 122)
            | place(intra, 121, 121))


def end_beat(stop):
    return place(KIND_END, 127, 124) | place(stop, 123, 123)


# ----------------------------------------------------------------------------
# Beat decoders
# ----------------------------------------------------------------------------

SliceHeader = namedtuple("SliceHeader", "std qp init_type mb_cols first_col")
BlockHeader = namedtuple("BlockHeader", "cat blk comp intra table ncoef")
MbEnd = namedtuple("MbEnd", "pcm skip intra")


def decode_slice(beat):
    return SliceHeader(field(beat, 123, 122),
                       field(beat, 121, 116),
                       field(beat, 115, 114),
                       field(beat, 113, 105),
                       field(beat, 104, 97))


def decode_elem(beat):
    return [Record.unpack(field(beat, RECORD_BITS * i + 40, RECORD_BITS * i)) for i in range(3)]


def decode_block(beat):
    return BlockHeader(field(beat, 123, 121),
                       field(beat, 120, 117),
                       field(beat, 116, 116),
                       field(beat, 115, 115),
                       field(beat, 114, 112),
                       field(beat, 110, 104))


def decode_coefficients(beats, count):
    values = []
    for index in range(count):
        word = field(beats[index // 8], 16 * (index % 8) + 15, 16 * (index % 8))
        values.append(to_signed(word, 16))
    return values


def decode_mbend(beat):
    return MbEnd(field(beat, 123, 123), field(beat, 122, 122), field(beat, 121, 121))


def coefficient_beat_count(ncoef):
    return (ncoef + 7) // 8
