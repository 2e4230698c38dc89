#!/usr/bin/env python3
# ============================================================================
# handoff.py  Collects the hand-off views of both levels
# ============================================================================
"""Copies the signed-off build's layouts, views, netlists, parasitics and
per-mode SDC of ec_part and ec_top into one folder, writes the scan chain
order of both levels and of the chip, and lists every file in a manifest.
Fails when any input is missing."""

import argparse
import hashlib
import os
import re
import shutil
import subprocess
import sys
from collections import defaultdict

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LEVELS = ("ec_part", "ec_top")
CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift", "capture", "mbist")
PARTITIONS = ("u_part0", "u_part1", "u_part2", "u_part3")


def fail(message):
    print(f"HANDOFF FAIL: {message}")
    sys.exit(1)


def commit():
    try:
        head = subprocess.run(["git", "-C", ROOT, "rev-parse", "--short", "HEAD"],
                              capture_output=True, text=True, check=True).stdout.strip()
        dirty = subprocess.run(["git", "-C", ROOT, "status", "--porcelain", "--untracked-files=no"],
                               capture_output=True, text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError) as error:
        fail(f"git: {error}")
    return head + (" with uncommitted changes" if dirty else "")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# ----------------------------------------------------------------------------
# Scan chain order
# ----------------------------------------------------------------------------
def read_order(path):
    chains = defaultdict(list)
    with open(path) as handle:
        header = handle.readline().split()
        if header[:3] != ["chain", "position", "instance"]:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.split()
            if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
                fail(f"{path}:{number}: unparsed line")
            chains[int(fields[0])].append(fields[2])
    if not chains:
        fail(f"{path}: no chain")
    return chains


def lockups(netlist):
    names = set()
    with open(netlist) as handle:
        for line in handle:
            match = re.match(r"\s*DLLx\d_ASAP7_75t_\w+\s+\\?(\S+)", line)
            if match:
                names.add(match.group(1))
    return names


def chip_chains(build, out):
    part = read_order(os.path.join(build, "ec_part", "scan_chains.txt"))
    top = read_order(os.path.join(build, "ec_top", "scan_chains.txt"))
    part_latches = lockups(os.path.join(build, "ec_part", "6_final.v"))
    top_latches = lockups(os.path.join(build, "ec_top", "6_final.v"))
    lines = ["# Scan chain order of ec_part, ec_top and the chip, from the stitched order",
             "# files and the final netlists. Every flop shifts through QN, so each flop",
             "# inverts the chain once. Lockup latches are DLLx1 cells, transparent while",
             "# their clock is low, and add no shift cycle.",
             "",
             "## Chip chains",
             f"{'chain':6} {'scan_in':12} {'partition flops':>16} {'top flops':>10} {'total flops':>12}  lockup latches"]
    for chain in sorted(top):
        part_count = len(part[chain])
        top_count = len(top[chain])
        latches = [f"{block}/scan_lockup_{chain}" for block in PARTITIONS
                   if f"scan_lockup_{chain}" in part_latches]
        latches += sorted(name for name in top_latches
                          if name == f"scan_lockup_{chain}" or name.startswith(f"scan_lockup_{chain}_"))
        lines.append(f"{chain:<6} scan_in[{chain}]   {4 * part_count:>16} {top_count:>10} "
                     f"{4 * part_count + top_count:>12}  {' '.join(latches)}")
    lines.append("")
    lines.append("Chain i runs scan_in[i], partition chain i of u_part0, u_part1, u_part2 and")
    lines.append("u_part3, then top chain i, to scan_out[i].")
    for level, chains in (("ec_part", part), ("ec_top", top)):
        lines.append("")
        lines.append(f"## {level} chains")
        lines.append(f"{'chain':6} {'position':9} instance")
        for chain in sorted(chains):
            for position, name in enumerate(chains[chain]):
                lines.append(f"{chain:<6} {position:<9} {name}")
    with open(out, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# ----------------------------------------------------------------------------
# Collection
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default=os.path.join(ROOT, "build"))
    parser.add_argument("--out", default=os.path.join(ROOT, "build/handoff"))
    args = parser.parse_args()
    build = os.path.abspath(args.build)

    # destination, source, what made it
    files = []
    for level in LEVELS:
        level_dir = os.path.join(build, level)
        run = os.path.join(build, "signoff", level)
        files.append((f"gds/{level}.gds", f"{level_dir}/6_final.gds", f"make gds-{level[3:]}"))
        files.append((f"lef/{level}.lef", f"{level_dir}/views/{level}.lef", f"make views-{level[3:]}"))
        for corner in CORNERS:
            files.append((f"lib/{level}_{corner}.lib", f"{level_dir}/views/{level}_{corner}.lib",
                          f"make views-{level[3:]}"))
            files.append((f"spef/{level}_{corner}.spef", f"{run}/parasitics/{corner}.spef",
                          f"signoff run signoff/{level}.toml"))
        files.append((f"netlist/{level}_synth.v", f"{level_dir}/1_synth.v", f"make synth-{level[3:]}"))
        files.append((f"netlist/{level}_final.v", f"{level_dir}/6_final.v", f"make final-{level[3:]}"))
        for mode in MODES:
            files.append((f"sdc/{level}_{mode}.sdc", f"{level_dir}/sdc/{level}_{mode}.sdc",
                          f"make handoff (flow/write_sdc.tcl, SIGNOFF_MODE={mode})"))
        files.append((f"scan/{level}_chains.txt", f"{level_dir}/scan_chains.txt", f"make stitch-{level[3:]}"))

    missing = [source for _, source, _ in files if not os.path.isfile(source)]
    if missing:
        fail("missing " + ", ".join(missing))

    if os.path.isdir(args.out):
        shutil.rmtree(args.out)
    for destination, source, _ in files:
        target = os.path.join(args.out, destination)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copyfile(source, target)

    chains = os.path.join(args.out, "scan", "chip_chains.txt")
    chip_chains(build, chains)
    files.append(("scan/chip_chains.txt", chains, "tools/handoff.py from both order files and final netlists"))

    revision = commit()
    manifest = os.path.join(args.out, "MANIFEST.txt")
    with open(manifest, "w") as handle:
        handle.write(f"# Hand-off of ec_part and ec_top, commit {revision}, written by tools/handoff.py\n")
        handle.write(f"{'file':28} {'bytes':>11}  {'sha256':64}  made by\n")
        for destination, _, maker in files:
            target = os.path.join(args.out, destination)
            handle.write(f"{destination:28} {os.path.getsize(target):>11}  {sha256(target)}  {maker}\n")
    print(f"HANDOFF PASS: {len(files)} files in {args.out}, commit {revision}")


if __name__ == "__main__":
    main()
