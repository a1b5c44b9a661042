#!/usr/bin/env python3
import argparse
import collections
import csv
import os
import re
import statistics
import sys

END_COLUMNS = ["end", "kind", "through", "start", "start_kind", "clock", "slack", "launch", "capture", "crpr",
               "uncertainty", "hold_time", "clock_to_output", "library_clock_to_output", "after_output",
               "hold_buffers", "buffer_delay", "end_slew", "launch_leaf", "capture_leaf", "launch_late",
               "capture_early", "buffered"]
END_NUMBERS = ["slack", "launch", "capture", "crpr", "uncertainty", "hold_time", "clock_to_output",
               "after_output", "hold_buffers", "buffer_delay", "end_slew"]
END_OPTIONAL_NUMBERS = ["library_clock_to_output", "launch_late", "capture_early"]
END_KINDS = {"scan", "data", "macro", "port", "gate", "other", "untimed"}
BUFFER_COLUMNS = ["buffer", "master", "kinds", "root", "sinks"]
TREE_COLUMNS = ["net", "driver", "master", "parent"]

# early cell derates of the constraints: the SRAM macros and every other cell
EARLY_DERATE = {"macro": 0.90, "register": 0.95}

# hold margins of the flow's repair steps, in ps
MARGINS = [0, 3, 5, 10]


class InputError(Exception):
    pass


def read_rows(path, columns):
    if not os.path.isfile(path):
        raise InputError(f"{path} is missing")
    with open(path, newline="") as handle:
        reader = csv.reader(handle, strict=True)
        try:
            header = next(reader)
        except StopIteration:
            raise InputError(f"{path} is empty") from None
        except csv.Error as error:
            raise InputError(f"{path}: {error}") from None
        if header != columns:
            raise InputError(f"{path}: header is {','.join(header)}, expected {','.join(columns)}")
        rows = []
        try:
            for line, fields in enumerate(reader, start=2):
                if len(fields) != len(columns):
                    raise InputError(f"{path}:{line}: {len(fields)} fields, expected {len(columns)}")
                rows.append((line, dict(zip(columns, fields))))
        except csv.Error as error:
            raise InputError(f"{path}: {error}") from None
    if not rows:
        raise InputError(f"{path} has no rows")
    return rows


def number(path, line, row, column, optional=False):
    text = row[column]
    if text == "" and optional:
        return None
    try:
        return float(text)
    except ValueError:
        raise InputError(f"{path}:{line}: {column} is '{text}', not a number") from None


def read_ends(path):
    ends = []
    for line, row in read_rows(path, END_COLUMNS):
        if row["kind"] not in END_KINDS:
            raise InputError(f"{path}:{line}: unknown kind '{row['kind']}'")
        if row["buffered"] not in ("0", "1"):
            raise InputError(f"{path}:{line}: buffered is '{row['buffered']}', not 0 or 1")
        row["buffered"] = row["buffered"] == "1"
        if row["kind"] == "untimed":
            ends.append(row)
            continue
        if row["start_kind"] not in ("register", "macro", "port"):
            raise InputError(f"{path}:{line}: unknown start kind '{row['start_kind']}'")
        for column in END_NUMBERS:
            row[column] = number(path, line, row, column)
        for column in END_OPTIONAL_NUMBERS:
            row[column] = number(path, line, row, column, optional=True)
        row["hold_buffers"] = int(row["hold_buffers"])
        ends.append(row)
    return ends


def read_buffers(path):
    buffers = []
    for line, row in read_rows(path, BUFFER_COLUMNS):
        if not row["kinds"] or not row["sinks"]:
            raise InputError(f"{path}:{line}: hold buffer {row['buffer']} has no sinks")
        row["sinks"] = row["sinks"].split(" ")
        buffers.append(row)
    return buffers


def read_tree(path):
    parents = {}
    for line, row in read_rows(path, TREE_COLUMNS):
        parents[row["net"]] = row["parent"]
    return parents


# launch and capture lines of a full_clock_expanded hold report
def read_report(path):
    if not os.path.isfile(path):
        raise InputError(f"{path} is missing")
    text = open(path).read()
    point = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+[v^]\s+(\S+)(?:\s+\((\S+)\))?\s*$")
    value = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(clock uncertainty|clock reconvergence pessimism|"
                       r"library hold time)\s*$")
    slack = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)\s*$")
    found = {}
    sections = [[], []]
    section = 0
    for line in text.splitlines():
        if "data arrival time" in line:
            section = 1
            continue
        match = point.match(line)
        if match:
            sections[section].append((match.group(3), float(match.group(2))))
            continue
        match = value.match(line)
        if match:
            found[match.group(3)] = float(match.group(1))
            continue
        match = slack.match(line)
        if match:
            found["slack"] = float(match.group(1))
    for key in ("clock uncertainty", "clock reconvergence pessimism", "library hold time", "slack"):
        if key not in found:
            raise InputError(f"{path}: no '{key}' line")
    launch, capture = sections
    if len(launch) < 3 or not capture:
        raise InputError(f"{path}: no launch or capture clock path")

    # launch path: ..., start/CLK, start/QN, ..., end pin
    clock_pins = [index for index, (pin, _) in enumerate(launch) if pin.endswith("/CLK")]
    if not clock_pins:
        raise InputError(f"{path}: no clock pin on the launch path")
    clock_index = clock_pins[0]
    return {
        "end": launch[-1][0],
        "start": launch[clock_index + 1][0],
        "launch": launch[clock_index][1],
        "output": launch[clock_index + 1][1],
        "capture": capture[-1][1],
        "uncertainty": found["clock uncertainty"],
        "crpr": -found["clock reconvergence pessimism"],
        "hold_time": found["library hold time"],
        "slack": found["slack"],
    }


def check_report(report, ends, path):
    rows = [row for row in ends if row["end"] == report["end"] and not row["through"]]
    if len(rows) != 1:
        raise InputError(f"{path}: {report['end']} has {len(rows)} rows in the ends table")
    row = rows[0]
    expected = {
        "start": report["start"],
        "launch": report["launch"],
        "capture": report["capture"],
        "uncertainty": report["uncertainty"],
        "crpr": report["crpr"],
        "hold_time": report["hold_time"],
        "slack": report["slack"],
        "clock_to_output": report["output"] - report["launch"],
    }
    for column, value in expected.items():
        if column == "start":
            if row["start"] != value:
                raise InputError(f"{path}: start {value}, the table has {row['start']}")
        elif abs(row[column] - value) > 0.015:
            raise InputError(f"{path}: {column} {value:.2f} ps, the table has {row[column]:.2f} ps")
    return row


def ancestors(net, parents):
    chain = []
    while net and net not in chain:
        chain.append(net)
        if net not in parents:
            break
        net = parents[net]
    return chain


def tree_distance(row, parents):
    if not row["launch_leaf"] or not row["capture_leaf"]:
        return None
    launch = ancestors(row["launch_leaf"], parents)
    capture = ancestors(row["capture_leaf"], parents)
    capture_index = {net: index for index, net in enumerate(capture)}
    for index, net in enumerate(launch):
        if net in capture_index:
            return index, capture_index[net]
    return len(launch), len(capture)


def tree_class(distance):
    if distance is None:
        return "from a port"
    launch, capture = distance
    if launch == 0 and capture == 0:
        return "same leaf"
    if launch == 1 and capture == 1:
        return "sibling leaves"
    levels = max(launch, capture)
    return f"common net {levels} levels up" if levels < 5 else "common net 5 or more levels up"


TREE_ORDER = ["same leaf", "sibling leaves", "common net 2 levels up", "common net 3 levels up",
              "common net 4 levels up", "common net 5 or more levels up", "from a port"]


# figures derived from a row, in ps
def derive(row):
    row["skew"] = row["capture"] - row["launch"]
    row["skew_crpr"] = row["skew"] - row["crpr"]
    if row["launch_late"] is not None and row["capture_early"] is not None:
        row["skew_mid"] = (row["capture"] + row["capture_early"]) / 2 - (row["launch"] + row["launch_late"]) / 2
        row["ocv"] = row["skew_crpr"] - row["skew_mid"]
    else:
        row["skew_mid"] = row["ocv"] = None
    row["path_direct"] = row["after_output"] - row["buffer_delay"]
    row["slack_direct"] = row["slack"] - row["buffer_delay"]
    row["slack_same_leaf"] = (row["clock_to_output"] + row["path_direct"] - row["hold_time"]
                              - row["uncertainty"])


def quantiles(values):
    values = sorted(value for value in values if value is not None)
    if not values:
        return None

    def at(share):
        return values[min(len(values) - 1, int(round(share * (len(values) - 1))))]
    return [values[0], at(0.05), at(0.25), statistics.median(values), at(0.75), at(0.95), values[-1]]


def print_table(title, header, rows):
    print(title)
    widths = [max(len(str(item)) for item in column) for column in zip(header, *rows)]
    for line in [header] + rows:
        cells = [str(item).ljust(width) if index == 0 else str(item).rjust(width)
                 for index, (item, width) in enumerate(zip(line, widths))]
        print("  " + "  ".join(cells))
    print()


def distribution(title, rows, quantities):
    table = []
    for label, key in quantities:
        figures = quantiles(row[key] for row in rows)
        if figures is None:
            table.append([label] + ["."] * 7)
        else:
            table.append([label] + [f"{value + 0.0:.1f}" for value in figures])
    print_table(f"{title} ({len(rows)} ends), ps", ["", "min", "5%", "25%", "median", "75%", "95%", "max"], table)


def median_of(rows, key):
    values = [row[key] for row in rows if row[key] is not None]
    return f"{statistics.median(values) + 0.0:.1f}" if values else "."


def lowest_of(rows, key):
    values = [row[key] for row in rows if row[key] is not None]
    return f"{min(values):.1f}" if values else "."


def check_derate(rows, mode):
    checked = 0
    worst = 0.0
    for row in rows:
        if row["start_kind"] == "port" or row["library_clock_to_output"] is None:
            continue
        expected = row["library_clock_to_output"] * EARLY_DERATE[row["start_kind"]]
        worst = max(worst, abs(row["clock_to_output"] - expected))
        checked += 1
    if checked == 0:
        raise InputError(f"{mode}: no register start to check the clock-to-output on")
    if worst > 0.02:
        raise InputError(f"{mode}: clock-to-output differs from the library value times the early derate "
                         f"by up to {worst:.2f} ps")
    print(f"{mode}: clock-to-output equals the library CLK->QN times the early derate on {checked} register "
          f"and macro starts (largest difference {worst:.3f} ps)")


def buffer_classes(buffers):
    by_sinks = collections.Counter(row["kinds"] for row in buffers)
    trees = collections.defaultdict(set)
    for row in buffers:
        trees[row["root"]].update(row["kinds"].split("+"))
    by_tree = collections.Counter("+".join(sorted(trees[row["root"]])) for row in buffers)
    kinds = sorted(set(by_sinks) | set(by_tree), key=lambda kind: -by_sinks[kind])
    table = [[kind, by_sinks[kind], by_tree[kind]] for kind in kinds]
    table.append(["all", sum(by_sinks.values()), sum(by_tree.values())])
    print_table("Hold buffers by what they feed: (a) the loads reached through the buffer and any hold buffers "
                "after it, (b) the loads of every hold buffer hanging from the same driver",
                ["feeds", "(a) own sinks", "(b) driver's tree"], table)


def scan_story(ends, buffers, parents):
    scan = [row for row in ends if row["kind"] == "scan" and not row["through"]]
    registers = [row for row in scan if row["start_kind"] == "register"]
    ports = [row for row in scan if row["start_kind"] == "port"]
    for row in scan:
        derive(row)
        row["tree"] = tree_class(tree_distance(row, parents))
    buffered = [row for row in registers if row["hold_buffers"]]
    unbuffered = [row for row in registers if not row["hold_buffers"]]
    print(f"Scan inputs in shift mode: {len(scan)}, {len(registers)} from a flop and {len(ports)} from a scan_in "
          f"port; {len(buffered) + sum(1 for row in ports if row['hold_buffers'])} with hold buffers on the path, "
          f"{sum(row['hold_buffers'] for row in scan)} hold buffers on those paths")
    print()

    quantities = [
        ("capture - launch clock", "skew"),
        ("clock reconvergence pessimism", "crpr"),
        ("capture - launch - CRPR", "skew_crpr"),
        ("  of which midpoint skew", "skew_mid"),
        ("  of which early/late spread", "ocv"),
        ("clock-to-output (CLK->QN)", "clock_to_output"),
        ("library hold time (SI)", "hold_time"),
        ("QN to SI without buffers", "path_direct"),
        ("hold buffer delay", "buffer_delay"),
        ("slack", "slack"),
        ("slack, direct as placed", "slack_direct"),
        ("slack, direct on one leaf", "slack_same_leaf"),
    ]
    distribution("Flop to flop scan paths without hold buffers", unbuffered, quantities)
    distribution("Flop to flop scan paths with hold buffers", buffered, quantities)

    table = []
    for margin in MARGINS:
        table.append([f">= {margin} ps",
                      sum(row["slack_same_leaf"] >= margin for row in registers),
                      sum(row["slack_direct"] >= margin for row in registers),
                      sum(row["slack_direct"] >= margin for row in buffered),
                      sum(row["slack"] >= margin for row in registers)])
    print_table(f"Flop to flop scan paths ({len(registers)}) whose hold slack reaches a margin",
                ["slack", "direct, one leaf", "direct, as placed", "of them buffered now", "as built"], table)

    bins = [(-1e9, -10), (-10, -5), (-5, 0), (0, 5), (5, 10), (10, 15), (15, 20), (20, 30), (30, 1e9)]
    table = []
    for low, high in bins:
        rows = [row for row in registers if low <= row["skew_crpr"] < high]
        label = f"< {high}" if low < -1e8 else (f">= {low}" if high > 1e8 else f"{low} to {high}")
        table.append([label, len(rows), sum(1 for row in rows if row["hold_buffers"]),
                      sum(row["hold_buffers"] for row in rows), median_of(rows, "slack_direct"),
                      median_of(rows, "slack")])
    print_table("Flop to flop scan paths by capture - launch - CRPR (ps)",
                ["skew", "paths", "buffered", "hold buffers", "median slack direct", "median slack"], table)

    # each hold buffer goes to the class of the scan inputs it feeds
    end_class = {row["end"]: row["tree"] for row in scan}
    buffer_count = collections.Counter()
    for buffer in buffers:
        classes = {end_class[sink] for sink in buffer["sinks"] if sink in end_class}
        if classes:
            buffer_count[classes.pop() if len(classes) == 1 else "mixed"] += 1
    table = []
    for name in TREE_ORDER + ["mixed"]:
        rows = [row for row in scan if row["tree"] == name]
        if not rows and not buffer_count[name]:
            continue
        table.append([name, len(rows), sum(1 for row in rows if row["hold_buffers"]), buffer_count[name],
                      median_of(rows, "skew_crpr"), median_of(rows, "crpr"), median_of(rows, "slack_direct"),
                      lowest_of(rows, "slack_direct")])
    table.append(["all", len(scan), sum(1 for row in scan if row["hold_buffers"]), sum(buffer_count.values()),
                  median_of(scan, "skew_crpr"), median_of(scan, "crpr"), median_of(scan, "slack_direct"),
                  lowest_of(scan, "slack_direct")])
    print_table("Scan connections as stitched, by where launch and capture flop sit in the clock tree",
                ["placement in the tree", "connections", "buffered", "hold buffers feeding them",
                 "median skew after CRPR", "median CRPR", "median slack direct", "lowest slack direct"], table)


def cause_of(row):
    if row["start_kind"] == "port":
        return "from an input port"
    source = "into a macro" if row["kind"] == "macro" else "flop to flop"
    return f"{source}, {'meets' if row['slack_same_leaf'] >= 0 else 'fails'} on one leaf"


CAUSE_ORDER = ["from an input port", "into a macro, meets on one leaf", "into a macro, fails on one leaf",
               "flop to flop, meets on one leaf", "flop to flop, fails on one leaf"]


def data_story(ends, buffers, parents):
    rows = [row for row in ends if row["buffered"] and row["kind"] != "untimed"
            and (row["through"] or row["kind"] != "scan")]
    untimed = [row for row in ends if row["kind"] == "untimed"]
    for row in rows:
        derive(row)
        row["tree"] = tree_class(tree_distance(row, parents))
        row["cause"] = cause_of(row)
    ends_of = collections.Counter((row["kind"] if not row["through"] else "through logic", row["start_kind"])
                                  for row in rows)
    table = [[kind, start, count] for (kind, start), count in sorted(ends_of.items())]
    print_table("Other pins behind hold buffers in functional mode: the end of the worst path through them",
                ["end", "start", "paths"], table)
    if untimed:
        print(f"{len(untimed)} loads of hold buffers have no timed path through them: "
              + ", ".join(row["end"] for row in untimed[:5]))
        print()

    # each hold buffer goes to the cause of the pins it feeds
    by_pin = collections.defaultdict(set)
    for row in rows:
        by_pin[row["through"] or row["end"]].add(row["cause"])
    buffer_count = collections.Counter()
    for buffer in buffers:
        if buffer["kinds"] == "scan":
            continue
        causes = set()
        for sink in buffer["sinks"]:
            causes |= by_pin.get(sink, set())
        buffer_count[causes.pop() if len(causes) == 1 else ("not timed" if not causes else "mixed")] += 1

    table = []
    for cause in CAUSE_ORDER:
        chosen = [row for row in rows if row["cause"] == cause]
        if not chosen and not buffer_count[cause]:
            continue
        table.append([cause, len(chosen), buffer_count[cause],
                      sum(row["slack_direct"] >= 0 for row in chosen), median_of(chosen, "skew_crpr"),
                      median_of(chosen, "clock_to_output"), median_of(chosen, "path_direct"),
                      median_of(chosen, "hold_time"), median_of(chosen, "slack"),
                      median_of(chosen, "slack_direct"), median_of(chosen, "slack_same_leaf")])
    for cause in ("mixed", "not timed"):
        if buffer_count[cause]:
            table.append([cause, ".", buffer_count[cause]] + ["."] * 8)
    print_table("Hold buffers outside the scan chains by cause (medians in ps)",
                ["cause", "paths", "hold buffers", "meet direct as placed", "skew after CRPR", "clock-to-output", "path without buffers",
                 "hold time", "slack", "slack direct", "slack direct, one leaf"], table)

    quantities = [
        ("launch clock (early)", "launch"),
        ("capture clock (late)", "capture"),
        ("capture clock (early)", "capture_early"),
        ("capture - launch clock", "skew"),
        ("clock reconvergence pessimism", "crpr"),
        ("capture - launch - CRPR", "skew_crpr"),
        ("  of which midpoint skew", "skew_mid"),
        ("  of which early/late spread", "ocv"),
        ("clock-to-output", "clock_to_output"),
        ("path without buffers", "path_direct"),
        ("library hold time", "hold_time"),
        ("hold buffer delay", "buffer_delay"),
        ("slack", "slack"),
        ("slack, direct as placed", "slack_direct"),
        ("slack, direct on one leaf", "slack_same_leaf"),
    ]
    for cause in CAUSE_ORDER:
        chosen = [row for row in rows if row["cause"] == cause]
        if chosen:
            distribution(f"Paths {cause}", chosen, quantities)

    table = []
    for cause in CAUSE_ORDER[1:]:
        chosen = [row for row in rows if row["cause"] == cause]
        for name in TREE_ORDER:
            count = sum(1 for row in chosen if row["tree"] == name)
            if count:
                table.append([cause, name, count])
    print_table("Flop to flop paths behind hold buffers, by where the flops sit in the clock tree",
                ["cause", "placement in the tree", "paths"], table)

    ports = [row for row in rows if row["start_kind"] == "port"]
    if ports:
        print(f"Input ports: the launch is the port's arrival, the early clock arrival at the reference register "
              f"({median_of(ports, 'launch')} ps median) with an input delay of 0; the capture clock arrives at "
              f"{median_of(ports, 'capture')} ps (median), and CRPR removes {median_of(ports, 'crpr')} ps")
        print()


def main():
    parser = argparse.ArgumentParser(description="causes of the hold buffers, from the tables of hold_cause.tcl")
    parser.add_argument("folder", help="folder with the tables of both modes")
    args = parser.parse_args()

    try:
        tables = {}
        for mode in ("shift", "func"):
            tables[mode] = {
                "ends": read_ends(os.path.join(args.folder, f"ends_{mode}.csv")),
                "buffers": read_buffers(os.path.join(args.folder, f"buffers_{mode}.csv")),
                "parents": read_tree(os.path.join(args.folder, f"clock_tree_{mode}.csv")),
                "report": read_report(os.path.join(args.folder, f"worst_{mode}.rpt")),
            }
        if [row["buffer"] for row in tables["shift"]["buffers"]] != [row["buffer"] for row in tables["func"]["buffers"]]:
            raise InputError("the two modes list different hold buffers")

        for mode in ("shift", "func"):
            row = check_report(tables[mode]["report"], tables[mode]["ends"],
                               os.path.join(args.folder, f"worst_{mode}.rpt"))
            print(f"{mode}: worst hold path {row['start']} -> {row['end']} agrees with the full report: launch "
                  f"{row['launch']:.2f}, capture {row['capture']:.2f}, CRPR {row['crpr']:.2f}, hold time "
                  f"{row['hold_time']:.2f}, clock-to-output {row['clock_to_output']:.2f}, slack {row['slack']:.2f} ps")
            check_derate([row for row in tables[mode]["ends"] if row["kind"] != "untimed"], mode)
        print()

        buffer_classes(tables["shift"]["buffers"])
        scan_story(tables["shift"]["ends"], tables["shift"]["buffers"], tables["shift"]["parents"])
        data_story(tables["func"]["ends"], tables["func"]["buffers"], tables["func"]["parents"])
    except InputError as error:
        print(f"hold cause: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
