#!/usr/bin/env python3
import argparse
import re
import statistics
import sys
from collections import defaultdict

REGISTER = re.compile(r"u_store\.pair_data\\\[(\d+)\\\]")
MACRO = re.compile(r"u_store\.u_store_b(\d)_(lo|hi)\.u_macro$")
OUTPUTS = {"Y", "QN", "Q", "CON", "SN"}


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = {}
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for match in re.finditer(r"\n\s*- (\S+) (\S+)\s*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", section):
        name, master, x, y, orient = match.groups()
        components[name] = (master, int(x) / units, int(y) / units, orient)
    nets = {}
    section = text[text.index("\nNETS "):text.index("END NETS")]
    for match in re.finditer(r"\n\s*- (\S+)(.*?);", section, re.S):
        name, body = match.groups()
        head = body.split("+ ROUTED")[0]
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        length = 0.0
        if "+ ROUTED" in body:
            for wire in re.split(r"\+ ROUTED|\bNEW\b", body)[1:]:
                points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", wire)
                last = None
                for x, y in points:
                    x = last[0] if x == "*" else int(x)
                    y = last[1] if y == "*" else int(y)
                    if last is not None:
                        length += (abs(x - last[0]) + abs(y - last[1])) / units
                    last = (x, y)
        nets[name] = (pins, length)
    return components, nets


def main():
    parser = argparse.ArgumentParser(description="read paths from the store macros to the bank registers")
    parser.add_argument("def_file")
    parser.add_argument("--macro-width", type=float, default=16.72)
    parser.add_argument("--pin-origin", type=float, default=0.06)
    parser.add_argument("--pin-pitch", type=float, default=0.288)
    args = parser.parse_args()
    components, nets = read_def(args.def_file)

    pin_nets = defaultdict(list)
    for net, (pins, _) in nets.items():
        for instance, pin in pins:
            pin_nets[instance].append((pin, net))

    results = defaultdict(list)
    for net, (pins, length) in nets.items():
        sources = [(inst, pin) for inst, pin in pins if MACRO.match(inst) and pin.startswith("rd_out")]
        if not sources:
            continue
        macro, pin = sources[0]
        bank, half = MACRO.match(macro).groups()
        master, macro_x, macro_y, orient = components[macro]
        # read pins stand on the macro's west edge, or its east edge when mirrored
        pin_x = macro_x + (args.macro_width if orient == "FN" else 0.0)
        pin_y = macro_y + args.pin_origin + args.pin_pitch * int(re.search(r"\d+", pin).group(0))

        # follow the read bit through at most three cells to a bank register
        frontier = [(net, length)]
        found = None
        for _ in range(4):
            next_frontier = []
            for current, wire in frontier:
                for instance, load_pin in nets[current][0]:
                    if instance == macro or instance == "PIN":
                        continue
                    if REGISTER.match(instance) and load_pin == "D":
                        found = (instance, wire)
                        break
                    if instance in components and load_pin not in OUTPUTS:
                        for out_pin, out_net in pin_nets[instance]:
                            if out_pin in OUTPUTS and out_net != current:
                                next_frontier.append((out_net, wire + nets[out_net][1]))
                if found:
                    break
            if found or not next_frontier:
                break
            frontier = next_frontier
        if not found:
            print(f"FAIL {macro}/{pin}: no bank register within three cells")
            return 1
        register, wire = found
        _, register_x, register_y, _ = components[register]
        distance = abs(register_x - pin_x) + abs(register_y - pin_y)
        results[(bank, half)].append((distance, wire))

    print("bank half bits distance_mean_um distance_max_um wire_mean_um wire_max_um")
    for (bank, half), values in sorted(results.items()):
        distances = [v[0] for v in values]
        wires = [v[1] for v in values]
        print(f"{bank} {half} {len(values)} {statistics.mean(distances):.1f} {max(distances):.1f} "
              f"{statistics.mean(wires):.1f} {max(wires):.1f}")
    if len(results) != 8 or any(len(v) != 128 for v in results.values()):
        print("FAIL: expected 128 read bits from each of 8 store macros")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
