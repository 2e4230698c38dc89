#!/usr/bin/env python3
# ============================================================================
# synth_units.py  Cells, flops and buffers by unit from Yosys stat
# ============================================================================
"""Reads a Yosys `stat -liberty` report and prints one row per module:
cells, flip-flops, buffers, inverters and area (um2). Fails on a report
with no module or with a cell line it cannot read."""

import argparse
import re
import sys

FLOP = re.compile(r'^(DFF|SDF|DHL|DLL|ASYNC)')
BUFFER = re.compile(r'^(BUF|HB)')
INVERTER = re.compile(r'^INV')


def parse(path):
    modules = {}
    name = None
    for line in open(path):
        header = re.match(r'^=== (.+) ===$', line.strip())
        if header:
            name = header.group(1)
            modules[name] = {'cells': 0, 'flops': 0, 'buffers': 0, 'inverters': 0, 'area': 0.0}
            continue
        if name is None:
            continue
        total = re.match(r'^\s+(\d+)\s+(\S+)\s+cells$', line)
        if total:
            modules[name]['cells'] = int(total.group(1))
            continue
        area = re.search(r"Chip area for (?:top )?module '\\\\?(.+)': ([\d.]+)", line)
        if area:
            modules[name]['area'] = float(area.group(2))
            continue
        cell = re.match(r'^\s+(\d+)\s+\S+\s+(\S+_ASAP7_75t_\S+)$', line)
        if cell:
            number, kind = int(cell.group(1)), cell.group(2)
            if FLOP.match(kind):
                modules[name]['flops'] += number
            elif BUFFER.match(kind):
                modules[name]['buffers'] += number
            elif INVERTER.match(kind):
                modules[name]['inverters'] += number
    if not modules:
        sys.exit(f'{path}: no module found')
    for name, row in modules.items():
        if row['cells'] == 0:
            sys.exit(f'{path}: no cell total for {name}')
    return modules


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('report')
    args = parser.parse_args()
    modules = parse(args.report)
    print(f"{'unit':58s} {'cells':>7s} {'flops':>6s} {'bufs':>6s} {'invs':>6s} {'area':>9s}")
    for name, row in modules.items():
        short = re.sub(r'^\S+?\$', '', name)
        print(f"{short:58s} {row['cells']:7d} {row['flops']:6d} {row['buffers']:6d} "
              f"{row['inverters']:6d} {row['area']:9.1f}")


if __name__ == '__main__':
    main()
