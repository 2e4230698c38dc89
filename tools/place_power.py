#!/usr/bin/env python3
# ============================================================================
# place_power.py  Placed partition power on the CABAC workload
# ============================================================================

import argparse
import json
import os
import re
import subprocess
import sys

from shift_power import ROOT, Failure, build_simulation, run, settings, simulate_workload

GROUPS = ["design", "sequential", "combinational", "clock", "macro"]
KINDS = ["internal", "switching", "leakage", "total"]


def session(args, step, environment):
    log_path = os.path.join(args.out, f"{step}.log")
    environment = dict(environment, PLACE_POWER_STEP=step)
    try:
        text, seconds = run(["openroad", "-no_init", "-no_splash", "-threads", str(args.jobs), "-exit",
                             "tools/place_power.tcl"], log_path, args.timeout, environment)
    except Failure as error:
        errors = re.findall(r"^(?:POWER ERROR|FLOW ERROR|\[ERROR|Error).*$", open(log_path).read(), re.M)
        raise Failure(f"{step}: " + ("; ".join(errors) or str(error)) + f", log {log_path}")

    found = {}
    for line in text.splitlines():
        if line.startswith("POWER ERROR") or line.startswith("[ERROR"):
            raise Failure(f"{step}: {line}, log {log_path}")
        if line.startswith("POWER NOTE") or line.startswith("POWER END"):
            continue
        if line.startswith("POWER "):
            match = re.fullmatch(r"POWER (\S+)\s+(-?\d+(?:\.\d+)?(?:e[-+]?\d+)?)", line)
            if not match or match.group(1) in found:
                raise Failure(f"{step}: unparsed result line: {line}")
            found[match.group(1)] = float(match.group(2))
    if f"POWER END {step}" not in text:
        raise Failure(f"{step}: no end line, log {log_path}")
    return found, seconds


def main():
    parser = argparse.ArgumentParser(description="Power of a placed partition on the CABAC workload, TT.")
    parser.add_argument("--db", default=os.path.join(ROOT, "build/ec_part/5_place.odb"))
    parser.add_argument("--out", default=os.path.join(ROOT, "build/place_power"))
    parser.add_argument("--sdc", default=os.path.join(ROOT, "constraints/ec_part.sdc"))
    parser.add_argument("--saif", help="SAIF of an earlier run of this database's netlist, in place of the simulation")
    parser.add_argument("--scope", default="ec_tb/dut/u_part0")
    parser.add_argument("--period-ns", default="1.176")
    parser.add_argument("--min-annotated", type=float, default=90.0, help="percent of pins")
    parser.add_argument("--ir", action="store_true", help="estimate the static drop of VDD and VSS too")
    parser.add_argument("--supply-v", default="0.7")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=5400, help="seconds for each tool run")
    args = parser.parse_args()
    for name in ("db", "out", "sdc", "saif"):
        if getattr(args, name):
            setattr(args, name, os.path.abspath(getattr(args, name)))
    os.chdir(ROOT)
    sim_dir = os.path.join(args.out, "sim")
    netlist = os.path.join(args.out, "ec_part.v")
    os.makedirs(sim_dir, exist_ok=True)
    for stale in ("summary.txt", "summary.json", "ec_part.v"):
        if os.path.exists(os.path.join(args.out, stale)):
            os.remove(os.path.join(args.out, stale))

    lines = ["placed partition power, TT, func mode, CABAC workload", "",
             f"database        {args.db}"]
    summary = {"database": args.db, "scope": args.scope, "seconds": {}}
    failures = []
    try:
        inputs = [args.db, args.sdc] + ([args.saif] if args.saif else [])
        missing = [path for path in inputs if not os.path.isfile(path)]
        if missing:
            raise Failure("missing input " + ", ".join(missing))
        typical, macros, setrc, taps, fillers = settings("LIBERTY_TT", "PART_MACRO_LIBS", "SETRC_TCL",
                                                         "TAP_CELL", "FILL_CELLS")
        missing = [path for path in typical + macros + setrc if not os.path.isfile(path)]
        if missing:
            raise Failure("missing library " + ", ".join(missing))
        environment = dict(os.environ,
                           FLOW_DIR="flow",
                           THREADS=str(args.jobs),
                           LIBERTY=" ".join(typical),
                           MACRO_LIBS=" ".join(macros),
                           SETRC_TCL=setrc[0],
                           SIGNOFF_MODE="func",
                           PLACE_POWER_DB=args.db,
                           PLACE_POWER_PHYSICAL=" ".join(taps + fillers),
                           PLACE_POWER_NETLIST=netlist,
                           PLACE_POWER_SDC=args.sdc,
                           PLACE_POWER_SCOPE=args.scope,
                           PLACE_POWER_SAIF=args.saif or "",
                           PLACE_POWER_IR=args.supply_v if args.ir else "",
                           PLACE_POWER_REPORTS=os.path.join(args.out, "reports"))

        # --------------------------------------------------------------------
        # Netlist of the placed database
        # --------------------------------------------------------------------
        found, seconds = session(args, "netlist", environment)
        placed, cells, macro_count = int(found["placed_cells"]), int(found["cells"]), int(found["macros"])
        if not os.path.isfile(netlist):
            raise Failure(f"no netlist written to {netlist}")
        summary.update(netlist=netlist, placed_cells=placed, cells=cells, macros=macro_count)
        summary["seconds"]["netlist"] = round(seconds)
        lines.append(f"placement       {placed:,} cells and {macro_count} macros")
        lines.append(f"netlist         {netlist}, {cells:,} cells without tap cells ({seconds:.0f} s)")

        # --------------------------------------------------------------------
        # Workload activity
        # --------------------------------------------------------------------
        if args.saif:
            saif = args.saif
            summary["workload"] = {"saif": saif, "given": True}
            lines.append(f"workload        {saif}, given")
        else:
            # Every ec_part instance of the top's RTL takes the same netlist.
            # The partition's RTL is given as a library, from which only the
            # modules that the top shares with it (sync_2ff, mbist_march,
            # mbist_compare) are taken.
            with open("designs/ec_part.json") as file:
                library = [path for path in json.load(file)["files"] if path != "rtl/ec_part.sv"]
            sources = [netlist] + [argument for path in library for argument in ("-v", path)]
            binary, build_seconds = build_simulation(args, sim_dir, "designs/ec_part.json", sources)
            saif, start_ns, end_ns, sim_seconds = simulate_workload(args, binary, sim_dir)
            summary["workload"] = {"saif": saif, "given": False, "test": "workload",
                                   "start_ns": start_ns, "end_ns": end_ns,
                                   "duration_ns": end_ns - start_ns}
            summary["seconds"].update(build=round(build_seconds), simulation=round(sim_seconds))
            lines.append(f"workload        +test=workload on the netlist, {start_ns} to {end_ns} ns "
                         f"(build {build_seconds:.0f} s, runs {sim_seconds:.0f} s)")

        # --------------------------------------------------------------------
        # Power at TT
        # --------------------------------------------------------------------
        environment["PLACE_POWER_SAIF"] = saif
        found, seconds = session(args, "power", environment)
        summary["seconds"]["power"] = round(seconds)
        if int(found["cells"]) != cells:
            raise Failure(f"the power session counted {found['cells']:.0f} cells, the netlist {cells}")
        pins = {name[len("pins_"):]: int(value) for name, value in found.items() if name.startswith("pins_")}
        if "saif" not in pins:
            raise Failure(f"no pin took activity from the SAIF at {args.scope}")
        annotated = 100.0 * pins["saif"] / sum(pins.values())
        power = {group: {kind: found[f"{group}_{kind}_mw"] for kind in KINDS} for group in GROUPS}
        summary.update(period_ps=found["period_core_clk_ps"], pins=pins, annotated_pct=round(annotated, 2),
                       power_mw=power, parasitics="estimated from placement", clocks="ideal, no clock tree")
        lines.append(f"activity        {annotated:.1f}% of {sum(pins.values()):,} pins annotated "
                     f"from the SAIF at {args.scope}")
        summary["clock_net"] = {"loads": int(found["clock_loads"]), "pin_min_ff": found["clock_pin_min_ff"],
                                "pin_max_ff": found["clock_pin_max_ff"], "counted": False}
        lines.append(f"clocks          core_clk {found['period_core_clk_ps']:.0f} ps, ideal, no clock tree; "
                     f"the net to its {int(found['clock_loads']):,} pins "
                     f"({found['clock_pin_min_ff'] / 1e3:.2f} to {found['clock_pin_max_ff'] / 1e3:.2f} pF) "
                     "is not counted")
        lines.append(f"wires           estimated from placement ({seconds:.0f} s)")
        if annotated < args.min_annotated:
            failures.append(f"only {annotated:.1f}% of pins annotated, under {args.min_annotated:.0f}%")

        header = f"{'group':<14} {'internal':>9} {'switching':>10} {'leakage':>9} {'total':>9}"
        lines += ["", "power in mW", "", header, "-" * len(header)]
        for group in GROUPS[1:] + GROUPS[:1]:
            label = "partition" if group == "design" else group
            lines.append(f"{label:<14} " + " ".join(f"{power[group][kind]:>{width}.3f}"
                                                     for kind, width in zip(KINDS, (9, 10, 9, 9))))

        if args.ir:
            lines += ["", "static drop estimate, fed over every M6 supply pin, clock tree absent", ""]
            summary["ir"] = {}
            for net in ("VDD", "VSS"):
                drop_mv, drop_pct = found[f"ir_{net}_drop_mv"], found[f"ir_{net}_drop_pct"]
                summary["ir"][net] = {"drop_mv": drop_mv, "drop_pct": drop_pct}
                where = (found[f"ir_{net}_worst_x_um"], found[f"ir_{net}_worst_y_um"])
                summary["ir"][net]["worst_um"] = where
                lines.append(f"{net:<14} {drop_mv:>7.2f} mV  {drop_pct:.3f}% of {args.supply_v} V, "
                             f"worst at {where[0]:.1f}, {where[1]:.1f} um")
    except (Failure, subprocess.CalledProcessError, OSError, KeyError, ValueError, ZeroDivisionError) as error:
        failures.append(str(error) if not isinstance(error, KeyError) else f"no figure {error}")

    lines.append("")
    lines += [f"FAIL {failure}" for failure in failures]
    lines.append("PLACE POWER FAIL" if failures else "PLACE POWER PASS")
    text = "\n".join(lines)
    print(text)
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "summary.txt"), "w") as file:
        file.write(text + "\n")
    with open(os.path.join(args.out, "summary.json"), "w") as file:
        json.dump(dict(summary, passed=not failures, failures=failures), file, indent=2)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
