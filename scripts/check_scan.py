#!/usr/bin/env python3
import argparse
import collections
import glob
import os
import re
import shutil
import subprocess
import sys

import netlist

SCAN_FLOP = re.compile(r"^SDF(H|L)x")
BUFFER = re.compile(r"^(BUFx|HB\dxp|CKBUF)")
INVERTER = re.compile(r"^(INVx|CKINVDCx)")
CLOCK_GATE = re.compile(r"^ICGx")
LIBRARY_GROUPS = ("INVBUF", "SIMPLE", "AO", "OA", "SEQ")
FLAVOURS = ("LVT", "RVT", "SLVT")
SETTLE_CYCLES = 128


class ScanError(Exception):
    pass


class Report:
    def __init__(self):
        self.failed = 0

    def item(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}", flush=True)
        self.failed += not ok


# cell models

def liberty_files(kit):
    files = []
    for flavour in FLAVOURS:
        for group in LIBRARY_GROUPS:
            found = sorted(glob.glob(os.path.join(kit, "lib", "NLDM", f"asap7sc7p5t_{group}_{flavour}_TT_nldm_*.lib*")))
            if not found:
                raise ScanError(f"no typical Liberty of {group} {flavour} in {kit}")
            files.append(found[0])
    return files


def clock_gate_kinds(files):
    kinds = {}
    for path in files:
        if "_SEQ_" not in path:
            continue
        cell = None
        with open(path, errors="replace") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*(\S+?)\s*\)", line)
                if match:
                    cell = match.group(1)
                match = re.match(r"\s*clock_gating_integrated_cell\s*:\s*\"?(\w+)", line)
                if match and cell:
                    kinds[cell] = match.group(1)
    return kinds


def clock_gate_model(cell):
    # the latch is open while CLK is low, and GCLK = CLK & latch
    return (f"module {cell} (input CLK, input ENA, input SE, output GCLK);\n"
            f"  reg enable_latch;\n"
            f"  always_latch if (!CLK) enable_latch = ENA | SE;\n"
            f"  assign GCLK = CLK & enable_latch;\n"
            f"endmodule\n")


def make_models(kit, work, used_cells, macro_models):
    files = liberty_files(kit)
    cells_path = os.path.join(work, "cells.v")
    script = "".join(f"read_liberty -ignore_miss_func {path}; " for path in files)
    script += f"write_verilog -noattr {cells_path}"
    log_path = os.path.join(work, "cells.log")
    with open(log_path, "w") as log:
        result = subprocess.run(["yosys", "-p", script], stdout=log, stderr=subprocess.STDOUT,
                                env=dict(os.environ, TMPDIR="/tmp"), timeout=300)
    if result.returncode != 0:
        raise ScanError(f"cell models from Liberty failed, see {log_path}")

    directions = {}
    module = None
    with open(cells_path) as handle:
        for line in handle:
            match = re.match(r"module (\S+)\(", line)
            if match:
                module = match.group(1)
                directions[module] = {}
            match = re.match(r"\s*(input|output)\s+(?:\[[^\]]*\]\s*)?(\w+);", line)
            if match and module:
                directions[module][match.group(2)] = match.group(1)

    extra = []
    gate_kinds = clock_gate_kinds(files)
    missing = []
    for cell, connected in sorted(used_cells.items()):
        if cell in directions or cell in macro_models:
            continue
        if CLOCK_GATE.match(cell) and gate_kinds.get(cell, "").startswith("latch_posedge"):
            extra.append(clock_gate_model(cell))
            directions[cell] = {"CLK": "input", "ENA": "input", "SE": "input", "GCLK": "output"}
        elif netlist.PHYSICAL_ONLY.match(cell) and not connected:
            extra.append(f"module {cell};\nendmodule\n")
            directions[cell] = {}
        else:
            missing.append(cell)
    if missing:
        raise ScanError(f"no model for {', '.join(missing)}")
    extra_path = os.path.join(work, "extra_cells.v")
    with open(extra_path, "w") as handle:
        handle.write("".join(extra))
    for cell, path in macro_models.items():
        with open(path) as handle:
            text = handle.read()
        directions[cell] = {name: kind for kind, name in
                            re.findall(r"\b(input|output)\s+(?:logic\s+)?(?:\[[^\]]*\]\s*)?(\w+)", text)}
    return [cells_path, extra_path], directions


# chain trace

class Design:
    def __init__(self, module, directions):
        self.module = module
        alias = {}

        def find(net):
            while alias.get(net, net) != net:
                net = alias[net]
            return net

        for left, right in module.assigns:
            a, b = find(left), find(right)
            if a != b:
                alias[a] = b
        self.find = find
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        self.ports = collections.defaultdict(list)
        for name, direction in module.directions.items():
            width = module.widths.get(name, 1)
            bits = [name] if width == 1 else [f"{name}[{k}]" for k in range(width)]
            for bit in bits:
                self.ports[find(bit)].append((bit, direction))
        for instance in module.instances:
            pins = directions.get(instance.cell, {})
            for pin, net in instance.pins.items():
                if not net or net.startswith("{"):
                    continue
                kind = pins.get(pin)
                if kind == "output":
                    self.drivers[find(net)] = (instance, pin)
                elif kind == "input":
                    self.loads[find(net)].append((instance, pin))

    def net(self, instance, pin):
        value = instance.pins.get(pin)
        return self.find(value) if value else None

    def port_names(self, net, direction):
        return [name for name, kind in self.ports.get(net, []) if kind == direction]

    # scan inputs and scan outputs that a net reaches through buffers and inverters
    def next_stage(self, net):
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            current, parity = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for name in self.port_names(current, "output"):
                if name.startswith("scan_out["):
                    found.append(("port", name, parity))
            for instance, pin in self.loads.get(current, []):
                if SCAN_FLOP.match(instance.cell) and pin == "SI":
                    found.append(("flop", instance, parity))
                elif (BUFFER.match(instance.cell) or INVERTER.match(instance.cell)) and pin == "A":
                    output = self.net(instance, "Y")
                    if output:
                        pending.append((output, parity ^ bool(INVERTER.match(instance.cell))))
        return found

    # input port behind a net through buffers, inverters and optionally clock gates
    def source(self, net, through_gates):
        parity = 0
        for _ in range(256):
            ports = self.port_names(net, "input")
            if ports:
                return ports[0], parity
            driver = self.drivers.get(net)
            if driver is None:
                return None, parity
            instance, _ = driver
            if BUFFER.match(instance.cell) or INVERTER.match(instance.cell):
                parity ^= bool(INVERTER.match(instance.cell))
                net = self.net(instance, "A")
            elif through_gates and CLOCK_GATE.match(instance.cell):
                net = self.net(instance, "CLK")
            else:
                return f"logic ({instance.cell})", parity
            if net is None:
                return None, parity
        return None, parity

    def trace(self, chain):
        start = self.find(f"scan_in[{chain}]")
        flops = []
        on_chain = set()
        parity = 0
        net = start
        while True:
            targets = self.next_stage(net)
            if len(targets) != 1:
                names = [netlist.plain_name(t[1].name) if t[0] == "flop" else t[1] for t in targets[:3]]
                where = netlist.plain_name(flops[-1].name) if flops else f"scan_in[{chain}]"
                raise ScanError(f"after {where} the chain reaches {len(targets)} scan inputs or outputs"
                                + (f" ({', '.join(names)})" if names else ""))
            kind, target, step_parity = targets[0]
            parity ^= step_parity
            if kind == "port":
                if target != f"scan_out[{chain}]":
                    raise ScanError(f"the chain ends at {target}")
                return flops, parity
            if target.name in on_chain:
                raise ScanError(f"the chain loops at {netlist.plain_name(target.name)}")
            on_chain.add(target.name)
            flops.append(target)
            parity ^= 1
            net = self.net(target, "QN")
            if net is None:
                raise ScanError(f"{netlist.plain_name(target.name)} drives nothing")


# A chain's length is the smallest shift at which its output repeats its input, plain or inverted,
# over at least 64 cycles, so that a chance match is out of the question.
def measured_delay(bits_in, bits_out):
    cycles = len(bits_in)
    for delay in range(1, cycles - 63):
        tail = bits_out[delay:]
        head = bits_in[:cycles - delay]
        if tail == head:
            return delay, 0
        if tail == head.translate(str.maketrans("01", "10")):
            return delay, 1
    return None, None


def run(command, log_path, timeout, cwd=None):
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout, cwd=cwd)
        except subprocess.TimeoutExpired:
            raise ScanError(f"{command[0]} ran past {timeout} s, see {log_path}")
    if result.returncode != 0:
        raise ScanError(f"{os.path.basename(command[0])} exited with {result.returncode}, see {log_path}")


def main():
    parser = argparse.ArgumentParser(description="scan shift simulation through every chain")
    parser.add_argument("--netlist", default="build/pbd/place/pbd.v")
    parser.add_argument("--top", default="pbd")
    parser.add_argument("--kit", default="build/kit/asap7")
    parser.add_argument("--work", default="build/pbd/scan")
    parser.add_argument("--testbench", default="tests/scan/pbd_scan_tb.sv")
    parser.add_argument("--macro-models", nargs="*", default=["models/fakeram_256x128.sv", "models/fakeram7_64x256.sv"])
    parser.add_argument("--stitch-log", help="the placement log with the stitch step's summary")
    parser.add_argument("--chains", type=int, default=36)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=900, help="seconds for the build and for the run")
    parser.add_argument("--seed", type=int, default=5)
    args = parser.parse_args()

    report = Report()
    fabric_chain = args.chains - 1
    try:
        for tool in ("yosys", "verilator"):
            if shutil.which(tool) is None:
                raise ScanError(f"{tool} is not installed")
        os.makedirs(args.work, exist_ok=True)
        module = netlist.top_module(args.netlist, args.top)
        used = {}
        for instance in module.instances:
            used[instance.cell] = used.get(instance.cell, False) or bool(instance.pins)
        macro_models = {os.path.splitext(os.path.basename(path))[0]: path for path in args.macro_models}
        model_files, directions = make_models(args.kit, args.work, used, macro_models)
        design = Design(module, directions)
    except (ScanError, netlist.NetlistError, subprocess.TimeoutExpired) as error:
        report.item("scan set-up", False, str(error))
        return 1
    report.item("scan set-up", True, f"{len(module.instances)} instances of {args.netlist}, "
                f"{len(used)} cell types modelled from the kit's Liberty")

    # chains as stitched
    traced = {}
    for chain in range(args.chains):
        try:
            traced[chain] = design.trace(chain)
        except ScanError as error:
            traced[chain] = str(error)

    scan_flops = [i for i in module.instances if SCAN_FLOP.match(i.cell)]
    on_chains = {flop.name for value in traced.values() if isinstance(value, tuple) for flop in value[0]}
    off = [netlist.plain_name(i.name) for i in scan_flops if i.name not in on_chains]
    report.item("chains cover the scan flops", not off and bool(scan_flops),
                f"{len(on_chains)} of {len(scan_flops)} scan flops on {args.chains} chains"
                + (f", off the chains: {', '.join(off[:3])}" if off else ""))

    # simulation
    longest = max([len(v[0]) for v in traced.values() if isinstance(v, tuple)] + [len(scan_flops) // args.chains, 1])
    cycles = longest + SETTLE_CYCLES
    streams = {}
    try:
        if cycles > 4096:
            raise ScanError(f"a chain of {longest} flops is longer than the testbench holds")
        obj = os.path.join(args.work, "obj")
        build = ["verilator", "--binary", "--timing", "-j", str(args.threads), "--build-jobs", str(args.threads),
                 "--top-module", "pbd_scan_tb", "-Mdir", obj, "-Wno-fatal", "-Wno-lint", "-Wno-style",
                 "--x-assign", "unique", "--x-initial", "unique", "-CFLAGS", "-O1",
                 args.testbench, *model_files, *args.macro_models, args.netlist]
        run(build, os.path.join(args.work, "build.log"), args.timeout)
        simulation_log = os.path.join(args.work, "simulation.log")
        run([os.path.join(obj, "Vpbd_scan_tb"), f"+shift_cycles={cycles}", "+verilator+rand+reset+2",
             f"+verilator+seed+{args.seed}"], simulation_log, args.timeout)
        ended = False
        with open(simulation_log) as handle:
            for line in handle:
                match = re.fullmatch(r"CHAIN (\d+) (IN|OUT) ([01]+)", line.strip())
                if match:
                    streams[(int(match.group(1)), match.group(2))] = match.group(3)
                elif line.strip() == "SCAN END":
                    ended = True
        if not ended:
            raise ScanError(f"the testbench did not finish, see {simulation_log}")
    except ScanError as error:
        report.item("shift simulation", False, str(error))
    else:
        report.item("shift simulation", True, f"{cycles} shift cycles on each clock with scan_en high, "
                    f"from a random start (seed {args.seed})")

    # each chain against its trace
    for chain in range(args.chains):
        clock = "hclk" if chain == fabric_chain else "clk"
        value = traced[chain]
        problems = []
        if isinstance(value, str):
            problems.append(f"trace: {value}")
            flops, parity = [], None
        else:
            flops, parity = value
            off_clock = collections.Counter()
            no_enable = 0
            for flop in flops:
                root, inverted = design.source(design.net(flop, "CLK"), True)
                falling = bool(inverted) ^ flop.cell.startswith("SDFL")
                if root != clock or falling:
                    off_clock[f"{'falling' if falling else 'rising'} edge of {root}"] += 1
                enable, enable_inverted = design.source(design.net(flop, "SE"), False)
                if enable != "scan_en" or enable_inverted:
                    no_enable += 1
            for where, count in off_clock.items():
                problems.append(f"{count} flop{'s' if count > 1 else ''} on the {where}")
            if no_enable:
                problems.append(f"{no_enable} flop{'s' if no_enable > 1 else ''} with SE not driven from scan_en")
        bits_in, bits_out = streams.get((chain, "IN")), streams.get((chain, "OUT"))
        if bits_in is None or bits_out is None or len(bits_in) != cycles or len(bits_out) != cycles:
            problems.append("no shift result")
            delay = inverted = None
        else:
            delay, inverted = measured_delay(bits_in, bits_out)
            if delay is None:
                problems.append(f"the pattern does not come back within {cycles - 64} cycles")
            elif isinstance(value, tuple):
                if delay != len(flops):
                    problems.append(f"stitched {len(flops)} flops, measured {delay} cycles")
                if inverted != parity:
                    problems.append(f"returned {'inverted' if inverted else 'plain'}, "
                                    f"the trace gives {'inverted' if parity else 'plain'}")
        if problems:
            report.item(f"chain {chain}", False, "; ".join(problems))
        else:
            report.item(f"chain {chain}", True, f"{len(flops)} flops on {clock}, the pattern returns after "
                        f"{delay} cycles {'inverted' if inverted else 'plain'}, as stitched")

    # the stitch step's own summary
    if args.stitch_log:
        lengths = [len(v[0]) for c, v in sorted(traced.items()) if isinstance(v, tuple) and c != fabric_chain]
        fabric = traced[fabric_chain]
        summary = None
        if os.path.isfile(args.stitch_log):
            with open(args.stitch_log, errors="replace") as handle:
                for line in handle:
                    match = re.search(r"scan stitch: (\d+) chains on clk of (\d+) to (\d+) flops, "
                                      r"chain (\d+) on hclk of (\d+) flops", line)
                    if match:
                        summary = [int(v) for v in match.groups()]
        if summary is None:
            report.item("stitch log", False, f"no stitch summary in {args.stitch_log}")
        else:
            found = [len(lengths), min(lengths, default=0), max(lengths, default=0), fabric_chain,
                     len(fabric[0]) if isinstance(fabric, tuple) else -1]
            report.item("stitch log", found == summary,
                        f"the netlist has {found[0]} clk chains of {found[1]} to {found[2]} flops and "
                        f"{found[4]} on hclk, the stitch step printed {summary[0]} of {summary[1]} to "
                        f"{summary[2]} and {summary[4]}")

    print(f"scan: {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
