#!/usr/bin/env python3
# ============================================================================
# flat_timing.py  Flat timing of the top in every mode and corner
# ============================================================================

import argparse
import os
import re
import subprocess
import sys
import time

MODES = ["func", "shift", "capture", "mbist"]
CORNERS = {"ss": "LIBERTY", "ff": "LIBERTY_FF"}
RESULTS = ["unannotated", "partial", "boundary_loads", "unloaded", "unconstrained", "setup_problems",
           "setup_wns_ps", "setup_tns_ps", "hold_wns_ps", "hold_tns_ps",
           "setup_wns_partitions_ps", "hold_wns_partitions_ps"]
PARTITIONS = ["u_part0", "u_part1", "u_part2", "u_part3"]


def settings(*names):
    """Values of flow/settings.mk, so that the libraries are the flow's own."""
    rule = "show: ; @" + " ".join(f"echo '$({name})';" for name in names)
    text = subprocess.run(["make", "--no-print-directory", "-s", "-f", "flow/settings.mk",
                           "--eval", rule, "show"],
                          check=True, capture_output=True, text=True).stdout
    lines = text.splitlines()
    if len(lines) != len(names) or not all(line.split() for line in lines):
        raise SystemExit(f"flat timing: flow/settings.mk gave no value for {names}")
    return [line.split() for line in lines]


def run_session(args, mode, corner, liberty):
    reports = os.path.join(args.out, f"{mode}_{corner}")
    os.makedirs(reports, exist_ok=True)
    log_path = os.path.join(args.out, f"{mode}_{corner}.log")
    environment = dict(os.environ,
                       SIGNOFF_MODE=mode,
                       FLAT_CORNER=corner,
                       FLAT_LIBERTY=" ".join(liberty),
                       FLAT_TOP_NETLIST=args.top_netlist,
                       FLAT_PART_NETLIST=args.part_netlist,
                       FLAT_TOP_SPEF=args.top_spef,
                       FLAT_PART_SPEF=args.part_spef,
                       FLAT_SDC=args.sdc,
                       FLAT_PARASITICS="0" if args.no_parasitics else "1",
                       FLAT_REPORTS=reports)
    start = time.time()
    with open(log_path, "w") as log:
        try:
            process = subprocess.run(["sta", "-no_splash", "-exit", "tools/flat_timing.tcl"],
                                     env=environment, stdout=log, stderr=subprocess.STDOUT,
                                     timeout=args.timeout)
            code = process.returncode
        except subprocess.TimeoutExpired:
            code = "timeout"
    seconds = time.time() - start

    errors = []
    found = {}
    ended = False
    with open(log_path) as log:
        for line in log:
            line = line.rstrip("\n")
            if line.startswith("FLAT ERROR") or line.startswith("Error"):
                errors.append(line)
            elif line.startswith("FLAT NOTE: worst"):
                found.setdefault("notes", []).append(line[len("FLAT NOTE: "):])
            elif line.startswith("FLAT NOTE"):
                continue
            elif line.startswith("FLAT END"):
                ended = line.split()[2:] == [mode, corner]
                if not ended:
                    errors.append(f"end line of another run: {line}")
            elif line.startswith("FLAT "):
                match = re.fullmatch(r"FLAT (\S+)\s+(-?\d+(?:\.\d+)?)", line)
                if not match or match.group(1) in found:
                    errors.append(f"unparsed result line: {line}")
                else:
                    found[match.group(1)] = float(match.group(2))

    if code != 0:
        errors.append(f"sta ended with {code}")
    if errors:
        return found, errors, seconds, log_path
    if not ended:
        errors.append("no end line")
    for name in RESULTS + [f"{instance}_cells" for instance in PARTITIONS]:
        if name not in found:
            errors.append(f"no {name} result")
    return found, errors, seconds, log_path


ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def main():
    parser = argparse.ArgumentParser(description="Flat timing of ec_top with the partition's netlist in every instance.")
    parser.add_argument("--top-netlist", default=os.path.join(ROOT, "build/ec_top/6_final.v"))
    parser.add_argument("--top-spef", default=os.path.join(ROOT, "build/ec_top/6_final.spef"))
    parser.add_argument("--part-netlist", default=os.path.join(ROOT, "build/ec_part/6_final.v"))
    parser.add_argument("--part-spef", default=os.path.join(ROOT, "build/ec_part/6_final.spef"))
    parser.add_argument("--sdc", default=os.path.join(ROOT, "constraints/ec_top.sdc"))
    parser.add_argument("--out", default=os.path.join(ROOT, "build/flat_timing"))
    parser.add_argument("--modes", nargs="+", default=MODES, choices=MODES)
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=list(CORNERS))
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each session")
    parser.add_argument("--no-parasitics", action="store_true",
                        help="netlists before routing: no SPEF and ideal clocks; the run then fails")
    args = parser.parse_args()
    for name in ("top_netlist", "top_spef", "part_netlist", "part_spef", "sdc", "out"):
        setattr(args, name, os.path.abspath(getattr(args, name)))

    os.chdir(ROOT)
    inputs = [args.top_netlist, args.part_netlist, args.sdc]
    if not args.no_parasitics:
        inputs += [args.top_spef, args.part_spef]
    missing = [path for path in inputs if not os.path.isfile(path)]
    if missing:
        print("\n".join(f"FAIL missing input {path}" for path in missing) + "\nFLAT TIMING FAIL")
        return 1
    os.makedirs(args.out, exist_ok=True)
    slow, fast, macros = settings("LIBERTY", "LIBERTY_FF", "TOP_MACRO_LIBS")
    libraries = {"ss": slow + macros, "ff": fast + macros}

    # ------------------------------------------------------------------------
    # Sessions
    # ------------------------------------------------------------------------
    rows = []
    failures = []
    for mode in args.modes:
        for corner in args.corners:
            found, errors, seconds, log_path = run_session(args, mode, corner, libraries[corner])
            rows.append((mode, corner, found, seconds))
            for error in errors:
                failures.append(f"{mode} {corner}: {error} (log {log_path})")
            if errors:
                continue
            for check in ("setup", "hold"):
                if found[f"{check}_wns_ps"] < 0:
                    failures.append(f"{mode} {corner}: {check} WNS {found[f'{check}_wns_ps']:.2f} ps")
            if found["unconstrained"] > 0:
                failures.append(f"{mode} {corner}: {found['unconstrained']:.0f} unconstrained endpoints")
            if found["setup_problems"] > 0:
                failures.append(f"{mode} {corner}: {found['setup_problems']:.0f} check_setup warnings")
            if not args.no_parasitics and found["unannotated"] > 0:
                failures.append(f"{mode} {corner}: {found['unannotated']:.0f} loaded drivers without parasitics")
            if not args.no_parasitics and found["partial"] > 0:
                failures.append(f"{mode} {corner}: {found['partial']:.0f} loads missing from their net's parasitics")

    if args.no_parasitics:
        failures.append("run without parasitics and with ideal clocks, on netlists before routing")

    # ------------------------------------------------------------------------
    # Summary
    # ------------------------------------------------------------------------
    def cell(found, name):
        return f"{found[name]:.2f}" if name in found else "-"

    header = f"{'mode':<8} {'corner':<6} {'setup WNS':>10} {'setup TNS':>12} {'hold WNS':>10} {'hold TNS':>12} " \
             f"{'setup, part.':>13} {'hold, part.':>12} " \
             f"{'unannot.':>9} {'partial':>8} {'boundary':>9} {'unconstr.':>9} {'seconds':>8}"
    lines = [f"flat timing of {args.top_netlist} with {args.part_netlist} in {', '.join(PARTITIONS)}",
             f"parasitics: {'none' if args.no_parasitics else args.top_spef + ', ' + args.part_spef}",
             "slack in ps; part.: worst slack at endpoints inside the partitions; "
             "unannot.: loaded drivers without parasitics; partial: loads missing from their "
             "driver's network inside one level; boundary: loads across a partition pin, which take the "
             "driver's network up to the pin", "", header, "-" * len(header)]
    for mode, corner, found, seconds in rows:
        lines.append(f"{mode:<8} {corner:<6} {cell(found, 'setup_wns_ps'):>10} {cell(found, 'setup_tns_ps'):>12} "
                     f"{cell(found, 'hold_wns_ps'):>10} {cell(found, 'hold_tns_ps'):>12} "
                     f"{cell(found, 'setup_wns_partitions_ps'):>13} {cell(found, 'hold_wns_partitions_ps'):>12} "
                     f"{cell(found, 'unannotated').split('.')[0]:>9} {cell(found, 'partial').split('.')[0]:>8} "
                     f"{cell(found, 'boundary_loads').split('.')[0]:>9} {cell(found, 'unconstrained').split('.')[0]:>9} "
                     f"{seconds:>8.0f}")
    lines.append("")
    for mode, corner, found, seconds in rows:
        lines += [f"{mode} {corner}: {note}" for note in found.get("notes", [])]
    lines.append("")
    lines += [f"FAIL {failure}" for failure in failures]
    lines.append("FLAT TIMING FAIL" if failures else "FLAT TIMING PASS")
    text = "\n".join(lines)
    print(text)
    with open(os.path.join(args.out, "summary.txt"), "w") as summary:
        summary.write(text + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
