# ============================================================================
# cabac.py  CABAC context initialization and arithmetic encoder
# ============================================================================

from .cabac_tables import RANGE_TAB_LPS, TRANS_IDX_LPS, TRANS_IDX_MPS

CONTEXTS = 1024
CONTEXTS_PER_INIT_WORD = 16
INIT_WORDS_PER_TYPE = CONTEXTS // CONTEXTS_PER_INIT_WORD
STORE_WORDS = 128
STATES_PER_STORE_WORD = 8

BIN_REGULAR = 0
BIN_BYPASS = 1
BIN_TERMINATE = 2


def clip3(low, high, value):
    return max(low, min(high, value))


def to_signed8(value):
    return value - 256 if value & 0x80 else value


# ----------------------------------------------------------------------------
# Context initialization, ITU-T H.264 clause 9.3.1.1
# ----------------------------------------------------------------------------

def init_state(m, n, slice_qp):
    """Returns (pStateIdx, valMPS)."""
    pre_ctx_state = clip3(1, 126, ((m * clip3(0, 51, slice_qp)) >> 4) + n)
    if pre_ctx_state <= 63:
        return 63 - pre_ctx_state, 0
    return pre_ctx_state - 64, 1


def init_values(init_table, init_type, ctx_idx):
    """(m, n) of one context from the 256-bit init table words."""
    word = init_table[INIT_WORDS_PER_TYPE * init_type + ctx_idx // CONTEXTS_PER_INIT_WORD]
    entry = (word >> (16 * (ctx_idx % CONTEXTS_PER_INIT_WORD))) & 0xFFFF
    return to_signed8(entry >> 8), to_signed8(entry & 0xFF)


def init_word(values):
    """One init table word from sixteen (m, n) pairs, context c%16 = 0 first."""
    word = 0
    for index, (m, n) in enumerate(values):
        word |= (((m & 0xFF) << 8) | (n & 0xFF)) << (16 * index)
    return word


def init_states(init_table, slice_qp, init_type):
    return [init_state(*init_values(init_table, init_type, ctx_idx), slice_qp)
            for ctx_idx in range(CONTEXTS)]


def context_store_words(states):
    """Context store words: byte b of word a holds context 8a+b as {valMPS, pStateIdx}."""
    words = []
    for address in range(STORE_WORDS):
        word = 0
        for byte in range(STATES_PER_STORE_WORD):
            p_state, val_mps = states[STATES_PER_STORE_WORD * address + byte]
            word |= ((val_mps << 6) | p_state) << (8 * byte)
        words.append(word)
    return words


# ----------------------------------------------------------------------------
# Arithmetic encoder, ITU-T H.264 clause 9.3.4
# ----------------------------------------------------------------------------

class ArithmeticEncoder:
    def __init__(self, writer, states):
        self.writer = writer
        self.states = [list(state) for state in states]
        self.cod_i_low = 0
        self.cod_i_range = 510
        self.first_bit_flag = 1
        self.bits_outstanding = 0
        self.bins = 0

    def put_bit(self, bit):
        if self.first_bit_flag:
            self.first_bit_flag = 0
        else:
            self.writer.write_bit(bit)
        while self.bits_outstanding > 0:
            self.writer.write_bit(1 - bit)
            self.bits_outstanding -= 1

    def renorm_e(self):
        while self.cod_i_range < 256:
            if self.cod_i_low < 256:
                self.put_bit(0)
            elif self.cod_i_low >= 512:
                self.cod_i_low -= 512
                self.put_bit(1)
            else:
                self.cod_i_low -= 256
                self.bits_outstanding += 1
            self.cod_i_range <<= 1
            self.cod_i_low <<= 1

    def encode_decision(self, ctx_idx, bin_val):
        state = self.states[ctx_idx]
        p_state, val_mps = state
        q_cod_i_range_idx = (self.cod_i_range >> 6) & 3
        cod_i_range_lps = RANGE_TAB_LPS[p_state][q_cod_i_range_idx]
        self.cod_i_range -= cod_i_range_lps
        if bin_val != val_mps:
            self.cod_i_low += self.cod_i_range
            self.cod_i_range = cod_i_range_lps
            if p_state == 0:
                state[1] = 1 - val_mps
            state[0] = TRANS_IDX_LPS[p_state]
        else:
            state[0] = TRANS_IDX_MPS[p_state]
        self.renorm_e()
        self.bins += 1

    def encode_bypass(self, bin_val):
        self.cod_i_low <<= 1
        if bin_val:
            self.cod_i_low += self.cod_i_range
        if self.cod_i_low >= 1024:
            self.put_bit(1)
            self.cod_i_low -= 1024
        elif self.cod_i_low < 512:
            self.put_bit(0)
        else:
            self.cod_i_low -= 512
            self.bits_outstanding += 1
        self.bins += 1

    def encode_terminate(self, bin_val):
        self.cod_i_range -= 2
        self.bins += 1
        if bin_val:
            self.cod_i_low += self.cod_i_range
            self.encode_flush()
        else:
            self.renorm_e()

    def encode_flush(self):
        # The last of the two written bits is the rbsp_stop_one_bit.
        self.cod_i_range = 2
        self.renorm_e()
        self.put_bit((self.cod_i_low >> 9) & 1)
        self.writer.write(((self.cod_i_low >> 7) & 3) | 1, 2)

    def encode(self, bin_type, bin_val, ctx_idx=0):
        if bin_type == BIN_REGULAR:
            self.encode_decision(ctx_idx, bin_val)
        elif bin_type == BIN_BYPASS:
            self.encode_bypass(bin_val)
        else:
            self.encode_terminate(bin_val)
