#!/usr/bin/env python3
# ============================================================================
# view_compare.py  Partition views against the partition's netlist timing
# ============================================================================

import argparse
import os
import re
import subprocess
import sys
import time

GROUPS = [("qz_*", r"qz_"), ("me_*", r"me_"), ("bs_*", r"bs_"), ("ctx_*", r"ctx_"), ("ctl_*", r"ctl_"),
          ("bist_*", r"bist_"), ("scan_*", r"scan_"), ("test, reset, other", r"")]
KINDS = ["early", "late", "setup", "hold"]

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


def group_of(port):
    for name, prefix in GROUPS:
        if prefix and port.startswith(prefix):
            return name
    return GROUPS[-1][0]


def wrapper(netlist, path):
    """A module with the partition's ports and one instance of its view."""
    with open(netlist) as source:
        text = source.read(4_000_000)
    header = re.search(r"module\s+ec_part\s*\((.*?)\);(.*?)(?:\n\s*wire\b|\n\s*\w+\s+\w+\s*\()", text, re.S)
    if not header:
        raise SystemExit(f"view compare: no ec_part module header in {netlist}")
    ports = re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*(\w+)\s*;", header.group(2), re.M)
    if not ports:
        raise SystemExit(f"view compare: no port declarations in {netlist}")
    lines = ["module ec_part_view (" + ", ".join(name for _, _, name in ports) + ");"]
    lines += [f"  {direction} {bits + ' ' if bits else ''}{name};" for direction, bits, name in ports]
    lines.append("  ec_part u_part (" + ", ".join(f".{name}({name})" for _, _, name in ports) + ");")
    lines.append("endmodule")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def session(side, corner, liberty, netlist, spef, log):
    env = dict(os.environ, COMPARE_SIDE=side, COMPARE_LIBERTY=" ".join(liberty), COMPARE_NETLIST=netlist)
    if spef:
        env["COMPARE_SPEF"] = spef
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
    with open(view) as source:
        text = source.read()
    found = {}
    for kind in ("min", "max"):
        match = re.search(kind + r"_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\(\"([-0-9.]+)\"\)", text)
        if not match:
            raise SystemExit(f"view compare: no {kind}_clock_tree_path in {view}")
        found[kind] = float(match.group(1))
    return found


def main():
    parser = argparse.ArgumentParser(description="Partition views against the partition's netlist timing")
    parser.add_argument("--part", default="build/ec_part", help="routed partition: 6_final.v and 6_final.spef")
    parser.add_argument("--views", default="build/ec_part/views", help="folder of ec_part_CORNER.lib")
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--early", nargs="+", default=["FF"], help="views written from the earliest paths")
    parser.add_argument("--out", default="build/view_compare")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    liberty_ss, macros = settings("LIBERTY", "PART_MACRO_LIBS")
    netlist = os.path.join(args.part, "6_final.v")
    spef = os.path.join(args.part, "6_final.spef")
    for path in [netlist, spef] + [os.path.join(args.views, f"ec_part_{c}.lib") for c in args.corners]:
        if not os.path.isfile(path):
            raise SystemExit(f"view compare: missing {path}")
    wrapped = os.path.join(args.out, "ec_part_view.v")
    wrapper(netlist, wrapped)

    lines = []
    misses = []
    for corner in args.corners:
        liberty = [lib.replace("_SS_", f"_{corner}_") for lib in liberty_ss]
        view = os.path.join(args.views, f"ec_part_{corner}.lib")
        netlist_values = session("netlist", corner, liberty + macros, netlist, spef,
                                 os.path.join(args.out, f"netlist_{corner}.log"))
        view_values = session("view", corner, [view], wrapped, None, os.path.join(args.out, f"view_{corner}.log"))

        # Each figure is the worst over a group's pins. Margin is what the
        # view leaves on the safe side, pin by pin, and a negative margin is
        # an optimistic view. Which rows the view must keep safe follows from
        # the check at the top that reads it.
        extra = sorted({p for (k, p) in view_values if k in KINDS and (k, p) not in netlist_values})
        if extra:
            misses.append(f"{corner}: the view times {extra[0]} and {len(extra) - 1} more that the netlist does not")

        early_view = corner in args.early
        served = {"early": early_view, "late": not early_view, "setup": True, "hold": True}
        for kind in KINDS:
            for group, _ in GROUPS:
                members = [p for (k, p) in netlist_values if k == kind and group_of(p) == group]
                if not members:
                    continue
                missing = [p for p in members if (kind, p) not in view_values]
                if missing:
                    misses.append(f"{corner} {kind} {group}: no view figure for {missing[0]} and {len(missing) - 1} more")
                    continue
                if kind == "early":
                    net = min(netlist_values[(kind, p)] for p in members)
                    seen = min(view_values[(kind, p)] for p in members)
                    margin = min(netlist_values[(kind, p)] - view_values[(kind, p)] for p in members)
                else:
                    net = max(netlist_values[(kind, p)] for p in members)
                    seen = max(view_values[(kind, p)] for p in members)
                    margin = min(view_values[(kind, p)] - netlist_values[(kind, p)] for p in members)
                status = "serves" if served[kind] else "not served"
                if served[kind] and margin < -TOLERANCE:
                    status = "OPTIMISTIC"
                    misses.append(f"{corner} {kind} {group}: view {-margin:.1f} ps optimistic")
                lines.append((corner, kind, group, len(members), net, seen, margin, status))

        latency = view_latency(view)
        for kind in ("min", "max"):
            net = netlist_values[(f"latency_{kind}", "core_clk")]
            lines.append((corner, f"latency {kind}", "core_clk", int(netlist_values[("sinks", "core_clk")]),
                          net, latency[kind], latency[kind] - net if kind == "max" else net - latency[kind], "info"))

    header = f"{'corner':6s} {'figure':11s} {'group':20s} {'pins':>5s} {'netlist':>9s} {'view':>9s} {'margin':>8s}  status"
    table = [header, "-" * len(header)]
    for corner, kind, group, count, net, seen, margin, status in lines:
        table.append(f"{corner:6s} {kind:11s} {group:20s} {count:5d} {net:9.1f} {seen:9.1f} {margin:8.1f}  {status}")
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
