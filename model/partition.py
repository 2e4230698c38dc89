# ============================================================================
# partition.py  Partition model from quantizer beats to output words
# ============================================================================

from collections import namedtuple

from .beats import (UndefinedInput, beat_kind, decode_slice, decode_elem, decode_block,
                    decode_coefficients, decode_mbend, coefficient_beat_count, field,
                    KIND_SLICE, KIND_ELEM, KIND_CELEM, KIND_CSTART, KIND_BLOCK, KIND_MBEND,
                    KIND_END, STD_CAVLC, STD_CABAC, STD_VC1, CAT_LUMA_8X8, CAT_VC1,
                    MAX_NUM_COEFF, VK_RESERVED, runlevel_record)
from .bitstream import BitWriter, pack_words
from .binarization import celem_bins, residual_block_cabac, terminate
from .cabac import ArithmeticEncoder, init_states, BIN_TERMINATE
from .cavlc import residual_block_cavlc
from .neighbours import Neighbours
from .vlc import code_pair

# Trace events, named after the record commands and bins inside the partition
TRACE_RECORD = "record"
TRACE_ALIGN1 = "align1"
TRACE_CABAC = "cabac"
TRACE_START = "arith_start"
TRACE_BIN = "bin"
TRACE_END_STOP = "end_stop"
TRACE_END_NOSTOP = "end_nostop"
TRACE_CTX_REQ = "ctx_req"

PartitionResult = namedtuple("PartitionResult", "words bins pairs error trace slices")

MAX_BLOCK_INDEX = {0: 0, 1: 15, 2: 15, 3: 0, 4: 3, 5: 3}


class SliceState:
    def __init__(self, header):
        self.header = header
        self.writer = BitWriter()
        self.encoder = None
        self.flushed = False


class Partition:
    """Codes the beats of one partition (Vsetin-EC interface, sections 4 to 6)."""

    def __init__(self, init_table):
        self.init_table = init_table
        self.neighbours = Neighbours()
        self.slice = None
        self.pending_block = None
        self.words = []
        self.slices = []
        self.trace = []
        self.bins = 0
        self.pairs = 0
        self.error = False

    # ------------------------------------------------------------------
    # Beat loop
    # ------------------------------------------------------------------

    def push(self, beat):
        if self.pending_block is not None:
            header, coefficient_beats = self.pending_block
            coefficient_beats.append(beat)
            if len(coefficient_beats) == coefficient_beat_count(header.ncoef):
                self.pending_block = None
                self.block(header, decode_coefficients(coefficient_beats, header.ncoef))
            return

        kind = beat_kind(beat)
        if kind == KIND_BLOCK:
            header = decode_block(beat)
            self.pending_block = (header, [])
            if header.ncoef == 0:
                raise UndefinedInput("a block without coefficients")
        elif kind == KIND_SLICE:
            self.start_slice(decode_slice(beat))
        elif kind == KIND_ELEM:
            self.elem(decode_elem(beat))
        elif kind == KIND_CELEM:
            self.celem(beat)
        elif kind == KIND_CSTART:
            self.cstart()
        elif kind == KIND_MBEND:
            self.mbend(decode_mbend(beat))
        elif kind == KIND_END:
            self.end(field(beat, 123, 123))
        else:
            self.error = True

    def finish(self):
        if self.slice is not None or self.pending_block is not None:
            raise UndefinedInput("input ends inside a slice")
        return PartitionResult(self.words, self.bins, self.pairs, self.error, self.trace,
                               self.slices)

    def run(self, beats):
        for beat in beats:
            self.push(beat)
        return self.finish()

    def bit_position(self):
        """Bits written so far in the open slice."""
        return len(self.slice.writer)

    def require_slice(self, standards):
        if self.slice is None or self.slice.header.std not in standards:
            raise UndefinedInput("beat outside a slice of its standard")

    # ------------------------------------------------------------------
    # Records and bins
    # ------------------------------------------------------------------

    def code_records(self, records):
        for record in records:
            if record.is_empty():
                continue
            code, error = code_pair(record)
            self.error |= error
            if record.vk == VK_RESERVED:
                continue
            self.trace.append((TRACE_RECORD, record.pack()))
            self.pairs += 1
            self.slice.writer.write(code.value, code.length)

    def code_bins(self, bins):
        encoder = self.slice.encoder
        if encoder is None or self.slice.flushed:
            raise UndefinedInput("bins outside the arithmetic coded part of a slice")
        for item in bins:
            self.trace.append((TRACE_BIN, item.type, item.value, item.ctx))
            encoder.encode(item.type, item.value, item.ctx)
            self.bins += 1
            if item.type == BIN_TERMINATE and item.value:
                self.slice.flushed = True

    # ------------------------------------------------------------------
    # Beat kinds
    # ------------------------------------------------------------------

    def start_slice(self, header):
        if self.slice is not None:
            raise UndefinedInput("SLICE before the END of the previous slice")
        if header.std > STD_VC1 or header.qp > 51:
            raise UndefinedInput(f"slice header {header}")
        self.slice = SliceState(header)
        self.neighbours.start_slice(header.mb_cols, header.first_col)
        if header.std == STD_CABAC:
            self.trace.append((TRACE_CTX_REQ, header.qp, header.init_type))

    def elem(self, records):
        self.require_slice((STD_CAVLC, STD_CABAC, STD_VC1))
        if self.slice.encoder is not None:
            raise UndefinedInput("ELEM after CSTART")
        self.code_records(records)

    def celem(self, beat):
        self.require_slice((STD_CABAC,))
        self.code_bins(celem_bins(beat))

    def cstart(self):
        self.require_slice((STD_CABAC,))
        if self.slice.encoder is not None:
            raise UndefinedInput("second CSTART in a slice")
        writer = self.slice.writer
        self.trace.append((TRACE_ALIGN1,))
        writer.pad_to_byte(1)
        self.trace.append((TRACE_CABAC,))
        self.trace.append((TRACE_START,))
        header = self.slice.header
        states = init_states(self.init_table, header.qp, header.init_type)
        self.slice.encoder = ArithmeticEncoder(writer, states)

    def block(self, header, coefficients):
        std = None if self.slice is None else self.slice.header.std
        cat = header.cat
        if std == STD_VC1:
            if cat != CAT_VC1 or not 1 <= header.ncoef <= 64:
                raise UndefinedInput(f"block {header} in a VC-1 slice")
            self.vc1_block(header, coefficients)
            return

        if std is None or cat not in MAX_NUM_COEFF or header.ncoef != MAX_NUM_COEFF[cat]:
            raise UndefinedInput(f"block {header}")
        if header.blk > MAX_BLOCK_INDEX[cat]:
            raise UndefinedInput(f"block index {header.blk} for cat {cat}")

        if std == STD_CAVLC:
            if cat == CAT_LUMA_8X8:
                raise UndefinedInput("8x8 blocks are sent as four 4x4 scans under CAVLC")
            n_c = self.neighbours.n_c(cat, header.blk, header.comp)
            self.code_records(residual_block_cavlc(coefficients, cat, n_c))
        else:
            inc = self.neighbours.coded_block_flag_inc(cat, header.blk, header.comp, header.intra)
            self.code_bins(residual_block_cabac(cat, coefficients, inc))
        self.neighbours.record_block(cat, header.blk, header.comp, coefficients)

    def vc1_block(self, header, coefficients):
        nonzero = [index for index, value in enumerate(coefficients) if value]
        records = []
        previous = -1
        for index in nonzero:
            last = int(index == nonzero[-1])
            run = index - previous - 1
            records.append(runlevel_record(header.table, last, run, coefficients[index]))
            previous = index
        self.code_records(records)

    def mbend(self, flags):
        self.require_slice((STD_CAVLC, STD_CABAC, STD_VC1))
        self.neighbours.end_macroblock(flags.pcm, flags.skip)

    def end(self, stop):
        self.require_slice((STD_CAVLC, STD_CABAC, STD_VC1))
        writer = self.slice.writer
        if self.slice.header.std == STD_CABAC:
            if self.slice.encoder is None:
                raise UndefinedInput("a CABAC slice ends without CSTART")
            # A terminate bin of 1 that never came is coded here and sets the error flag
            if not self.slice.flushed:
                self.error = True
                self.code_bins([terminate(1)])
            self.trace.append((TRACE_END_NOSTOP,))
        elif stop:
            self.trace.append((TRACE_END_STOP,))
            writer.write_bit(1)
        else:
            self.trace.append((TRACE_END_NOSTOP,))
        writer.pad_to_byte(0)
        stream = writer.to_bytes()
        if not stream:
            raise UndefinedInput("a slice without bytes")
        self.slices.append(stream)
        self.words += pack_words(stream)
        self.slice = None


def run_partition(beats, init_table):
    return Partition(init_table).run(beats)
