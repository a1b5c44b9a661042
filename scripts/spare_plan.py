#!/usr/bin/env python3
import argparse
import collections
import csv
import gzip
import math
import os
import re
import statistics
import sys

import netlist

SUFFIX = re.compile(r"_ASAP7_75t_(L|R|SL)$")
FUNCTION = re.compile(r"^(.*?)(x\d*p?\d*[A-Za-z]*)?$")
ORIENTS = {"R0": "N", "MX": "FS", "MY": "FN", "R180": "S", "N": "N", "FS": "FS", "FN": "FN", "S": "S"}

# logic classes by cell function; clock buffers are told apart by the net they drive
CLASSES = [
    ("inverters and buffers", r"INV|BUF|CKINVDC"),
    ("clock buffers and inverters", None),
    ("NAND/NOR", r"(NAND|NOR)\d"),
    ("AND/OR", r"(AND|OR)\d"),
    ("AO/OA", r"(AO|OA)\d+"),
    ("AOI/OAI", r"(AOI|OAI)\d+|A2O1A1I|A2O1A1O1I|O2A1O1I"),
    ("XOR/XNOR", r"XOR2|XNOR2"),
    ("multiplexers", r"MUX\d*"),
    ("adders", r"FA|HA|MAJ|MAJI"),
    ("flip-flops", r"DFFHQN|DFFHQ|DFFLQN|DFFLQ|DFFASRHQN|SDFH|SDFL|ASYNC_DFFH"),
    ("clock gates", r"ICG"),
    ("tie cells", r"TIEHI|TIELO"),
    ("hold/delay cells", r"HB\d"),
    ("other", r"DHL|DLL"),
]
CLOCK_BUFFER = "clock buffers and inverters"


class Failure(Exception):
    pass


class Report:
    def __init__(self):
        self.lines = []
        self.failed = 0

    def say(self, text=""):
        print(text)
        self.lines.append(text)

    def check(self, item, ok, text):
        self.say(f"{'PASS' if ok else 'FAIL'} {item}: {text}")
        self.failed += not ok


def function_of(master):
    return FUNCTION.match(SUFFIX.sub("", master)).group(1)


def class_of(master):
    function = function_of(master)
    for name, pattern in CLASSES:
        if pattern and re.fullmatch(pattern, function):
            return name
    return None


# LEF: size, class and pins of every macro
def read_lef(paths):
    masters = {}
    for path in paths:
        if not os.path.isfile(path):
            raise Failure(f"missing LEF {path}")
        current = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    current = {"size": None, "class": "", "pins": {}}
                    masters[words[1]] = current
                    pin = None
                elif current is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    current["class"] = words[1]
                elif words[0] == "SIZE":
                    current["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = current["pins"].setdefault(words[1], {"direction": "", "use": "SIGNAL"})
                elif words[0] == "DIRECTION" and pin is not None:
                    pin["direction"] = words[1]
                elif words[0] == "USE" and pin is not None:
                    pin["use"] = words[1]
                elif words[0] == "END" and len(words) > 1 and pin is not None and words[1] in current["pins"]:
                    pin = None
    return masters


# Liberty: the groups of the named cells
def group_end(text, start):
    depth = 0
    for k in range(start, len(text)):
        if text[k] == "{":
            depth += 1
        elif text[k] == "}":
            depth -= 1
            if depth == 0:
                return k + 1
    raise Failure("unbalanced braces in a Liberty group")


def read_liberty_cells(paths, names):
    cells = {}
    for path in paths:
        if not os.path.isfile(path):
            raise Failure(f"missing Liberty {path}")
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            if match.group(1) in names:
                cells[match.group(1)] = text[match.start():group_end(text, match.end() - 1)]
    return cells


def liberty_pins(cell_text):
    pins = {}
    for match in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", cell_text):
        body = cell_text[match.end():group_end(cell_text, match.end() - 1)]
        top = re.sub(r"\{[^{}]*\}", "", body)
        while re.search(r"\{[^{}]*\}", top):
            top = re.sub(r"\{[^{}]*\}", "", top)
        attributes = dict(re.findall(r"(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", top))
        pins[match.group(1)] = attributes
    return pins


# boolean functions of Liberty: ! and ' invert, * & and juxtaposition are and, ^ is xor, + | are or
def evaluate(expression, values):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'*&+|^()]", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def factor():
        token = take()
        if token == "!":
            return not factor()
        if token == "(":
            value = either()
            if take() != ")":
                raise Failure(f"unparsed function '{expression}'")
        elif token in ("0", "1"):
            value = token == "1"
        elif token in values:
            value = values[token]
        else:
            raise KeyError(token)
        while peek() == "'":
            take()
            value = not value
        return value

    def exclusive():
        value = factor()
        while peek() == "^":
            take()
            value = value != factor()
        return value

    def both():
        value = exclusive()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            value = exclusive() and value
        return value

    def either():
        value = both()
        while peek() in ("+", "|"):
            take()
            value = both() or value
        return value

    result = either()
    if position != len(tokens):
        raise Failure(f"unparsed function '{expression}'")
    return result


def leakage(cell_text):
    # Each state's figure is summed over its supply pins; the state-free figure is the library's own mean.
    default = 0.0
    states = collections.defaultdict(float)
    for body in re.findall(r"leakage_power\s*\(\s*\)\s*\{([^{}]*)\}", cell_text):
        value = float(re.search(r"value\s*:\s*([-0-9.eE+]+)", body).group(1))
        when = re.search(r"when\s*:\s*\"([^\"]*)\"", body)
        if when:
            states[when.group(1)] += value
        else:
            default += value
    return default, states


def tied_leakage(cell_text, states):
    # inputs held low, the clock free; outputs follow from the function or the stored value
    pins = liberty_pins(cell_text)
    values = {}
    free = []
    for name, attributes in pins.items():
        if attributes.get("direction") != "input":
            continue
        if attributes.get("clock") == "true":
            free.append(name)
        else:
            values[name] = False
    flop = re.search(r"\bff\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)\s*\{([^{}]*)\}", cell_text)
    if flop:
        stored = evaluate(re.search(r"next_state\s*:\s*\"([^\"]*)\"", flop.group(3)).group(1), values)
        values[flop.group(1)] = stored
        values[flop.group(2)] = not stored
    for name, attributes in pins.items():
        if attributes.get("direction") == "output" and "function" in attributes:
            values[name] = evaluate(attributes["function"], values)
    matching = []
    for when, value in states.items():
        for k in range(2 ** len(free)):
            trial = dict(values, **{name: bool(k >> bit & 1) for bit, name in enumerate(free)})
            try:
                held = evaluate(when, trial)
            except KeyError as error:
                raise Failure(f"leakage state '{when}' names {error}, which is no pin")
            if held:
                matching.append(value)
                break
    return statistics.fmean(matching) if matching else None


# DEF: rows, placed components and placement blockages
def read_def(path):
    if not os.path.isfile(path):
        raise Failure(f"missing DEF {path}")
    layout = {"rows": [], "components": [], "blockages": [], "units": None}
    section = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                layout["units"] = int(words[3])
            elif words[0] == "ROW":
                layout["rows"].append((int(words[3]), int(words[4]), words[5], int(words[7]), int(words[11])))
            elif words[0] in ("COMPONENTS", "BLOCKAGES"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif words[0] in ("NETS", "SPECIALNETS", "PINS") and section is None:
                section = "skip"
            elif section == "skip" and words[0] == "END":
                section = None
            elif section in ("COMPONENTS", "BLOCKAGES"):
                statement += " " + line.strip()
                if not statement.rstrip().endswith(";"):
                    continue
                text, statement = statement, ""
                if section == "COMPONENTS":
                    match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)$", text)
                    if not match:
                        raise Failure(f"unparsed component in {path}: {text[:80]}")
                    place = re.search(r"\+\s*(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", match.group(3))
                    if place:
                        layout["components"].append((match.group(1), match.group(2), place.group(1),
                                                     int(place.group(2)), int(place.group(3)), place.group(4)))
                elif re.search(r"-\s*PLACEMENT", text):
                    for rect in re.findall(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text):
                        layout["blockages"].append(tuple(int(value) for value in rect))
    if layout["units"] is None or not layout["rows"]:
        raise Failure(f"{path} has no units or no rows")
    return layout


def box_of(x, y, orient, size):
    width, height = size
    if orient in ("E", "W", "FE", "FW", "R90", "R270", "MXR90", "MYR90"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlap(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def percentile(values, share):
    ordered = sorted(values)
    rank = share * (len(ordered) - 1)
    low = math.floor(rank)
    high = min(low + 1, len(ordered) - 1)
    return ordered[low] + (ordered[high] - ordered[low]) * (rank - low)


def read_plan(path):
    if not os.path.isfile(path):
        raise Failure(f"missing plan {path}")
    plan = {"cells": []}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#")[0].split()
            if not words:
                continue
            if words[0] in ("pitch", "search", "edge") and len(words) == 2:
                plan[words[0]] = float(words[1])
            elif words[0] in ("tie_low", "clock") and len(words) == 2:
                plan[words[0]] = words[1]
            elif words[0] == "cell" and len(words) == 3 and words[2].isdigit():
                plan["cells"].append((words[1], int(words[2])))
            else:
                raise Failure(f"{path} line {number}: unparsed '{line.strip()}'")
    for key in ("pitch", "search", "edge", "tie_low", "clock"):
        if key not in plan:
            raise Failure(f"{path} has no {key}")
    if not plan["cells"]:
        raise Failure(f"{path} plans no cells")
    return plan


def read_spares(path):
    if not os.path.isfile(path):
        raise Failure(f"missing spare list {path}")
    spares = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if re.match(r"\s*(#|$)", line):
                continue
            match = re.match(r"^(\S+) (\S+) (-?[0-9.]+) (-?[0-9.]+) (\S+) (\d+)$", line.strip())
            if not match or match.group(5) not in ORIENTS:
                raise Failure(f"{path} line {number}: unparsed '{line.strip()}'")
            spares.append((match.group(1), match.group(2), float(match.group(3)), float(match.group(4)),
                           ORIENTS[match.group(5)], int(match.group(6))))
    if not spares:
        raise Failure(f"{path} lists no spares")
    return spares


# the clock network: nets reached from the clock ports through buffers, inverters and clock gates
def clock_network(module, masters, roots):
    loads = collections.defaultdict(list)
    for instance in module.instances:
        pins = masters.get(instance.cell, {}).get("pins", {})
        for pin, net in instance.pins.items():
            if pins.get(pin, {}).get("direction") == "INPUT":
                loads[net].append((instance, pin))
    buffers = set()
    sinks = collections.Counter()
    for root in roots:
        nets = [root]
        seen = {root}
        while nets:
            net = nets.pop()
            for instance, pin in loads.get(net, []):
                function = function_of(instance.cell)
                pins = masters.get(instance.cell, {}).get("pins", {})
                passes = re.fullmatch(r"INV|BUF|CKINVDC", function) or (function == "ICG" and pin == "CLK")
                if not passes:
                    if pins.get(pin, {}).get("use") == "CLOCK":
                        sinks[root] += 1
                    continue
                if function != "ICG":
                    buffers.add(instance.name)
                for out_pin, out_net in instance.pins.items():
                    if pins.get(out_pin, {}).get("direction") == "OUTPUT" and out_net not in seen:
                        seen.add(out_net)
                        nets.append(out_net)
    return buffers, sinks


def fit_line(xs, ys):
    mean_x = statistics.fmean(xs)
    mean_y = statistics.fmean(ys)
    sxx = sum((x - mean_x) ** 2 for x in xs)
    slope = sum((x - mean_x) * (y - mean_y) for x, y in zip(xs, ys)) / sxx
    intercept = mean_y - slope * mean_x
    residuals = [y - intercept - slope * x for x, y in zip(xs, ys)]
    spread = math.sqrt(sum(r * r for r in residuals) / (len(xs) - 2))
    total = sum((y - mean_y) ** 2 for y in ys)
    return {"intercept": intercept, "slope": slope, "spread": spread,
            "slope_error": spread / math.sqrt(sxx), "r2": 1 - sum(r * r for r in residuals) / total,
            "count": len(xs)}


def main():
    parser = argparse.ArgumentParser(description="figures of the spare-cell plan against a routed layout")
    parser.add_argument("--plan", default="flow/spares.txt")
    parser.add_argument("--spares", default="build/pbd/spares/spares.txt", help="the placement's list of spares")
    parser.add_argument("--netlist", default="build/pbd/final/pbd.v")
    parser.add_argument("--def", dest="final_def", default="build/pbd/final/pbd.def")
    parser.add_argument("--floorplan-def", default="build/pbd/floorplan/pbd.def")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--libs-ss", nargs="+", required=True)
    parser.add_argument("--libs-tt", nargs="+", required=True)
    parser.add_argument("--timing", required=True, help="folder with endpoints_ss.txt and wires_ss.csv")
    parser.add_argument("--coverage", type=float, help="largest distance to a cluster, um (default: the pitch)")
    parser.add_argument("--halo", type=float, default=1.08, help="macro halo, um")
    parser.add_argument("--bar", type=int, default=88000, help="most placed standard cells")
    parser.add_argument("--clocks", nargs="+", default=["clk", "hclk"])
    parser.add_argument("--top", default="pbd")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    report = Report()
    try:
        run(args, report)
    except (Failure, netlist.NetlistError, OSError) as error:
        report.check("spare plan", False, str(error))
    report.say(f"spare plan: {report.failed} item{'s' if report.failed != 1 else ''} failed")
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write("\n".join(report.lines) + "\n")
    return 1 if report.failed else 0


def run(args, report):
    plan = read_plan(args.plan)
    coverage = args.coverage if args.coverage is not None else plan["pitch"]
    masters = read_lef(args.lef)
    planned = [master for master, _ in plan["cells"]]
    liberty_ss = read_liberty_cells(args.libs_ss, set(planned))
    liberty_tt = read_liberty_cells(args.libs_tt, set(planned))

    # plan cells against the kit
    missing = [master for master in planned
               if master not in masters or master not in liberty_ss or master not in liberty_tt]
    report.check("plan cells", not missing,
                 f"{', '.join(missing)} missing from the cell LEF or the SS or TT libraries" if missing
                 else f"{len(planned)} masters, each in the cell LEF and the SS and TT libraries")
    if plan["tie_low"] not in planned:
        report.check("tie cell", False, f"{plan['tie_low']} is not among the planned cells")
    known = [(master, count) for master, count in plan["cells"] if master not in missing]

    # logic classes of the layout's netlist
    module = netlist.top_module(args.netlist, args.top)
    clock_buffers, sinks = clock_network(module, masters, args.clocks)
    counts = collections.Counter()
    functions = collections.defaultdict(collections.Counter)
    unknown = collections.Counter()
    macros = 0
    for instance in module.instances:
        if masters.get(instance.cell, {}).get("class", "").startswith("BLOCK"):
            macros += 1
            continue
        if netlist.PHYSICAL_ONLY.match(instance.cell):
            continue
        name = class_of(instance.cell) if SUFFIX.search(instance.cell) else None
        if name is None:
            unknown[instance.cell] += 1
            continue
        if instance.name in clock_buffers:
            name = CLOCK_BUFFER
        counts[name] += 1
        functions[name][function_of(instance.cell)] += 1
    placed = sum(counts.values())
    report.check("classes", not unknown,
                 f"masters of no class: {', '.join(f'{cell} ({n})' for cell, n in unknown.most_common())}" if unknown
                 else f"every master of {args.netlist} has a class")
    report.say()
    report.say(f"logic classes of {args.netlist}: {placed} standard cells, {macros} macros apart")
    for name, _ in CLASSES:
        top = ", ".join(f"{function} {n}" for function, n in functions[name].most_common(4))
        report.say(f"  {name:28s} {counts[name]:6d} {100.0 * counts[name] / placed:6.2f}%  {top}")
    report.say("  register clock pins: " + ", ".join(f"{clock} {sinks[clock]}" for clock in args.clocks))

    report.say()
    report.say("cluster content, with each cell's class and function in the layout:")
    for master, count in plan["cells"]:
        name = class_of(master)
        share = f"{100.0 * counts[name] / placed:6.2f}%" if name else "  none"
        function = function_of(master)
        report.say(f"  {master:24s} x{count}  {name or 'no class':24s} {share}  "
                   f"{function} {functions[name][function] if name else 0}")

    # the grid
    spares = read_spares(args.spares)
    clusters = collections.defaultdict(list)
    for spare in spares:
        clusters[spare[5]].append(spare)
    expected = [master for master, count in plan["cells"] for _ in range(count)]
    mismatched = [index for index, members in clusters.items() if [spare[1] for spare in members] != expected]
    report.check("list matches plan", not mismatched,
                 f"clusters {', '.join(map(str, sorted(mismatched)[:8]))} differ from the plan's {len(expected)} cells"
                 if mismatched else f"every cluster holds the plan's {len(expected)} cells in its order")

    by_master = collections.Counter(spare[1] for spare in spares)
    area = 0.0
    leak_default = 0.0
    leak_tied = 0.0
    report.say()
    report.say(f"spare cells of {args.spares}: {len(clusters)} clusters, {len(spares)} cells")
    report.say(f"  {'master':24s} {'cells':>6s} {'um2 each':>9s} {'TT leakage pW each, tied low (library mean)':>s}")
    for master, _ in plan["cells"]:
        if master in missing:
            continue
        width, height = masters[master]["size"]
        default, states = leakage(liberty_tt[master])
        tied = tied_leakage(liberty_tt[master], states) if states else None
        tied = default if tied is None else tied
        count = by_master[master]
        area += count * width * height
        leak_default += count * default
        leak_tied += count * tied
        report.say(f"  {master:24s} {count:6d} {width * height:9.5f} {tied:12.1f} ({default:.1f})")
    report.say(f"  area {area:.2f} um2, {area / max(len(clusters), 1):.3f} um2 a cluster")
    report.say(f"  leakage at TT {leak_tied / 1e6:.3f} uW with every input tied low "
               f"({leak_default / 1e6:.3f} uW from the libraries' state-free figures)")
    total = placed + len(spares)
    report.say(f"  placed standard cells {placed} + {len(spares)} spares = {total}, "
               f"spares {100.0 * len(spares) / total:.2f}% of them")
    report.check("placed cells", total <= args.bar, f"{total} with the spares (bar {args.bar})")

    # cluster boxes against the floorplan
    floorplan = read_def(args.floorplan_def)
    dbu = floorplan["units"]
    rows = [(x / dbu, y / dbu, orient, count, step / dbu) for x, y, orient, count, step in floorplan["rows"]]
    core = (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[0] + r[3] * r[4] for r in rows), max(r[1] for r in rows) + row_height(rows))
    boxes = {}
    misplaced = []
    for name, master, x, y, orient, index in spares:
        if master in missing:
            continue
        box = box_of(x, y, orient, masters[master]["size"])
        box_index = boxes.get(index)
        boxes[index] = box if box_index is None else (min(box_index[0], box[0]), min(box_index[1], box[1]),
                                                      max(box_index[2], box[2]), max(box_index[3], box[3]))
        on_row = any(abs(row[1] - y) < 1e-4 and row[2] == orient and row[0] - 1e-4 <= x
                     and box[2] <= row[0] + row[3] * row[4] + 1e-4
                     and abs((x - row[0]) / row[4] - round((x - row[0]) / row[4])) < 1e-3 for row in rows)
        if not on_row:
            misplaced.append(name)
    report.check("rows", not misplaced,
                 f"off a row, its orientation or its sites: {', '.join(misplaced[:6])}" if misplaced
                 else "every spare sits on a row's site in the row's orientation")

    obstacles = []
    for name, master, status, x, y, orient in floorplan["components"]:
        if master not in masters or status not in ("FIXED", "FIRM", "COVER"):
            continue
        box = box_of(x / dbu, y / dbu, orient, masters[master]["size"])
        if masters[master]["class"].startswith("BLOCK"):
            obstacles.append((f"macro {name}", box))
            obstacles.append((f"halo of {name}", (box[0] - args.halo, box[1] - args.halo,
                                                  box[2] + args.halo, box[3] + args.halo)))
        else:
            obstacles.append((f"fixed cell {name}", box))
    for rect in floorplan["blockages"]:
        obstacles.append(("placement blockage", tuple(value / dbu for value in rect)))
    clashes = []
    for index, box in sorted(boxes.items()):
        for label, obstacle in obstacles:
            if overlap(box, obstacle):
                clashes.append(f"cluster {index} on {label}")
        margins = (box[0] - core[0], box[1] - core[1], core[2] - box[2], core[3] - box[3])
        if min(margins) < plan["edge"] - 1e-6:
            clashes.append(f"cluster {index} {min(margins):.2f} um from the core edge")
        for other, other_box in boxes.items():
            if other > index and overlap(box, other_box):
                clashes.append(f"cluster {index} on cluster {other}")
    report.check("clusters clear", not clashes, "; ".join(clashes[:6]) if clashes else
                 f"no cluster on a macro, its {args.halo} um halo, a placement blockage, a tap or another "
                 f"cluster, and none within {plan['edge']} um of the core edge")

    # coverage of the layout's cells
    layout = read_def(args.final_def)
    unit = layout["units"]
    centres = [((box[0] + box[2]) / 2, (box[1] + box[3]) / 2) for box in boxes.values()]
    if not centres:
        raise Failure("no cluster to measure coverage against")
    distances = []
    for name, master, status, x, y, orient in layout["components"]:
        if not SUFFIX.search(master) or netlist.PHYSICAL_ONLY.match(master):
            continue
        if master not in masters:
            raise Failure(f"{master} of {name} is in no LEF")
        box = box_of(x / unit, y / unit, orient, masters[master]["size"])
        cx = (box[0] + box[2]) / 2
        cy = (box[1] + box[3]) / 2
        distances.append(min(abs(cx - px) + abs(cy - py) for px, py in centres))
    report.say()
    report.say(f"coverage of the {len(distances)} standard cells of {args.final_def} (taps, fillers, decaps aside):")
    largest = max(distances)
    report.say(f"  distance to the nearest cluster centre: largest {largest:.2f} um, "
               f"99th percentile {percentile(distances, 0.99):.2f} um, mean {statistics.fmean(distances):.2f} um")
    beyond = sum(1 for distance in distances if distance > coverage + 1e-9)
    report.say(f"  cells beyond {coverage:g} um: {beyond} ({100.0 * beyond / len(distances):.2f}%)")
    report.check("coverage", largest <= coverage + 1e-9,
                 f"largest distance {largest:.2f} um {'within' if largest <= coverage else 'exceeds'} "
                 f"the coverage distance {coverage:g} um")

    # ties
    report.say()
    report.say(f"ties: one {plan['tie_low']} a cluster drives every gate and flop data input")
    tied_inputs = 0
    capacitance = 0.0
    for master, count in known:
        pins = masters[master]["pins"]
        inputs = [pin for pin, facts in pins.items() if facts["direction"] == "INPUT" and facts["use"] == "SIGNAL"]
        tied_inputs += count * len(inputs)
        lib_pins = liberty_pins(liberty_ss[master])
        capacitance += count * sum(float(lib_pins.get(pin, {}).get("capacitance", 0.0)) for pin in inputs)
    report.say(f"  {tied_inputs} inputs on one tie cell a cluster, {capacitance:.2f} fF at SS; "
               f"{by_master[plan['tie_low']]} tie-low cells in all")
    flops = sum(count for master, count in known if class_of(master) == "flip-flops")
    report.say(f"  spare flops on {plan['clock']}: {flops} a cluster, {flops * len(clusters)} new sinks "
               f"against {sinks[plan['clock']]} in the layout")

    # wire cost at SS
    endpoints_path = os.path.join(args.timing, "endpoints_ss.txt")
    wires_path = os.path.join(args.timing, "wires_ss.csv")
    for path in (endpoints_path, wires_path):
        if not os.path.isfile(path):
            raise Failure(f"missing timing table {path}")
    extents = []
    stages = []
    farthest = []
    wires = []
    with open(wires_path) as handle:
        for number, row in enumerate(csv.DictReader(handle), 2):
            try:
                extents.append(float(row["extent_um"]))
                farthest.append(float(row["farthest_um"]))
                stages.append(float(row["load_ps"]) - float(row["input_ps"]))
                wires.append(float(row["load_ps"]) - float(row["output_ps"]))
            except (KeyError, TypeError, ValueError):
                raise Failure(f"{wires_path} line {number}: unparsed")
    if len(stages) < 100:
        raise Failure(f"{wires_path} has {len(stages)} stages, too few to fit")
    fit = fit_line(extents, stages)
    by_distance = fit_line(farthest, stages)
    report.say()
    report.say(f"wire cost at SS: {fit['count']} nets driven by x1 and x2 LVT gates, delay from the driver's "
               f"latest input to its farthest load")
    report.say(f"  against the pins' extent: {fit['intercept']:.2f} ps + {fit['slope']:.3f} ps/um "
               f"(slope +-{fit['slope_error']:.3f}), residual spread {fit['spread']:.2f} ps, R2 {fit['r2']:.3f}")
    report.say(f"  against the distance to the farthest load: {by_distance['intercept']:.2f} ps + "
               f"{by_distance['slope']:.3f} ps/um, residual spread {by_distance['spread']:.2f} ps, "
               f"R2 {by_distance['r2']:.3f}")

    wire_fit = fit_line(extents, wires)
    report.say(f"  of which the wire from the output to that load: {wire_fit['intercept']:.2f} ps + "
               f"{wire_fit['slope']:.3f} ps/um, residual spread {wire_fit['spread']:.2f} ps")
    report.say(f"  {'extent, um':>12s} {'nets':>6s} {'mean ps':>8s} {'line ps':>8s}")
    for low, high in ((0, 5), (5, 10), (10, 20), (20, 40), (40, 80), (80, math.inf)):
        chosen = [(x, y) for x, y in zip(extents, stages) if low <= x < high]
        if chosen:
            mean_x = statistics.fmean(x for x, _ in chosen)
            report.say(f"  {f'{low} to {high}' if high < math.inf else f'{low} and over':>12s} {len(chosen):6d} "
                       f"{statistics.fmean(y for _, y in chosen):8.1f} {fit['intercept'] + fit['slope'] * mean_x:8.1f}")

    slacks = []
    with open(endpoints_path) as handle:
        next(handle, None)
        for number, line in enumerate(handle, 2):
            words = line.rsplit(None, 1)
            try:
                slacks.append(float(words[1]))
            except (IndexError, ValueError):
                raise Failure(f"{endpoints_path} line {number}: unparsed")
    timed = [slack for slack in slacks if abs(slack) < 1e6]
    if not timed:
        raise Failure(f"{endpoints_path} has no timed endpoint")
    cost = fit["intercept"] + fit["slope"] * 2 * coverage
    bound = cost + 2 * fit["spread"]
    report.say(f"  a spare {coverage:g} um from the logic it joins: gate and {2 * coverage:g} um of wire, "
               f"{cost:.1f} ps ({bound:.1f} ps with twice the spread)")
    report.say(f"  setup slack at SS of {len(timed)} endpoints ({len(slacks) - len(timed)} untimed): worst "
               f"{min(timed):.1f} ps, median {statistics.median(timed):.1f} ps")
    worst = fit["intercept"] + fit["slope"] * 2 * largest
    report.say(f"  at the largest distance found ({largest:.2f} um): {worst:.1f} ps "
               f"({worst + 2 * fit['spread']:.1f} ps with twice the spread)")
    for label, limit in (("cost", cost), ("bound", bound), ("cost at the largest distance", worst)):
        above = sum(1 for slack in timed if slack > limit)
        report.say(f"  slack above the {label} ({limit:.1f} ps): {above} endpoints, {100.0 * above / len(timed):.2f}%")


def row_height(rows):
    levels = sorted({row[1] for row in rows})
    steps = [high - low for low, high in zip(levels, levels[1:]) if high - low > 1e-6]
    if not steps:
        raise Failure("the floorplan's rows give no row height")
    return min(steps)


if __name__ == "__main__":
    sys.exit(main())
