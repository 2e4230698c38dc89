# ============================================================================
# test_vlc_lookup.py  Partitioned VLC lookup against the whole tables
# ============================================================================

import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

from model.vlc_tables import H264_TABLES

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tests" / "vlc"
sys.path.insert(0, str(BENCH))

from table_split import in_shared_table  # noqa: E402

# VLC_RTL names another folder with the three VLC sources, for runs on a copy
VLC_SOURCES = ("vlc_table_data.sv", "vlc_tables.sv", "vlc_engine.sv")

LANES = 3
PAIR_BITS = 45
TABLE_COUNT = 32
SYMBOL_COUNT = 128
BUILD_SECONDS = 120
RUN_SECONDS = 120

ENTRY = re.compile(r"ENTRY" + r" (-?\d+)" * 11)
DONE = re.compile(r"LOOKUP DONE (\d+) entries in (\d+) cycles")


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

def source_folder():
    folder = Path(os.environ.get("VLC_RTL", ROOT / "rtl")).resolve()
    missing = [name for name in VLC_SOURCES if not (folder / name).is_file()]
    assert not missing, f"{folder} lacks {', '.join(missing)}"
    return folder


def run_tool(command, seconds, log):
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=seconds)
    except subprocess.TimeoutExpired:
        pytest.fail(f"{command[0]} did not finish in {seconds} s")
    log.write_text(result.stdout + result.stderr)
    return result


@pytest.fixture(scope="module")
def lookup(tmp_path_factory):
    for tool in ("iverilog", "vvp"):
        assert shutil.which(tool), f"{tool} is not installed"
    folder = source_folder()
    work = tmp_path_factory.mktemp("vlc_lookup")
    image = work / "lookup.vvp"

    sources = [folder / name for name in VLC_SOURCES]
    sources += [BENCH / "vlc_unit.sv", BENCH / "lookup_tb.sv"]
    build = run_tool(["iverilog", "-g2012", "-o", str(image), "-s", "lookup_tb",
                      *map(str, sources)], BUILD_SECONDS, work / "build.log")
    assert build.returncode == 0, f"build failed:\n{build.stdout}{build.stderr}"

    run = run_tool(["vvp", "-n", str(image)], RUN_SECONDS, work / "run.log")
    assert run.returncode == 0, f"vvp exited with {run.returncode}:\n{run.stderr}"

    entries = {}
    done = None
    unparsed = []
    for line in run.stdout.splitlines():
        entry = ENTRY.fullmatch(line)
        if entry:
            lane, table, symbol, *fields = map(int, entry.groups())
            assert (lane, table, symbol) not in entries, f"lane {lane} table {table} symbol {symbol} twice"
            entries[(lane, table, symbol)] = fields
        elif DONE.fullmatch(line):
            done = int(DONE.fullmatch(line).group(1))
        elif line.strip():
            unparsed.append(line)
    assert not unparsed, "bench reports:\n" + "\n".join(unparsed[:20])
    assert done == len(entries), f"no LOOKUP DONE line for {len(entries)} entries"
    return entries


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def bit_text(code, length):
    return format(code, f"0{length}b") if length else "none"


def report(faults):
    return f"{len(faults)} faults:\n" + "\n".join(faults[:20])


def test_lookup_covers_every_entry(lookup):
    expected = {(lane, table_id, symbol) for lane in range(LANES)
                for table_id in range(TABLE_COUNT) for symbol in range(SYMBOL_COUNT)}
    assert set(lookup) == expected


@pytest.mark.parametrize("table_id", range(TABLE_COUNT))
def test_lookup_codes(lookup, table_id):
    whole = H264_TABLES.get(table_id, {})
    faults = []
    for lane in range(LANES):
        for symbol in range(SYMBOL_COUNT):
            *_, length, data, error = lookup[(lane, table_id, symbol)]
            code = data >> (PAIR_BITS - length)
            if data & ((1 << (PAIR_BITS - length)) - 1):
                faults.append(f"lane {lane} symbol {symbol}: pair {data:045b} is not zero "
                              f"after its {length} bits")
            if symbol in whole:
                expected = (whole[symbol][0], whole[symbol][1], 0)
            else:
                expected = (0, 0, 1)
            if (code, length, error) != expected:
                faults.append(f"lane {lane} symbol {symbol}: code {bit_text(code, length)} "
                              f"error {error}, model {bit_text(*expected[:2])} error {expected[2]}")
    assert not faults, report(faults)


@pytest.mark.parametrize("table_id", range(TABLE_COUNT))
def test_lookup_split(lookup, table_id):
    """Present entries come from exactly the part that the specification
    names; absent entries from neither. Absent symbols of the total_zeros
    tables may request the shared table, which only costs a stall."""
    whole = H264_TABLES.get(table_id, {})
    faults = []
    for lane in range(LANES):
        for symbol in range(SYMBOL_COUNT):
            requested, local_length, local_code, shared_length, shared_code, *_ = \
                lookup[(lane, table_id, symbol)]
            local = bit_text(local_code, local_length)
            shared = bit_text(shared_code, shared_length)
            if symbol not in whole:
                if local_length or shared_length:
                    faults.append(f"lane {lane} symbol {symbol}: absent, local {local}, shared {shared}")
                continue
            code = bit_text(*whole[symbol])
            if in_shared_table(table_id, whole[symbol][1]):
                expected = (1, "none", code)
            else:
                expected = (0, code, "none")
            if (requested, local, shared) != expected:
                faults.append(f"lane {lane} symbol {symbol}: request {requested}, local {local}, "
                              f"shared {shared}; specification: request {expected[0]}, "
                              f"local {expected[1]}, shared {expected[2]}")
    assert not faults, report(faults)
