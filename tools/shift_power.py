#!/usr/bin/env python3
# ============================================================================
# shift_power.py  Scan-shift power against the CABAC workload
# ============================================================================

import argparse
import json
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PARTITIONS = ["u_part0", "u_part1", "u_part2", "u_part3"]

# SRAM power for IR, from the specification, section 10, in mW
SRAM_MW = {"partition": 4 * 1.5 + 1.5, "top": 2 * 3.0 + 4.0}
SRAM_MW["chip"] = 4 * SRAM_MW["partition"] + SRAM_MW["top"]


class Failure(Exception):
    pass


def settings(*names):
    """Values of flow/settings.mk, so that the libraries are the flow's own."""
    rule = "show: ; @" + " ".join(f"echo '$({name})';" for name in names)
    text = subprocess.run(["make", "--no-print-directory", "-s", "-f", "flow/settings.mk",
                           "--eval", rule, "show"],
                          check=True, capture_output=True, text=True).stdout
    lines = text.splitlines()
    if len(lines) != len(names) or not all(line.split() for line in lines):
        raise Failure(f"flow/settings.mk gave no value for {names}")
    return [line.split() for line in lines]


def run(command, log_path, timeout, environment=None):
    start = time.time()
    with open(log_path, "w") as log:
        try:
            process = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT,
                                     timeout=timeout, env=environment)
        except subprocess.TimeoutExpired:
            raise Failure(f"{command[0]} ran past {timeout} s, log {log_path}")
    if process.returncode != 0:
        raise Failure(f"{command[0]} ended with {process.returncode}, log {log_path}")
    with open(log_path) as log:
        return log.read(), time.time() - start


# ----------------------------------------------------------------------------
# Netlist simulation of the workload
# ----------------------------------------------------------------------------
def build_simulation(args, sim_dir, design="designs/ec_top.json", sources=None):
    typical, = settings("LIBERTY_TT")
    script = "".join(f"read_liberty -ignore_miss_func {lib}; " for lib in typical)
    cells = os.path.join(sim_dir, "cells.v")
    run(["yosys", "-q", "-p", script + f"write_verilog -noattr {cells}"],
        os.path.join(sim_dir, "cells.log"), 600, dict(os.environ, TMPDIR="/tmp"))

    with open(design) as file:
        bench = json.load(file)["bench"]
    if sources is None:
        sources = [args.part_netlist, args.top_netlist]
    models = sorted(os.path.join("models", name) for name in os.listdir("models") if name.endswith(".v"))
    # The netlists name most cells and nets with a leading underscore, which
    # Verilator leaves out of the trace unless told. The cell models are a
    # library, so that only the cells in use are built.
    command = ["verilator", "--binary", "--timing", "--trace-saif", "--trace-underscore",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTITOP",
               "--timescale", bench.get("timescale", "1ns/1ps"),
               "-j", str(args.jobs), "-Mdir", os.path.join(sim_dir, "obj"), "-o", "ec_tb_gates",
               "-v", cells, *models, *sources, *bench["files"],
               "tools/shift_power.sv"]
    _, seconds = run(command, os.path.join(sim_dir, "build.log"), args.timeout)
    return os.path.join(sim_dir, "obj", "ec_tb_gates"), seconds


def figure(text, name):
    values = re.findall(rf"^FIGURE {name} (-?\d+)$", text, re.M)
    if len(values) != 1:
        raise Failure(f"the workload run printed {len(values)} FIGURE {name} lines")
    return int(values[0])


def simulate_workload(args, binary, sim_dir):
    # Whole run first, so that the bench checks the netlist's output and
    # gives the coding window of this netlist
    text, seconds = run([binary, "+test=workload", f"+period_ns={args.period_ns}"],
                        os.path.join(sim_dir, "workload.log"), args.timeout)
    lines = [line for line in text.splitlines() if line.strip()]
    if "BENCH FAIL" in text or not any(line.startswith("BENCH PASS") for line in lines):
        raise Failure(f"the workload run on the netlist did not pass, log {sim_dir}/workload.log")
    start_ns = figure(text, "coding_start_ns")
    end_ns = figure(text, "coding_end_ns")

    raw = os.path.join(sim_dir, "workload_raw.saif")
    saif = os.path.join(sim_dir, "workload.saif")
    for path in (raw, saif):
        if os.path.exists(path):
            os.remove(path)
    text, more = run([binary, "+test=workload", f"+period_ns={args.period_ns}",
                      f"+power_start_ns={start_ns}", f"+power_end_ns={end_ns}", f"+power_saif={raw}"],
                     os.path.join(sim_dir, "window.log"), args.timeout)
    if "BENCH FAIL" in text or f"POWER WINDOW {start_ns} {end_ns}" not in text:
        raise Failure(f"the windowed run did not reach the end of its window, log {sim_dir}/window.log")
    if not os.path.exists(raw):
        raise Failure("the windowed run wrote no SAIF")
    window_saif(raw, saif, start_ns, end_ns)
    return saif, start_ns, end_ns, seconds + more


def window_saif(raw_path, path, start_ns, end_ns):
    """Keeps the design's subtree of the SAIF and sets its times to the
    window. The writer counts toggles and the time at 1 from $dumpvars, but
    gives the duration, and the time at 0, from time zero, and it lists the
    bench and the second top beside the design."""
    with open(raw_path) as file:
        lines = file.readlines()
    window = (end_ns - start_ns) * 1000

    header = []
    for line in lines:
        header.append(line)
        if line.strip().startswith("(DURATION"):
            break
    duration = re.fullmatch(r"\(DURATION (\d+)\)", header[-1].strip())
    if "(TIMESCALE 1ps)\n" not in header or not duration:
        raise Failure(f"{raw_path}: header without TIMESCALE 1ps and DURATION")
    if abs(int(duration.group(1)) - end_ns * 1000) > 1000:
        raise Failure(f"{raw_path}: duration {duration.group(1)} ps does not end at the window's end, {end_ns} ns")
    header[-1] = f"(DURATION {window})\n"

    starts = [index for index, line in enumerate(lines) if line.strip() == "(INSTANCE dut"]
    if len(starts) != 1:
        raise Failure(f"{raw_path}: {len(starts)} instances named dut")
    depth = 0
    design = []
    for line in lines[starts[0]:]:
        design.append(line)
        depth += len(re.findall(r"(?<!\\)\(", line)) - len(re.findall(r"(?<!\\)\)", line))
        if depth == 0:
            break
    if depth != 0:
        raise Failure(f"{raw_path}: the design's subtree does not end")

    def times(found):
        high = int(found.group(2))
        if high > window:
            raise Failure(f"{raw_path}: a net is high for {high} ps in a window of {window} ps")
        return f"(T0 {window - high}) (T1 {high})"

    body = re.sub(r"\(T0 (\d+)\) \(T1 (\d+)\)", times, "".join(design))
    with open(path, "w") as file:
        file.write("".join(header) + " (INSTANCE ec_tb\n" + body + " )\n)\n")


# ----------------------------------------------------------------------------
# Power sessions
# ----------------------------------------------------------------------------
def power_session(args, case, mode, liberty, saif, out):
    reports = os.path.join(out, case)
    environment = dict(os.environ,
                       POWER_CASE=case,
                       SIGNOFF_MODE=mode,
                       POWER_LIBERTY=" ".join(liberty),
                       POWER_TOP_NETLIST=args.top_netlist,
                       POWER_PART_NETLIST=args.part_netlist,
                       POWER_TOP_SPEF=args.top_spef,
                       POWER_PART_SPEF=args.part_spef,
                       POWER_SDC=args.sdc,
                       POWER_SAIF=saif or "",
                       POWER_PARASITICS="0" if args.no_parasitics else "1",
                       POWER_SCAN_SKIP=" ".join(args.scan_skip),
                       POWER_REPORTS=reports)
    log_path = os.path.join(out, f"{case}.log")
    try:
        text, seconds = run(["sta", "-no_splash", "-exit", "tools/shift_power.tcl"], log_path,
                            args.timeout, environment)
    except Failure:
        errors = re.findall(r"^(?:POWER ERROR|Error).*$", open(log_path).read(), re.M)
        raise Failure(f"{case}: " + ("; ".join(errors) or "sta failed") + f", log {log_path}")

    found = {}
    for line in text.splitlines():
        if line.startswith("POWER ERROR") or line.startswith("Error"):
            raise Failure(f"{case}: {line}, log {log_path}")
        if line.startswith("POWER NOTE") or line.startswith("POWER END"):
            continue
        if line.startswith("POWER "):
            match = re.fullmatch(r"POWER (\S+)\s+(-?\d+(?:\.\d+)?(?:e[-+]?\d+)?)", line)
            if not match or match.group(1) in found:
                raise Failure(f"{case}: unparsed result line: {line}")
            found[match.group(1)] = float(match.group(2))
    if f"POWER END {case}" not in text:
        raise Failure(f"{case}: no end line, log {log_path}")

    names = ["chip_total_mw", "chip_macro_mw"]
    names += [f"{instance}_{kind}_mw" for instance in PARTITIONS for kind in ("total", "macro")]
    for name in names:
        if name not in found:
            raise Failure(f"{case}: no {name} result, log {log_path}")

    if case == "workload":
        # report_activity_annotation counts pins by the source of their activity
        with open(os.path.join(reports, "activity.rpt")) as file:
            counts = dict((name, int(count)) for name, count in re.findall(r"^(\w+)\s+(\d+)$", file.read(), re.M))
        if "saif" not in counts or "unannotated" not in counts:
            raise Failure(f"workload: no SAIF and unannotated counts in {reports}/activity.rpt")
        found["annotated_pct"] = 100.0 * counts["saif"] / max(sum(counts.values()), 1)
    return found, seconds


def levels(found):
    """Logic power of each level in mW, with the SRAMs' Liberty power taken out."""
    partition = found["u_part0_total_mw"] - found["u_part0_macro_mw"]
    partitions = sum(found[f"{instance}_total_mw"] for instance in PARTITIONS)
    partition_macros = sum(found[f"{instance}_macro_mw"] for instance in PARTITIONS)
    chip = found["chip_total_mw"] - found["chip_macro_mw"]
    top = chip - (partitions - partition_macros)
    return {"chip": chip, "partition": partition, "top": top}


def main():
    parser = argparse.ArgumentParser(description="Power of scan shift against the CABAC workload, flat chip.")
    parser.add_argument("--top-netlist", default=os.path.join(ROOT, "build/ec_top/6_final.v"))
    parser.add_argument("--top-spef", default=os.path.join(ROOT, "build/ec_top/6_final.spef"))
    parser.add_argument("--part-netlist", default=os.path.join(ROOT, "build/ec_part/6_final.v"))
    parser.add_argument("--part-spef", default=os.path.join(ROOT, "build/ec_part/6_final.spef"))
    parser.add_argument("--sdc", default=os.path.join(ROOT, "constraints/ec_top.sdc"))
    parser.add_argument("--out", default=os.path.join(ROOT, "build/shift_power"))
    parser.add_argument("--saif", help="SAIF of an earlier netlist run, in place of the simulation")
    parser.add_argument("--period-ns", default="1.176")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=5400, help="seconds for each tool run")
    parser.add_argument("--no-parasitics", action="store_true",
                        help="netlists before routing: no SPEF; the run then fails")
    args = parser.parse_args()
    for name in ("top_netlist", "top_spef", "part_netlist", "part_spef", "sdc", "out", "saif"):
        if getattr(args, name):
            setattr(args, name, os.path.abspath(getattr(args, name)))
    os.chdir(ROOT)
    sim_dir = os.path.join(args.out, "sim")
    os.makedirs(sim_dir, exist_ok=True)

    lines = [f"power of {args.top_netlist} with {args.part_netlist} in {', '.join(PARTITIONS)}, TT",
             f"parasitics: {'none' if args.no_parasitics else args.top_spef + ', ' + args.part_spef}"]
    failures = []
    summary = {}
    try:
        inputs = [args.top_netlist, args.part_netlist, args.sdc]
        if not args.no_parasitics:
            inputs += [args.top_spef, args.part_spef]
        if args.saif:
            inputs.append(args.saif)
        missing = [path for path in inputs if not os.path.isfile(path)]
        if missing:
            raise Failure("missing input " + ", ".join(missing))
        typical, macros, skip = settings("LIBERTY_TT", "TOP_MACRO_LIBS", "SCAN_SKIP")
        args.scan_skip = skip

        # --------------------------------------------------------------------
        # Activity of the workload
        # --------------------------------------------------------------------
        if args.saif:
            saif = args.saif
            lines.append(f"workload activity: {saif}, given")
        else:
            binary, build_seconds = build_simulation(args, sim_dir)
            saif, start_ns, end_ns, sim_seconds = simulate_workload(args, binary, sim_dir)
            lines.append(f"workload activity: netlist simulation, +test=workload, {start_ns} to {end_ns} ns "
                         f"(build {build_seconds:.0f} s, runs {sim_seconds:.0f} s)")

        # --------------------------------------------------------------------
        # Power of both cases
        # --------------------------------------------------------------------
        workload, _ = power_session(args, "workload", "func", typical + macros, saif, args.out)
        shift, _ = power_session(args, "shift", "shift", typical + macros, None, args.out)
        lines.append(f"workload: core_clk {workload.get('period_core_clk_ps', 0):.0f} ps, "
                     f"{workload['annotated_pct']:.1f}% of pins annotated from the simulation")
        lines.append(f"shift: core_clk and cfg_clk {shift.get('period_core_clk_ps', 0):.0f} ps, "
                     f"{shift.get('shift_registers', 0):.0f} registers toggling at 0.5 a cycle, "
                     f"{shift.get('unscanned_registers', 0):.0f} left to propagation")
        if workload["annotated_pct"] < 95:
            failures.append(f"only {workload['annotated_pct']:.1f}% of pins have activity from the simulation")

        logic = {"workload": levels(workload), "shift": levels(shift)}
        header = f"{'level':<10} {'logic, workload':>16} {'logic, shift':>13} {'SRAM for IR':>12} " \
                 f"{'IR, workload':>13} {'IR, shift':>10} {'shift/workload':>15} {'heavier':>9}"
        lines += ["", "power in mW; IR power is logic plus the specification's SRAM power", "",
                  header, "-" * len(header)]
        for level in ("chip", "partition", "top"):
            work = logic["workload"][level] + SRAM_MW[level]
            test = logic["shift"][level] + SRAM_MW[level]
            heavier = "shift" if test > work else "workload"
            ratio = max(work, test) / work
            summary[level] = {"workload_logic_mw": round(logic["workload"][level], 4),
                              "shift_logic_mw": round(logic["shift"][level], 4),
                              "sram_mw": SRAM_MW[level],
                              "workload_mw": round(work, 4), "shift_mw": round(test, 4),
                              "shift_over_workload": round(test / work, 4),
                              "heavier": heavier, "ratio": round(ratio, 4)}
            lines.append(f"{level:<10} {logic['workload'][level]:>16.2f} {logic['shift'][level]:>13.2f} "
                         f"{SRAM_MW[level]:>12.2f} {work:>13.2f} {test:>10.2f} {test / work:>15.3f} {heavier:>9}")
        lines.append("partition: u_part0, the instance whose power the partition's sign-off takes; "
                     "top: the chip less its four partitions")
        lines.append("ratio for IR (heavier over workload): " +
                     ", ".join(f"{level} {summary[level]['ratio']:.3f}" for level in summary))
    except (Failure, subprocess.CalledProcessError, OSError, KeyError, ValueError) as error:
        failures.append(str(error))

    if args.no_parasitics:
        failures.append("run without parasitics, on netlists before routing")
    lines.append("")
    lines += [f"FAIL {failure}" for failure in failures]
    lines.append("SHIFT POWER FAIL" if failures else "SHIFT POWER PASS")
    text = "\n".join(lines)
    print(text)
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "summary.txt"), "w") as file:
        file.write(text + "\n")
    with open(os.path.join(args.out, "summary.json"), "w") as file:
        json.dump({"passed": not failures, "parasitics": not args.no_parasitics,
                   "levels": summary, "failures": failures}, file, indent=2)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
