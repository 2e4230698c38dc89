# ============================================================================
# bitstream.py  Bit writer and 64-bit output word packing
# ============================================================================

from collections import namedtuple

OutputWord = namedtuple("OutputWord", "data bytes last")

WORD_BYTES = 8


class BitWriter:
    """Collects a bit stream, first bit sent first, into bytes."""

    def __init__(self):
        self.stream = bytearray()
        self.pending = 0
        self.pending_length = 0

    def __len__(self):
        return 8 * len(self.stream) + self.pending_length

    def write(self, value, length):
        if length < 0 or value < 0 or value >> length:
            raise ValueError(f"code {value:#x} does not fit {length} bits")
        self.pending = (self.pending << length) | value
        self.pending_length += length
        while self.pending_length >= 8:
            self.pending_length -= 8
            self.stream.append(self.pending >> self.pending_length)
            self.pending &= (1 << self.pending_length) - 1

    def write_bit(self, bit):
        self.write(bit, 1)

    def pad_to_byte(self, bit):
        fill = -self.pending_length % 8
        self.write(((1 << fill) - 1) * bit, fill)

    def to_bytes(self):
        if self.pending_length:
            raise ValueError("stream does not end on a byte boundary")
        return bytes(self.stream)


def pack_words(stream):
    """Splits one slice's bytes into partition output words."""
    words = []
    for start in range(0, len(stream), WORD_BYTES):
        chunk = stream[start:start + WORD_BYTES]
        data = int.from_bytes(chunk.ljust(WORD_BYTES, b"\0"), "big")
        last = start + WORD_BYTES >= len(stream)
        words.append(OutputWord(data, len(chunk), int(last)))
    return words


def bits_to_string(value, length):
    return format(value, f"0{length}b") if length else ""
