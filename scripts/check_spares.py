#!/usr/bin/env python3
"""Spare cells of a layout against their plan: count by type, place, and no logic connected."""
import argparse
import collections
import re
import sys

ORIENT = {"R0": "N", "R90": "W", "R180": "S", "R270": "E", "MX": "FS", "MY": "FN", "MXR90": "FW", "MYR90": "FE"}
OUTPUT_PINS = {"Y", "QN", "Q", "H", "L", "CON", "SN", "GCLK"}


class Report:
    def __init__(self):
        self.failed = 0

    def item(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if not ok:
            self.failed += 1


def read_plan(path):
    cells = collections.OrderedDict()
    tie_low = clock = None
    for line in open(path):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if words[0] == "cell":
            cells[words[1]] = int(words[2])
        elif words[0] == "tie_low":
            tie_low = words[1]
        elif words[0] == "clock":
            clock = words[1]
        elif words[0] not in ("pitch", "search", "edge"):
            raise SystemExit(f"check_spares: unknown plan line: {line.strip()}")
    if not cells or tie_low is None or clock is None:
        raise SystemExit(f"check_spares: plan {path} lacks cells, tie_low or clock")
    return cells, tie_low


def read_list(path):
    spares = {}
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        match = re.match(r"^(spare_\S+) (\S+) ([0-9.]+) ([0-9.]+) (\S+) ([0-9]+)$", line.strip())
        if not match:
            raise SystemExit(f"check_spares: unreadable list line: {line.strip()}")
        name, master, x, y, orient, cluster = match.groups()
        if orient not in ORIENT:
            raise SystemExit(f"check_spares: unknown orientation {orient} of {name}")
        spares[name] = (master, round(float(x) * 1000), round(float(y) * 1000), ORIENT[orient], int(cluster))
    if not spares:
        raise SystemExit(f"check_spares: no spares listed in {path}")
    return spares


def read_def(path):
    units = None
    components = {}
    nets = {}
    section = None
    statement = ""
    for line in open(path):
        if units is None:
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
        if re.match(r"^(COMPONENTS|NETS) ", line):
            section = line.split()[0]
            continue
        if re.match(r"^END (COMPONENTS|NETS)", line):
            section = None
            continue
        if section is None:
            continue
        statement += line
        if not line.rstrip().endswith(";"):
            continue
        text, statement = statement, ""
        if section == "COMPONENTS":
            match = re.match(r"\s*- (\S+) (\S+)(.*)", text, re.S)
            if not match:
                raise SystemExit(f"check_spares: unreadable component: {text.strip()[:80]}")
            name, master, rest = match.groups()
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
            components[name] = (master,) + ((place.group(1), int(place.group(2)), int(place.group(3)),
                                             place.group(4)) if place else (None, None, None, None))
        else:
            match = re.match(r"\s*- (\S+)(.*)", text, re.S)
            if not match:
                raise SystemExit(f"check_spares: unreadable net: {text.strip()[:80]}")
            name, rest = match.groups()
            head = rest.split("+", 1)[0]
            nets[name] = (re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head), "USE CLOCK" in rest)
    if units != 1000:
        raise SystemExit(f"check_spares: {path} has DEF units {units}, 1000 expected")
    if not components or not nets:
        raise SystemExit(f"check_spares: {path} has no components or nets")
    return components, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--list", required=True)
    parser.add_argument("--plan", required=True)
    args = parser.parse_args()

    cells, tie_low = read_plan(args.plan)
    listed = read_list(args.list)
    components, nets = read_def(args.def_path)
    report = Report()

    clusters = {spare[4] for spare in listed.values()}
    expected = collections.Counter({master: count * len(clusters) for master, count in cells.items()})
    found = collections.Counter(components[name][0] for name in components if name.startswith("spare_"))
    report.item("count by type", found == expected,
                f"{sum(found.values())} spare cells in {len(clusters)} clusters"
                + "".join(f"; {master} {found[master]} of {expected[master]}"
                          for master in sorted(set(found) | set(expected)) if found[master] != expected[master]))

    misplaced = []
    for name, (master, x, y, orient, cluster) in sorted(listed.items()):
        if name not in components:
            misplaced.append(f"{name} missing")
            continue
        got = components[name]
        if got[0] != master:
            misplaced.append(f"{name} is {got[0]}, planned {master}")
        elif got[1] != "FIXED" or (got[2], got[3], got[4]) != (x, y, orient):
            misplaced.append(f"{name} {got[1]} at ({got[2]} {got[3]}) {got[4]}, planned ({x} {y}) {orient}")
    extra = sorted(name for name in components if name.startswith("spare_") and name not in listed)
    misplaced += [f"{name} not in the plan" for name in extra]
    report.item("place", not misplaced,
                f"{len(listed) - len(misplaced)} of {len(listed)} spares fixed where planned"
                + (f"; {', '.join(misplaced[:5])}" if misplaced else ""))

    pins = collections.defaultdict(dict)
    for net, (members, clock) in nets.items():
        for instance, pin in members:
            if instance.startswith("spare_"):
                pins[instance][pin] = net
    connected = []
    for net, (members, clock) in sorted(nets.items()):
        spare_pins = [(i, p) for i, p in members if i.startswith("spare_")]
        if not spare_pins:
            continue
        others = [(i, p) for i, p in members if not i.startswith("spare_")]
        tie = re.match(r"^spare_(\d+)_tie_low$", net)
        if tie:
            cluster = int(tie.group(1))
            drivers = [(i, p) for i, p in spare_pins if p in OUTPUT_PINS]
            strangers = [i for i, p in spare_pins if i in listed and listed[i][4] != cluster]
            good_driver = len(drivers) == 1 and listed.get(drivers[0][0], ("",))[0] == tie_low
            if others or strangers or not good_driver:
                joined = others + [(i, p) for i, p in spare_pins if i in strangers] or drivers
                connected.append(f"tie net {net} joins {', '.join(f'{i}/{p}' for i, p in joined[:3])}")
            continue
        for instance, pin in spare_pins:
            if pin == "CLK" and clock and not any(p in OUTPUT_PINS for i, p in spare_pins):
                continue
            if pin in OUTPUT_PINS and len(members) == 1:
                continue
            connected.append(f"{instance}/{pin} on {net}")
    for name in listed:
        if name not in components:
            continue
        master = listed[name][0]
        for pin, net in pins[name].items():
            if pin not in OUTPUT_PINS and pin != "CLK" and not re.match(r"^spare_\d+_tie_low$", net):
                if f"{name}/{pin} on {net}" not in connected:
                    connected.append(f"{name}/{pin} on {net}")
        if master.startswith("DFF") and "CLK" not in pins[name]:
            connected.append(f"{name}/CLK has no clock")
    report.item("no logic connected", not connected,
                "inputs on their cluster's tie net, flop clocks on clock nets, outputs open"
                + (f"; {len(connected)} faults such as {', '.join(connected[:4])}" if connected else ""))

    print(f"{'FAIL' if report.failed else 'PASS'} spares: {report.failed} items failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
