#!/usr/bin/env python3
import argparse
import json
import math
import os
import re
import sys
import tomllib
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist

FLOP = ("SDFH", "DFFH", "DFFL", "DHL", "DLL")
CLOCK_GATE = ("ICG",)
BUFFER = ("BUF", "HB", "INV", "CKINV")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
CLOCK_TREE_NAMES = ("clkbuf", "clkload", "clkinv")
HOLD_NAMES = ("hold",)
SCAN_PINS = {"SI", "SE"}
FLOP_NAME = re.compile(r"^(.*?)((?:\[\d+\])*)\$_\w+$")
WIDE = 32

SPEC_UNITS = [
    ("fetcher, u_front", ("u_front.u_fetcher.",)),
    ("header parser, u_front", ("u_front.u_parser.",)),
    ("staging, u_front", ("u_front.u_staging.",)),
    ("unpacker, u_front", ("u_front.u_unpacker.",)),
    ("prediction reversal, u_back", ("u_back.u_predict.",)),
    ("transpose, u_back", ("u_back.u_transpose.",)),
    ("fetch path, u_store", ("u_store.u_fetch.", "u_store.u_queue.", "u_store.pair_data", "u_store.macro_")),
    ("decoded-block store, u_store", ("u_store.",)),
    ("register block, u_regs and u_ctrl", ("u_regs.", "u_ctrl.")),
]


class CauseError(Exception):
    pass


def fail(message):
    raise CauseError(message)


# sign-off figures

def read_report(path):
    if not os.path.isfile(path):
        fail(f"missing sign-off report {path}")
    report = json.load(open(path))
    figures = report.get("figures", {})
    wanted = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
              "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw",
              "workload_ns", "workload_energy_nj"]
    missing = [name for name in wanted if not isinstance(figures.get(name), (int, float))]
    if missing:
        fail(f"{path} has no figure {', '.join(missing)}")
    return report, {name: float(figures[name]) for name in wanted}


def read_instances(path):
    if not os.path.isfile(path):
        fail(f"missing power table {path}")
    power = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path} line {number}: {len(fields)} fields, not 6")
            try:
                values = [float(value) for value in fields[2:]]
            except ValueError:
                fail(f"{path} line {number}: a power is not a number: {' '.join(fields[2:])}")
            if any(math.isnan(value) or value < 0 for value in values):
                fail(f"{path} line {number}: a power is negative or not a number")
            power[fields[0]] = (fields[1], *values)
    if not power:
        fail(f"{path} holds no instance")
    return power


ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


def read_activity(path, names):
    if not os.path.isfile(path):
        fail(f"missing activity file {path}")
    found = {}
    with open(path) as handle:
        for line in handle:
            if not line.startswith('set "::so::activity('):
                continue
            match = ACTIVITY.match(line.rstrip("\n"))
            if not match:
                fail(f"{path}: unparsed activity line {line.strip()[:80]}")
            name = match.group(1).replace("\\", "")
            if name in names:
                found[name] = (float(match.group(2)), float(match.group(3)))
    return found


# macro clock pin energy in pJ, the mean of its rise and fall entries

def macro_clock_energy(path):
    if not os.path.isfile(path):
        fail(f"missing macro Liberty {path}")
    text = open(path).read()
    cell = re.search(r"cell\s*\(\s*(\w+)\s*\)", text)
    pin = re.search(r"pin\s*\(\s*clk\s*\)\s*\{(.*?)\n    \}", text, re.S)
    if not cell or not pin:
        fail(f"{path}: no cell or no clk pin")
    values = []
    for table in re.findall(r"(rise_power|fall_power)\s*\([^)]*\)\s*\{[^}]*values\s*\(\s*\"([^\"]*)\"", pin.group(1)):
        numbers = [float(value) for value in table[1].split(",")]
        values.append(sum(numbers) / len(numbers))
    if len(values) != 2:
        fail(f"{path}: clk pin has {len(values)} power tables, not a rise and a fall")
    if "capacitive_load_unit (1,pf)" not in text.replace(" ", "").replace("(1,pf)", " (1,pf)"):
        fail(f"{path}: energy unit is not pF x V^2")
    return cell.group(1), values


# flop clock pin energy in fJ per cycle: rise plus fall at the given clock slew, averaged over the
# Liberty's conditions

def flop_clock_energy(path, cell, slew_ps):
    if not os.path.isfile(path):
        fail(f"missing flop Liberty {path}")
    text = open(path).read()
    start = text.find(f"cell ({cell})")
    if start < 0:
        fail(f"{path} has no cell {cell}")
    end = text.find("\n  cell (", start + 1)
    body = text[start:end if end > 0 else len(text)]
    pin_start = body.find("pin (CLK)")
    pin_end = body.find("\n    pin (", pin_start + 1)
    if pin_start < 0:
        fail(f"{path}: {cell} has no CLK pin")
    pin = body[pin_start:pin_end if pin_end > 0 else len(body)]
    sums = []
    for group in re.findall(r"internal_power \(\) \{(.*?)\n      \}", pin, re.S):
        total = 0.0
        for kind in ("rise_power", "fall_power"):
            match = re.search(kind + r" \((\w+)\) \{(.*?)\}", group, re.S)
            if not match:
                fail(f"{path}: {cell} CLK power group without {kind}")
            rows = re.findall(r"\"([^\"]*)\"", match.group(2))
            index = re.search(r"index_1 \(\"([^\"]*)\"\)", match.group(2))
            numbers = [float(value) for value in rows[-1].split(",")]
            if match.group(1) == "scalar" or len(numbers) == 1:
                total += numbers[0]
                continue
            if not index:
                fail(f"{path}: {cell} CLK {kind} table without index")
            slews = [float(value) for value in index.group(1).split(",")]
            nearest = min(range(len(slews)), key=lambda k: abs(slews[k] - slew_ps))
            total += numbers[nearest]
        sums.append(total)
    if not sums:
        fail(f"{path}: {cell} CLK pin has no internal power")
    capacitance = re.search(r"\n      capacitance : ([\d.]+);", pin)
    if not capacitance:
        fail(f"{path}: {cell} CLK pin has no capacitance")
    return sum(sums) / len(sums), float(capacitance.group(1))


# layout netlist

def read_netlist(path):
    top = netlist.top_module(path, "pbd")
    instances = {}
    driver = {}
    loads = defaultdict(list)
    for instance in top.instances:
        name = netlist.plain_name(instance.name)
        instances[name] = instance
        for pin, net in instance.pins.items():
            if net.startswith("{"):
                continue
            if pin in OUTPUT_PINS:
                driver[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    return top, instances, driver, loads


def clock_root(instances, driver, net):
    for _ in range(64):
        if net not in driver:
            return "port", net
        name, _pin = driver[net]
        cell = instances[name].cell
        if cell.startswith(CLOCK_GATE):
            return "gate", name
        if cell.startswith(BUFFER):
            net = instances[name].pins.get("A")
            continue
        return "other", name
    fail(f"clock trace from {net} did not end")


def scan_only_cells(instances, driver, loads, outputs):
    only = set()
    changed = True
    buffers = [name for name, instance in instances.items() if instance.cell.startswith(BUFFER)]
    while changed:
        changed = False
        for name in buffers:
            if name in only:
                continue
            net = instances[name].pins.get("Y")
            if net is None:
                continue
            users = loads.get(net, [])
            on_port = net in outputs
            if not users and not on_port:
                continue
            if on_port and not re.match(r"scan_out", outputs[net]):
                continue
            if all(pin in SCAN_PINS or user in only for user, pin in users):
                only.add(name)
                changed = True
    return only


# workload changes of each register, from the RTL simulation's value-change dump

def register_changes(path, clock, wanted):
    if not os.path.isfile(path):
        fail(f"missing value-change dump {path}")
    codes = {}
    clock_code = None
    scope = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scope.append(words[2])
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var":
                name = ".".join(scope[1:] + [words[4]])
                if name == clock:
                    clock_code = words[3]
                if name in wanted:
                    codes.setdefault(words[3], []).append(name)
            elif words[0] == "$enddefinitions":
                break
        if clock_code is None:
            fail(f"{path}: no clock {clock}")
        missing = set(wanted) - {name for names in codes.values() for name in names}
        values = {}
        changes = defaultdict(int)
        edges = 0
        clock_value = "x"
        pending = []
        for line in handle:
            head = line[0]
            if head == "#":
                rose = False
                for code, value in pending:
                    if code == clock_code:
                        rose = clock_value == "0" and value == "1"
                        clock_value = value
                if rose:
                    edges += 1
                for code, value in pending:
                    if code == clock_code:
                        continue
                    old = values.get(code)
                    values[code] = value
                    if rose and old is not None and old != value:
                        changes[code] += 1
                pending = []
            elif head == "b":
                value, code = line[1:].split()
                if code in codes or code == clock_code:
                    pending.append((code, value.lstrip("0") or "0"))
            elif head in "01xz":
                code = line[1:].strip()
                if code in codes or code == clock_code:
                    pending.append((code, head))
            elif head in "rRs":
                continue
            elif head == "$" or line.strip() == "":
                continue
            else:
                fail(f"{path}: unparsed line {line.strip()[:60]}")
    if edges == 0:
        fail(f"{path}: no rising edge of {clock}")
    result = {}
    for code, names in codes.items():
        for name in names:
            result[name] = changes[code] / edges
    return result, edges, missing


# tables

def table(rows, header):
    widths = [max(len(str(row[k])) for row in rows + [header]) for k in range(len(header))]
    line = "  ".join("=" * width for width in widths)
    out = [line, "  ".join(str(header[k]).ljust(widths[k]) for k in range(len(header))).rstrip(), line]
    for row in rows:
        out.append("  ".join(str(row[k]).ljust(widths[k]) for k in range(len(header))).rstrip())
    out.append(line)
    return "\n".join(out)


def mw(watts):
    return f"{watts * 1e3:.3f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--limits", default="signoff/pbd.limits.toml")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--flop-liberty", required=True)
    parser.add_argument("--flop-cell", default="SDFHx1_ASAP7_75t_L")
    parser.add_argument("--clock-slew", type=float, default=20.0)
    parser.add_argument("--target", type=float, default=100.0)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    report, figures = read_report(os.path.join(args.signoff, "report.json"))
    if report.get("verdict") is None:
        fail("the sign-off report has no verdict")
    power = read_instances(os.path.join(args.signoff, "power", "instances.tsv"))
    period = None
    for clock in json.load(open(args.design))["clocks"]:
        if clock["port"] == "clk":
            period = float(clock["period_ns"])
    if period is None:
        fail(f"{args.design} gives no period for clk")
    frequency = 1e9 / period
    limits = tomllib.load(open(args.limits, "rb"))
    specified_mw = limits.get("power", {}).get("macro_mw", {})
    if not specified_mw:
        fail(f"{args.limits} gives no [power.macro_mw]")

    top, instances, driver, loads = read_netlist(args.netlist)
    outputs = {}
    for port in top.ports:
        if top.directions.get(port) == "output":
            outputs[port] = port
    layout_names = set(instances) - {name for name in instances if netlist.PHYSICAL_ONLY.match(instances[name].cell)}
    power_names = {name for name, entry in power.items() if not netlist.PHYSICAL_ONLY.match(entry[0])}
    if layout_names != power_names:
        fail(f"the netlist and the power table differ in {len(layout_names ^ power_names)} instances "
             f"(first {sorted(layout_names ^ power_names)[:3]}): not the same layout")

    lines = []
    say = lines.append

    # workload figures
    say("Workload, by sign-off's power check")
    say("")
    rows = [(name, f"{figures[name]:.3f}") for name in figures]
    say(table(rows, ("figure", "value")))
    say("")
    cycles = figures["workload_ns"] / period
    say(f"clk period {period} ns, {cycles:.0f} core cycles in the workload, "
        f"energy {figures['workload_energy_nj']:.1f} nJ ({figures['workload_energy_nj'] / cycles * 1e3:.1f} pJ a cycle)")
    say("")

    # groups
    scan_only = scan_only_cells(instances, driver, loads, outputs)
    macros = sorted(name for name, entry in power.items() if entry[0].startswith("fakeram"))

    def named_group(name, cell):
        if cell.startswith("fakeram"):
            return "SRAM macros"
        if name in scan_only:
            return "scan-only cells"
        if cell.startswith(CLOCK_GATE) or name.startswith(CLOCK_TREE_NAMES):
            return "clock tree buffers and clock gates"
        if name.startswith(HOLD_NAMES):
            return "hold buffers"
        for unit, prefixes in SPEC_UNITS:
            if name.startswith(prefixes):
                return unit
        return None

    # synthesized and repair cells carry no unit name: each takes the unit of the first named cell
    # that it feeds, found breadth-first back from the named cells
    group = {}
    front = []
    for name, instance in instances.items():
        found = named_group(name, instance.cell)
        if found is not None:
            group[name] = found
            if found in dict(SPEC_UNITS):
                front.append(name)
    while front:
        following = []
        for name in front:
            for pin, net in instances[name].pins.items():
                if pin in OUTPUT_PINS or pin == "CLK" or net not in driver:
                    continue
                source = driver[net][0]
                if source in group:
                    continue
                group[source] = group[name]
                following.append(source)
        front = following

    def group_of(name, cell):
        return group.get(name, "port buffers, ties and cells feeding only ports")

    order = [unit for unit, _ in SPEC_UNITS] + ["clock tree buffers and clock gates", "hold buffers",
                                                 "scan-only cells", "port buffers, ties and cells feeding only ports",
                                                 "SRAM macros"]
    sums = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for name, (cell, internal, switching, leakage, total) in power.items():
        if netlist.PHYSICAL_ONLY.match(cell):
            continue
        entry = sums[group_of(name, cell)]
        entry[0] += 1
        entry[1] += internal
        entry[2] += switching
        entry[3] += leakage
        entry[4] += total
    tool_total = sum(entry[4] for entry in sums.values())
    specified_total = 0.0
    for name in macros:
        specified_total += float(specified_mw.get(power[name][0], 0.0)) * 1e-3

    say("Power by unit (Liberty figures of the power table, the specified macro power added below). A synthesized "
        "or repair cell is counted with the first named cell that it feeds, so the split of shared logic is an estimate.")
    say("")
    rows = []
    for unit in order:
        entry = sums.get(unit)
        if entry is None:
            continue
        rows.append((unit, entry[0], mw(entry[1]), mw(entry[2]), mw(entry[3]), mw(entry[4])))
    rows.append(("specified macro power", len(macros), "", "", "", mw(specified_total)))
    rows.append(("all", sum(entry[0] for entry in sums.values()), "", "", "", mw(tool_total + specified_total)))
    say(table(rows, ("unit", "cells", "internal mW", "switching mW", "leakage mW", "total mW")))
    say("")
    if abs((tool_total + specified_total) * 1e3 - figures["power_mw"]) > 0.05 * figures["power_mw"]:
        fail(f"the table adds up to {(tool_total + specified_total) * 1e3:.2f} mW, "
             f"sign-off's power_mw is {figures['power_mw']:.2f}")
    # macros
    macro_energy = {}
    for library in sorted(os.listdir(os.path.join(args.signoff, "power"))):
        if re.match(r"macro\d+\.lib$", library):
            cell, energy = macro_clock_energy(os.path.join(args.signoff, "power", library))
            macro_energy[cell] = energy
    wanted = set()
    for name in macros:
        wanted.add(name + ".clk")
        wanted.add(name + ".ce_in")
    activity = read_activity(os.path.join(args.signoff, "activity", "activity.tcl"), wanted)
    absent = sorted(wanted - set(activity))
    if absent:
        fail(f"no workload activity for {', '.join(absent[:4])}")
    say("SRAM macros: specified power, clock pin and other pins, and the share of cycles enabled")
    say("")
    rows = []
    macro_fix = []
    for name in macros:
        cell, internal, switching, leakage, total = power[name]
        if cell not in macro_energy:
            fail(f"no Liberty read for {cell}")
        rate, _duty = activity[name + ".clk"]
        clock_w = rate / 2 * sum(macro_energy[cell]) * 1e-12
        other_w = total - clock_w
        specified = float(specified_mw.get(cell, 0.0)) * 1e-3
        enabled = activity[name + ".ce_in"][1]
        rows.append((name, cell, mw(specified), mw(clock_w), mw(other_w), f"{enabled:.3f}"))
        macro_fix.append((name, clock_w, enabled))
    say(table(rows, ("macro", "cell", "specified mW", "clock pin mW", "other pins mW", "enabled")))
    say("")

    # registers
    flops = {name: instance for name, instance in instances.items() if instance.cell.startswith(FLOP)}
    gated_flops = 0
    registers = defaultdict(list)
    for name, instance in flops.items():
        kind, _root = clock_root(instances, driver, instance.pins.get("CLK", ""))
        if kind == "gate":
            gated_flops += 1
            continue
        match = FLOP_NAME.match(name)
        base = match.group(1) if match else name
        registers[base].append(name)
    wide = {base: members for base, members in registers.items() if len(members) >= WIDE}
    vcd_names = {"dut." + base: base for base in wide}
    fractions, edges, missing = register_changes(args.vcd, "dut.clk", set(vcd_names))
    say(f"Flops: {len(flops)}, of which {gated_flops} behind a clock gate ({gated_flops / len(flops) * 100:.1f}%) "
        f"and {len(flops) - gated_flops} clocked at every edge")
    say("")
    say(f"Registers of {WIDE} bits or more clocked at every edge, with the share of the workload's "
        f"{edges} core edges in the simulation at which they take a new value")
    say("")
    energy_fj, pin_ff = flop_clock_energy(args.flop_liberty, args.flop_cell, args.clock_slew)
    supply = 0.7
    per_flop_w = (energy_fj + pin_ff * supply * supply) * 1e-15 * frequency
    gate_w = [entry[4] for entry in power.values() if entry[0].startswith(CLOCK_GATE)]
    gate_cost_w = sum(gate_w) / len(gate_w) if gate_w else fail("no clock gate in the power table to price one")
    rows = []
    register_fix = []
    for base in sorted(wide, key=lambda b: -sum(power[m][4] for m in wide[b])):
        members = wide[base]
        total = sum(power[member][4] for member in members)
        key = "dut." + base
        if key in missing:
            fraction = None
            shown = "not in dump"
        else:
            fraction = fractions[key]
            shown = f"{fraction:.3f}"
        saving = None if fraction is None else len(members) * per_flop_w * (1 - fraction) - gate_cost_w
        rows.append((base, len(members), mw(total), shown, "" if saving is None else mw(saving)))
        register_fix.append((base, len(members), fraction, saving))
    say(table(rows, ("register", "bits", "power mW", "new value", "gate saves mW")))
    say("")
    unmatched = [row for row in register_fix if row[2] is None]
    if unmatched:
        fail(f"{len(unmatched)} registers not found in the dump (first {unmatched[0][0]})")

    # fixes
    say("Proposed fixes and what each should recover")
    say("")
    say(f"Macro clock gates: a macro's clock pin draws {sum(macro_energy[c][0] for c in macro_energy) / len(macro_energy):.3f} pJ "
        f"an edge (Liberty, rise and fall alike), so at {frequency / 1e9:.3f} GHz it costs "
        f"2 x E x f whether or not the macro is enabled. Gated, it costs that only in enabled cycles, "
        f"and the gate adds about {gate_cost_w * 1e6:.2f} uW (the mean of the design's clock gates in the table).")
    say("")
    rows = []
    macro_saving = 0.0
    for name, clock_w, enabled in macro_fix:
        saving = clock_w * (1 - enabled) - gate_cost_w
        macro_saving += saving
        rows.append((name, mw(clock_w), f"{enabled:.3f}", f"{mw(clock_w)} x (1 - {enabled:.3f}) - {gate_cost_w * 1e3:.4f}",
                     mw(saving)))
    rows.append(("all macros", "", "", "", mw(macro_saving)))
    say(table(rows, ("macro", "clock pin mW", "enabled", "arithmetic", "saves mW")))
    say("")
    say(f"Register clock gates: a {args.flop_cell} draws {energy_fj:.3f} fJ a cycle at its clock pin "
        f"(Liberty, rise plus fall at {args.clock_slew:.0f} ps, the mean over its conditions) and "
        f"{pin_ff:.3f} fF x {supply} V squared = {pin_ff * supply * supply:.3f} fJ on the clock net, "
        f"{per_flop_w * 1e6:.3f} uW at {frequency / 1e9:.3f} GHz. A gate saves bits x {per_flop_w * 1e6:.3f} uW "
        f"x (1 - new-value share) - {gate_cost_w * 1e6:.2f} uW. The new-value share is a lower bound "
        f"of the share of cycles in which the register must load, so the figure is an upper bound for "
        f"a register that often loads its own value. The clock tree's leaf buffers behind a gate also "
        f"stop, which is not counted.")
    say("")
    paying = [row for row in register_fix if row[3] is not None and row[3] > 0 and row[2] < 0.9]
    register_saving = sum(row[3] for row in paying)
    say(f"{len(paying)} registers with a new value in under 90% of edges, {sum(row[1] for row in paying)} bits: "
        f"{register_saving * 1e3:.2f} mW at most")
    say("")
    projected = figures["power_mw"] - (macro_saving + register_saving) * 1e3
    say(f"Projected: {figures['power_mw']:.2f} - {macro_saving * 1e3:.2f} (macros) - {register_saving * 1e3:.2f} "
        f"(registers) = {projected:.2f} mW against the target of {args.target:.0f} mW")

    os.makedirs(args.out, exist_ok=True)
    text = "\n".join(lines) + "\n"
    with open(os.path.join(args.out, "power_cause.txt"), "w") as handle:
        handle.write(text)
    print(text, end="")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CauseError, netlist.NetlistError) as error:
        print(f"power cause: {error}")
        sys.exit(1)
