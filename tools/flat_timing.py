#!/usr/bin/env python3
# ============================================================================
# flat_timing.py  Flat timing of the top in every mode and corner
# ============================================================================

import argparse
import os
import re
import shutil
import subprocess
import sys
import time

MODES = ["func", "shift", "capture", "mbist"]
CORNERS = {"ss": "LIBERTY", "ff": "LIBERTY_FF"}
RESULTS = ["unannotated", "partial", "unloaded", "crossing_nets", "crossing_undriven", "crossing_unannotated",
           "crossing_partial", "unconstrained", "setup_problems",
           "setup_wns_ps", "setup_tns_ps", "hold_wns_ps", "hold_tns_ps",
           "setup_wns_partitions_ps", "hold_wns_partitions_ps", "setup_wns_crossing_ps", "hold_wns_crossing_ps"]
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


# ----------------------------------------------------------------------------
# Parasitics of the whole chip
# ----------------------------------------------------------------------------
# OpenSTA keeps one network for each net of the flat netlist, under its
# highest name, so a net that crosses a partition pin would get only one
# level's wire. The two SPEFs are therefore joined at each partition pin
# into one flat SPEF with hierarchical names, in which such a net is one
# network under its top name and the pin becomes an internal node of it.

SPEF_FORMAT = ["*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT"]
SPEF_HEADER = ["*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW"] + SPEF_FORMAT


class SpefError(Exception):
    pass


class Spef:
    """One SPEF as OpenROAD writes it, read line by line; any other line fails."""

    def __init__(self, path):
        self.path = path
        self.header = {}
        self.names = {}
        self.ports = []
        self.nets = []
        with open(path) as spef:
            self.read(spef)

    def fail(self, number, line, reason):
        raise SpefError(f"{self.path}, line {number}: {reason}: {line.strip()[:120]}")

    def read(self, spef):
        section = "header"
        net = None
        for number, line in enumerate(spef, 1):
            fields = line.split()
            if not fields:
                continue
            key = fields[0]
            if section == "header":
                if key == "*NAME_MAP":
                    section = "names"
                elif key in SPEF_HEADER and key not in self.header:
                    self.header[key] = line.strip()
                else:
                    self.fail(number, line, "unknown header line")
            elif key == "*PORTS" and section in ("header", "names"):
                section = "ports"
            elif key == "*D_NET":
                if section not in ("names", "ports", "nets") or len(fields) != 3:
                    self.fail(number, line, "net out of place")
                net = Net(fields[1], float(fields[2]))
                self.nets.append(net)
                section = "net"
            elif section == "names":
                if len(fields) != 2 or not re.fullmatch(r"\*\d+", key):
                    self.fail(number, line, "unread name map line")
                self.names[int(key[1:])] = fields[1]
            elif section == "ports":
                if len(fields) < 2 or fields[1] not in ("I", "O", "B"):
                    self.fail(number, line, "unread port line")
                self.ports.append(line.strip())
            elif section == "net" and key == "*CONN":
                section = "conn"
            elif section == "conn" and key in ("*I", "*P"):
                if len(fields) < 3 or fields[2] not in ("I", "O", "B"):
                    self.fail(number, line, "unread connection")
                net.connections.append(fields)
            elif section in ("conn", "cap") and key == "*CAP":
                section = "cap"
            elif section in ("cap", "res") and key == "*RES":
                section = "res"
            elif section in ("cap", "res") and key == "*END":
                section = "nets"
            elif section == "cap" and key.isdigit() and len(fields) in (3, 4):
                net.capacitors.append(fields[1:])
            elif section == "res" and key.isdigit() and len(fields) == 4:
                net.resistors.append(fields[1:])
            else:
                self.fail(number, line, f"unread line in section {section}")
        if section != "nets":
            raise SpefError(f"{self.path}: ends in section {section}")
        missing = [key for key in SPEF_HEADER if key not in self.header]
        if missing:
            raise SpefError(f"{self.path}: no {', '.join(missing)} line")


class Net:
    __slots__ = ("name", "total", "connections", "capacitors", "resistors")

    def __init__(self, name, total):
        if not re.fullmatch(r"\*\d+", name):
            raise SpefError(f"net {name} is not in the name map")
        self.name = int(name[1:])
        self.total = total
        self.connections = []
        self.capacitors = []
        self.resistors = []


def split_node(token):
    """Name map index and suffix of a node '*index:suffix', or None and the port name."""
    if token.startswith("*"):
        index, delimiter, suffix = token[1:].partition(":")
        if not delimiter or not index.isdigit() or not suffix:
            raise SpefError(f"unread node {token}")
        return int(index), suffix
    if ":" in token:
        raise SpefError(f"node {token} is outside the name map")
    return None, token


def highest_node(net):
    highest = 0
    for fields in net.capacitors + net.resistors:
        for token in fields[:-1]:
            index, suffix = split_node(token)
            if index == net.name and suffix.isdigit():
                highest = max(highest, int(suffix))
    return highest


def merge_parasitics(top_path, part_path, out_path, ports_path):
    top = Spef(top_path)
    part = Spef(part_path)
    for key in SPEF_FORMAT:
        if top.header[key] != part.header[key]:
            raise SpefError(f"{key} differs: {top.header[key]} against {part.header[key]}")

    # Partition instances and name map offsets
    instance_index = {}
    for index, name in top.names.items():
        if name in PARTITIONS:
            instance_index[name] = index
    if sorted(instance_index) != PARTITIONS:
        raise SpefError(f"{top_path} names {sorted(instance_index)}, not {PARTITIONS}")
    partition_of = {index: instance for instance, index in instance_index.items()}
    span = max(part.names) + 1
    offset = {instance: max(top.names) + 1 + number * span for number, instance in enumerate(PARTITIONS)}

    # Pieces of each crossing net
    port_net = {}
    for net in part.nets:
        for fields in net.connections:
            if fields[0] == "*P":
                port_net[fields[1]] = net
    parent = {}

    def root(piece):
        while parent.get(piece, piece) != piece:
            piece = parent[piece]
        return piece

    one_sided = 0
    for net in top.nets:
        for fields in net.connections:
            if fields[0] != "*I":
                continue
            index, pin = split_node(fields[1])
            instance = partition_of.get(index)
            if instance is None:
                continue
            inner = port_net.get(pin)
            if inner is None:
                one_sided += 1
                continue
            parent.setdefault(("top", net.name), ("top", net.name))
            parent.setdefault((instance, inner.name), (instance, inner.name))
            parent[root((instance, inner.name))] = root(("top", net.name))
    groups = {}
    for piece in parent:
        groups.setdefault(root(piece), []).append(piece)

    top_nets = {net.name: net for net in top.nets}
    part_nets = {net.name: net for net in part.nets}

    def net_of(piece):
        return top_nets[piece[1]] if piece[0] == "top" else part_nets[piece[1]]

    def drives(piece, fields):
        if fields[0] == "*P":
            return piece[0] == "top" and fields[2] == "I"
        index, pin = split_node(fields[1])
        return fields[2] == "O" and not (piece[0] == "top" and index in partition_of)

    # Merged name, node offsets and junction nodes of each group
    moved = {}
    junctions = {}
    merged = {}
    for pieces in groups.values():
        drivers = [piece for piece in pieces if any(drives(piece, fields) for fields in net_of(piece).connections)]
        if len(drivers) != 1:
            raise SpefError(f"crossing net with {len(drivers)} driving pieces: {sorted(pieces)}")
        driver = drivers[0]
        upper = [piece for piece in pieces if piece[0] == "top"]
        if len(upper) != 1:
            raise SpefError(f"crossing net with {len(upper)} pieces at the top: {sorted(pieces)}")
        name = upper[0][1]
        highest = highest_node(net_of(driver))
        for piece in sorted(pieces, key=lambda piece: (piece != driver, piece)):
            if piece != driver:
                moved[piece] = (name, highest)
                highest += highest_node(net_of(piece))
            for fields in net_of(piece).connections:
                if piece[0] == "top" and fields[0] == "*I":
                    index, pin = split_node(fields[1])
                    if index in partition_of and pin in port_net:
                        highest += 1
                        junctions[(partition_of[index], pin)] = (name, highest)
        merged[root(driver)] = (name, sorted(pieces, key=lambda piece: (piece != driver, piece)))

    def mapper(source, used):
        shift = offset.get(source, 0)

        def node(token):
            index, suffix = split_node(token)
            if index is None:
                if source == "top":
                    return token
                target = junctions.get((source, suffix))
                if target:
                    used.add(target[0])
                    return f"*{target[0]}:{target[1]}"
                used.add(instance_index[source])
                return f"*{instance_index[source]}:{suffix}"
            if suffix.isdigit():
                target = moved.get((source, index))
                if target:
                    used.add(target[0])
                    return f"*{target[0]}:{int(suffix) + target[1]}"
            elif source == "top" and index in partition_of:
                target = junctions.get((partition_of[index], suffix))
                if target:
                    used.add(target[0])
                    return f"*{target[0]}:{target[1]}"
            used.add(index + shift)
            return f"*{index + shift}:{suffix}"
        return node

    def connections(source, net, node):
        lines = []
        for fields in net.connections:
            if source == "top" and fields[0] == "*I":
                index, pin = split_node(fields[1])
                if (partition_of.get(index), pin) in junctions:
                    continue
            if source != "top" and fields[0] == "*P":
                if (source, fields[1]) in junctions:
                    continue
                fields = ["*I", f"*{instance_index[source]}:{fields[1]}"] + fields[2:]
            else:
                fields = [fields[0], node(fields[1])] + fields[2:]
            lines.append(" ".join(fields))
        return lines

    def write_net(spef, used, name, total, members):
        used.add(name)
        connection_lines = []
        capacitor_lines = []
        resistor_lines = []
        for source, net in members:
            node = mapper(source, used)
            connection_lines += connections(source, net, node)
            for fields in net.capacitors:
                capacitor_lines.append(" ".join([node(token) for token in fields[:-1]] + [fields[-1]]))
            for fields in net.resistors:
                resistor_lines.append(f"{node(fields[0])} {node(fields[1])} {fields[2]}")
        spef.write(f"\n*D_NET *{name} {total:.6g}\n*CONN\n")
        spef.write("".join(f"{line}\n" for line in connection_lines))
        spef.write("*CAP\n")
        spef.write("".join(f"{number} {line}\n" for number, line in enumerate(capacitor_lines, 1)))
        if resistor_lines:
            spef.write("*RES\n")
            spef.write("".join(f"{number} {line}\n" for number, line in enumerate(resistor_lines, 1)))
        spef.write("*END\n")

    # Name map of the names in use only, since fill and tap cells make up most
    # of both maps
    def name_of(index):
        if index in top.names:
            return top.names[index]
        for instance in reversed(PARTITIONS):
            if index >= offset[instance]:
                if index - offset[instance] not in part.names:
                    break
                return f"{instance}/{part.names[index - offset[instance]]}"
        raise SpefError(f"name map index {index} is used but not defined")

    def write_file(path, body, used):
        with open(path, "w") as spef:
            for key in SPEF_HEADER:
                spef.write(("*PROGRAM \"tools/flat_timing.py\"" if key == "*PROGRAM" else top.header[key]) + "\n")
            spef.write("\n*NAME_MAP\n")
            spef.write("".join(f"*{index} {name_of(index)}\n" for index in sorted(used)))
            spef.write("\n*PORTS\n")
            spef.write("".join(f"{line}\n" for line in top.ports))
            with open(body) as nets:
                shutil.copyfileobj(nets, spef)
        os.remove(body)

    # The nets with a top port go to a second file as well, to be read again
    # once the SDC has set the port loads.
    used = set()
    port_used = set()
    with open(out_path + ".nets", "w") as spef, open(ports_path + ".nets", "w") as port_spef:
        for net in top.nets:
            piece = ("top", net.name)
            if piece in parent:
                if root(piece) != piece:
                    continue
                name, pieces = merged[piece]
                members = [(source, net_of((source, index))) for source, index in pieces]
                total = sum(member.total for source, member in members)
            else:
                name, members, total = net.name, [("top", net)], net.total
            write_net(spef, used, name, total, members)
            if any(fields[0] == "*P" for source, member in members if source == "top" for fields in member.connections):
                write_net(port_spef, port_used, name, total, members)
        for instance in PARTITIONS:
            for net in part.nets:
                if (instance, net.name) not in parent:
                    write_net(spef, used, net.name + offset[instance], net.total, [(instance, net)])
    write_file(out_path, out_path + ".nets", used)
    write_file(ports_path, ports_path + ".nets", port_used)

    return {"crossing nets": len(merged), "pieces": len(parent), "junctions": len(junctions),
            "pins wired on the top side only": one_sided}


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
                       FLAT_SPEF=args.spef,
                       FLAT_PORT_SPEF=args.port_spef,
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
    # Flat parasitics
    # ------------------------------------------------------------------------
    args.spef = os.path.join(args.out, "ec_top_flat.spef")
    args.port_spef = os.path.join(args.out, "ec_top_flat_ports.spef")
    merge_lines = []
    if args.no_parasitics:
        merge_lines.append("parasitics: none")
    else:
        start = time.time()
        try:
            counts = merge_parasitics(args.top_spef, args.part_spef, args.spef, args.port_spef)
        except (SpefError, ValueError, KeyError, OSError) as error:
            print(f"FAIL parasitics: {error}\nFLAT TIMING FAIL")
            return 1
        merge_lines.append(f"parasitics: {args.spef}, joined from {args.top_spef} and {args.part_spef} "
                           f"in {time.time() - start:.0f} s")
        merge_lines.append("joined at partition pins: " + ", ".join(f"{count} {name}" for name, count in counts.items()))
        if counts["crossing nets"] == 0:
            print("FAIL parasitics: no net crosses a partition pin\nFLAT TIMING FAIL")
            return 1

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
            if found["crossing_nets"] == 0:
                failures.append(f"{mode} {corner}: no net found across a partition pin")
            if found["crossing_undriven"] > 0:
                failures.append(f"{mode} {corner}: {found['crossing_undriven']:.0f} nets across partition pins without a driver")
            for name, what in (("crossing_unannotated", "without parasitics"), ("crossing_partial", "partly annotated")):
                if not args.no_parasitics and found[name] > 0:
                    failures.append(f"{mode} {corner}: {found[name]:.0f} nets across partition pins {what}")

    if args.no_parasitics:
        failures.append("run without parasitics and with ideal clocks, on netlists before routing")

    # ------------------------------------------------------------------------
    # Summary
    # ------------------------------------------------------------------------
    def cell(found, name):
        return f"{found[name]:.2f}" if name in found else "-"

    header = f"{'mode':<8} {'corner':<6} {'setup WNS':>10} {'setup TNS':>10} {'hold WNS':>9} {'hold TNS':>9} " \
             f"{'setup part.':>11} {'hold part.':>10} {'setup cross.':>12} {'hold cross.':>11} " \
             f"{'unannot.':>8} {'partial':>7} {'crossing':>8} {'unconstr.':>9} {'seconds':>7}"
    lines = [f"flat timing of {args.top_netlist} with {args.part_netlist} in {', '.join(PARTITIONS)}"]
    lines += merge_lines
    lines += ["slack in ps; part.: worst slack at endpoints inside the partitions; cross.: worst slack "
              "through a partition pin; unannot.: loaded drivers without parasitics; partial: loads missing "
              "from their driver's network; crossing: nets across partition pins, of which none may count "
              "under unannot. or partial", "", header, "-" * len(header)]

    def count(found, name):
        return f"{found[name]:.0f}" if name in found else "-"

    for mode, corner, found, seconds in rows:
        lines.append(f"{mode:<8} {corner:<6} {cell(found, 'setup_wns_ps'):>10} {cell(found, 'setup_tns_ps'):>10} "
                     f"{cell(found, 'hold_wns_ps'):>9} {cell(found, 'hold_tns_ps'):>9} "
                     f"{cell(found, 'setup_wns_partitions_ps'):>11} {cell(found, 'hold_wns_partitions_ps'):>10} "
                     f"{cell(found, 'setup_wns_crossing_ps'):>12} {cell(found, 'hold_wns_crossing_ps'):>11} "
                     f"{count(found, 'unannotated'):>8} {count(found, 'partial'):>7} "
                     f"{count(found, 'crossing_nets'):>8} {count(found, 'unconstrained'):>9} {seconds:>7.0f}")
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
