#!/usr/bin/env python3
"""Netlist edit of a metal-only change: each cell of the change's own synthesis onto a free spare
of the same type, nearest the logic that the change joins, and each of its pins onto a net."""
import argparse
import collections
import math
import re
import sys


def fail(message):
    sys.exit(f"eco_derive: {message}")


def read_patch_netlist(path, top):
    text = re.sub(r"//.*", "", open(path).read())
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    match = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        fail(f"no module {top} in {path}")
    body = match.group(1)
    ports = {}
    for direction, rest in re.findall(r"\b(input|output)\b([^;]*);", body):
        rest = re.sub(r"\[[^\]]*\]", lambda m: m.group(0).replace(" ", ""), rest)
        bus = re.match(r"\s*(?:wire\s+)?\[(\d+):(\d+)\]\s*(.*)", rest)
        names = (bus.group(3) if bus else rest).split(",")
        for name in (n.strip() for n in names if n.strip()):
            if bus:
                high, low = int(bus.group(1)), int(bus.group(2))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    aliases = {}
    for left, right in re.findall(r"\bassign\s+(\S+)\s*=\s*(\S+)\s*;", body):
        aliases[left] = right
    cells = []
    statement = re.compile(r"\b([A-Za-z0-9_]+_ASAP7_75t_[A-Z]+)\s+(\\\S+|\S+)\s*\((.*?)\)\s*;", re.S)
    for master, name, pins in statement.findall(body):
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", pins):
            connections[pin] = net.strip()
        cells.append((name.lstrip("\\"), master, connections))
    if not cells:
        fail(f"module {top} in {path} has no cells")
    leftover = statement.sub("", body)
    leftover = re.sub(r"\b(input|output|wire)\b[^;]*;|\bassign\b[^;]*;", "", leftover)
    leftover = re.sub(r"^\s*\([^;]*\)\s*;", "", leftover.strip(), flags=re.S)
    if leftover.strip():
        fail(f"unread text in {top}: {leftover.strip()[:80]}")
    return ports, aliases, cells


def read_cut(path):
    cut = {}
    clock = None
    for line in open(path):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if words[0] == "clock" and len(words) == 2:
            clock = words[1]
        elif words[0] in ("input", "output") and len(words) == 4 and words[2] in ("port_output", "port_input"):
            cut[words[1]] = (words[0], words[2], words[3])
        else:
            fail(f"unreadable cut line: {line.strip()}")
    if clock is None:
        fail(f"{path} names no clock port")
    return cut, clock


def read_spares(path):
    spares = []
    for line in open(path):
        if line.startswith("#") or line.startswith("instance,"):
            continue
        fields = line.strip().split(",")
        if len(fields) != 7:
            fail(f"unreadable spare row: {line.strip()}")
        name, master, x, y = fields[0], fields[1], float(fields[2]), float(fields[3])
        cluster = int(re.match(r"spare_(\d+)_", name).group(1))
        spares.append((name, master, x, y, cluster))
    if not spares:
        fail(f"no spares in {path}")
    return spares


def read_layout(def_path):
    places, masters, nets, pins = {}, {}, {}, collections.defaultdict(dict)
    section = None
    statement = ""
    for line in open(def_path):
        if re.match(r"^(COMPONENTS|NETS) ", line):
            section = line.split()[0]
            continue
        if line.startswith("END "):
            section = None
            continue
        if section is None:
            continue
        statement += line
        if not line.rstrip().endswith(";"):
            continue
        text, statement = statement, ""
        if section == "COMPONENTS":
            match = re.match(r"\s*- (\S+) (\S+).*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", text, re.S)
            if match:
                masters[match.group(1)] = match.group(2)
                places[match.group(1)] = (int(match.group(3)) / 1000, int(match.group(4)) / 1000)
        else:
            match = re.match(r"\s*- (\S+)(.*)", text, re.S)
            if match:
                members = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2).split("+", 1)[0])
                nets[match.group(1)] = members
                for instance, pin in members:
                    pins[instance][pin] = match.group(1)
    if not places or not nets:
        fail(f"{def_path} has no components or nets")
    return places, masters, nets, pins


def logic_side(layout, port, kind):
    """Places of the logic that a cut point joins: past an input's buffers, the loads of the net that
    the last buffer drives (the port's own load where it is a gate); ahead of an output's buffers, the
    driver of the net that feeds the first."""
    places, masters, nets, pins = layout
    if port not in nets:
        fail(f"no net of port {port} in the layout")

    def buffer(instance):
        return re.match(r"^(BUF|HB)", masters.get(instance, "")) is not None

    net = port
    while True:
        members = [(i, p) for i, p in nets[net] if i != "PIN"]
        if kind == "port_input":
            loads = [(i, p) for i, p in members if p not in ("Y", "QN")]
            if len(loads) == 1 and buffer(loads[0][0]):
                net = pins[loads[0][0]]["Y"]
                continue
            # As flow/eco_metal.tcl cuts: a port whose one load is logic, as where repair took its
            # buffer into the logic, is cut on its own net.
            if net == port and len(loads) != 1:
                fail(f"port {port} drives {len(loads)} loads, neither one buffer nor one gate")
            return [places[i] for i, _ in loads]
        drivers = [(i, p) for i, p in members if p in ("Y", "QN")]
        if len(drivers) != 1:
            fail(f"net {net} ahead of port {port} has {len(drivers)} drivers")
        instance = drivers[0][0]
        if not buffer(instance):
            if net == port:
                fail(f"port {port} has no output buffer")
            return [places[instance]]
        net = pins[instance]["A"]
        if len([m for m in nets[net] if m[1] not in ("Y", "QN")]) > 1:
            feeders = [i for i, p in nets[net] if p in ("Y", "QN")]
            if len(feeders) != 1:
                fail(f"net {net} ahead of port {port} has {len(feeders)} drivers")
            return [places[feeders[0]]]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="the change's own synthesis, spare types only")
    parser.add_argument("--top", required=True)
    parser.add_argument("--cut", required=True)
    parser.add_argument("--spares", required=True, help="the release's spare list (hand-off csv)")
    parser.add_argument("--def", dest="def_path", required=True, help="the release's final DEF")
    parser.add_argument("--name", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    ports, aliases, cells = read_patch_netlist(args.netlist, args.top)
    cut, clock = read_cut(args.cut)
    spares = read_spares(args.spares)

    for port, direction in ports.items():
        if port == clock:
            continue
        if port not in cut or cut[port][0] != direction:
            fail(f"port {port} ({direction}) of {args.top} has no {direction} cut point")
    for port in cut:
        if port not in ports:
            fail(f"cut point {port} is no port of {args.top}")
    for left, right in aliases.items():
        if left in ports and right in ports:
            fail(f"{left} is wired straight to {right}: nothing to place")

    layout = read_layout(args.def_path)
    anchors = {}
    for name, (role, kind, port) in cut.items():
        sides = logic_side(layout, port, kind)
        anchors[name] = (sum(x for x, _ in sides) / len(sides), sum(y for _, y in sides) / len(sides))
    centre = (sum(x for x, _ in anchors.values()) / len(anchors), sum(y for _, y in anchors.values()) / len(anchors))

    # A cell on a cut point takes the free spare nearest the logic that the point joins, so that the
    # block's own drivers keep the long wires. Inputs choose first, since their budgets leave the least
    # of the period inside; then the flops and the rest take theirs nearest the centre.
    def anchor_of(cell):
        points = [anchors[aliases.get(net, net)] for net in cell[2].values() if aliases.get(net, net) in anchors]
        if not points:
            return centre
        return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

    def touches_cut(cell, kinds=("port_input", "port_output")):
        return any(aliases.get(net, net) in cut and cut[aliases.get(net, net)][1] in kinds
                   for net in cell[2].values())
    order = sorted(cells, key=lambda cell: (not touches_cut(cell, ("port_input",)), not touches_cut(cell),
                                            not cell[1].startswith("DFF"), cell[0]))
    taken = set()
    use = {}
    for name, master, connections in order:
        x0, y0 = anchor_of((name, master, connections))
        choices = sorted((abs(x - x0) + abs(y - y0), spare, x, y, cluster)
                         for spare, spare_master, x, y, cluster in spares
                         if spare_master == master and spare not in taken)
        if not choices:
            fail(f"no free spare {master} for {name}")
        use[name] = choices[0]
        taken.add(choices[0][1])

    # nets: ports go to their cut points, constants to the cluster's ties, the rest are new
    def net_of(net, cluster):
        net = aliases.get(net, net)
        if net in ("1'b0", "1'h0"):
            return f"tie_low:{cluster}"
        if net in ("1'b1", "1'h1"):
            return f"tie_high:{cluster}"
        if net == clock:
            return "clock"
        if net in ports:
            return f"cut:{net}"
        return "new:" + re.sub(r"[^A-Za-z0-9_]", "_", net.lstrip("\\")).strip("_")

    lines = [f"# netlist edit of change {args.name}, generated by scripts/eco_derive.py from the change's own",
             f"# synthesis ({args.top}, spare types only) and the release's spare list",
             "# logic joined at " + ", ".join(f"{name} ({x:.1f} {y:.1f} um)" for name, (x, y) in sorted(anchors.items())),
             "# use SPARE PATCH_CELL MASTER DISTANCE_UM (from the logic the cell joins, or the centre of it all);",
             "# connect SPARE PIN NET"]
    for name, master, connections in order:
        distance, spare, x, y, cluster = use[name]
        lines.append(f"use {spare} {name} {master} {distance:.1f}")
    for name, master, connections in order:
        distance, spare, x, y, cluster = use[name]
        for pin, net in sorted(connections.items()):
            if not net:
                continue
            lines.append(f"connect {spare} {pin} {net_of(net, cluster)}")
    open(args.out, "w").write("\n".join(lines) + "\n")
    distances = [use[name][0] for name, _, _ in order]
    print(f"eco_derive: {len(order)} cells on spares in {len({use[n][4] for n, _, _ in order})} clusters, "
          f"{min(distances):.1f} to {max(distances):.1f} um from the logic they join; edit in {args.out}")


if __name__ == "__main__":
    main()
