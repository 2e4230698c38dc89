# ============================================================================
# test_model.py  Checks of the reference model against known codes
# ============================================================================

import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
if ROOT not in sys.path:
    sys.path.insert(0, ROOT)

from model import beats, vlc, cavlc, binarization  # noqa: E402
from model.bitstream import BitWriter, pack_words, bits_to_string  # noqa: E402
from model.cabac import (ArithmeticEncoder, init_state, init_states, init_word,  # noqa: E402
                         init_values, context_store_words, BIN_REGULAR, BIN_BYPASS,
                         BIN_TERMINATE)
from model.cabac_tables import RANGE_TAB_LPS, TRANS_IDX_LPS, TRANS_IDX_MPS  # noqa: E402
from model.partition import run_partition  # noqa: E402
from model.top import emulation_prevention, axi_bytes, context_init_words  # noqa: E402
from model.vlc_tables import H264_TABLES, VC1_TABLES, VC1_ESCAPE  # noqa: E402


def code_string(code):
    return bits_to_string(code.value, code.length)


class BitReader:
    def __init__(self, bits):
        self.bits = bits
        self.position = 0

    def read(self, count=1):
        value = 0
        for _ in range(count):
            bit = int(self.bits[self.position]) if self.position < len(self.bits) else 0
            value = (value << 1) | bit
            self.position += 1
        return value


# ============================================================================
# Exp-Golomb
# ============================================================================

def test_exp_golomb_known_codes():
    assert code_string(vlc.ue(0)) == "1"
    assert code_string(vlc.ue(1)) == "010"
    assert code_string(vlc.ue(3)) == "00100"
    assert code_string(vlc.ue(7)) == "0001000"
    assert code_string(vlc.se(1)) == "010"
    assert code_string(vlc.se(-1)) == "011"
    assert code_string(vlc.se(-2)) == "00101"
    assert code_string(vlc.te(0, 1)) == "1"
    assert code_string(vlc.te(1, 1)) == "0"
    assert code_string(vlc.te(2, 5)) == "011"


def decode_ue(reader):
    zeros = 0
    while reader.read() == 0:
        zeros += 1
    return (1 << zeros) - 1 + reader.read(zeros)


def test_exp_golomb_round_trip():
    values = list(range(300)) + [65534, 32767]
    bits = "".join(code_string(vlc.ue(v)) for v in values)
    reader = BitReader(bits)
    assert [decode_ue(reader) for _ in values] == values

    signed = list(range(-200, 200)) + [32767, -32767]
    bits = "".join(code_string(vlc.se(v)) for v in signed)
    reader = BitReader(bits)
    decoded = []
    for _ in signed:
        code_num = decode_ue(reader)
        decoded.append((code_num + 1) // 2 if code_num & 1 else -(code_num // 2))
    assert decoded == signed


def test_exp_golomb_longest_code_is_refused():
    for record in (beats.ue_record(65535), beats.se_record(-32768)):
        try:
            vlc.code_pair(record)
        except beats.UndefinedInput:
            continue
        raise AssertionError("a 33-bit Exp-Golomb code was accepted")


# ============================================================================
# CAVLC levels, ITU-T H.264 clause 9.2.2.1
# ============================================================================

def test_cavlc_level_known_codes():
    def level(value, suffix_length, reduced=False):
        code, clipped = vlc.cavlc_level(value, suffix_length, reduced)
        return code_string(code), clipped

    assert level(1, 0) == ("1", False)
    assert level(-1, 0) == ("01", False)
    assert level(2, 0) == ("001", False)
    assert level(2, 0, True) == ("1", False)
    assert level(8, 0) == ("0" * 14 + "1" + "0000", False)
    assert level(16, 0) == ("0" * 15 + "1" + "0" * 12, False)
    assert level(3, 1) == ("001" + "0", False)
    assert level(-3, 1) == ("001" + "1", False)
    assert level(3000, 0) == ("0" * 15 + "1" + "111111111110", True)
    assert level(-3000, 0) == ("0" * 15 + "1" + "111111111111", True)


def decode_level(reader, suffix_length, reduced):
    prefix = 0
    while reader.read() == 0:
        prefix += 1
    if prefix == 14 and suffix_length == 0:
        size = 4
    elif prefix >= 15:
        size = prefix - 3
    else:
        size = suffix_length
    code = (min(15, prefix) << suffix_length) + reader.read(size)
    if prefix >= 15 and suffix_length == 0:
        code += 15
    if reduced:
        code += 2
    return (code + 2) >> 1 if code % 2 == 0 else (-code - 1) >> 1


def test_cavlc_level_round_trip():
    generator = random.Random(11)
    for _ in range(3000):
        suffix_length = generator.randint(0, 6)
        reduced = generator.random() < 0.3
        limit = 4000 if suffix_length < 2 else 6000
        value = generator.choice([1, -1]) * generator.randint(2 if reduced else 1, limit)
        code, clipped = vlc.cavlc_level(value, suffix_length, reduced)
        decoded = decode_level(BitReader(code_string(code)), suffix_length, reduced)
        if clipped:
            assert abs(decoded) < abs(value) and (decoded < 0) == (value < 0)
        else:
            assert decoded == value, (value, suffix_length, reduced)


# ============================================================================
# CAVLC residual block records
# ============================================================================

def test_cavlc_block_records():
    # Levels 0 3 -1 0 0 -1 1 0 1 in scan order, then zeros
    coefficients = [0, 3, -1, 0, 0, -1, 1, 0, 1] + [0] * 7
    records = cavlc.residual_block_cavlc(coefficients, beats.CAT_LUMA_4X4, 0)
    token = records[0]
    assert (token.vk, token.varg, token.vval) == (beats.VK_TABLE, 0, 4 * 5 + 3)
    assert (token.flen, token.fval) == (3, 0b001)
    level_1 = records[1]
    assert (level_1.vk, level_1.varg) == (beats.VK_LEVEL, 0)
    assert beats.to_signed(level_1.vval, 16) == -1
    level_2 = records[2]
    assert beats.to_signed(level_2.vval, 16) == 3 and level_2.varg == 1
    total = records[3]
    assert (total.varg, total.vval) == (6 + 5 - 1, 4)
    runs = [(record.varg, record.vval) for record in records[4:]]
    assert runs == [(24 + 4 - 1, 1), (24 + 3 - 1, 0), (24 + 3 - 1, 2), (24 + 1 - 1, 0)]


def test_suffix_length_start_and_growth():
    coefficients = [5, 4, 4, 3, 3, 2, 2, 2, 2, 2, 2, 1, 0, 0, 0, 0]
    records = cavlc.residual_block_cavlc(coefficients, beats.CAT_LUMA_4X4, 0)
    levels = [record for record in records if record.vk == beats.VK_LEVEL]
    assert [record.varg for record in levels[:3]] == [1 | 8, 1, 1]
    assert [record.varg & 7 for record in levels] == [1, 1, 1, 1, 1, 1, 1, 1, 1, 2, 2]


# ============================================================================
# VC-1 run-level codes
# ============================================================================

def decode_run_level(reader, table_id):
    inverse = {bits_to_string(*code): key for key, code in VC1_TABLES[table_id].items()}
    escape = bits_to_string(*VC1_ESCAPE[table_id])

    def read_code():
        text = ""
        while text not in inverse and text != escape:
            text += str(reader.read())
        return text

    text = read_code()
    if text != escape:
        last, run, level = inverse[text]
        return last, run, -level if reader.read() else level
    if reader.read():
        last, run, level = inverse[read_code()]
        level += vlc.delta_level(table_id, last, run)
    elif reader.read():
        last, run, level = inverse[read_code()]
        run += vlc.delta_run(table_id, last, level) + 1
    else:
        last, run = reader.read(), reader.read(6)
        sign, level = reader.read(), reader.read(11)
        return last, run, -level if sign else level
    return last, run, -level if reader.read() else level


def test_vc1_run_level_round_trip():
    generator = random.Random(5)
    modes = set()
    for table_id in VC1_TABLES:
        entries = sorted(VC1_TABLES[table_id])
        for _ in range(600):
            last, run, level = generator.choice(entries)
            choice = generator.random()
            if choice < 0.25:
                level += vlc.delta_level(table_id, last, run)
            elif choice < 0.5:
                run = min(63, run + vlc.delta_run(table_id, last, level) + 1)
            elif choice < 0.7:
                run, level = generator.randint(0, 63), generator.randint(1, 2047)
            value = -level if generator.random() < 0.5 else level
            code = vlc.vc1_run_level(table_id, last, run, value)
            text = code_string(code)
            escape = bits_to_string(*VC1_ESCAPE[table_id])
            modes.add(text[len(escape):len(escape) + 2] if text.startswith(escape) else "table")
            assert decode_run_level(BitReader(text), table_id) == (last, run, value)
    assert {"table", "00", "01"} <= modes and ("10" in modes or "11" in modes)


# ============================================================================
# CABAC arithmetic coder
# ============================================================================

def test_cabac_tables_spot_values():
    assert list(RANGE_TAB_LPS[0]) == [128, 176, 208, 240]
    assert RANGE_TAB_LPS[1][0] == 128 and RANGE_TAB_LPS[12][3] == 128
    assert RANGE_TAB_LPS[62][3] == 9 and RANGE_TAB_LPS[63][0] == 2
    assert TRANS_IDX_LPS[0] == 0 and TRANS_IDX_LPS[1] == 0 and TRANS_IDX_LPS[62] == 38
    assert TRANS_IDX_MPS[0] == 1 and TRANS_IDX_MPS[61] == 62 and TRANS_IDX_MPS[62] == 62


def encode_bits(bins, states):
    writer = BitWriter()
    encoder = ArithmeticEncoder(writer, states)
    for bin_type, value, ctx_idx in bins:
        encoder.encode(bin_type, value, ctx_idx)
    return bits_to_string(writer.pending, writer.pending_length) if not writer.stream else (
        "".join(format(byte, "08b") for byte in writer.stream)
        + bits_to_string(writer.pending, writer.pending_length))


def test_cabac_hand_checked_sequence():
    # MPS then LPS on a context at pStateIdx 0, then the terminate bin 1.
    # By hand, the MPS leaves range 270. The LPS sets range 128 and low 142
    # and puts the suppressed first bit. The flush renormalizes range 2 seven
    # times and writes 1000 0 11 0 11.
    states = [(0, 0)] * 1024
    bins = [(BIN_REGULAR, 0, 7), (BIN_REGULAR, 1, 7), (BIN_TERMINATE, 1, 0)]
    assert encode_bits(bins, states) == "1000011011"

    # Bypass 1, 1, 0 then the terminate bin 1
    bins = [(BIN_BYPASS, 1, 0), (BIN_BYPASS, 1, 0), (BIN_BYPASS, 0, 0), (BIN_TERMINATE, 1, 0)]
    assert encode_bits(bins, states) == "110111110001"


def test_cabac_bypass_carry_boundary():
    # A bypass 0 from low 512 gives exactly 1024, which puts a 1 and clears low
    writer = BitWriter()
    encoder = ArithmeticEncoder(writer, [(0, 0)] * 1024)
    encoder.cod_i_low = 512
    encoder.first_bit_flag = 0
    encoder.encode_bypass(0)
    assert (encoder.cod_i_low, encoder.bits_outstanding) == (0, 0)
    assert bits_to_string(writer.pending, writer.pending_length) == "1"


class ArithmeticDecoder:
    """Decoding engine of clause 9.3.3.2."""

    def __init__(self, reader, states):
        self.reader = reader
        self.states = [list(state) for state in states]
        self.cod_i_range = 510
        self.cod_i_offset = self.reader.read(9)

    def renorm_d(self):
        while self.cod_i_range < 256:
            self.cod_i_range <<= 1
            self.cod_i_offset = (self.cod_i_offset << 1) | self.reader.read()

    def decision(self, ctx_idx):
        state = self.states[ctx_idx]
        p_state, val_mps = state
        lps = RANGE_TAB_LPS[p_state][(self.cod_i_range >> 6) & 3]
        self.cod_i_range -= lps
        if self.cod_i_offset >= self.cod_i_range:
            value = 1 - val_mps
            self.cod_i_offset -= self.cod_i_range
            self.cod_i_range = lps
            if p_state == 0:
                state[1] = 1 - val_mps
            state[0] = TRANS_IDX_LPS[p_state]
        else:
            value = val_mps
            state[0] = TRANS_IDX_MPS[p_state]
        self.renorm_d()
        return value

    def bypass(self):
        self.cod_i_offset = (self.cod_i_offset << 1) | self.reader.read()
        if self.cod_i_offset >= self.cod_i_range:
            self.cod_i_offset -= self.cod_i_range
            return 1
        return 0

    def terminate(self):
        self.cod_i_range -= 2
        if self.cod_i_offset >= self.cod_i_range:
            return 1
        self.renorm_d()
        return 0


def test_cabac_round_trip():
    generator = random.Random(3)
    states = [(generator.randint(0, 62), generator.randint(0, 1)) for _ in range(1024)]
    for _ in range(40):
        bins = []
        for _ in range(generator.randint(1, 600)):
            kind = generator.random()
            if kind < 0.7:
                ctx_idx = generator.choice([5, 6, 13, 418, 419, 1023])
                bins.append((BIN_REGULAR, int(generator.random() < 0.3), ctx_idx))
            elif kind < 0.95:
                bins.append((BIN_BYPASS, generator.randint(0, 1), 0))
            else:
                bins.append((BIN_TERMINATE, 0, 0))
        bins.append((BIN_TERMINATE, 1, 0))
        bits = encode_bits(bins, states)
        assert bits.endswith("1")

        decoder = ArithmeticDecoder(BitReader(bits), states)
        for bin_type, value, ctx_idx in bins:
            if bin_type == BIN_REGULAR:
                assert decoder.decision(ctx_idx) == value
            elif bin_type == BIN_BYPASS:
                assert decoder.bypass() == value
            else:
                assert decoder.terminate() == value
        assert decoder.reader.position == len(bits)


def test_context_initialization():
    assert init_state(0, 64, 26) == (0, 1)
    assert init_state(0, 63, 26) == (0, 0)
    assert init_state(-128, 0, 51) == (62, 0)
    assert init_state(127, 127, 51) == (62, 1)
    assert init_state(-28, 127, 30) == (((-28 * 30) >> 4) + 127 - 64, 1)

    table = [0] * 256
    table[64 * 2 + 418 // 16] = init_word([(0, 0)] * 2 + [(-5, 90)] + [(0, 0)] * 13)
    assert init_values(table, 2, 418) == (-5, 90)
    words = context_init_words(table, 32, 2)
    p_state, val_mps = init_state(-5, 90, 32)
    assert (words[418 // 8] >> (8 * (418 % 8))) & 0xFF == (val_mps << 6) | p_state
    assert len(context_store_words([(0, 0)] * 1024)) == 128


# ============================================================================
# CABAC binarization
# ============================================================================

def test_mvd_bins():
    bins = binarization.mvd_bins(-3, 40, 2)
    assert [(b.type, b.value, b.ctx) for b in bins] == [
        (0, 1, 42), (0, 1, 43), (0, 1, 44), (0, 0, 45), (1, 1, 0)]
    bins = binarization.mvd_bins(9, 47, 0)
    assert [b.ctx for b in bins[:9]] == [47, 50, 51, 52, 53, 53, 53, 53, 53]
    assert [b.value for b in bins[9:]] == [0, 0, 0, 0, 0]


def test_residual_block_bins():
    coefficients = [2, 0, -1] + [0] * 13
    bins = binarization.residual_block_cabac(beats.CAT_LUMA_4X4, coefficients, 3)
    expected = [
        (0, 1, 85 + 8 + 3),
        (0, 1, 105 + 29 + 0), (0, 0, 166 + 29 + 0),
        (0, 0, 105 + 29 + 1),
        (0, 1, 105 + 29 + 2), (0, 1, 166 + 29 + 2),
        (0, 0, 227 + 20 + 1), (1, 1, 0),
        (0, 1, 227 + 20 + 2), (0, 0, 227 + 20 + 5 + 0), (1, 0, 0)]
    assert [(b.type, b.value, b.ctx) for b in bins] == expected

    large = [0] * 63 + [20]
    bins = binarization.residual_block_cabac(beats.CAT_LUMA_8X8, large, 0)
    assert bins[0] == (0, 0, 402 + 0) and bins[-1] == (1, 0, 0)
    prefix = [b for b in bins if b.type == 0 and b.ctx >= 426]
    assert len(prefix) == 14 and prefix[0].ctx == 426 + 1 and prefix[1].ctx == 426 + 5
    assert [b.value for b in bins[-7:-1]] == [1, 1, 1, 0, 1, 0]


# ============================================================================
# Partition and merger
# ============================================================================

def test_word_packing():
    words = pack_words(bytes(range(1, 10)))
    assert words[0] == (0x0102030405060708, 8, 0)
    assert words[1] == (0x0900000000000000, 1, 1)
    words = pack_words(bytes(range(1, 17)))
    assert [(word.bytes, word.last) for word in words] == [(8, 0), (8, 1)]


def test_emulation_prevention():
    assert emulation_prevention(bytes([0, 0, 0])) == bytes([0, 0, 3, 0])
    assert emulation_prevention(bytes([0, 0, 1])) == bytes([0, 0, 3, 1])
    assert emulation_prevention(bytes([0, 0, 3])) == bytes([0, 0, 3, 3])
    assert emulation_prevention(bytes([0, 0, 4])) == bytes([0, 0, 4])
    assert emulation_prevention(bytes([0, 0, 0, 0, 2])) == bytes([0, 0, 3, 0, 0, 3, 2])
    assert emulation_prevention(bytes([0, 5, 0, 0])) == bytes([0, 5, 0, 0])


def test_emulation_prevention_across_words_and_slices():
    first = pack_words(bytes([9] * 7 + [0, 0, 2, 7]))
    second = pack_words(bytes([0, 0, 0]))
    received = axi_bytes(first + second)
    assert [byte for byte, _ in received] == [9] * 7 + [0, 0, 3, 2, 7] + [0, 0, 3, 0]
    assert [index for index, (_, last) in enumerate(received) if last] == [11, 15]

    # Zero count cleared after a last word
    tail = pack_words(bytes([5, 0, 0]))
    head = pack_words(bytes([1, 6]))
    assert [byte for byte, _ in axi_bytes(tail + head)] == [5, 0, 0, 1, 6]


def test_partition_vlc_slice():
    stream = [
        beats.slice_beat(beats.STD_CAVLC, 26, 0, 4, 0),
        beats.elem_beat([beats.ue_record(3), beats.se_record(-2, 4, 0xA), beats.EMPTY_RECORD]),
        beats.elem_beat([beats.Record(beats.VK_RESERVED, 0, 0, 0, 0), beats.te_record(1, 1)]),
        beats.end_beat(1),
        0xF << 124,
    ]
    result = run_partition(stream, [0] * 256)
    # 00100 00101 1010 0 and the stop bit; the reserved record is dropped
    assert result.words == [(0b0010000101101001 << 48, 2, 1)]
    assert result.pairs == 3 and result.bins == 0 and result.error


def test_partition_cabac_slice():
    table = [0] * 256
    stream = [
        beats.slice_beat(beats.STD_CABAC, 26, 3, 1, 0),
        beats.elem_beat([beats.flc_record(3, 5)]),
        beats.cstart_beat(),
        beats.celem_term_beat(1),
        beats.end_beat(0),
    ]
    result = run_partition(stream, table)
    # 101 then alignment ones, then the flush of the terminate bin alone
    states = [(63 - 1, 0)] * 1024
    flush = encode_bits([(BIN_TERMINATE, 1, 0)], states)
    expected = "10111111" + flush
    expected += "0" * (-len(expected) % 8)
    data = int(expected, 2) << (64 - len(expected))
    assert result.words == [(data, len(expected) // 8, 1)] and not result.error
    assert result.trace[:5] == [("ctx_req", 26, 3), ("record", beats.flc_record(3, 5).pack()),
                                ("align1",), ("cabac",), ("arith_start",)]


def test_neighbour_n_c_and_availability():
    # Two columns. Macroblock 1 sees macroblock 0 on its left, macroblock 2
    # sees it above, and a new slice at the next position sees neither.
    def block(blk, dense):
        return beats.block_beats(beats.CAT_LUMA_4X4, [1] * 16 if dense else [0] * 16, blk)

    stream = [beats.slice_beat(beats.STD_CAVLC, 26, 0, 2, 0)]
    stream += block(5, True) + block(10, True) + [beats.mbend_beat()]
    stream += block(0, False) + [beats.mbend_beat()]
    stream += block(0, False) + [beats.mbend_beat(), beats.end_beat(1)]
    stream += [beats.slice_beat(beats.STD_CAVLC, 26, 0, 2, 1)]
    stream += block(0, False) + [beats.mbend_beat(), beats.end_beat(1)]
    result = run_partition(stream, [0] * 256)
    tokens = [beats.Record.unpack(event[1]) for event in result.trace if event[0] == "record"]
    tables = [record.varg for record in tokens if record.vk == beats.VK_TABLE and record.flen]
    empty = [record.varg for record in tokens if record.vval == 0]
    assert tables[:2] == [0, 0] and empty == [3, 3, 0]


# ============================================================================
# Committed case files
# ============================================================================

CASES = os.path.join(ROOT, "tests", "cases")
CASE_NAMES = ("workload", "vlc_rate", "cavlc", "cavlc_held", "vc1", "cabac_mix", "mixed", "reset")


def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip() and not line.startswith("//")]


def decode_table(reader, table_id):
    inverse = {bits_to_string(*code): symbol for symbol, code in H264_TABLES[table_id].items()}
    text = ""
    while text not in inverse:
        text += str(reader.read())
        assert len(text) <= 16, f"no code of table {table_id} matches {text}"
    return inverse[text]


def check_record(reader, record):
    """Parses one codeword pair and compares it with the record."""
    if record.vk in (beats.VK_UE, beats.VK_SE):
        code_num = decode_ue(reader)
        if record.vk == beats.VK_UE:
            assert code_num == record.vval & 0xFFFF
        else:
            value = (code_num + 1) // 2 if code_num & 1 else -(code_num // 2)
            assert value == beats.to_signed(record.vval & 0xFFFF, 16)
    elif record.vk == beats.VK_TE:
        if record.varg == 1:
            assert reader.read() == 1 - (record.vval & 1)
        else:
            assert decode_ue(reader) == record.vval & 0xFFFF
    elif record.vk == beats.VK_TABLE:
        assert decode_table(reader, record.varg) == record.vval & 0x7F
    elif record.vk == beats.VK_LEVEL:
        value = beats.to_signed(record.vval & 0xFFFF, 16)
        suffix_length, reduced = record.varg & 7, record.varg >> 3
        level = decode_level(reader, suffix_length, reduced)
        if vlc.cavlc_level(value, suffix_length, reduced)[1]:
            # Clipped to level_prefix 15 with level_suffix 4094 or 4095
            largest = "0" * 15 + "1" + format(0xFFE | int(value < 0), "012b")
            assert level == decode_level(BitReader(largest), suffix_length, reduced)
        else:
            assert level == value
    elif record.vk == beats.VK_RUNLEVEL:
        level = beats.to_signed((beats.field(record.varg, 4, 3) << 10) | (record.vval & 0x3FF), 12)
        expected = (beats.field(record.vval, 16, 16), beats.field(record.vval, 15, 10), level)
        assert decode_run_level(reader, record.varg & 7) == expected
    assert reader.read(record.flen) == record.fval


def check_slices(result, init_table):
    """Parses every slice by following the model's trace of records and bins."""
    slices = iter(result.slices)
    reader = None
    decoder = None
    slice_qp = init_type = None
    for event in result.trace:
        if reader is None:
            stream = next(slices)
            reader = BitReader("".join(format(byte, "08b") for byte in stream))
        kind = event[0]
        if kind == "ctx_req":
            slice_qp, init_type = event[1], event[2]
        elif kind == "record":
            check_record(reader, beats.Record.unpack(event[1]))
        elif kind == "align1":
            while reader.position % 8:
                assert reader.read() == 1
        elif kind == "arith_start":
            decoder = ArithmeticDecoder(reader, init_states(init_table, slice_qp, init_type))
        elif kind == "bin":
            _, bin_type, value, ctx_idx = event
            if bin_type == BIN_REGULAR:
                assert decoder.decision(ctx_idx) == value
            elif bin_type == BIN_BYPASS:
                assert decoder.bypass() == value
            else:
                assert decoder.terminate() == value
        elif kind in ("end_stop", "end_nostop"):
            if kind == "end_stop":
                assert reader.read() == 1
            while reader.position % 8:
                assert reader.read() == 0
            assert reader.position == len(reader.bits)
            reader = None
    assert reader is None and next(slices, None) is None


def check_case(name):
    directory = os.path.join(CASES, name)
    init_table = read_hex(os.path.join(directory, "init.hex"))
    assert len(init_table) == 256
    bins = pairs = errors = 0
    for partition in range(4):
        beat_list = read_hex(os.path.join(directory, f"qz{partition}.hex"))
        assert beat_list[0] == len(beat_list) - 1
        result = run_partition(beat_list[1:], init_table)
        errors |= int(result.error) << partition

        words = read_hex(os.path.join(directory, f"bs{partition}.hex"))
        assert words[0] == len(words) - 1
        assert words[1:] == [(w.last << 68) | (w.bytes << 64) | w.data for w in result.words]

        expected = read_hex(os.path.join(directory, f"exp{partition}.hex"))
        assert expected[0] == len(expected) - 1
        assert expected[1:] == [(last << 8) | byte for byte, last in axi_bytes(result.words)]

        check_slices(result, init_table)
        if partition == 0:
            bins, pairs = result.bins, result.pairs
    assert read_hex(os.path.join(directory, "counts.hex")) == [bins, pairs, 3, errors]
    assert errors == {"cavlc": 0b0100, "cavlc_held": 0b0001}.get(name, 0)


def test_case_files_match_model():
    for name in CASE_NAMES:
        check_case(name)


def case_generator():
    sys.path.insert(0, os.path.join(ROOT, "tools"))
    import gen_cases
    return gen_cases


def check_case_matches_generator(name):
    """The committed files of a case are those that its generator writes now."""
    import tempfile
    from pathlib import Path
    gen_cases = case_generator()
    committed = Path(CASES) / name
    with tempfile.TemporaryDirectory() as folder:
        streams, text = gen_cases.CASES[name]()
        gen_cases.write_case(name, streams, text, Path(folder))
        made = Path(folder) / name
        assert sorted(path.name for path in made.iterdir()) == sorted(path.name for path in committed.iterdir())
        for path in made.iterdir():
            assert path.read_text() == (committed / path.name).read_text(), f"{name}/{path.name}"


def check_unchecked_first(name, partition):
    """The partition's first slice, and no other, is a slice whose bytes are not compared."""
    expected = read_hex(os.path.join(CASES, name, f"exp{partition}.hex"))
    assert expected[1] == case_generator().UNCHECKED_BYTE
    assert expected[2:].count(case_generator().UNCHECKED_BYTE) == 0


# The model refuses out-of-order beats, so these cases are held to their generator instead.
def test_order_cases_match_generator():
    for name in ("order_request", "order_celem", "order_slice"):
        check_case_matches_generator(name)
        for partition in range(4):
            check_unchecked_first(name, partition)


def largest_outstanding(beat_list):
    """Largest bitsOutstanding of the model's encoder over the bins of one CABAC slice."""
    encoder = ArithmeticEncoder(BitWriter(), [(0, 0)] * 1024)
    largest = 0
    for beat in beat_list:
        if beats.beat_kind(beat) != beats.KIND_CELEM:
            continue
        for item in binarization.celem_bins(beat):
            encoder.encode(item.type, item.value, item.ctx)
            largest = max(largest, encoder.bits_outstanding)
    return largest


# The first slice of partitions 0, 2 and 3 is beyond the model's limits, so the case is held
# to its generator. Partition 1's slice is at the limit and is parsed against its bins like
# the other cases.
def test_outstanding_case():
    name = "outstanding"
    limit = case_generator().OUTSTANDING_LIMIT
    check_case_matches_generator(name)
    for partition in (0, 2, 3):
        first = read_hex(os.path.join(CASES, name, f"qz{partition}.hex"))[1:]
        first_end = next(index for index, beat in enumerate(first) if beats.beat_kind(beat) == beats.KIND_END)
        assert largest_outstanding(first[:first_end]) == limit + 1
        check_unchecked_first(name, partition)
    assert read_hex(os.path.join(CASES, name, "counts.hex"))[3] == 0b1101

    init_table = read_hex(os.path.join(CASES, name, "init.hex"))
    held = read_hex(os.path.join(CASES, name, "qz1.hex"))[1:]
    assert largest_outstanding(held) == limit
    result = run_partition(held, init_table)
    assert not result.error
    check_slices(result, init_table)
    assert read_hex(os.path.join(CASES, name, "exp1.hex"))[1:] == [
        (last << 8) | byte for byte, last in axi_bytes(result.words)]


def table_entries_by_place(name, partition):
    """Table entries of the full ELEM beats of one partition, for each record place."""
    beat_list = read_hex(os.path.join(CASES, name, f"qz{partition}.hex"))[1:]
    found = [set(), set(), set()]
    index = 0
    while index < len(beat_list):
        beat = beat_list[index]
        index += 1
        if beats.beat_kind(beat) == beats.KIND_BLOCK:
            index += beats.coefficient_beat_count(beats.decode_block(beat).ncoef)
            continue
        if beats.beat_kind(beat) != beats.KIND_ELEM:
            continue
        records = beats.decode_elem(beat)
        if any(record.is_empty() for record in records):
            continue
        for place, record in enumerate(records):
            if record.vk == beats.VK_TABLE:
                found[place].add((record.varg, record.vval))
            elif record.vk == beats.VK_RUNLEVEL:
                level = beats.to_signed((beats.field(record.varg, 4, 3) << 10)
                                        | (record.vval & 0x3FF), 12)
                found[place].add((record.varg & 7, beats.field(record.vval, 16, 16),
                                  beats.field(record.vval, 15, 10), abs(level)))
    return found


# Each partition must send every table code to each of its three VLC engines.
def test_cases_code_every_table_entry():
    h264 = {(table_id, symbol) for table_id, table in H264_TABLES.items() for symbol in table}
    vc1_entries = {(table_id,) + key for table_id, table in VC1_TABLES.items() for key in table}
    for partition in range(4):
        for place, found in enumerate(table_entries_by_place("cavlc", partition)):
            missing = h264 - found
            assert not missing, f"cavlc partition {partition} place {place} lacks {sorted(missing)[:4]}"
        for place, found in enumerate(table_entries_by_place("vc1", partition)):
            missing = vc1_entries - found
            assert not missing, f"vc1 partition {partition} place {place} lacks {sorted(missing)[:4]}"



# Three long pairs in one beat must meet the packer at every word offset,
# offset 63 included, where they need more than 127 bits.
def test_long_pairs_at_every_word_offset():
    from model.partition import Partition
    for partition in range(4):
        stream = read_hex(os.path.join(CASES, "mixed", f"qz{partition}.hex"))
        coder = Partition(read_hex(os.path.join(CASES, "mixed", "init.hex")))
        offsets = set()
        code_records = coder.code_records

        def record_offsets(records):
            lengths = [vlc.code_pair(record).code.length for record in records if not record.is_empty()]
            if len(lengths) == 3 and min(lengths) >= 28:
                offsets.add(coder.bit_position() % 64)
            code_records(records)

        coder.code_records = record_offsets
        for beat in stream[1:1 + stream[0]]:
            coder.push(beat)
        missing = set(range(64)) - offsets
        assert not missing, f"mixed partition {partition}: no long-pair beat at offsets {sorted(missing)[:8]}"

if __name__ == "__main__":
    names = [name for name in sorted(globals()) if name.startswith("test_")]
    failed = 0
    for name in names:
        try:
            globals()[name]()
        except Exception as fault:  # noqa: BLE001
            failed += 1
            print(f"FAIL {name}: {fault!r}")
    print(f"{len(names) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)
