# ============================================================================
# test_tables.py  Prefix, round-trip and partition checks of the VLC tables
# ============================================================================

import random
import re
import subprocess
import sys
from pathlib import Path

import pytest

from model.vlc import vc1_run_level, delta_level, delta_run, ESCAPE_RUN_BITS, ESCAPE_LEVEL_BITS
from model.vlc_tables import H264_TABLES, VC1_TABLES, VC1_ESCAPE

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "tools"))

import gen_vlc_tables as generator  # noqa: E402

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
# Local and shared parts of the H.264 tables
# ----------------------------------------------------------------------------

SV_FUNCTION = re.compile(r"function automatic logic \[\d+:0\] (\w+)\(")
SV_CASE = re.compile(r"\s+(\S+)\s+: (\w+) = (.+);")
SV_CODE = re.compile(r"\{\d+'d(\d+), \d+'b([01]+)\}")


def sv_functions(text):
    """Case items of every generated function, by function name."""
    functions = {}
    name = None
    for line in text.splitlines():
        header = SV_FUNCTION.search(line)
        if header:
            name = header.group(1)
            functions[name] = {}
            continue
        item = SV_CASE.fullmatch(line)
        if name and item and item.group(2) == name and item.group(1) != "default":
            functions[name][int(item.group(1).split("'d")[1])] = item.group(3)
    return functions


def sv_codes(items):
    codes = {}
    for symbol, value in items.items():
        length, code = SV_CODE.fullmatch(value).groups()
        assert len(code) == int(length), f"symbol {symbol}: {value}"
        codes[symbol] = (int(code, 2), int(length))
    return codes


def generated_parts(table_id):
    """Local codes, shared codes and requested symbols of one table, as the
    generator writes them into the RTL package."""
    functions = sv_functions(generator.render_sv(generator.parse(generator.SOURCE)))

    parts = []
    for dispatch in ("h264_local", "h264_shared"):
        call = functions[dispatch].get(table_id)
        parts.append(sv_codes(functions[call.split("(")[0]]) if call else {})

    entry = functions["h264_shared_entry"].get(table_id)
    if entry is None:
        requested = set()
    elif entry == "1'b1":
        requested = set(H264_TABLES[table_id])
    else:
        requested = set(functions[entry.split("(")[0]])
    return parts[0], parts[1], requested


@pytest.mark.parametrize("table_id", sorted(H264_TABLES))
def test_h264_partition(table_id):
    local, shared, requested = generated_parts(table_id)
    whole = H264_TABLES[table_id]

    assert not set(local) & set(shared), f"symbols in both parts: {sorted(set(local) & set(shared))}"
    assert {**local, **shared} == whole, "the parts differ from the whole table"
    assert requested == set(shared), \
        f"requested but local {sorted(requested - set(shared))}, " \
        f"shared but not requested {sorted(set(shared) - requested)}"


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
