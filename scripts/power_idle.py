#!/usr/bin/env python3
import argparse
import collections
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import time
import tomllib

import netlist
from check_scan import ScanError, make_models

LEAST_ANNOTATED = 0.95
GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad")
UNITS = ("u_front", "u_back", "u_store", "u_regs", "u_ctrl")


class IdleError(Exception):
    pass


class Report:
    def __init__(self):
        self.failed = 0

    def item(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}", flush=True)
        self.failed += not ok


def start(command, log_path, env=None):
    with open(log_path, "w") as log:
        return subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, env=env, start_new_session=True)


# A tool that runs past its time is stopped with the compiler jobs that it started.
def finish(process, log_path, timeout):
    name = os.path.basename(process.args[0])
    try:
        code = process.wait(timeout=timeout)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.wait()
        raise IdleError(f"{name} ran past {timeout} s, see {log_path}")
    if code != 0:
        raise IdleError(f"{name} exited with {code}, see {log_path}")


def run(command, log_path, timeout, env=None):
    finish(start(command, log_path, env), log_path, timeout)


# simulation

def simulate(args, work, jobs):
    module = netlist.top_module(args.netlist, args.top)
    used = {}
    for instance in module.instances:
        used[instance.cell] = used.get(instance.cell, False) or bool(instance.pins)
    macro_models = {os.path.splitext(os.path.basename(path))[0]: path for path in args.macro_models}
    try:
        model_files, _ = make_models(args.kit, work, used, macro_models)
    except ScanError as error:
        raise IdleError(str(error))

    # only the block's own nets are recorded, not the insides of the cell models
    control = os.path.join(work, "trace.vlt")
    with open(control, "w") as handle:
        handle.write("`verilator_config\n")
        for path in (*model_files, *args.macro_models):
            handle.write(f'tracing_off -file "*{os.path.basename(path)}"\n')

    obj = os.path.join(work, "obj")
    testbench = os.path.splitext(os.path.basename(args.testbench))[0]
    # The run takes seconds, so the compiler does not optimize. The trace functions are split, because
    # one function for the whole netlist takes the compiler over ten minutes.
    build = ["verilator", "--binary", "--timing", "--trace", "--trace-underscore", "--output-split-ctrace", "2000",
             "-j", str(jobs), "--build-jobs", str(jobs), "--top-module", testbench, "--timescale", "1ps/1fs",
             "-Mdir", obj, "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-assign", "unique", "--x-initial", "unique",
             "-CFLAGS", "-O0", "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
             control, args.testbench, *model_files, *args.macro_models, args.netlist]
    run(build, os.path.join(work, "build.log"), args.timeout)

    vcd = os.path.join(work, "idle.vcd")
    log_path = os.path.join(work, "simulation.log")
    run([os.path.join(obj, f"V{testbench}"), f"+vcd={vcd}", f"+settle_cycles={args.settle_cycles}",
         f"+window_cycles={args.window_cycles}", "+verilator+rand+reset+2", f"+verilator+seed+{args.seed}"],
        log_path, args.timeout)

    window = outputs = None
    ended = False
    with open(log_path) as handle:
        for line in handle:
            match = re.match(r"IDLE WINDOW ([\d.]+) ([\d.]+) ps", line)
            if match:
                window = float(match.group(1)), float(match.group(2))
            match = re.match(r"IDLE OUTPUTS (\d+) core cycles with a request, (\d+) fabric", line)
            if match:
                outputs = int(match.group(1)), int(match.group(2))
            ended = ended or line.strip() == "IDLE END"
    if not ended or window is None or outputs is None:
        raise IdleError(f"the testbench did not finish, see {log_path}")
    if any(outputs):
        raise IdleError(f"the block is not idle: {outputs[0]} core cycles with a request and {outputs[1]} fabric "
                        f"cycles with an error response in the window, see {log_path}")
    return vcd, window


# VCD to per-net activity

VCD_UNITS = {"s": 1.0, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12, "fs": 1e-15}


def read_vcd(path, window_ps, scope_name):
    scope = []
    bits_of = {}
    declarations = []
    with open(path) as handle:
        header = []
        for line in handle:
            header.append(line)
            if "$enddefinitions" in line:
                break
        text = " ".join(header)
        match = re.search(r"\$timescale\s+(\d+)\s*(\w+)\s+\$end", text)
        if not match or match.group(2) not in VCD_UNITS:
            raise IdleError(f"{path} has no time scale")
        unit = int(match.group(1)) * VCD_UNITS[match.group(2)]
        for statement in re.findall(r"\$(scope|upscope|var)\b(.*?)\$end", text, re.S):
            kind, body = statement[0], statement[1].split()
            if kind == "scope":
                scope.append(body[1])
            elif kind == "upscope":
                scope.pop()
            elif len(scope) == 2 and scope[1] == scope_name:
                width, code, name = int(body[1]), body[2], body[3]
                if width == 1:
                    bits = [name]
                else:
                    match = re.fullmatch(r"\[(\d+):(\d+)\]", body[4]) if len(body) > 4 else None
                    if not match:
                        raise IdleError(f"{path}: unparsed declaration of {name}")
                    high, low = int(match.group(1)), int(match.group(2))
                    step = -1 if high >= low else 1
                    bits = [f"{name}[{k}]" for k in range(high, low + step, step)]
                bits_of.setdefault(code, []).append(bits)
                declarations.append(name)
        if not bits_of:
            raise IdleError(f"{path} records no net of the scope {scope_name}")

        scale = 1e-12 / unit
        start, end = round(window_ps[0] * scale), round(window_ps[1] * scale)
        width_of = {code: len(lists[0]) for code, lists in bits_of.items()}
        value = {}
        since = {}
        high = collections.defaultdict(int)
        toggles = collections.defaultdict(int)
        now = None
        for line in handle:
            first = line[:1]
            if first == "#":
                now = int(line[1:])
                if now > end:
                    break
                continue
            if first in ("0", "1"):
                code, new = line[1:].strip(), first
            elif first in ("b", "B"):
                new, code = line[1:].split()
            elif first in ("x", "z", "X", "Z"):
                code, new = line[1:].strip(), first
            else:
                continue
            width = width_of.get(code)
            if width is None:
                continue
            if len(new) < width:
                new = new.rjust(width, "0")
            if new.strip("01"):
                raise IdleError(f"{path}: the net {bits_of[code][0][0]} is {new} at {now}, not 0 or 1")
            old = value.get(code)
            if old is None:
                if now != start:
                    raise IdleError(f"{path}: the net {bits_of[code][0][0]} is first recorded at {now}, "
                                    f"after the window's start at {start}")
            elif new != old:
                for k in range(width):
                    if old[k] == "1":
                        high[(code, k)] += now - since[code]
                    if new[k] != old[k]:
                        toggles[(code, k)] += 1
            else:
                continue
            value[code] = new
            since[code] = now

    if now is None:
        raise IdleError(f"{path} holds no time step")
    unrecorded = [bits_of[code][0][0] for code in bits_of if code not in value]
    if unrecorded:
        raise IdleError(f"{path} gives no value of {len(unrecorded)} nets, {unrecorded[0]} the first")
    for code, old in value.items():
        for k in range(len(old)):
            if old[k] == "1":
                high[(code, k)] += end - since[code]

    seconds = (end - start) * unit
    activity = {}
    for code, lists in bits_of.items():
        for bits in lists:
            for k, bit in enumerate(bits):
                activity[bit] = (toggles[(code, k)] / seconds, high[(code, k)] / (end - start))
    return activity, seconds, len(declarations)


def write_activity(activity, path):
    with open(path, "w") as handle:
        for name, (density, duty) in sorted(activity.items()):
            handle.write(f"{name}\t{density:.6g}\t{duty:.6f}\n")


# power tool

def power_session(args, step, threads, activity_path=""):
    env = dict(os.environ, IDLE_STEP=step, IDLE_OUT=args.out, IDLE_LIBS=" ".join(args.libs), IDLE_NETLIST=args.netlist,
               IDLE_TOP=args.top, IDLE_SPEF=args.spef, IDLE_SDC=args.sdc, IDLE_ACTIVITY=activity_path)
    log_path = os.path.join(args.out, f"{step}.log")
    return start(["sta", "-no_init", "-no_splash", "-threads", str(threads), "-exit", args.tcl], log_path, env), log_path


# cell outputs without parasitics, each with the number of pins that its net drives
def read_loads(path):
    loads = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            match = re.fullmatch(r"(\S+) (\d+)", line.strip())
            if not match:
                raise IdleError(f"{path} line {number} is not understood: {line.strip()!r}")
            loads[match.group(1)] = int(match.group(2))
    return loads


def read_parasitics(path):
    drivers = partial = None
    cell_pins = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            match = re.fullmatch(r"Found (\d+) (partially )?unannotated drivers\.", text)
            if match:
                if match.group(2):
                    partial = int(match.group(1))
                else:
                    drivers = int(match.group(1))
            elif text and partial is None and drivers is not None:
                if "/" in text:
                    cell_pins.append(text)
            elif text:
                raise IdleError(f"{path} line {number} is not understood: {text!r}")
    if drivers is None or partial is None:
        raise IdleError(f"{path} gives no count of unannotated drivers")
    return drivers, partial, cell_pins


# reports

def read_group_report(path):
    groups = {}
    total = None
    pattern = re.compile(r"(\w+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+([\d.]+)%")
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or re.fullmatch(r"-+", text) or re.fullmatch(r"([\d.]+%\s*)+", text):
                continue
            if re.fullmatch(r"Group\s+Internal\s+Switching\s+Leakage\s+Total", text):
                continue
            if re.fullmatch(r"Power\s+Power\s+Power\s+Power \(Watts\)", text):
                continue
            match = pattern.fullmatch(text)
            try:
                figures = [float(v) for v in match.groups()[1:5]] if match else None
            except ValueError:
                figures = None
            if not figures or (match.group(1) not in GROUPS and match.group(1) != "Total"):
                raise IdleError(f"{path} line {number} is not understood: {text!r}")
            if match.group(1) == "Total":
                total = figures
            else:
                groups[match.group(1)] = figures
    missing = [g for g in GROUPS if g not in groups] + ([] if total else ["Total"])
    if missing:
        raise IdleError(f"{path} has no {', '.join(missing)} line")
    for k, label in enumerate(("internal", "switching", "leakage", "total")):
        summed = sum(figures[k] for figures in groups.values())
        if abs(summed - total[k]) > 1e-6 * max(1.0, abs(total[k])) + 1e-9:
            raise IdleError(f"{path}: the groups' {label} power adds up to {summed:.6g} W, "
                            f"the Total line gives {total[k]:.6g} W")
    return groups, total


def read_annotation(path):
    counted = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("UNANNOTATED "):
                continue
            match = re.fullmatch(r"PINS (\d+) ANNOTATED (\d+)", line.strip())
            if not match:
                raise IdleError(f"{path} line {number} is not understood: {line.strip()!r}")
            counted = int(match.group(1)), int(match.group(2))
    if counted is None:
        raise IdleError(f"{path} has no PINS line")
    return counted


def read_instances(json_path, groups_path):
    try:
        # the power tool writes a name's escapes, such as \[, as they are, which JSON does not allow
        with open(json_path) as handle:
            rows = json.loads(re.sub(r'\\([^"\\/bfnrtu])', r"\1", handle.read()))
        power = {row["name"].replace("\\", ""): (row["internal"], row["switching"], row["leakage"], row["total"])
                 for row in rows}
    except (ValueError, KeyError, TypeError) as error:
        raise IdleError(f"{json_path} is not understood: {error}")
    instances = {}
    with open(groups_path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3 or fields[2] not in ("macro", "clock", "sequential", "combinational"):
                raise IdleError(f"{groups_path} line {number} is not understood: {line.strip()!r}")
            if fields[0] not in power:
                raise IdleError(f"{json_path} has no power for {fields[0]}")
            instances[fields[0]] = (fields[1], fields[2], power[fields[0]])
    if len(instances) != len(power):
        raise IdleError(f"{json_path} gives {len(power)} instances, {groups_path} {len(instances)}")
    return instances


def unit_of(name):
    top = name.split(".")[0] if "." in name else ""
    if top in UNITS:
        return top
    if name.startswith(("clkbuf", "clkload")):
        return "clock tree"
    if name.startswith("hold"):
        return "hold buffers"
    return "others"


def workload_figures(path):
    if not path or not os.path.isfile(path):
        return None
    with open(path) as handle:
        figures = json.load(handle).get("figures", {})
    return {key: figures[key] for key in ("power_mw", "internal_power_mw", "switching_power_mw",
                                          "leakage_power_mw", "clock_power_mw", "sequential_power_mw",
                                          "combinational_power_mw", "macro_power_mw") if key in figures}


def specified_macro_power(limits_path, instances):
    with open(limits_path, "rb") as handle:
        table = tomllib.load(handle).get("power", {}).get("macro_mw", {})
    if not table:
        raise IdleError(f"{limits_path} gives no power.macro_mw")
    added = collections.Counter()
    for cell, group, _ in instances.values():
        if group == "macro":
            if cell not in table:
                raise IdleError(f"{limits_path} gives no specified power for {cell}")
            added[cell] += 1
    return table, added


def summarize(reports, args, report, lines):
    mw = 1e3
    try:
        groups, total = read_group_report(os.path.join(reports, "power.rpt"))
    except (IdleError, OSError) as error:
        report.item("power report", False, str(error))
        groups = total = None
    else:
        report.item("power report", True, f"{total[3] * mw:.3f} mW at TT in {len(GROUPS)} groups and a total")

    try:
        drivers, partial, cell_pins = read_parasitics(os.path.join(reports, "parasitics.rpt"))
        loads = read_loads(os.path.join(reports, "unannotated_loads.txt"))
        unlisted = [pin for pin in cell_pins if pin not in loads]
        if unlisted:
            raise IdleError(f"unannotated_loads.txt gives no load count for {len(unlisted)} cell outputs, "
                            f"{unlisted[0]} the first")
    except (IdleError, OSError) as error:
        report.item("parasitics", False, str(error))
    else:
        loaded = [pin for pin in cell_pins if loads[pin] > 0]
        report.item("parasitics", not loaded and not partial,
                    f"{len(loaded)} cell outputs with loads and {partial} partly without parasitics"
                    + (f", {loaded[0]} the first" if loaded else "")
                    + f"; {len(cell_pins) - len(loaded)} cell outputs that drive nothing and "
                    f"{drivers - len(cell_pins)} input ports have none")

    try:
        pins, annotated = read_annotation(os.path.join(reports, "annotation.txt"))
    except (IdleError, OSError) as error:
        report.item("pin annotation", False, str(error))
        pins = annotated = None
    else:
        share = annotated / pins if pins else 0.0
        report.item("pin annotation", share >= LEAST_ANNOTATED,
                    f"{annotated} of {pins} pins ({100 * share:.2f}%) carry simulated activity, "
                    f"at least {100 * LEAST_ANNOTATED:.0f}% needed")

    try:
        instances = read_instances(os.path.join(reports, "instances.json"), os.path.join(reports, "groups.tsv"))
        table, added = specified_macro_power(args.limits, instances)
    except (IdleError, OSError) as error:
        report.item("instances", False, str(error))
        instances = None
    else:
        summed = sum(power[3] for _, _, power in instances.values())
        agrees = total is None or abs(summed - total[3]) <= 1e-3 * total[3]
        report.item("instances", agrees, f"{len(instances)} instances add up to {summed * mw:.3f} mW"
                    + ("" if total is None else f" against the report's {total[3] * mw:.3f} mW"))
    if report.failed:
        return

    specified = sum(table[cell] * count for cell, count in added.items())
    lines += [
        f"Idle power of {args.top} at TT, core clock {args.clk_period_ps:g} ps and fabric clock "
        f"{args.hclk_period_ps:g} ps running, after reset, with no command or fetch",
        f"netlist {args.netlist}, parasitics {args.spef}",
        "",
        f"{'':34}{'internal':>10}{'switching':>11}{'leakage':>10}{'total':>10}  mW",
    ]

    def row(label, figures):
        return f"{label:34}" + "".join(f"{v * mw:>{w}.3f}" for v, w in zip(figures, (10, 11, 10, 10)))

    lines.append(row("power tool total", total))
    lines.append(f"{'with the specified macro power':34}{'':41}{total[3] * mw + specified:>10.3f}")
    lines.append(f"  specified: " + ", ".join(f"{count} x {table[cell]:g} mW {cell}" for cell, count in
                                             sorted(added.items())) + f", {specified:g} mW in all")
    lines += ["", "Groups as the power tool reports them (no clock is defined in its session, so that the",
              "simulated activity reaches the clock pins; clock buffers count as combinational there)"]
    for group in GROUPS:
        lines.append(row(f"  {group}", groups[group]))

    regrouped = collections.defaultdict(lambda: [0.0] * 4)
    by_unit = collections.defaultdict(lambda: [0.0] * 4)
    counts = collections.Counter()
    for name, (cell, group, power) in instances.items():
        for k in range(4):
            regrouped[group][k] += power[k]
            by_unit[unit_of(name)][k] += power[k]
        counts[unit_of(name)] += 1
    lines += ["", "Groups with the clock network as the functional constraints' clocks reach it"]
    for group in ("clock", "sequential", "combinational", "macro"):
        lines.append(row(f"  {group}", regrouped[group]))

    lines += ["", "By unit (instance name prefix: the registers and macros keep their unit's name, the",
              "synthesized logic and the repair buffers have flat names and count under others)"]
    for unit in (*UNITS, "clock tree", "hold buffers", "others"):
        lines.append(row(f"  {unit} ({counts[unit]} cells)", by_unit[unit]))

    lines += ["", "Macros (Liberty figures, without the specified power)"]
    for name, (cell, group, power) in sorted(instances.items()):
        if group == "macro":
            lines.append(row(f"  {name}", power) + f"  {cell}")

    workload = workload_figures(args.signoff_report)
    lines.append("")
    if workload is None:
        lines.append(f"Workload figure: no sign-off report at {args.signoff_report}")
    else:
        lines.append(f"Workload figure from {args.signoff_report} (sign-off's bench workload, with the "
                     "specified macro power)")
        for key, value in workload.items():
            lines.append(f"  {key:30}{value:>10.3f}")
    lines += ["", f"{annotated} of {pins} pins ({100 * annotated / pins:.2f}%) carry simulated activity"]


def main():
    parser = argparse.ArgumentParser(description="power of the routed block while idle, from a gate-level simulation")
    parser.add_argument("--netlist", default="build/pbd/final/pbd.v")
    parser.add_argument("--spef", default="build/pbd/final/pbd_tt.spef")
    parser.add_argument("--sdc", default="constraints/pbd_func.sdc")
    parser.add_argument("--top", default="pbd")
    parser.add_argument("--kit", default="build/kit/asap7")
    parser.add_argument("--libs", nargs="+", default=[], help="typical Liberty, cells first")
    parser.add_argument("--macro-models", nargs="+", default=["models/fakeram_256x128.sv", "models/fakeram7_64x256.sv"])
    parser.add_argument("--testbench", default="tests/idle/pbd_idle_tb.sv")
    parser.add_argument("--tcl", default="scripts/power_idle.tcl")
    parser.add_argument("--limits", default="signoff/pbd.limits.toml", help="specified power of each macro")
    parser.add_argument("--signoff-report", default="build/signoff/pbd/report.json")
    parser.add_argument("--out", default="build/power_idle")
    parser.add_argument("--reports", help="summarize the power tool's reports in this folder, with no new run")
    parser.add_argument("--clk-period-ps", type=float, default=833.0)
    parser.add_argument("--hclk-period-ps", type=float, default=2500.0)
    parser.add_argument("--settle-cycles", type=int, default=400)
    parser.add_argument("--window-cycles", type=int, default=2000)
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each tool run")
    args = parser.parse_args()

    report = Report()
    began = time.time()
    os.makedirs(args.out, exist_ok=True)
    reports = args.reports or args.out
    if not args.reports:
        inputs = [args.netlist, args.spef, args.sdc, args.testbench, args.tcl, args.limits, *args.libs,
                  *args.macro_models]
        missing = [path for path in inputs if not os.path.isfile(path)]
        tools = [tool for tool in ("yosys", "verilator", "sta") if shutil.which(tool) is None]
        if missing or tools or not args.libs or not os.path.isdir(args.kit):
            problems = [f"no file {path}" for path in missing] + [f"{tool} is not installed" for tool in tools]
            problems += [] if args.libs else ["no Liberty given"]
            problems += [] if os.path.isdir(args.kit) else [f"no kit at {args.kit}"]
            report.item("inputs", False, "; ".join(problems))
            return 1
        report.item("inputs", True, f"{args.netlist}, {args.spef}, {len(args.libs)} Liberty files")

        for path in ("power.rpt", "annotation.txt", "instances.json", "groups.tsv", "ports.sdc", "parasitics.rpt",
                     "unannotated_loads.txt", "summary.txt"):
            if os.path.exists(os.path.join(args.out, path)):
                os.remove(os.path.join(args.out, path))
        work = os.path.join(args.out, "simulation")
        os.makedirs(work, exist_ok=True)

        # the clock network is found on one thread while the simulation builds on the others
        groups, groups_log = power_session(args, "groups", 1)
        try:
            vcd, window = simulate(args, work, max(1, args.threads - 1))
            report.item("simulation", True, f"{args.window_cycles} core cycles recorded after {args.settle_cycles} "
                        f"to settle ({time.time() - began:.0f} s), every output idle")
        except (IdleError, netlist.NetlistError) as error:
            os.killpg(groups.pid, signal.SIGKILL)
            groups.wait()
            report.item("simulation", False, str(error))
            return 1

        try:
            activity, seconds, declared = read_vcd(vcd, window, "dut")
        except (IdleError, OSError) as error:
            report.item("activity", False, str(error))
            return 1
        activity_path = os.path.join(args.out, "activity.tsv")
        write_activity(activity, activity_path)
        os.remove(vcd)
        moving = sum(1 for density, _ in activity.values() if density > 0)
        report.item("activity", True, f"{len(activity)} nets over {seconds * 1e9:.1f} ns, {moving} of them toggling")

        try:
            finish(groups, groups_log, args.timeout)
            report.item("clock network", True, f"groups and port settings from {args.sdc}")
        except IdleError as error:
            report.item("clock network", False, str(error))
            return 1

        try:
            power, power_log = power_session(args, "power", args.threads, activity_path)
            finish(power, power_log, args.timeout)
        except IdleError as error:
            report.item("power run", False, str(error))
            return 1
        report.item("power run", True, f"reports in {args.out} ({time.time() - began:.0f} s)")

    lines = []
    summarize(reports, args, report, lines)
    if report.failed:
        print(f"power idle: {report.failed} failed")
        return 1
    summary = os.path.join(args.out, "summary.txt")
    with open(summary, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"power idle: summary in {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
