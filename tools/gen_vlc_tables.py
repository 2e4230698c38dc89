#!/usr/bin/env python3
# ============================================================================
# gen_vlc_tables.py  Writes the VLC table package and model tables
# ============================================================================
"""Reads tables/vlc_tables.txt and writes rtl/vlc_table_data.sv and
model/vlc_tables.py. With --check, compares instead of writing and exits
with status 1 when either output is missing or out of date."""

import argparse
import sys
from collections import namedtuple
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SOURCE = ROOT / "tables" / "vlc_tables.txt"
SV_OUT = ROOT / "rtl" / "vlc_table_data.sv"
PY_OUT = ROOT / "model" / "vlc_tables.py"

RULE = "=" * 76

LAYOUTS = {
    "h264": ("coeff_token", "total_zeros", "run_before"),
    "vc1": ("run_level",),
}
ROW_FIELDS = {"coeff_token": 3, "total_zeros": 2, "run_before": 2, "run_level": 4}

H264_TABLE_COUNT = 32
H264_SYMBOL_BITS = 7
H264_CODE_BITS = 16
VC1_TABLE_COUNT = 8
VC1_RUN_BITS = 6
VC1_LEVEL_ABS_BITS = 12
CHROMA_DC_TABLE = 4

# coeff_token and run_before codes longer than SHORT_CODE_BITS are moved
# from the engines' local tables to the shared table.
SHORT_CODE_BITS = 3
PARTITIONED_LAYOUTS = ("coeff_token", "run_before")

Table = namedtuple("Table", "standard number layout cite note escape codes line")


class TableError(Exception):
    pass


# ----------------------------------------------------------------------------
# Source parsing
# ----------------------------------------------------------------------------

def parse_code(text, where):
    if not text or set(text) - {"0", "1"}:
        raise TableError(f"{where}: '{text}' is not a bit string")
    return int(text, 2), len(text)


def parse_number(text, where):
    if not text.isdigit():
        raise TableError(f"{where}: '{text}' is not an unsigned integer")
    return int(text)


def row_key(layout, numbers, where):
    if layout == "coeff_token":
        trailing_ones, total_coeff = numbers
        if trailing_ones > 3 or trailing_ones > total_coeff or total_coeff > 16:
            raise TableError(f"{where}: TrailingOnes {trailing_ones} TotalCoeff {total_coeff}")
        return 4 * total_coeff + trailing_ones
    if layout in ("total_zeros", "run_before"):
        return numbers[0]
    last, run, level = numbers
    if last > 1 or run >> VC1_RUN_BITS or level == 0:
        raise TableError(f"{where}: last {last} run {run} level {level}")
    return (last, run, level)


def parse(path):
    tables = []
    current = None
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        where = f"{path.name}:{number}"
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        fields = text.split()
        keyword = fields[0]

        if current is None:
            if keyword != "table" or len(fields) != 4:
                raise TableError(f"{where}: expected 'table STANDARD NUMBER LAYOUT'")
            standard, table_number, layout = fields[1], fields[2], fields[3]
            if layout not in LAYOUTS.get(standard, ()):
                raise TableError(f"{where}: layout '{layout}' for standard '{standard}'")
            current = {"standard": standard, "number": parse_number(table_number, where),
                       "layout": layout, "cite": None, "note": None, "escape": None,
                       "codes": {}, "line": number}
            continue

        if keyword == "end":
            tables.append(close_table(current, where))
            current = None
        elif keyword in ("cite", "note"):
            if current[keyword] is not None or len(fields) < 2:
                raise TableError(f"{where}: one '{keyword}' line with text is allowed")
            current[keyword] = text[len(keyword):].strip()
        elif keyword == "escape":
            if current["layout"] != "run_level" or current["escape"] is not None \
                    or len(fields) != 2:
                raise TableError(f"{where}: misplaced escape row")
            current["escape"] = parse_code(fields[1], where)
        else:
            layout = current["layout"]
            if len(fields) != ROW_FIELDS[layout]:
                raise TableError(f"{where}: {layout} rows have {ROW_FIELDS[layout]} fields")
            numbers = [parse_number(field, where) for field in fields[:-1]]
            key = row_key(layout, numbers, where)
            if key in current["codes"]:
                raise TableError(f"{where}: symbol {key} given twice")
            current["codes"][key] = parse_code(fields[-1], where)

    if current is not None:
        raise TableError(f"{path.name}: table at line {current['line']} has no 'end'")
    return tables


def close_table(fields, where):
    if fields["cite"] is None:
        raise TableError(f"{where}: table without a 'cite' line")
    if fields["standard"] == "vc1" and (fields["note"] is None or fields["escape"] is None):
        raise TableError(f"{where}: a VC-1 table needs 'note' and 'escape' lines")
    if not fields["codes"]:
        raise TableError(f"{where}: empty table")
    return Table(**fields)


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def bit_string(code):
    value, length = code
    return format(value, f"0{length}b")


def prefix_conflicts(codes):
    """Pairs of codes where one is a prefix of the other."""
    strings = sorted((bit_string(code), name) for name, code in codes)
    conflicts = []
    for (first, first_name), (second, second_name) in zip(strings, strings[1:]):
        if second.startswith(first):
            conflicts.append((first_name, second_name))
    return conflicts


def check(tables):
    errors = []
    seen = set()
    for table in tables:
        name = f"{table.standard} table {table.number}"
        if (table.standard, table.number) in seen:
            errors.append(f"{name} given twice")
        seen.add((table.standard, table.number))
        limit = H264_TABLE_COUNT if table.standard == "h264" else VC1_TABLE_COUNT
        if table.number >= limit:
            errors.append(f"{name}: number out of range")

        codes = [(key, code) for key, code in table.codes.items()]
        if table.escape is not None:
            codes.append(("escape", table.escape))
        for first, second in prefix_conflicts(codes):
            errors.append(f"{name}: code of {first} is a prefix of the code of {second}")

        if table.standard == "h264":
            if any(length > H264_CODE_BITS for _, length in table.codes.values()):
                errors.append(f"{name}: code longer than {H264_CODE_BITS} bits")
            if table.layout == "coeff_token" and table.number == CHROMA_DC_TABLE \
                    and max(table.codes) >= 4 * 5:
                errors.append(f"{name}: chroma DC TotalCoeff above 4")
            if table.layout != "coeff_token" and sorted(table.codes) != list(range(len(table.codes))):
                errors.append(f"{name}: symbols are not 0 to {len(table.codes) - 1}")
        else:
            for last, run in sorted({(last, run) for last, run, _ in table.codes}):
                levels = sorted(level for l, r, level in table.codes if (l, r) == (last, run))
                if levels != list(range(1, len(levels) + 1)):
                    errors.append(f"{name}: last {last} run {run} has a gap in its levels")

    if errors:
        raise TableError("\n".join(errors))


# ----------------------------------------------------------------------------
# Derived VC-1 lookups
# ----------------------------------------------------------------------------

def vc1_max_level(table):
    largest = {}
    for last, run, level in table.codes:
        largest[(last, run)] = max(largest.get((last, run), 0), level)
    return largest


def vc1_max_run(table):
    largest = {}
    for last, run, level in table.codes:
        largest[(last, level)] = max(largest.get((last, level), -1), run)
    return largest


def bits_for(value):
    return max(1, value.bit_length())


def split_codes(table):
    """Codes of a partitioned table by the part that holds them. A table of
    one code length has no rare codes and stays local."""
    parts = {"local": {}, "shared": {}}
    fixed = len({length for _, length in table.codes.values()}) == 1
    for symbol, code in table.codes.items():
        parts["local" if fixed or code[1] <= SHORT_CODE_BITS else "shared"][symbol] = code
    return parts


# ----------------------------------------------------------------------------
# SystemVerilog package
# ----------------------------------------------------------------------------

def sv_binary(code, width):
    value, length = code
    return f"{width}'b{format(value, f'0{length}b')}" if length else f"{width}'b0"


def sv_function(name, result_width, arguments, selector, cases, comment):
    lines = [
        f"  // {comment}",
        f"  function automatic logic [{result_width - 1}:0] {name}({arguments});",
        f"    case ({selector})",
    ]
    pad = max(len(label) for label, _ in cases)
    for label, value in cases:
        lines.append(f"      {label:<{pad}} : {name} = {value};")
    lines += [
        f"      {'default':<{pad}} : {name} = '0;",
        "    endcase",
        "  endfunction",
        "",
    ]
    return lines


def sv_dispatch(name, result_width, arguments, selector_width, selector, calls, comment):
    cases = [(f"{selector_width}'d{number}", call) for number, call in calls]
    return sv_function(name, result_width, arguments, selector, cases, comment)


def render_sv(tables):
    h264 = [table for table in tables if table.standard == "h264"]
    vc1 = [table for table in tables if table.standard == "vc1"]

    h264_length_bits = bits_for(H264_CODE_BITS)
    h264_width = h264_length_bits + H264_CODE_BITS
    local_code_bits = max(length for table in h264 if table.layout in PARTITIONED_LAYOUTS
                          for length in (code[1] for code in split_codes(table)["local"].values()))
    local_length_bits = bits_for(local_code_bits)
    local_width = local_length_bits + local_code_bits
    vc1_code_bits = max(length for table in vc1 for _, length in table.codes.values())
    vc1_length_bits = bits_for(vc1_code_bits)
    vc1_level_bits = bits_for(max(level for table in vc1 for _, _, level in table.codes))
    vc1_escape_bits = max(table.escape[1] for table in vc1)
    vc1_escape_length_bits = bits_for(vc1_escape_bits)
    present = sum(1 << table.number for table in vc1)

    lines = [
        "// " + RULE,
        "// vlc_table_data.sv  Generated VLC codeword tables",
        "// " + RULE,
        "// Generated by tools/gen_vlc_tables.py from tables/vlc_tables.txt.",
        "// Edit the source table and run the generator again.",
        "",
        "package vlc_table_data;",
        "",
        "  // Results are {length, code} with the code right-aligned. A length of",
        "  // zero means that the symbol has no code in the table.",
        f"  localparam int H264_CODE_BITS         = {H264_CODE_BITS};",
        f"  localparam int H264_LENGTH_BITS       = {h264_length_bits};",
        f"  localparam int H264_LOCAL_CODE_BITS   = {local_code_bits};",
        f"  localparam int H264_LOCAL_LENGTH_BITS = {local_length_bits};",
        f"  localparam int VC1_CODE_BITS          = {vc1_code_bits};",
        f"  localparam int VC1_LENGTH_BITS        = {vc1_length_bits};",
        f"  localparam int VC1_LEVEL_BITS         = {vc1_level_bits};",
        f"  localparam int VC1_ESCAPE_BITS        = {vc1_escape_bits};",
        f"  localparam int VC1_ESCAPE_LENGTH_BITS = {vc1_escape_length_bits};",
        f"  localparam logic [{VC1_TABLE_COUNT - 1}:0] VC1_TABLES_PRESENT = "
        f"{VC1_TABLE_COUNT}'b{present:0{VC1_TABLE_COUNT}b};",
        "",
    ]

    # H.264 tables, local and shared parts
    symbol_argument = f"input logic [{H264_SYMBOL_BITS - 1}:0] symbol"
    table_argument = "input logic [4:0] table_id, " + symbol_argument
    local_calls, shared_calls, entry_cases = [], [], []
    for table in h264:
        number = table.number
        if table.layout in PARTITIONED_LAYOUTS:
            parts = split_codes(table)
        else:
            parts = {"shared": table.codes}
        for part, codes in parts.items():
            if not codes:
                continue
            width = local_width if part == "local" else h264_width
            length_bits = local_length_bits if part == "local" else h264_length_bits
            code_bits = local_code_bits if part == "local" else H264_CODE_BITS
            name = f"h264_table_{number}_{part}" if len(parts) > 1 else f"h264_table_{number}"
            cases = [(f"{H264_SYMBOL_BITS}'d{symbol}",
                      f"{{{length_bits}'d{codes[symbol][1]}, {sv_binary(codes[symbol], code_bits)}}}")
                     for symbol in sorted(codes)]
            comment = f"{table.layout}, {table.cite}"
            if len(parts) > 1:
                comment += f", {part} codes"
            lines += sv_function(name, width, symbol_argument, "symbol", cases, comment)
            call = (number, f"{name}(symbol)")
            (local_calls if part == "local" else shared_calls).append(call)
        if table.layout in PARTITIONED_LAYOUTS and parts["shared"]:
            lines += sv_function(f"h264_table_{number}_long", 1, symbol_argument, "symbol",
                                 [(f"{H264_SYMBOL_BITS}'d{symbol}", "1'b1")
                                  for symbol in sorted(parts["shared"])],
                                 f"symbols of table {number} with a shared code")
            entry_cases.append((number, f"h264_table_{number}_long(symbol)"))
        elif table.layout not in PARTITIONED_LAYOUTS:
            entry_cases.append((number, "1'b1"))

    lines += sv_dispatch("h264_local", local_width, table_argument, 5, "table_id", local_calls,
                         "local coeff_token and run_before codes by table number")
    lines += sv_dispatch("h264_shared", h264_width, table_argument, 5, "table_id", shared_calls,
                         "shared codes by table number")
    lines += sv_dispatch("h264_shared_entry", 1, table_argument, 5, "table_id", entry_cases,
                         "symbols served by the shared table")

    # VC-1 tables
    for table in vc1:
        number = table.number
        cases = []
        for last, run, level in sorted(table.codes):
            code = table.codes[(last, run, level)]
            cases.append((f"{{1'b{last}, {VC1_RUN_BITS}'d{run}, {vc1_level_bits}'d{level}}}",
                          f"{{{vc1_length_bits}'d{code[1]}, {sv_binary(code, vc1_code_bits)}}}"))
        lines += sv_function(
            f"vc1_table_{number}_code", vc1_length_bits + vc1_code_bits,
            f"input logic last, input logic [{VC1_RUN_BITS - 1}:0] run, "
            f"input logic [{vc1_level_bits - 1}:0] level",
            "{last, run, level}", cases, f"codes, {table.cite}")

        largest_level = vc1_max_level(table)
        cases = [(f"{{1'b{last}, {VC1_RUN_BITS}'d{run}}}", f"{vc1_level_bits}'d{level}")
                 for (last, run), level in sorted(largest_level.items())]
        lines += sv_function(
            f"vc1_table_{number}_max_level", vc1_level_bits,
            f"input logic last, input logic [{VC1_RUN_BITS - 1}:0] run",
            "{last, run}", cases, f"largest level of each last and run, table {number}")

        largest_run = vc1_max_run(table)
        cases = [(f"{{1'b{last}, {VC1_LEVEL_ABS_BITS}'d{level}}}",
                  f"{{1'b1, {VC1_RUN_BITS}'d{run}}}")
                 for (last, level), run in sorted(largest_run.items())]
        lines += sv_function(
            f"vc1_table_{number}_max_run", VC1_RUN_BITS + 1,
            f"input logic last, input logic [{VC1_LEVEL_ABS_BITS - 1}:0] level",
            "{last, level}", cases,
            f"{{found, largest run}} of each last and level, table {number}")

    code_width = vc1_length_bits + vc1_code_bits
    calls = [(table.number, f"vc1_table_{table.number}_code(last, run, level)") for table in vc1]
    lines += sv_dispatch(
        "vc1_code", code_width,
        f"input logic [2:0] table_id, input logic last, "
        f"input logic [{VC1_RUN_BITS - 1}:0] run, input logic [{vc1_level_bits - 1}:0] level",
        3, "table_id", calls, "VC-1 code of a table entry")

    calls = [(table.number, f"vc1_table_{table.number}_max_level(last, run)") for table in vc1]
    lines += sv_dispatch(
        "vc1_max_level", vc1_level_bits,
        f"input logic [2:0] table_id, input logic last, input logic [{VC1_RUN_BITS - 1}:0] run",
        3, "table_id", calls, "VC-1 largest level, zero when the run has no entry")

    calls = [(table.number, f"vc1_table_{table.number}_max_run(last, level)") for table in vc1]
    lines += sv_dispatch(
        "vc1_max_run", VC1_RUN_BITS + 1,
        f"input logic [2:0] table_id, input logic last, "
        f"input logic [{VC1_LEVEL_ABS_BITS - 1}:0] level",
        3, "table_id", calls, "VC-1 {found, largest run} of a level")

    calls = [(table.number, f"{{{vc1_escape_length_bits}'d{table.escape[1]}, "
                            f"{sv_binary(table.escape, vc1_escape_bits)}}}") for table in vc1]
    lines += sv_dispatch(
        "vc1_escape", vc1_escape_length_bits + vc1_escape_bits, "input logic [2:0] table_id",
        3, "table_id", calls, "VC-1 ESCAPE code {length, code}")

    lines.append("endpackage")
    return "\n".join(lines) + "\n"


# ----------------------------------------------------------------------------
# Python tables for the model
# ----------------------------------------------------------------------------

def py_code(code):
    value, length = code
    return f"(0b{format(value, f'0{length}b')}, {length})"


def render_py(tables):
    lines = [
        "# " + RULE,
        "# vlc_tables.py  Generated VLC codeword tables",
        "# " + RULE,
        "# Generated by tools/gen_vlc_tables.py from tables/vlc_tables.txt.",
        "# Edit the source table and run the generator again.",
        "",
        "# H264_TABLES[table][symbol] = (code, length)",
        "H264_TABLES = {",
    ]
    for table in tables:
        if table.standard != "h264":
            continue
        lines.append(f"    # {table.layout}, {table.cite}")
        lines.append(f"    {table.number}: {{")
        for symbol in sorted(table.codes):
            lines.append(f"        {symbol}: {py_code(table.codes[symbol])},")
        lines.append("    },")
    lines += [
        "}",
        "",
        "# VC1_TABLES[table][(last, run, level)] = (code, length), level without sign",
        "VC1_TABLES = {",
    ]
    for table in tables:
        if table.standard != "vc1":
            continue
        lines.append(f"    # {table.cite}, {table.note}")
        lines.append(f"    {table.number}: {{")
        for key in sorted(table.codes):
            lines.append(f"        {key}: {py_code(table.codes[key])},")
        lines.append("    },")
    lines += [
        "}",
        "",
        "# VC1_ESCAPE[table] = (code, length)",
        "VC1_ESCAPE = {",
    ]
    for table in tables:
        if table.standard == "vc1":
            lines.append(f"    {table.number}: {py_code(table.escape)},")
    lines.append("}")
    return "\n".join(lines) + "\n"


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", action="store_true",
                        help="compare the outputs with the source instead of writing them")
    arguments = parser.parse_args()

    try:
        tables = parse(SOURCE)
        check(tables)
    except (OSError, TableError) as error:
        print(f"gen_vlc_tables: {error}", file=sys.stderr)
        return 1

    outputs = {SV_OUT: render_sv(tables), PY_OUT: render_py(tables)}
    status = 0
    for path, text in outputs.items():
        if arguments.check:
            if not path.exists() or path.read_text() != text:
                print(f"gen_vlc_tables: {path.relative_to(ROOT)} is out of date", file=sys.stderr)
                status = 1
        else:
            path.write_text(text)
    return status


if __name__ == "__main__":
    sys.exit(main())
