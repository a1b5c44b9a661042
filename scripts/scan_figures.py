#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter, namedtuple

SCAN_FLOP = ("SDFH",)
MACRO = ("fakeram",)
CHAIN_BUFFER = ("BUF", "HB", "INV", "CKINV", "CKBUF")
CLOCK_BUFFER = ("BUF", "HB", "INV", "CKINV", "CKBUF")
CLOCK_GATE = ("ICG",)
HOLD = "hold"
DRIVER_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
SCAN_IN = re.compile(r"^scan_in\\?\[(\d+)\\?\]$")
SCAN_OUT = re.compile(r"^scan_out\\?\[(\d+)\\?\]$")
LOCATIONS = ("PLACED", "FIXED", "COVER")


Chain = namedtuple("Chain", "index clock flops buffers holds length flop_length")


class DefError(Exception):
    pass


class Design:
    def __init__(self):
        self.scale = None
        self.components = {}
        self.ports = {}
        self.nets = []
        self.net_names = []
        self.pin_net = {}
        self.sections = set()


# reading

def location(tokens, where):
    for index, token in enumerate(tokens):
        if token in LOCATIONS:
            point = tokens[index + 1:index + 5]
            if len(point) < 4 or point[0] != "(" or point[3] != ")":
                raise DefError(f"{where}: no ( x y ) after {token}")
            try:
                return int(point[1]), int(point[2])
            except ValueError:
                raise DefError(f"{where}: bad location {' '.join(point)}") from None
    return None


def add_component(design, tokens, where):
    if len(tokens) < 4 or tokens[0] != "-":
        raise DefError(f"{where}: cannot parse component {' '.join(tokens[:6])}")
    name, master = tokens[1], tokens[2]
    if name in design.components:
        raise DefError(f"{where}: component {name} given twice")
    design.components[name] = (master, location(tokens, where))


def add_port(design, tokens, where):
    if len(tokens) < 3 or tokens[0] != "-":
        raise DefError(f"{where}: cannot parse pin {' '.join(tokens[:6])}")
    design.ports[tokens[1]] = location(tokens, where)


def add_connections(design, net, tokens, start, where):
    # returns True once the connection list is over, at the first + or ;
    index = start
    count = len(tokens)
    while index < count:
        token = tokens[index]
        if token == "+" or token == ";":
            return True
        if token != "(" or index + 3 >= count:
            raise DefError(f"{where}: cannot parse connection at '{' '.join(tokens[index:index + 4])}'")
        instance, pin = tokens[index + 1], tokens[index + 2]
        close = index + 3
        if tokens[close] == "+":
            close += 2
        if close >= count or tokens[close] != ")" or instance == "*":
            raise DefError(f"{where}: cannot parse connection at '{' '.join(tokens[index:index + 5])}'")
        key = (None, pin) if instance == "PIN" else (instance, pin)
        if key in design.pin_net:
            raise DefError(f"{where}: {instance} {pin} is on two nets")
        design.pin_net[key] = net
        design.nets[net].append(key)
        index = close + 1
    return False


def read_def(path):
    design = Design()
    declared = {}
    section = None
    statement = []
    state = "between"
    net = -1
    try:
        handle = open(path, encoding="ascii")
    except OSError as error:
        raise DefError(f"cannot open {path}: {error.strerror}") from None
    with handle:
        try:
            for number, line in enumerate(handle, 1):
                where = f"{path}:{number}"

                # net routing, the bulk of the file
                if state == "route":
                    text = line.strip()
                    if not text:
                        continue
                    if not text.startswith(("NEW", "+", "(")):
                        raise DefError(f"{where}: cannot parse routing line '{text[:60]}'")
                    if text.endswith(";"):
                        state = "between"
                    continue

                text = line.strip()
                if not text or text.startswith("#"):
                    continue
                tokens = text.split()

                if section is None:
                    if tokens[0] in ("COMPONENTS", "PINS", "NETS"):
                        if len(tokens) != 3 or tokens[2] != ";" or not tokens[1].isdigit():
                            raise DefError(f"{where}: cannot parse section header '{text}'")
                        section = tokens[0]
                        declared[section] = int(tokens[1])
                        design.sections.add(section)
                    elif tokens[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                        if len(tokens) < 4 or not tokens[3].isdigit() or int(tokens[3]) == 0:
                            raise DefError(f"{where}: cannot parse '{text}'")
                        design.scale = int(tokens[3])
                    continue

                if tokens[0] == "END":
                    if statement or state != "between":
                        raise DefError(f"{where}: END {section} inside a statement")
                    if tokens[1:] != [section]:
                        raise DefError(f"{where}: '{text}' inside {section}")
                    section = None
                    continue

                if section == "NETS":
                    if state == "between":
                        if tokens[0] != "-" or len(tokens) < 2:
                            raise DefError(f"{where}: cannot parse net '{text[:60]}'")
                        net += 1
                        design.nets.append([])
                        design.net_names.append(tokens[1])
                        over = add_connections(design, net, tokens, 2, where)
                    else:
                        over = add_connections(design, net, tokens, 0, where)
                    if not over:
                        state = "connections"
                    elif tokens[-1] == ";":
                        state = "between"
                    else:
                        state = "route"
                    continue

                # components and pins, one statement to a ;
                if tokens[0] != ("+" if statement else "-"):
                    raise DefError(f"{where}: cannot parse '{text[:60]}' in {section}")
                statement.extend(tokens)
                if tokens[-1] != ";":
                    continue
                if section == "COMPONENTS":
                    add_component(design, statement, where)
                else:
                    add_port(design, statement, where)
                statement = []
        except UnicodeDecodeError:
            raise DefError(f"{path}: not an ASCII DEF") from None
        except OSError as error:
            raise DefError(f"cannot read {path}: {error.strerror}") from None

    if section is not None:
        raise DefError(f"{path}: ends inside {section}, no END {section}")
    for name in ("COMPONENTS", "PINS", "NETS"):
        if name not in design.sections:
            raise DefError(f"{path}: no {name} section")
    if design.scale is None:
        raise DefError(f"{path}: no UNITS DISTANCE MICRONS")
    found = {"COMPONENTS": len(design.components), "PINS": len(design.ports), "NETS": len(design.nets)}
    for name, count in found.items():
        if count != declared[name]:
            raise DefError(f"{path}: {name} declares {declared[name]} but holds {count}")
    for instance, pin in design.pin_net:
        if instance is None and pin not in design.ports:
            raise DefError(f"{path}: net {design.net_names[design.pin_net[(instance, pin)]]} "
                           f"names pin {pin}, which is not in PINS")
        if instance is not None and instance not in design.components:
            raise DefError(f"{path}: net {design.net_names[design.pin_net[(instance, pin)]]} "
                           f"names {instance}, which is not in COMPONENTS")
    return design


def master(design, instance):
    return design.components[instance][0]


# hold buffers

def hold_sinks(design, buffer, memo, open_buffers):
    if buffer in memo:
        return memo[buffer]
    if buffer in open_buffers:
        raise DefError(f"hold buffers form a loop through {buffer}")
    net = design.pin_net.get((buffer, "Y"))
    if net is None:
        raise DefError(f"hold buffer {buffer} has no net on Y")
    open_buffers.add(buffer)
    kinds = set()
    for instance, pin in design.nets[net]:
        if (instance, pin) == (buffer, "Y"):
            continue
        if instance is None:
            kinds.add("port")
            continue
        cell = master(design, instance)
        if pin in DRIVER_PINS and not cell.startswith(MACRO):
            raise DefError(f"net {design.net_names[net]} of hold buffer {buffer} has a second driver {instance} {pin}")
        if instance.startswith(HOLD) and pin == "A":
            kinds |= hold_sinks(design, instance, memo, open_buffers)
        elif cell.startswith(MACRO):
            kinds.add("macro")
        elif cell.startswith(SCAN_FLOP) and pin == "SI":
            kinds.add("scan")
        elif cell.startswith(SCAN_FLOP) and pin == "D":
            kinds.add("data")
        else:
            kinds.add("logic")
    open_buffers.discard(buffer)
    memo[buffer] = frozenset(kinds)
    return memo[buffer]


def hold_classes(design):
    memo = {}
    classes = Counter()
    for name in design.components:
        if name.startswith(HOLD):
            kinds = hold_sinks(design, name, memo, set())
            classes["+".join(sorted(kinds)) or "unloaded"] += 1
    return classes


# scan chains

def next_scan_inputs(design, net, driver, where):
    # every branch through buffers and inverters is followed, because the QN net also feeds logic
    found = []
    stack = [(net, driver, 0, 0)]
    seen = set()
    while stack:
        net, driver, buffers, holds = stack.pop()
        if net in seen:
            raise DefError(f"{where}: buffers loop back to net {design.net_names[net]}")
        seen.add(net)
        for instance, pin in design.nets[net]:
            if (instance, pin) == driver:
                continue
            if instance is None:
                if SCAN_OUT.match(pin):
                    found.append(((None, pin), buffers, holds))
                continue
            cell = master(design, instance)
            if cell.startswith(SCAN_FLOP):
                if pin == "SI":
                    found.append(((instance, pin), buffers, holds))
            elif cell.startswith(CHAIN_BUFFER) and pin == "A":
                output = design.pin_net.get((instance, "Y"))
                if output is not None:
                    stack.append((output, (instance, "Y"), buffers + 1, holds + instance.startswith(HOLD)))
    return found


def clock_port(design, net, memo):
    trail = []
    while net not in memo:
        trail.append(net)
        if len(trail) > 200:
            raise DefError(f"clock of net {design.net_names[trail[0]]} not traced within 200 cells")
        drivers = [(instance, pin) for instance, pin in design.nets[net] if instance is None or pin in ("Y", "GCLK")]
        if len(drivers) != 1:
            raise DefError(f"clock net {design.net_names[net]} has {len(drivers)} drivers")
        instance, pin = drivers[0]
        if instance is None:
            memo[net] = pin
            break
        cell = master(design, instance)
        if cell.startswith(CLOCK_GATE) and pin == "GCLK":
            source = design.pin_net.get((instance, "CLK"))
        elif cell.startswith(CLOCK_BUFFER) and pin == "Y":
            source = design.pin_net.get((instance, "A"))
        else:
            raise DefError(f"clock net {design.net_names[net]} is driven by {instance} ({cell}), not a buffer or gate")
        if source is None:
            raise DefError(f"clock cell {instance} has no input net")
        net = source
    for item in trail:
        memo[item] = memo[net]
    return memo[net]


def distance(design, first, second):
    points = []
    for instance, pin in (first, second):
        point = design.ports[pin] if instance is None else design.components[instance][1]
        if point is None:
            raise DefError(f"{'pin ' + pin if instance is None else instance} is not placed")
        points.append(point)
    (x1, y1), (x2, y2) = points
    return (abs(x1 - x2) + abs(y1 - y2)) / design.scale


def walk_chain(design, index, port, on_chain):
    net = design.pin_net.get((None, port))
    if net is None:
        raise DefError(f"chain {index}: port {port} is on no net")
    driver = (None, port)
    flops = []
    buffers = 0
    holds = 0
    length = 0.0
    flop_length = 0.0
    while True:
        origin = f"flop {flops[-1]}" if flops else f"port {port}"
        found = next_scan_inputs(design, net, driver, f"chain {index}: {origin}")
        if len(found) != 1:
            ends = ", ".join(f"{instance or 'port'} {pin}" for (instance, pin), _, _ in found[:3])
            raise DefError(f"chain {index} does not reach scan_out[{index}]: {origin} leads to "
                           f"{len(found)} scan inputs{' (' + ends + ')' if ends else ''}, not one")
        (instance, pin), link_buffers, link_holds = found[0]
        buffers += link_buffers
        holds += link_holds
        step = distance(design, driver, (instance, pin))
        length += step
        if instance is None:
            end = int(SCAN_OUT.match(pin)[1])
            if end != index:
                raise DefError(f"chain {index} ends on scan_out[{end}] instead of scan_out[{index}]")
            return Chain(index, None, flops, buffers, holds, length, flop_length)
        if flops:
            flop_length += step
        if instance in on_chain:
            raise DefError(f"chain {index}: flop {instance} is already on chain {on_chain[instance]}")
        on_chain[instance] = index
        flops.append(instance)
        driver = (instance, "QN")
        net = design.pin_net.get(driver)
        if net is None:
            raise DefError(f"chain {index} stops at flop {instance}, which has no net on QN")


def chain_figures(design):
    inputs = {int(SCAN_IN.match(name)[1]): name for name in design.ports if SCAN_IN.match(name)}
    outputs = {int(SCAN_OUT.match(name)[1]) for name in design.ports if SCAN_OUT.match(name)}
    missing = sorted(set(inputs) ^ outputs)
    if missing:
        raise DefError(f"scan_in and scan_out ports do not pair up at chain {missing[0]}")

    on_chain = {}
    clock_memo = {}
    chains = []
    for index, port in sorted(inputs.items()):
        chain = walk_chain(design, index, port, on_chain)
        clocks = set()
        for flop in chain.flops:
            net = design.pin_net.get((flop, "CLK"))
            if net is None:
                raise DefError(f"chain {index}: flop {flop} has no clock net")
            clocks.add(clock_port(design, net, clock_memo))
        chains.append(chain._replace(clock="+".join(sorted(clocks)) or "none"))

    stray = [name for name, (cell, _) in design.components.items() if cell.startswith(SCAN_FLOP) and name not in on_chain]
    if stray:
        raise DefError(f"scan flops on no chain: {len(stray)}, for example {stray[0]}")
    return chains


# report

def report(path, design, classes, chains):
    scan_flops = sum(1 for cell, _ in design.components.values() if cell.startswith(SCAN_FLOP))
    print(f"read {path}")
    print(f"components {len(design.components)}, nets {len(design.nets)}, pins {len(design.ports)}, "
          f"scan flops {scan_flops}")
    print()

    print("hold buffers by final sinks")
    for name, count in sorted(classes.items(), key=lambda item: (-item[1], item[0])):
        print(f"  {name:<24} {count:>7}")
    print(f"hold buffers feeding only scan inputs {classes.get('scan', 0)}")
    print(f"hold buffers in all {sum(classes.values())}")
    print()

    print("scan chains (flops, buffers and inverters on the links, Manhattan length between cell origins)")
    for chain in chains:
        print(f"  chain {chain.index:>2} {chain.clock:<6} {len(chain.flops):>5} flops {chain.buffers:>4} buffers "
              f"{chain.length:>10.3f} um")
    print(f"chains {len(chains)}, flops on chains {sum(len(chain.flops) for chain in chains)}")
    for clock in sorted({chain.clock for chain in chains}):
        group = [chain for chain in chains if chain.clock == clock]
        longest = max(group, key=lambda chain: len(chain.flops))
        shortest = min(group, key=lambda chain: len(chain.flops))
        if len(group) == 1:
            print(f"chain {longest.index} on {clock}: {len(longest.flops)} flops")
        else:
            print(f"chains on {clock}: {len(group)} (chains {group[0].index} to {group[-1].index}), "
                  f"longest {len(longest.flops)} flops (chain {longest.index}), "
                  f"shortest {len(shortest.flops)} flops (chain {shortest.index})")
    print(f"chain length {sum(chain.length for chain in chains):.3f} um, "
          f"flop to flop {sum(chain.flop_length for chain in chains):.3f} um")
    print(f"buffers and inverters on chain links {sum(chain.buffers for chain in chains)}, "
          f"of them hold buffers {sum(chain.holds for chain in chains)}")


def main():
    parser = argparse.ArgumentParser(description="hold buffers and scan chains of a placed DEF")
    parser.add_argument("def_file")
    args = parser.parse_args()

    try:
        design = read_def(args.def_file)
        classes = hold_classes(design)
        chains = chain_figures(design)
        if not classes and not chains:
            raise DefError(f"{args.def_file}: no hold buffers and no scan chains")
    except DefError as error:
        print(f"scan_figures: {error}", file=sys.stderr)
        return 1
    report(args.def_file, design, classes, chains)
    return 0


if __name__ == "__main__":
    sys.exit(main())
