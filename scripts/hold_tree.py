#!/usr/bin/env python3
import argparse
import collections
import csv
import io
import math
import os
import statistics
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import hold_cause as cause  # noqa: E402
from hold_cause import InputError  # noqa: E402

NET_COLUMNS = ["net", "level", "driver_pin", "x", "y", "early", "late"]
SINK_COLUMNS = ["instance", "master", "kind", "net", "x", "y", "early", "late"]
SINK_KINDS = {"register", "spare", "macro", "gate"}
MACRO_COLUMNS = ["macro", "side", "register"]
CORE_COLUMNS = ["x_min", "y_min", "x_max", "y_max"]
SESSIONS = [("FF", "func"), ("FF", "shift"), ("SS", "func")]

# The constraints derate every cell and net of the clock tree by 5% early and late.
DERATE = 0.05

# regions of the core, the reach of a gate's neighbourhood in um, and the flow's hold margin in ps
GRID = 8
NEAR = 30.0
MARGIN = 10.0

# the planned tree: a local parting, matched by region and launch-to-capture distance in um
LOCAL_LEVELS = (1, 2)
DISTANCE_EDGES = [0.0, 10.0, 20.0, 40.0, 80.0, math.inf]
FEWEST_MATCHES = 5
LEVEL_ROWS = 8


def read_numbers(path, columns, numbers, optional=()):
    rows = []
    for line, row in cause.read_rows(path, columns):
        for column in numbers:
            row[column] = cause.number(path, line, row, column, optional=column in optional)
        rows.append((line, row))
    return rows


def read_tree(path):
    tree = {}
    for line, row in cause.read_rows(path, cause.TREE_COLUMNS):
        if row["net"] in tree:
            raise InputError(f"{path}:{line}: net {row['net']} listed twice")
        tree[row["net"]] = row
    if "clk" not in tree:
        raise InputError(f"{path}: no row for the clock port clk")
    return tree


def read_nets(path):
    nets = {}
    for line, row in read_numbers(path, NET_COLUMNS, ["level", "early", "late", "x", "y"], optional=["x", "y"]):
        row["level"] = int(row["level"])
        nets[row["net"]] = row
    return nets


def read_sinks(path):
    sinks = {}
    for line, row in read_numbers(path, SINK_COLUMNS, ["x", "y", "early", "late"]):
        if row["kind"] not in SINK_KINDS:
            raise InputError(f"{path}:{line}: unknown kind '{row['kind']}'")
        if row["instance"] in sinks:
            raise InputError(f"{path}:{line}: clock pin of {row['instance']} listed twice")
        sinks[row["instance"]] = row
    return sinks


def read_macro_registers(path):
    registers = collections.defaultdict(lambda: {"write": [], "read": []})
    for line, row in cause.read_rows(path, MACRO_COLUMNS):
        if row["side"] not in ("write", "read"):
            raise InputError(f"{path}:{line}: side is '{row['side']}', not write or read")
        registers[row["macro"]][row["side"]].append(row["register"])
    return registers


def read_core(path):
    rows = read_numbers(path, CORE_COLUMNS, CORE_COLUMNS)
    if len(rows) != 1:
        raise InputError(f"{path}: {len(rows)} rows, expected 1")
    return rows[0][1]


class Tree:
    def __init__(self, tree, nets, sinks, path):
        self.tree = tree
        self.nets = nets
        self.sinks = sinks
        self.path = path
        for net, row in nets.items():
            if net not in tree:
                raise InputError(f"{path}: clock net {net} is not in the clock tree table")
            parent = tree[net]["parent"]
            if parent and (parent not in nets or nets[parent]["level"] + 1 != row["level"]):
                raise InputError(f"{path}: clock net {net} at level {row['level']} does not follow its parent {parent}")
        for name, sink in sinks.items():
            self.chain(sink["net"], f"{path}: clock pin of {name}")
        self.gates = {}
        for net, row in tree.items():
            if row["master"].startswith("ICG") and net in nets:
                self.gates[net] = row["driver"]

    def chain(self, net, what):
        chain = []
        while net:
            if net in chain or net not in self.tree:
                raise InputError(f"{what} on net {net or '(none)'} cannot be traced to a clock port")
            chain.append(net)
            net = self.tree[net]["parent"]
        if chain[-1] not in ("clk", "hclk"):
            raise InputError(f"{what} cannot be traced to a clock port")
        return chain

    def gate_above(self, net):
        for name in self.chain(net, f"{self.path}: clock net"):
            if name in self.gates:
                return self.gates[name]
        return None

    def sink_class(self, instance):
        sink = self.sinks[instance]
        if sink["kind"] in ("macro", "gate"):
            return sink["kind"]
        return "gated" if self.gate_above(sink["net"]) else "free"


def instance_of(pin):
    if "/" not in pin:
        return None
    return pin.rsplit("/", 1)[0]


def load(folder, corner, mode):
    base = os.path.join(folder, corner)
    ends_path = os.path.join(base, f"ends_{mode}.csv")
    session = {
        "ends": cause.read_ends(ends_path),
        "buffers": cause.read_buffers(os.path.join(base, f"buffers_{mode}.csv")),
        "macros": read_macro_registers(os.path.join(base, f"macro_registers_{mode}.csv")),
        "core": read_core(os.path.join(base, f"core_{mode}.csv")),
    }
    tree = read_tree(os.path.join(base, f"clock_tree_{mode}.csv"))
    nets = read_nets(os.path.join(base, f"clock_nets_{mode}.csv"))
    sinks = read_sinks(os.path.join(base, f"clock_sinks_{mode}.csv"))
    session["tree"] = Tree(tree, nets, sinks, os.path.join(base, f"clock_*_{mode}.csv"))
    report_path = os.path.join(base, f"worst_{mode}.rpt")
    cause.check_report(cause.read_report(report_path), session["ends"], report_path)
    for row in session["ends"]:
        trace(row, session["tree"], ends_path)
    return session


# where the launch and capture clock paths part, and what lies below that point
def trace(row, tree, path):
    row["key"] = row["through"] or row["end"]
    row["launch_class"] = row["capture_class"] = row["tree_class"] = None
    if row["kind"] == "untimed":
        return
    cause.derive(row)
    what = f"{path}: path to {row['end']}" + (f" through {row['through']}" if row["through"] else "")
    if row["start_kind"] == "port":
        row["launch_class"] = "port"
    elif not row["launch_leaf"]:
        raise InputError(f"{what}: the start register's clock pin cannot be traced, no clock net")
    if row["kind"] == "port":
        row["capture_class"] = "port"
    elif not row["capture_leaf"]:
        raise InputError(f"{what}: the end register's clock pin cannot be traced, no clock net")

    chains = {}
    for side in ("launch", "capture"):
        if row[f"{side}_class"] == "port":
            continue
        chain = tree.chain(row[f"{side}_leaf"], f"{what}: {side} clock")
        if chain[-1] != "clk":
            row["tree_class"] = "hclk"
            return
        pin = row["start"] if side == "launch" else row["end"]
        instance = instance_of(pin)
        if instance not in tree.sinks:
            raise InputError(f"{what}: {side} register {instance} is no clock pin of the tree table")
        row[f"{side}_class"] = tree.sink_class(instance)
        row[f"{side}_instance"] = instance
        chains[side] = chain
    if len(chains) < 2:
        row["tree_class"] = "port"
        return

    launch, capture = chains["launch"], chains["capture"]
    index = {net: number for number, net in enumerate(capture)}
    common = next(net for net in launch if net in index)
    row["tree_class"] = "tree"
    row["up_launch"] = launch.index(common)
    row["up_capture"] = index[common]
    row["up"] = max(row["up_launch"], row["up_capture"])
    row["common"] = common
    net = tree.nets[common]
    row["from_root"] = net["level"]

    # A register that feeds itself shares its clock path up to its own clock pin.
    if row["launch_instance"] == row["capture_instance"]:
        net = tree.sinks[row["launch_instance"]]
    row["launch_below"] = row["launch"] - net["early"]
    row["capture_below"] = row["capture"] - net["late"]
    row["derate_cost"] = DERATE * (row["launch_below"] + row["capture_below"])
    row["crpr_tree"] = net["late"] - net["early"]
    first, second = tree.sinks[row["launch_instance"]], tree.sinks[row["capture_instance"]]
    row["distance"] = abs(first["x"] - second["x"]) + abs(first["y"] - second["y"])


def quantile(values, share):
    values = sorted(values)
    return values[min(len(values) - 1, int(round(share * (len(values) - 1))))]


def median(values, digits=1):
    values = [value for value in values if value is not None]
    return f"{statistics.median(values):.{digits}f}" if values else "."


class Printer:
    def __init__(self):
        self.text = io.StringIO()

    def line(self, text=""):
        print(text)
        self.text.write(text + "\n")

    def table(self, title, header, rows):
        self.line(title)
        widths = [max(len(str(item)) for item in column) for column in zip(header, *rows)]
        for row in [header] + rows:
            cells = [str(item).ljust(width) if index == 0 else str(item).rjust(width)
                     for index, (item, width) in enumerate(zip(row, widths))]
            self.line("  " + "  ".join(cells))
        self.line()


def write_table(path, header, rows):
    with open(path + ".part", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(header)
        writer.writerows(rows)
    os.replace(path + ".part", path)


def buffer_label(kinds):
    parts = set(kinds.split("+"))
    if "macro" in parts:
        return "macro inputs"
    if "port" in parts:
        return "output ports"
    names = []
    for name, members in (("D pins", {"data"}), ("logic gates", {"logic", "gate", "other"}), ("scan-in pins", {"scan"})):
        if parts & members:
            names.append(name)
    return names[0] + " only" if len(names) == 1 else " and ".join(names)


BUFFER_ORDER = ["scan-in pins only", "D pins only", "logic gates only", "logic gates and scan-in pins",
                "D pins and scan-in pins", "D pins and logic gates", "D pins and logic gates and scan-in pins",
                "macro inputs", "output ports"]


def buffer_figures(out, buffers):
    counts = collections.Counter(buffer_label(row["kinds"]) for row in buffers)
    table = [[label, counts[label]] for label in BUFFER_ORDER if counts[label]]
    table += [[label, count] for label, count in sorted(counts.items()) if label not in BUFFER_ORDER]
    table.append(["all", len(buffers)])
    out.table("(a) Hold buffers by their final loads, through any hold buffers after them", ["final loads", "hold buffers"],
              table)


def pair(row):
    return f"{row['launch_class']} to {row['capture_class']}"


PAIR_ORDER = ["free to free", "free to gated", "gated to free", "gated to gated", "free to macro", "gated to macro",
              "macro to free", "macro to gated"]


def ordered_pairs(rows):
    found = {pair(row) for row in rows}
    return [name for name in PAIR_ORDER if name in found] + sorted(found - set(PAIR_ORDER))


def level_label(level):
    return str(level) if level < LEVEL_ROWS else f"{LEVEL_ROWS} or more"


def level_figures(out, groups):
    labels = [level_label(level) for level in range(LEVEL_ROWS + 1)]
    table = []
    for label in labels:
        table.append([label] + [sum(1 for row in rows if level_label(row["up"]) == label) for _, rows in groups])
    table.append(["5 or more"] + [sum(1 for row in rows if row["up"] >= 5) for _, rows in groups])
    table.append(["paths"] + [len(rows) for _, rows in groups])
    table.append(["median"] + [median((row["up"] for row in rows), 0) for _, rows in groups])
    out.table("(b) Paths by the levels from the registers up to the net where their clock paths part "
              "(0 = one leaf net, 1 = siblings; the deeper side counts)", ["levels up"] + [name for name, _ in groups],
              table)
    table = []
    for level in range(LEVEL_ROWS + 1):
        label = level_label(level)
        table.append([label] + [sum(1 for row in rows if level_label(row["from_root"]) == label)
                                for _, rows in groups])
    out.table("(b) The same paths by the level of that net below the clock port (0 = the port's net)",
              ["levels from clk"] + [name for name, _ in groups], table)


def class_figures(out, unbuffered, buffered, buffer_counts):
    table = []
    for name in ordered_pairs(unbuffered + buffered):
        plain = [row for row in unbuffered if pair(row) == name]
        held = [row for row in buffered if pair(row) == name]
        table.append([name, len(plain), median(row["up"] for row in plain), len(held),
                      median(row["up"] for row in held), sum(row["up"] >= 5 for row in held), buffer_counts[name]])
    table.append(["all", len(unbuffered), median(row["up"] for row in unbuffered), len(buffered),
                  median(row["up"] for row in buffered), sum(row["up"] >= 5 for row in buffered),
                  sum(buffer_counts.values())])
    out.table("(b) Flop and macro paths of clk by launch and capture clock, gated (behind a clock gate) or free",
              ["launch to capture", "unbuffered", "median levels up", "buffered", "median levels up",
               "buffered 5 or more up", "hold buffers"], table)


def derate_figures(out, buffered):
    table = []
    for name in ordered_pairs(buffered):
        rows = [row for row in buffered if pair(row) == name]
        table.append(cost_row(name, rows))
    table.append(cost_row("all", buffered))
    header = ["class", "paths", "launch below (early)", "capture below (late)", "0.05 x sum FF", "0.05 x sum SS",
              "skew after CRPR FF", "buffer delay FF", "slack FF", "slack direct FF", "slack direct SS",
              f"direct below {MARGIN:.0f} FF", "and without the cost"]
    out.table("(c) Buffered paths: clock delay below the parting point at FF and its derate cost (medians, ps)",
              header, table)
    table = []
    for level in range(LEVEL_ROWS + 1):
        rows = [row for row in buffered if level_label(row["up"]) == level_label(level)]
        if rows:
            table.append(cost_row(level_label(level), rows))
    out.table("(c) The same by levels up (medians, ps)", ["levels up"] + header[1:], table)


def cost_row(name, rows):
    return [name, len(rows), median(row["launch_below"] for row in rows), median(row["capture_below"] for row in rows),
            median(row["derate_cost"] for row in rows), median(row.get("ss_derate_cost") for row in rows),
            median(row["skew_crpr"] for row in rows), median(row["buffer_delay"] for row in rows),
            median(row["slack"] for row in rows), median(row["slack_direct"] for row in rows),
            median(row.get("ss_slack_direct") for row in rows), sum(row["slack_direct"] < MARGIN for row in rows),
            sum(row["slack_direct"] + row["derate_cost"] < MARGIN for row in rows)]


def check_parting(out, rows, name):
    worst = max((abs(row["crpr"] - row["crpr_tree"]), row["end"]) for row in rows)
    if worst[0] > 0.05:
        raise InputError(f"{name}: the timer's CRPR differs from the early and late arrival at the parting net by "
                         f"{worst[0]:.2f} ps on the path to {worst[1]}")
    spread = [row["ocv"] - row["derate_cost"] for row in rows if row["ocv"] is not None]
    out.line(f"{name}: on {len(rows)} paths of clk the timer's CRPR equals the late less the early arrival at the "
             f"parting net within {worst[0]:.2f} ps; early and late spread less the derate cost, median "
             f"{median(spread)} ps")


def region_of(x, y, core):
    column = min(GRID - 1, max(0, int((x - core["x_min"]) / (core["x_max"] - core["x_min"]) * GRID)))
    row = min(GRID - 1, max(0, int((y - core["y_min"]) / (core["y_max"] - core["y_min"]) * GRID)))
    return column, row


def module_of(name):
    return "spare" if name.startswith("spare_") else name.split(".", 1)[0]


def mean(values):
    values = list(values)
    return statistics.fmean(values) if values else None


def fixed(value, digits=1):
    return "." if value is None else f"{value:.{digits}f}"


def gate_figures(out, folder, sessions):
    trees = {corner: sessions[(corner, "func")]["tree"] for corner in ("FF", "SS")}
    core = sessions[("FF", "func")]["core"]
    tree = trees["FF"]
    registers = {name: sink for name, sink in tree.sinks.items() if sink["kind"] in ("register", "spare")}
    free = {name for name in registers if tree.gate_above(registers[name]["net"]) is None}

    # sinks under each gate, through any buffers below it
    below = collections.defaultdict(list)
    for name, sink in tree.sinks.items():
        if sink["kind"] == "gate":
            continue
        gate = tree.gate_above(sink["net"])
        if gate:
            below[gate].append(name)

    gates = []
    for name, sink in tree.sinks.items():
        if sink["kind"] != "gate":
            continue
        output = [net for net, driver in tree.gates.items() if driver == name]
        if len(output) != 1:
            raise InputError(f"clock gate {name} drives {len(output)} nets of the tree")
        members = below[name]
        if not members:
            raise InputError(f"clock gate {name} has no register or macro below it")
        depth = max(tree.nets[tree.sinks[member]["net"]]["level"] for member in members)
        row = {"gate": name, "master": sink["master"], "module": module_of(name), "x": sink["x"], "y": sink["y"],
               "sinks": len(members), "macro": any(tree.sinks[member]["kind"] == "macro" for member in members),
               "level": tree.nets[sink["net"]]["level"], "below": depth - tree.nets[sink["net"]]["level"]}
        neighbours = [other for other in free
                      if abs(registers[other]["x"] - sink["x"]) + abs(registers[other]["y"] - sink["y"]) <= NEAR]
        row["near"] = len(neighbours)
        for corner, corner_tree in trees.items():
            row[f"clk_{corner}"] = corner_tree.sinks[name]["late"]
            row[f"sinks_{corner}"] = mean(corner_tree.sinks[member]["late"] for member in members)
            row[f"near_{corner}"] = mean(corner_tree.sinks[other]["late"] for other in neighbours)
            row[f"lead_{corner}"] = (None if row[f"near_{corner}"] is None
                                     else row[f"sinks_{corner}"] - row[f"near_{corner}"])
        gates.append(row)

    columns = ["gate", "master", "module", "x", "y", "sinks", "macro", "level", "below", "near", "clk_FF", "sinks_FF",
               "near_FF", "lead_FF", "clk_SS", "sinks_SS", "near_SS", "lead_SS"]
    write_table(os.path.join(folder, "gates.csv"), columns,
                [[row[column] if not isinstance(row[column], float) else f"{row[column]:.2f}" for column in columns]
                 for row in sorted(gates, key=lambda row: row["gate"])])

    # by module and by region
    table = []
    modules = sorted({module_of(name) for name in registers} | {row["module"] for row in gates})
    for module in modules + ["all"]:
        names = [name for name in registers if module in ("all", module_of(name))]
        chosen = [row for row in gates if module in ("all", row["module"])]
        gated = [name for name in names if name not in free]
        free_names = [name for name in names if name in free]
        table.append([module, len(free_names), len(gated), len(chosen), median((row["sinks"] for row in chosen), 0),
                      fixed(mean(tree.sinks[name]["late"] for name in free_names)),
                      fixed(mean(tree.sinks[name]["late"] for name in gated)),
                      fixed(mean(trees["SS"].sinks[name]["late"] for name in free_names)),
                      fixed(mean(trees["SS"].sinks[name]["late"] for name in gated))])
    out.table("(d) Registers of clk by module: free, gated, clock gates, and mean late arrival (ps)",
              ["module", "free flops", "gated flops", "gates", "median sinks a gate", "free FF", "gated FF",
               "free SS", "gated SS"], table)

    cells = collections.defaultdict(lambda: {"free": [], "gated": [], "gates": []})
    for name, sink in registers.items():
        cells[region_of(sink["x"], sink["y"], core)]["free" if name in free else "gated"].append(name)
    for row in gates:
        cells[region_of(row["x"], row["y"], core)]["gates"].append(row)
    rows = []
    for (column, row), cell in sorted(cells.items()):
        rows.append([column, row, len(cell["free"]), len(cell["gated"]), len(cell["gates"]),
                     fixed(mean(tree.sinks[name]["late"] for name in cell["free"]), 2),
                     fixed(mean(tree.sinks[name]["late"] for name in cell["gated"]), 2),
                     fixed(mean(trees["SS"].sinks[name]["late"] for name in cell["free"]), 2),
                     fixed(mean(trees["SS"].sinks[name]["late"] for name in cell["gated"]), 2)])
    write_table(os.path.join(folder, "regions.csv"), ["column", "row", "free", "gated", "gates", "free_FF", "gated_FF",
                                                      "free_SS", "gated_SS"], rows)
    for corner in ("FF", "SS"):
        out.line(f"(d) gated less free mean late arrival at {corner} by region of the core, {GRID} x {GRID}, "
                 "north row first (ps; '.' where a region lacks one kind)")
        for row in reversed(range(GRID)):
            items = []
            for column in range(GRID):
                cell = cells.get((column, row))
                values = [mean(trees[corner].sinks[name]["late"] for name in cell[kind]) if cell and cell[kind]
                          else None for kind in ("gated", "free")]
                items.append("." if None in values else f"{values[0] - values[1]:+.1f}")
            out.line("  " + " ".join(item.rjust(6) for item in items))
        out.line()
    out.line(f"(d) gated and free registers by region, north row first")
    for row in reversed(range(GRID)):
        items = [f"{len(cells[(column, row)]['gated'])}/{len(cells[(column, row)]['free'])}"
                 if (column, row) in cells else "0/0" for column in range(GRID)]
        out.line("  " + " ".join(item.rjust(9) for item in items))
    out.line()

    table = []
    for label, chosen in (("register gates", [row for row in gates if not row["macro"]]),
                          ("macro gates", [row for row in gates if row["macro"]])):
        if not chosen:
            continue
        for column, title in (("sinks", "sinks"), ("level", "CLK net level from clk"), ("below", "levels below the gate"),
                              ("near", "free flops within 30 um"), ("clk_FF", "CLK arrival FF"),
                              ("sinks_FF", "sinks' mean arrival FF"), ("lead_FF", "sinks less free within 30 um FF"),
                              ("clk_SS", "CLK arrival SS"), ("lead_SS", "sinks less free within 30 um SS")):
            values = [row[column] for row in chosen if row[column] is not None]
            figures = [min(values), quantile(values, 0.05), statistics.median(values), quantile(values, 0.95),
                       max(values)] if values else [None] * 5
            table.append([f"{label}: {title}", len(values)] + [fixed(value) for value in figures])
    for corner, corner_tree in trees.items():
        last = max(sink["late"] for sink in corner_tree.sinks.values() if sink["kind"] in ("register", "spare"))
        first = min(sink["late"] for sink in corner_tree.sinks.values() if sink["kind"] == "gate")
        out.line(f"(d) at {corner} the first clock gate's CLK pin arrives {first:.1f} ps, the last register's clock "
                 f"{last:.1f} ps, {last - first:.1f} ps later")
    out.line()
    out.table(f"(d) Clock gates ({len(gates)}), late arrivals in ps", ["figure", "gates", "min", "5%", "median", "95%",
                                                                      "max"], table)
    return gates


def macro_figures(out, sessions):
    table = []
    for corner in ("FF", "SS"):
        session = sessions[(corner, "func")]
        tree = session["tree"]
        registers = [sink["late"] for sink in tree.sinks.values() if sink["kind"] in ("register", "spare")]
        everyone = statistics.fmean(registers)
        for macro in sorted(session["macros"]):
            if macro not in tree.sinks:
                raise InputError(f"macro {macro} has no clock pin in the tree table")
            pin = tree.sinks[macro]["late"]
            row = [corner, macro.replace(".u_macro", ""), f"{pin:.1f}", f"{pin - everyone:+.1f}"]
            for side in ("write", "read"):
                names = session["macros"][macro][side]
                arrivals = [tree.sinks[name]["late"] for name in names if name in tree.sinks]
                if not arrivals:
                    raise InputError(f"macro {macro}: none of the registers that {side} it is a clock pin of clk")
                row += [len(arrivals), f"{statistics.fmean(arrivals):.1f}", f"{min(arrivals):.1f} to {max(arrivals):.1f}",
                        f"{pin - statistics.fmean(arrivals):+.1f}"]
            table.append(row)
    out.table("(e) Macro clock pins against the registers that write and read them (late arrivals, ps)",
              ["corner", "macro", "pin", "pin less all", "writers", "mean", "range", "pin less mean", "readers",
               "mean", "range", "pin less mean"], table)


def distance_bin(distance):
    for index in range(len(DISTANCE_EDGES) - 1):
        if distance < DISTANCE_EDGES[index + 1]:
            return index
    return len(DISTANCE_EDGES) - 2


def plan_figures(out, folder, sessions, buffered, buffers):
    core = sessions[("FF", "func")]["core"]

    # free-to-free references with a local parting, one a pair of registers
    references = {}
    for corner, rows in (("FF", sessions[("FF", "func")]["ends"] + sessions[("FF", "shift")]["ends"]),
                         ("SS", sessions[("SS", "func")]["ends"])):
        pairs = {}
        for row in rows:
            if (row["tree_class"] == "tree" and row["through"] == "" and pair(row) == "free to free"
                    and row["up"] in LOCAL_LEVELS):
                pairs[(row["launch_instance"], row["capture_instance"])] = row
        by_cell = collections.defaultdict(list)
        by_bin = collections.defaultdict(list)
        tree = sessions[(corner, "func")]["tree"]
        for row in pairs.values():
            sink = tree.sinks[row["capture_instance"]]
            cell = region_of(sink["x"], sink["y"], core)
            by_cell[(cell, distance_bin(row["distance"]))].append(row["skew_crpr"])
            by_bin[distance_bin(row["distance"])].append(row["skew_crpr"])
        if not pairs:
            raise InputError(f"no free-to-free path with a local parting at {corner}")
        references[corner] = (by_cell, by_bin, len(pairs))

    def local(corner, row, share):
        by_cell, by_bin, _ = references[corner]
        sink = sessions[(corner, "func")]["tree"].sinks[row["capture_instance"]]
        key = (region_of(sink["x"], sink["y"], core), distance_bin(row["distance"]))
        values = by_cell.get(key, [])
        fallback = len(values) < FEWEST_MATCHES
        if fallback:
            values = by_bin.get(key[1]) or [value for group in by_bin.values() for value in group]
        return quantile(values, share), fallback

    modelled = [row for row in buffered if row["tree_class"] == "tree"]
    fallbacks = 0
    for row in modelled:
        for prefix, corner in (("", "FF"), ("ss_", "SS")):
            if prefix and row.get("ss_skew_crpr") is None:
                row["ss_plan"] = row["ss_plan_high"] = None
                continue
            skew = row[f"{prefix}skew_crpr"]
            direct = row[f"{prefix}slack_direct"]
            if row["up"] == 0:
                row[f"{prefix}plan"] = row[f"{prefix}plan_high"] = direct
                continue
            middle, fallback = local(corner, row, 0.5)
            high, _ = local(corner, row, 0.9)
            fallbacks += fallback and not prefix
            row[f"{prefix}plan"] = direct + skew - middle
            row[f"{prefix}plan_high"] = direct + skew - high

    out.line(f"(f) references: {references['FF'][2]} free-to-free register pairs parting {LOCAL_LEVELS[0]} or "
             f"{LOCAL_LEVELS[1]} levels up at FF, {references['SS'][2]} at SS; {fallbacks} of {len(modelled)} paths "
             f"took the distance class over the whole core for want of {FEWEST_MATCHES} in their region")
    groups = [(name, [row for row in modelled if pair(row) == name]) for name in ordered_pairs(modelled)]
    groups += [(f"{level_label(level)} up", [row for row in modelled if level_label(row["up"]) == level_label(level)])
               for level in range(LEVEL_ROWS + 1)]
    table = []
    for name, chosen in [("all", modelled)] + groups:
        if not chosen:
            continue
        with_ss = [row for row in chosen if row.get("ss_plan") is not None]
        table.append([name, len(chosen), sum(row["slack_direct"] < MARGIN for row in chosen),
                      sum(row["plan"] < MARGIN for row in chosen), sum(row["plan_high"] < MARGIN for row in chosen),
                      sum(row["plan"] < 0 for row in chosen), median(row["plan"] for row in chosen),
                      len(with_ss), sum(row["ss_plan"] < MARGIN for row in with_ss)])
    out.table(f"(f) Buffered paths of clk without their buffers, today and on the planned tree "
              f"(below {MARGIN:.0f} ps at FF unless named)",
              ["paths", "count", "today", "planned (median local)", "planned (90% local)", "planned below 0",
               "planned slack median", "with SS", "planned below 10 at SS"], table)

    # A hold buffer stays where a pin it feeds starts or ends at a port, or still misses the margin. The
    # rest would go with the planned tree, or could go today, where no pin it feeds misses even now.
    status = {}
    for row in buffered:
        key = row["through"] or row["end"]
        if row["tree_class"] != "tree":
            found = 3
        elif row["plan"] < MARGIN:
            found = 2
        elif row["slack_direct"] < MARGIN:
            found = 1
        else:
            found = 0
        status[key] = max(status.get(key, 0), found)
    reasons = ["meets today without them", "removed by the planned tree", "kept, still short", "kept, port path"]
    counts = collections.Counter()
    lost = []
    for buffer in buffers:
        known = [status[sink] for sink in buffer["sinks"] if sink in status]
        if not known:
            lost.append(buffer["buffer"])
            continue
        counts[(reasons[max(known)], buffer_label(buffer["kinds"]))] += 1
    if lost:
        raise InputError(f"{len(lost)} hold buffers feed no pin with a timed path, so their paths cannot be traced, "
                         f"such as {lost[0]}")
    labels = [label for label in BUFFER_ORDER if any(key[1] == label for key in counts)]
    labels += sorted({key[1] for key in counts} - set(BUFFER_ORDER))
    table = [[label] + [counts[(reason, label)] for reason in reversed(reasons)] for label in labels]
    table.append(["all"] + [sum(counts[(reason, label)] for label in labels) for reason in reversed(reasons)])
    kept = sum(counts[(reason, label)] for label in labels for reason in reasons[2:])
    out.table(f"(f) Hold buffers on the planned tree (estimate, {MARGIN:.0f} ps at FF): {kept} kept",
              ["final loads"] + list(reversed(reasons)), table)

    columns = ["end", "through", "mode", "start", "launch_class", "capture_class", "up", "from_root", "common",
               "distance", "launch_below", "capture_below", "derate_cost", "ss_derate_cost", "skew_crpr",
               "hold_buffers", "buffer_delay", "slack", "slack_direct", "ss_slack_direct", "plan", "ss_plan"]
    rows = []
    for row in buffered:
        rows.append([fixed(row.get(column), 2) if isinstance(row.get(column), float)
                     else ("" if row.get(column) is None else row[column]) for column in columns])
    write_table(os.path.join(folder, "paths.csv"), columns, rows)


def main():
    parser = argparse.ArgumentParser(description="hold paths by where their clock paths part, from hold_tree.tcl")
    parser.add_argument("folder", help="folder with FF and SS subfolders of the session tables")
    args = parser.parse_args()
    out = Printer()
    try:
        sessions = {(corner, mode): load(args.folder, corner, mode) for corner, mode in SESSIONS}
        names = [row["buffer"] for row in sessions[("FF", "func")]["buffers"]]
        for key, session in sessions.items():
            if [row["buffer"] for row in session["buffers"]] != names:
                raise InputError(f"the {key[1]} session at {key[0]} lists other hold buffers")
        buffers = sessions[("FF", "func")]["buffers"]

        for (corner, mode), session in sessions.items():
            check_parting(out, [row for row in session["ends"] if row["tree_class"] == "tree"], f"{mode} at {corner}")
        out.line()
        buffer_figures(out, buffers)

        # the paths behind hold buffers, scan inputs in shift and every other pin in func
        func, shift = sessions[("FF", "func")]["ends"], sessions[("FF", "shift")]["ends"]
        for row in func:
            row["mode"] = "func"
        for row in shift:
            row["mode"] = "shift"
        held = ([row for row in func if row["buffered"] and row["kind"] != "untimed"
                 and (row["through"] or row["kind"] != "scan")]
                + [row for row in shift if row["buffered"] and row["kind"] == "scan" and not row["through"]])
        untimed = [row for row in func + shift if row["buffered"] and row["kind"] == "untimed"]
        if untimed:
            raise InputError(f"{len(untimed)} pins behind hold buffers have no timed path, such as {untimed[0]['end']}")
        slow = {row["key"]: row for row in sessions[("SS", "func")]["ends"]}
        for row in held:
            if row["mode"] != "func":
                continue
            other = slow.get(row["key"])
            if other is None or other["kind"] == "untimed":
                raise InputError(f"the path to {row['end']} {row['through']} is not timed at SS")
            row["ss_slack_direct"] = other["slack_direct"]
            if row["tree_class"] == "tree" and other["tree_class"] == "tree":
                row["ss_derate_cost"] = other["derate_cost"]
                row["ss_skew_crpr"] = other["skew_crpr"]

        starts = collections.Counter(row["tree_class"] for row in held)
        out.line(f"(b) paths behind hold buffers: {len(held)} ({sum(row['mode'] == 'func' for row in held)} in func, "
                 f"{sum(row['mode'] == 'shift' for row in held)} scan inputs in shift); between registers or macros "
                 f"of clk {starts['tree']}, from or to a port {starts['port']}, on hclk {starts['hclk']}")
        out.line()

        tree_rows = [row for row in held if row["tree_class"] == "tree"]
        plain_func = [row for row in func if not row["buffered"] and not row["through"]
                      and row["tree_class"] == "tree" and row["kind"] != "scan"]
        plain_shift = [row for row in shift if not row["buffered"] and not row["through"]
                       and row["tree_class"] == "tree" and row["kind"] == "scan"]
        groups = [("func unbuffered ends", plain_func),
                  ("func buffered ends", [row for row in tree_rows if row["mode"] == "func" and not row["through"]]),
                  ("func buffered logic pins", [row for row in tree_rows if row["through"]]),
                  ("shift unbuffered scan", plain_shift),
                  ("shift buffered scan", [row for row in tree_rows if row["mode"] == "shift"])]
        level_figures(out, groups)

        by_pin = collections.defaultdict(set)
        for row in tree_rows:
            by_pin[row["through"] or row["end"]].add(pair(row))
        buffer_counts = collections.Counter()
        for buffer in buffers:
            classes = set()
            for sink in buffer["sinks"]:
                classes |= by_pin.get(sink, set())
            if classes:
                buffer_counts[classes.pop() if len(classes) == 1 else "mixed"] += 1
        class_figures(out, plain_func + plain_shift, tree_rows, buffer_counts)
        if buffer_counts["mixed"]:
            out.line(f"{buffer_counts['mixed']} hold buffers feed pins of more than one class")
            out.line()
        derate_figures(out, tree_rows)
        gate_figures(out, args.folder, sessions)
        macro_figures(out, sessions)
        plan_figures(out, args.folder, sessions, held, buffers)

        with open(os.path.join(args.folder, "summary.txt.part"), "w") as handle:
            handle.write(out.text.getvalue())
        os.replace(os.path.join(args.folder, "summary.txt.part"), os.path.join(args.folder, "summary.txt"))
    except InputError as error:
        print(f"hold tree: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
