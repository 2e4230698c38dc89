# ============================================================================
# binarization.py  CABAC bins and context indices of elements and blocks
# ============================================================================

from collections import namedtuple

from .beats import (UndefinedInput, field, to_signed, CK_BINS, CK_BYPASS, CK_TERM, CK_MVD,
                    CAT_CHROMA_DC, CAT_LUMA_8X8)
from .cabac import BIN_REGULAR, BIN_BYPASS, BIN_TERMINATE

Bin = namedtuple("Bin", "type value ctx")


def regular(value, ctx_idx):
    return Bin(BIN_REGULAR, value, ctx_idx)


def bypass(value):
    return Bin(BIN_BYPASS, value, 0)


def terminate(value):
    return Bin(BIN_TERMINATE, value, 0)


# ----------------------------------------------------------------------------
# Binarizations, ITU-T H.264 clause 9.3.2
# ----------------------------------------------------------------------------

def truncated_unary(value, c_max):
    """Bin values of TU with cMax."""
    values = [1] * min(value, c_max)
    if value < c_max:
        values.append(0)
    return values


def exp_golomb_bypass(value, k):
    """Bypass bins of the k-th order Exp-Golomb suffix (clause 9.3.2.3)."""
    bins = []
    while value >= (1 << k):
        bins.append(bypass(1))
        value -= 1 << k
        k += 1
    bins.append(bypass(0))
    while k > 0:
        k -= 1
        bins.append(bypass((value >> k) & 1))
    return bins


# ----------------------------------------------------------------------------
# mvd_lX, UEG3 with signedValFlag 1 and uCoff 9
# ----------------------------------------------------------------------------

MVD_U_COFF = 9
MVD_PREFIX_INC = (None, 3, 4, 5, 6, 6, 6, 6, 6)


def mvd_bins(value, ctx_offset, bin0_inc):
    magnitude = abs(value)
    bins = []
    for index, bin_val in enumerate(truncated_unary(magnitude, MVD_U_COFF)):
        inc = bin0_inc if index == 0 else MVD_PREFIX_INC[index]
        bins.append(regular(bin_val, ctx_offset + inc))
    if magnitude >= MVD_U_COFF:
        bins += exp_golomb_bypass(magnitude - MVD_U_COFF, 3)
    if magnitude:
        bins.append(bypass(int(value < 0)))
    return bins


# ----------------------------------------------------------------------------
# CELEM beats
# ----------------------------------------------------------------------------

def celem_bins(beat):
    kind = field(beat, 123, 120)
    if kind == CK_BINS:
        count = field(beat, 119, 116)
        if not 1 <= count <= 8:
            raise UndefinedInput(f"BINS count {count}")
        return [regular(field(beat, 11 * i + 10, 11 * i + 10), field(beat, 11 * i + 9, 11 * i))
                for i in range(count)]
    if kind == CK_BYPASS:
        count = field(beat, 117, 112)
        if not 1 <= count <= 32:
            raise UndefinedInput(f"BYPASS count {count}")
        value = field(beat, 31, 0)
        return [bypass((value >> (count - 1 - i)) & 1) for i in range(count)]
    if kind == CK_TERM:
        return [terminate(field(beat, 0, 0))]
    if kind == CK_MVD:
        bin0_inc = field(beat, 27, 26)
        if bin0_inc > 2:
            raise UndefinedInput(f"mvd bin 0 ctxIdxInc {bin0_inc}")
        return mvd_bins(to_signed(field(beat, 15, 0), 16), field(beat, 25, 16), bin0_inc)
    raise UndefinedInput(f"CELEM kind {kind}")


# ----------------------------------------------------------------------------
# Residual blocks, frame coding (clauses 9.3.2.7 and 9.3.3.1.3)
# ----------------------------------------------------------------------------

CODED_BLOCK_FLAG_OFFSET = 85
SIGNIFICANT_OFFSET = 105
LAST_SIGNIFICANT_OFFSET = 166
ABS_LEVEL_OFFSET = 227
SIGNIFICANT_8X8_OFFSET = 402
LAST_SIGNIFICANT_8X8_OFFSET = 417
ABS_LEVEL_8X8_OFFSET = 426

CODED_BLOCK_FLAG_CAT_OFFSET = (0, 4, 8, 12, 16)
SIGNIFICANT_CAT_OFFSET = (0, 15, 29, 44, 47)
ABS_LEVEL_CAT_OFFSET = (0, 10, 20, 30, 39)

# ITU-T H.264 Table 9-43, frame coded blocks, levelListIdx 0 to 62
SIGNIFICANT_8X8_INC = (
    0,  1,  2,  3,  4,  5,  5,  4,  4,  3,  3,  4,  4,  4,  5,  5,
    4,  4,  4,  4,  3,  3,  6,  7,  7,  7,  8,  9,  10, 9,  8,  7,
    7,  6,  11, 12, 13, 11, 6,  7,  8,  9,  14, 10, 9,  8,  6,  11,
    12, 13, 11, 6,  9,  14, 10, 9,  11, 12, 13, 11, 14, 10, 12)

LAST_SIGNIFICANT_8X8_INC = (
    0,  1,  1,  1,  1,  1,  1,  1,  1,  1,  1,  1,  1,  1,  1,  1,
    2,  2,  2,  2,  2,  2,  2,  2,  2,  2,  2,  2,  2,  2,  2,  2,
    3,  3,  3,  3,  3,  3,  3,  3,  4,  4,  4,  4,  4,  4,  4,  4,
    5,  5,  5,  5,  6,  6,  6,  6,  7,  7,  7,  7,  8,  8,  8)

ABS_LEVEL_U_COFF = 14


def coded_block_flag_ctx(cat, inc):
    return CODED_BLOCK_FLAG_OFFSET + CODED_BLOCK_FLAG_CAT_OFFSET[cat] + inc


def significant_ctx(cat, index):
    if cat == CAT_LUMA_8X8:
        return SIGNIFICANT_8X8_OFFSET + SIGNIFICANT_8X8_INC[index]
    inc = min(index, 2) if cat == CAT_CHROMA_DC else index
    return SIGNIFICANT_OFFSET + SIGNIFICANT_CAT_OFFSET[cat] + inc


def last_significant_ctx(cat, index):
    if cat == CAT_LUMA_8X8:
        return LAST_SIGNIFICANT_8X8_OFFSET + LAST_SIGNIFICANT_8X8_INC[index]
    inc = min(index, 2) if cat == CAT_CHROMA_DC else index
    return LAST_SIGNIFICANT_OFFSET + SIGNIFICANT_CAT_OFFSET[cat] + inc


def abs_level_ctx(cat, inc):
    if cat == CAT_LUMA_8X8:
        return ABS_LEVEL_8X8_OFFSET + inc
    return ABS_LEVEL_OFFSET + ABS_LEVEL_CAT_OFFSET[cat] + inc


def significance_map(cat, coefficients):
    last = max(index for index, value in enumerate(coefficients) if value)
    bins = []
    for index in range(len(coefficients) - 1):
        significant = int(coefficients[index] != 0)
        bins.append(regular(significant, significant_ctx(cat, index)))
        if significant:
            is_last = int(index == last)
            bins.append(regular(is_last, last_significant_ctx(cat, index)))
            if is_last:
                break
    return bins


def coeff_abs_level_minus1(cat, value, num_gt1, num_eq1):
    bins = []
    prefix = truncated_unary(min(value, ABS_LEVEL_U_COFF), ABS_LEVEL_U_COFF)
    for index, bin_val in enumerate(prefix):
        if index == 0:
            inc = 0 if num_gt1 else min(4, 1 + num_eq1)
        else:
            inc = 5 + min(4 - int(cat == CAT_CHROMA_DC), num_gt1)
        bins.append(regular(bin_val, abs_level_ctx(cat, inc)))
    if value >= ABS_LEVEL_U_COFF:
        bins += exp_golomb_bypass(value - ABS_LEVEL_U_COFF, 0)
    return bins


def residual_block_cabac(cat, coefficients, coded_block_flag_inc):
    """Bins of one residual_block_cabac(); the flag inc is unused for cat 5."""
    coded = any(coefficients)
    bins = []
    if cat != CAT_LUMA_8X8:
        bins.append(regular(int(coded), coded_block_flag_ctx(cat, coded_block_flag_inc)))
    elif not coded:
        raise UndefinedInput("an 8x8 block has no coded_block_flag and must hold a coefficient")
    if not coded:
        return bins

    bins += significance_map(cat, coefficients)

    num_gt1 = 0
    num_eq1 = 0
    for value in reversed(coefficients):
        if not value:
            continue
        bins += coeff_abs_level_minus1(cat, abs(value) - 1, num_gt1, num_eq1)
        bins.append(bypass(int(value < 0)))
        if abs(value) == 1:
            num_eq1 += 1
        else:
            num_gt1 += 1
    return bins
