# ============================================================================
# cavlc.py  CAVLC residual block records, ITU-T H.264 clause 9.2
# ============================================================================

from .beats import table_record, level_record, CAT_CHROMA_DC

COEFF_TOKEN_CHROMA_DC_TABLE = 4
TOTAL_ZEROS_TABLE_BASE = 6
TOTAL_ZEROS_CHROMA_DC_TABLE_BASE = 21
RUN_BEFORE_TABLE_BASE = 24


def coeff_token_table(n_c):
    if n_c < 0:
        return COEFF_TOKEN_CHROMA_DC_TABLE
    if n_c < 2:
        return 0
    if n_c < 4:
        return 1
    if n_c < 8:
        return 2
    return 3


def nonzero_levels(coefficients):
    """Nonzero coefficients from the highest frequency down."""
    return [value for value in reversed(coefficients) if value]


def trailing_ones(levels):
    count = 0
    for value in levels[:3]:
        if abs(value) != 1:
            break
        count += 1
    return count


def total_zeros(coefficients):
    last = max(index for index, value in enumerate(coefficients) if value)
    return sum(1 for value in coefficients[:last] if value == 0)


def runs_before(coefficients):
    """Zeros in front of each nonzero coefficient, highest frequency first."""
    runs = []
    run = 0
    for value in coefficients:
        if value:
            runs.append(run)
            run = 0
        else:
            run += 1
    return runs[::-1]


def next_suffix_length(suffix_length, level):
    if suffix_length == 0:
        suffix_length = 1
    if abs(level) > (3 << (suffix_length - 1)) and suffix_length < 6:
        suffix_length += 1
    return suffix_length


def residual_block_cavlc(coefficients, cat, n_c):
    """Records of one residual_block_cavlc(), in bitstream order."""
    max_num_coeff = len(coefficients)
    levels = nonzero_levels(coefficients)
    total_coeff = len(levels)
    ones = trailing_ones(levels)

    # coeff_token with the trailing ones signs
    signs = 0
    for value in levels[:ones]:
        signs = (signs << 1) | int(value < 0)
    table = COEFF_TOKEN_CHROMA_DC_TABLE if cat == CAT_CHROMA_DC else coeff_token_table(n_c)
    records = [table_record(table, 4 * total_coeff + ones, ones, signs)]
    if total_coeff == 0:
        return records

    # levels
    suffix_length = 1 if total_coeff > 10 and ones < 3 else 0
    for index in range(ones, total_coeff):
        reduced = index == ones and ones < 3
        records.append(level_record(levels[index], suffix_length, reduced))
        suffix_length = next_suffix_length(suffix_length, levels[index])

    # total_zeros
    zeros_left = total_zeros(coefficients)
    if total_coeff < max_num_coeff:
        base = TOTAL_ZEROS_CHROMA_DC_TABLE_BASE if cat == CAT_CHROMA_DC else TOTAL_ZEROS_TABLE_BASE
        records.append(table_record(base + total_coeff - 1, zeros_left))

    # run_before
    for run in runs_before(coefficients)[:total_coeff - 1]:
        if zeros_left == 0:
            break
        records.append(table_record(RUN_BEFORE_TABLE_BASE + min(zeros_left, 7) - 1, run))
        zeros_left -= run
    return records
