# ============================================================================
# test_tables.py  Prefix and round-trip checks of the VLC tables
# ============================================================================

import random
import subprocess
import sys
from pathlib import Path

import pytest

from model.vlc import vc1_run_level, delta_level, delta_run, ESCAPE_RUN_BITS, ESCAPE_LEVEL_BITS
from model.vlc_tables import H264_TABLES, VC1_TABLES, VC1_ESCAPE

ROOT = Path(__file__).resolve().parent.parent
SEQUENCE_LENGTH = 2000
ESCAPE = "escape"


def bits(code):
    value, length = code
    return format(value, f"0{length}b") if length else ""


# ----------------------------------------------------------------------------
# Code tree decoder
# ----------------------------------------------------------------------------

class CodeTree:
    """Binary tree of a code table; building it fails on a prefix conflict."""

    def __init__(self, codes):
        self.root = {}
        for symbol, code in codes.items():
            self.insert(symbol, bits(code))

    def insert(self, symbol, path):
        assert path, f"symbol {symbol} has an empty code"
        node = self.root
        for bit in path[:-1]:
            child = node.setdefault(bit, {})
            assert isinstance(child, dict), f"a code is a prefix of the code of {symbol}"
            node = child
        assert path[-1] not in node, f"the code of {symbol} is a prefix of another code"
        node[path[-1]] = symbol

    def decode(self, stream, position):
        node = self.root
        while True:
            assert position < len(stream), "stream ends inside a code"
            node = node.get(stream[position])
            position += 1
            assert node is not None, f"no code matches at bit {position - 1}"
            if not isinstance(node, dict):
                return node, position


def h264_tree(table_id):
    return CodeTree(H264_TABLES[table_id])


def vc1_tree(table_id):
    return CodeTree({**VC1_TABLES[table_id], ESCAPE: VC1_ESCAPE[table_id]})


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def test_generated_files_match_source():
    result = subprocess.run([sys.executable, str(ROOT / "tools" / "gen_vlc_tables.py"), "--check"],
                            capture_output=True, text=True)
    assert result.returncode == 0, result.stderr


def test_table_numbers():
    assert sorted(H264_TABLES) == [0, 1, 2, 3, 4] + list(range(6, 31))
    assert VC1_TABLES, "no VC-1 table is supplied"
    assert sorted(VC1_ESCAPE) == sorted(VC1_TABLES)


@pytest.mark.parametrize("table_id", sorted(H264_TABLES))
def test_h264_prefix_code(table_id):
    h264_tree(table_id)


@pytest.mark.parametrize("table_id", sorted(VC1_TABLES))
def test_vc1_prefix_code(table_id):
    vc1_tree(table_id)


@pytest.mark.parametrize("table_id", sorted(H264_TABLES))
def test_h264_round_trip(table_id):
    table = H264_TABLES[table_id]
    tree = h264_tree(table_id)
    generator = random.Random(table_id)
    symbols = [generator.choice(sorted(table)) for _ in range(SEQUENCE_LENGTH)]
    stream = "".join(bits(table[symbol]) for symbol in symbols)

    decoded = []
    position = 0
    while position < len(stream):
        symbol, position = tree.decode(stream, position)
        decoded.append(symbol)
    assert decoded == symbols


# ----------------------------------------------------------------------------
# VC-1 run-level codes with escapes
# ----------------------------------------------------------------------------

def read_field(stream, position, width):
    assert position + width <= len(stream), "stream ends inside a field"
    return int(stream[position:position + width], 2), position + width


def vc1_decode(table_id, tree, stream, position):
    """Returns (last, run, level) and the next position."""
    entry, position = tree.decode(stream, position)
    if entry != ESCAPE:
        last, run, level_abs = entry
    elif stream[position] == "1":
        (last, run, level_abs), position = tree.decode(stream, position + 1)
        level_abs += delta_level(table_id, last, run)
    elif stream[position + 1] == "1":
        (last, run, level_abs), position = tree.decode(stream, position + 2)
        run += delta_run(table_id, last, level_abs) + 1
    else:
        last, position = read_field(stream, position + 2, 1)
        run, position = read_field(stream, position, ESCAPE_RUN_BITS)
        sign, position = read_field(stream, position, 1)
        level_abs, position = read_field(stream, position, ESCAPE_LEVEL_BITS)
        return (last, run, -level_abs if sign else level_abs), position
    sign, position = read_field(stream, position, 1)
    return (last, run, -level_abs if sign else level_abs), position


def vc1_symbols(table_id, generator):
    """Table entries, entries just past each escape boundary, and long escapes."""
    entries = sorted(VC1_TABLES[table_id])
    symbols = []
    for _ in range(SEQUENCE_LENGTH):
        choice = generator.random()
        last, run, level = generator.choice(entries)
        if choice < 0.5:
            symbol = (last, run, level)
        elif choice < 0.7:
            symbol = (last, run, level + delta_level(table_id, last, run))
        elif choice < 0.85:
            symbol = (last, run + delta_run(table_id, last, level) + 1, level)
        else:
            symbol = (generator.randrange(2), generator.randrange(64), generator.randrange(1, 2048))
        sign = -1 if generator.random() < 0.5 else 1
        symbols.append((symbol[0], min(symbol[1], 63), sign * symbol[2]))
    return symbols


@pytest.mark.parametrize("table_id", sorted(VC1_TABLES))
def test_vc1_round_trip(table_id):
    tree = vc1_tree(table_id)
    symbols = vc1_symbols(table_id, random.Random(100 + table_id))
    stream = "".join(bits(vc1_run_level(table_id, *symbol)) for symbol in symbols)

    decoded = []
    position = 0
    while position < len(stream):
        symbol, position = vc1_decode(table_id, tree, stream, position)
        decoded.append(symbol)
    assert decoded == symbols
