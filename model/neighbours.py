# ============================================================================
# neighbours.py  Neighbour data, nC and coded_block_flag ctxIdxInc
# ============================================================================

from .beats import (UndefinedInput, CAT_LUMA_DC, CAT_LUMA_AC, CAT_LUMA_4X4, CAT_CHROMA_DC,
                    CAT_CHROMA_AC, CAT_LUMA_8X8)

PCM_TOTAL_COEFF = 16


class MacroblockData:
    """Per-block TotalCoeff and coded_block_flag of one macroblock."""

    def __init__(self):
        self.luma_total = [0] * 16
        self.luma_flag = [0] * 16
        self.chroma_total = [[0] * 4, [0] * 4]
        self.chroma_flag = [[0] * 4, [0] * 4]
        self.luma_dc_flag = 0
        self.chroma_dc_flag = [0, 0]
        self.pcm = 0

    @classmethod
    def pcm_macroblock(cls):
        data = cls()
        data.luma_total = [PCM_TOTAL_COEFF] * 16
        data.luma_flag = [1] * 16
        data.chroma_total = [[PCM_TOTAL_COEFF] * 4, [PCM_TOTAL_COEFF] * 4]
        data.chroma_flag = [[1] * 4, [1] * 4]
        data.luma_dc_flag = 1
        data.chroma_dc_flag = [1, 1]
        data.pcm = 1
        return data


# ----------------------------------------------------------------------------
# Block positions
# ----------------------------------------------------------------------------

def luma_position(blk):
    x = 2 * ((blk >> 2) & 1) + (blk & 1)
    y = 2 * ((blk >> 3) & 1) + ((blk >> 1) & 1)
    return x, y


def luma_index(x, y):
    return 8 * (y >> 1) + 4 * (x >> 1) + 2 * (y & 1) + (x & 1)


def chroma_index(x, y):
    return 2 * y + x


def cond_term_flag(data, x, y, cat, comp, intra):
    """condTermFlagN of a neighbouring block, or of the macroblock for DC blocks."""
    if data is None:
        return intra
    if data.pcm:
        return 1
    if cat == CAT_LUMA_DC:
        return data.luma_dc_flag
    if cat == CAT_CHROMA_DC:
        return data.chroma_dc_flag[comp]
    if cat == CAT_CHROMA_AC:
        return data.chroma_flag[comp][chroma_index(x, y)]
    return data.luma_flag[luma_index(x, y)]


# ----------------------------------------------------------------------------
# Neighbour state of one partition
# ----------------------------------------------------------------------------

class Neighbours:
    def __init__(self):
        self.above = {}
        self.left = None
        self.mb_cols = 1
        self.first_col = 0
        self.mb_index = 0
        self.current = MacroblockData()

    def start_slice(self, mb_cols, first_col):
        if not 1 <= mb_cols <= 256 or first_col >= mb_cols:
            raise UndefinedInput(f"mb_cols {mb_cols} first_col {first_col}")
        self.mb_cols = mb_cols
        self.first_col = first_col
        self.mb_index = 0
        self.current = MacroblockData()

    @property
    def column(self):
        return (self.first_col + self.mb_index) % self.mb_cols

    def left_macroblock(self):
        if self.column > 0 and self.mb_index >= 1:
            return self.left
        return None

    def above_macroblock(self):
        if self.mb_index >= self.mb_cols:
            return self.above[self.column]
        return None

    # ------------------------------------------------------------------
    # Neighbouring blocks: (macroblock data or None, x, y)
    # ------------------------------------------------------------------

    def luma_neighbours(self, blk):
        x, y = luma_position(blk)
        left = (self.current, x - 1, y) if x > 0 else (self.left_macroblock(), 3, y)
        above = (self.current, x, y - 1) if y > 0 else (self.above_macroblock(), x, 3)
        return left, above

    def chroma_neighbours(self, blk):
        x, y = blk & 1, blk >> 1
        left = (self.current, x - 1, y) if x > 0 else (self.left_macroblock(), 1, y)
        above = (self.current, x, y - 1) if y > 0 else (self.above_macroblock(), x, 1)
        return left, above

    # ------------------------------------------------------------------
    # nC, clause 9.2.1
    # ------------------------------------------------------------------

    def n_c(self, cat, blk, comp):
        if cat == CAT_CHROMA_DC:
            return -1
        if cat == CAT_CHROMA_AC:
            neighbours = self.chroma_neighbours(blk)
            counts = [data.chroma_total[comp][chroma_index(x, y)]
                      for data, x, y in neighbours if data is not None]
        else:
            neighbours = self.luma_neighbours(0 if cat == CAT_LUMA_DC else blk)
            counts = [data.luma_total[luma_index(x, y)]
                      for data, x, y in neighbours if data is not None]
        if len(counts) == 2:
            return (counts[0] + counts[1] + 1) >> 1
        if counts:
            return counts[0]
        return 0

    # ------------------------------------------------------------------
    # coded_block_flag ctxIdxInc, clause 9.3.3.1.1.9
    # ------------------------------------------------------------------

    def coded_block_flag_inc(self, cat, blk, comp, intra):
        if cat in (CAT_LUMA_DC, CAT_CHROMA_DC):
            neighbours = [(self.left_macroblock(), 0, 0), (self.above_macroblock(), 0, 0)]
        elif cat == CAT_CHROMA_AC:
            neighbours = self.chroma_neighbours(blk)
        else:
            neighbours = self.luma_neighbours(blk)
        flags = [cond_term_flag(data, x, y, cat, comp, intra) for data, x, y in neighbours]
        return flags[0] + 2 * flags[1]

    # ------------------------------------------------------------------
    # Updates
    # ------------------------------------------------------------------

    def record_block(self, cat, blk, comp, coefficients):
        total = sum(1 for value in coefficients if value)
        flag = int(total > 0)
        data = self.current
        if cat == CAT_LUMA_DC:
            data.luma_dc_flag = flag
        elif cat in (CAT_LUMA_AC, CAT_LUMA_4X4):
            data.luma_total[blk] = total
            data.luma_flag[blk] = flag
        elif cat == CAT_CHROMA_DC:
            data.chroma_dc_flag[comp] = flag
        elif cat == CAT_CHROMA_AC:
            data.chroma_total[comp][blk] = total
            data.chroma_flag[comp][blk] = flag
        elif cat == CAT_LUMA_8X8:
            for index in range(4 * blk, 4 * blk + 4):
                data.luma_flag[index] = 1

    def end_macroblock(self, pcm, skip):
        if pcm and skip:
            raise UndefinedInput("a macroblock cannot be both I_PCM and skipped")
        if pcm:
            self.current = MacroblockData.pcm_macroblock()
        elif skip:
            self.current = MacroblockData()
        self.above[self.column] = self.current
        self.left = self.current
        self.mb_index += 1
        self.current = MacroblockData()
