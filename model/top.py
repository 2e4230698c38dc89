# ============================================================================
# top.py  Top model of context initialization and merger bytes
# ============================================================================

from .cabac import init_states, context_store_words


def context_init_words(init_table, slice_qp, init_type):
    """The 128 words that context initialization writes into a partition's store."""
    return context_store_words(init_states(init_table, slice_qp, init_type))


def emulation_prevention(payload):
    """Inserts 0x03 after two zero bytes that precede a byte of 0x00 to 0x03."""
    output = bytearray()
    zeros = 0
    for byte in payload:
        if zeros == 2 and byte <= 3:
            output.append(3)
            zeros = 0
        output.append(byte)
        zeros = zeros + 1 if byte == 0 else 0
    return bytes(output)


def axi_bytes(words):
    """Expected AXI4-Stream bytes of one partition as (byte, last) pairs."""
    result = []
    payload = bytearray()
    for word in words:
        payload += word.data.to_bytes(8, "big")[:word.bytes]
        if word.last:
            stream = emulation_prevention(payload)
            result += [(byte, 0) for byte in stream[:-1]]
            result.append((stream[-1], 1))
            payload = bytearray()
    if payload:
        raise ValueError("partition words end without a last word")
    return result
