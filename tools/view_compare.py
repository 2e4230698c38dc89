#!/usr/bin/env python3
# ============================================================================
# view_compare.py  Timing views against the netlist timing of their level
# ============================================================================

import argparse
import os
import re
import subprocess
import sys
import time

import flat_timing

GROUPS = {
    "part": [("qz_*", r"qz_"), ("me_*", r"me_"), ("bs_*", r"bs_"), ("ctx_*", r"ctx_"), ("ctl_*", r"ctl_"),
             ("bist_*", r"bist_"), ("scan_*", r"scan_"), ("test, reset, other", r"")],
    "top": [("qz*", r"qz\d"), ("axis_*", r"axis_"), ("me_*", r"me_"), ("reg_*", r"reg_"),
            ("TAP", r"(tms|tdi|tdo)$"), ("scan, reset", r"(scan_|test_mode|core_rst_n|cfg_rst_n|trst_n)"),
            ("other", r"")],
}
KINDS = ["early", "late", "through_early", "through_late", "setup", "hold"]

# Differences below this are the rounding of the figures, in ps
TOLERANCE = 0.1


def settings(*names):
    """Values of flow/settings.mk, so that the libraries are the flow's own."""
    rule = "show: ; @" + " ".join(f"echo '$({name})';" for name in names)
    text = subprocess.run(["make", "--no-print-directory", "-s", "-f", "flow/settings.mk",
                           "--eval", rule, "show"],
                          check=True, capture_output=True, text=True).stdout
    lines = text.splitlines()
    if len(lines) != len(names) or not all(line.split() for line in lines):
        raise SystemExit(f"view compare: flow/settings.mk gave no value for {names}")
    return [line.split() for line in lines]


def group_of(level, pin):
    """Group of a figure's pin, named 'port@clock'."""
    port = pin.split("@")[0]
    for name, pattern in GROUPS[level]:
        if pattern and re.match(pattern, port):
            return name
    return GROUPS[level][-1][0]


def wrapper(design, netlist, path):
    """A module with the level's ports and one instance of its view."""
    with open(netlist) as source:
        text = source.read(4_000_000)
    header = re.search(r"module\s+" + design + r"\s*\((.*?)\);(.*?)(?:\n\s*wire\b|\n\s*\w+\s+\w+\s*\()", text, re.S)
    if not header:
        raise SystemExit(f"view compare: no {design} module header in {netlist}")
    ports = re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*(\w+)\s*;", header.group(2), re.M)
    if not ports:
        raise SystemExit(f"view compare: no port declarations in {netlist}")
    lines = [f"module {design}_view (" + ", ".join(name for _, _, name in ports) + ");"]
    lines += [f"  {direction} {bits + ' ' if bits else ''}{name};" for direction, bits, name in ports]
    lines.append(f"  {design} u_view (" + ", ".join(f".{name}({name})" for _, _, name in ports) + ");")
    lines.append("endmodule")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def session(side, design, corner, liberty, netlists, spef, port_spef, log):
    env = dict(os.environ, COMPARE_SIDE=side, COMPARE_DESIGN=design, COMPARE_LIBERTY=" ".join(liberty),
               COMPARE_NETLIST=" ".join(netlists))
    if spef:
        env["COMPARE_SPEF"] = spef
    if port_spef:
        env["COMPARE_PORT_SPEF"] = port_spef
    start = time.time()
    with open(log, "w") as out:
        code = subprocess.run(["sta", "-no_init", "-no_splash", "-exit",
                               "tools/view_compare.tcl"], env=env, stdout=out, stderr=subprocess.STDOUT).returncode
    values = {}
    done = False
    with open(log) as text:
        for line in text:
            if line.startswith("COMPARE ERROR"):
                raise SystemExit(f"view compare: {side} at {corner}: {line.strip()} (log {log})")
            match = re.match(r"COMPARE (\S+) (\S+) (\S+)$", line.strip())
            if match:
                kind, port, value = match.groups()
                if kind == "done":
                    done = True
                else:
                    values[(kind, port)] = float(value)
    if code != 0 or not done:
        raise SystemExit(f"view compare: {side} at {corner} ended with code {code} (log {log})")
    print(f"{side:8s} {corner}: {len(values)} figures in {time.time() - start:.0f} s, log {log}")
    return values


def view_latency(view):
    """Insertion delays of the view, by clock pin."""
    with open(view) as source:
        text = source.read()
    found = {}
    for pin, body in re.findall(r"\n\s*pin\(\"(\w+)\"\)\s*\{(.*?)\n    \}", text, re.S):
        for kind in ("min", "max"):
            match = re.search(kind + r"_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\(\"([-0-9.]+)\"\)", body)
            if match:
                found[(kind, pin)] = float(match.group(1))
    if not found:
        raise SystemExit(f"view compare: no clock_tree_path in {view}")
    return found


def main():
    parser = argparse.ArgumentParser(description="Timing views against the netlist timing of their level")
    parser.add_argument("--level", choices=["part", "top"], default="part",
                        help="part: the partition's views against its netlist; top: the top's views against "
                             "the chip's flat netlist")
    parser.add_argument("--part", default="build/ec_part", help="routed partition: 6_final.v and 6_final.spef")
    parser.add_argument("--top", default="build/ec_top", help="routed top: 6_final.v and 6_final.spef")
    parser.add_argument("--views", help="folder of DESIGN_CORNER.lib, by default the level's views folder")
    parser.add_argument("--flat-spef", help="joined SPEF of the chip from an earlier run, with its _ports twin; "
                                            "by default it is joined into the output folder")
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--early", nargs="+", default=["FF"], help="views written from the earliest paths")
    parser.add_argument("--out", default="build/view_compare")
    args = parser.parse_args()

    level = args.level
    design = "ec_part" if level == "part" else "ec_top"
    level_dir = args.part if level == "part" else args.top
    views = args.views or os.path.join(level_dir, "views")
    os.makedirs(args.out, exist_ok=True)
    liberty_ss, macros = settings("LIBERTY", "PART_MACRO_LIBS" if level == "part" else "TOP_MACRO_LIBS")
    netlists = [os.path.join(level_dir, "6_final.v")]
    spefs = [os.path.join(level_dir, "6_final.spef")]
    if level == "top":
        netlists.append(os.path.join(args.part, "6_final.v"))
        if not args.flat_spef:
            spefs.append(os.path.join(args.part, "6_final.spef"))
    elif args.flat_spef:
        raise SystemExit("view compare: --flat-spef serves the top only")
    for path in netlists + spefs + [os.path.join(views, f"{design}_{c}.lib") for c in args.corners]:
        if not os.path.isfile(path):
            raise SystemExit(f"view compare: missing {path}")
    wrapped = os.path.join(args.out, f"{design}_view.v")
    wrapper(design, netlists[0], wrapped)

    # The top's netlist side reads the chip's SPEF, joined at the partition
    # pins as flat timing joins it, and then its port nets once more after
    # the loads are set.
    spef, port_spef = spefs[0], None
    if level == "top":
        if args.flat_spef:
            spef = args.flat_spef
            port_spef = re.sub(r"\.spef$", "_ports.spef", args.flat_spef)
            for path in (spef, port_spef):
                if not os.path.isfile(path):
                    raise SystemExit(f"view compare: missing {path}")
        else:
            spef = os.path.join(args.out, "ec_top_flat.spef")
            port_spef = os.path.join(args.out, "ec_top_flat_ports.spef")
            start = time.time()
            try:
                counts = flat_timing.merge_parasitics(spefs[0], spefs[1], spef, port_spef)
            except (flat_timing.SpefError, ValueError, KeyError, OSError) as error:
                raise SystemExit(f"view compare: parasitics: {error}")
            print(f"joined SPEF {spef} in {time.time() - start:.0f} s: "
                  + ", ".join(f"{count} {name}" for name, count in counts.items()))

    lines = []
    misses = []
    for corner in args.corners:
        liberty = [lib.replace("_SS_", f"_{corner}_") for lib in liberty_ss]
        view = os.path.join(views, f"{design}_{corner}.lib")
        netlist_values = session("netlist", design, corner, liberty + macros, netlists, spef, port_spef,
                                 os.path.join(args.out, f"netlist_{corner}.log"))
        view_values = session("view", design, corner, [view], [wrapped], None, None,
                              os.path.join(args.out, f"view_{corner}.log"))

        # Each figure is the worst over a group's pins. Margin is what the
        # view leaves on the safe side, pin by pin, and a negative margin is
        # an optimistic view. Which rows the view must keep safe follows from
        # the check at the level above that reads it.
        extra = sorted({p for (k, p) in view_values if k in KINDS and (k, p) not in netlist_values})
        if extra:
            misses.append(f"{corner}: the view times {extra[0]} and {len(extra) - 1} more that the netlist does not")

        early_view = corner in args.early
        served = {"early": early_view, "late": not early_view, "through_early": early_view,
                  "through_late": not early_view, "setup": True, "hold": True}
        for kind in KINDS:
            for group, _ in GROUPS[level]:
                members = [p for (k, p) in netlist_values if k == kind and group_of(level, p) == group]
                if not members:
                    continue
                missing = [p for p in members if (kind, p) not in view_values]
                if missing:
                    misses.append(f"{corner} {kind} {group}: no view figure for {missing[0]} and {len(missing) - 1} more")
                    continue
                if kind.endswith("early"):
                    net = min(netlist_values[(kind, p)] for p in members)
                    seen = min(view_values[(kind, p)] for p in members)
                    margins = {p: netlist_values[(kind, p)] - view_values[(kind, p)] for p in members}
                else:
                    net = max(netlist_values[(kind, p)] for p in members)
                    seen = max(view_values[(kind, p)] for p in members)
                    margins = {p: view_values[(kind, p)] - netlist_values[(kind, p)] for p in members}
                worst = min(margins, key=margins.get)
                margin = margins[worst]
                status = "serves" if served[kind] else "not served"
                if served[kind] and margin < -TOLERANCE:
                    status = "OPTIMISTIC"
                    misses.append(f"{corner} {kind} {group}: view {-margin:.1f} ps optimistic at {worst}")
                lines.append((corner, kind, group, len(members), net, seen, margin, status, worst))

        latency = view_latency(view)
        for (kind, clock), value in sorted(latency.items(), key=lambda item: (item[0][1], item[0][0])):
            if (f"latency_{kind}", clock) not in netlist_values:
                misses.append(f"{corner}: no netlist latency for {clock}")
                continue
            net = netlist_values[(f"latency_{kind}", clock)]
            lines.append((corner, f"latency {kind}", clock, int(netlist_values[("sinks", clock)]),
                          net, value, value - net if kind == "max" else net - value, "info", ""))

    header = f"{'corner':6s} {'figure':13s} {'group':20s} {'pins':>5s} {'netlist':>9s} {'view':>9s} " \
             f"{'margin':>8s}  {'status':10s}  least margin at"
    table = [header, "-" * len(header)]
    for corner, kind, group, count, net, seen, margin, status, worst in lines:
        table.append(f"{corner:6s} {kind:13s} {group:20s} {count:5d} {net:9.1f} {seen:9.1f} {margin:8.1f}  "
                     f"{status:10s}  {worst}")
    report = "\n".join(table)
    print(report)
    with open(os.path.join(args.out, "view_compare.rpt"), "w") as out:
        out.write(report + "\n")

    if misses:
        for miss in misses:
            print(f"VIEW COMPARE MISS: {miss}")
        print("VIEW COMPARE FAIL")
        return 1
    print("VIEW COMPARE PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
