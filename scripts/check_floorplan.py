#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys


class InputError(Exception):
    pass


def read_text(path):
    if not os.path.isfile(path):
        raise InputError(f"missing file {path}")
    with open(path) as handle:
        return handle.read()


def tokenize(text):
    text = re.sub(r"#[^\n]*", "", text)
    return text.split()


def parse_lef(paths):
    cells = {}
    for path in paths:
        tokens = tokenize(read_text(path))
        i = 0
        while i < len(tokens):
            if tokens[i] == "PROPERTYDEFINITIONS":
                while not (tokens[i] == "END" and tokens[i + 1] == "PROPERTYDEFINITIONS"):
                    i += 1
                i += 1
            elif tokens[i] == "MACRO":
                name = tokens[i + 1]
                cell = {"size": None, "class": "", "pins": {}}
                i += 2
                while not (tokens[i] == "END" and tokens[i + 1] == name):
                    if tokens[i] == "CLASS":
                        end = tokens.index(";", i)
                        cell["class"] = " ".join(tokens[i + 1:end])
                        i = end
                    elif tokens[i] == "SIZE":
                        cell["size"] = (float(tokens[i + 1]), float(tokens[i + 3]))
                        i += 4
                    elif tokens[i] == "PIN":
                        pin = tokens[i + 1]
                        info = {"direction": "", "use": "SIGNAL", "rects": []}
                        i += 2
                        layer = None
                        while not (tokens[i] == "END" and tokens[i + 1] == pin):
                            if tokens[i] == "DIRECTION":
                                info["direction"] = tokens[i + 1]
                            elif tokens[i] == "USE":
                                info["use"] = tokens[i + 1]
                            elif tokens[i] == "LAYER":
                                layer = tokens[i + 1]
                            elif tokens[i] == "RECT":
                                box = [float(value) for value in tokens[i + 1:i + 5]]
                                info["rects"].append((layer, box))
                                i += 4
                            i += 1
                        cell["pins"][pin] = info
                        i += 1
                    elif tokens[i] == "OBS":
                        i = tokens.index("END", i)
                    i += 1
                if cell["size"] is None:
                    raise InputError(f"{path}: macro {name} has no SIZE")
                cells[name] = cell
            i += 1
    return cells


def statements(tokens, start, section):
    end = start
    while not (tokens[end] == "END" and tokens[end + 1] == section):
        end += 1
        if end + 1 >= len(tokens):
            raise InputError(f"section {section} has no END")
    body = tokens[tokens.index(";", start) + 1:end]
    result = []
    current = []
    for token in body:
        current.append(token)
        if token == ";":
            if current[0] != "-":
                raise InputError(f"unparsed statement in {section}: {' '.join(current[:8])}")
            result.append(current[1:-1])
            current = []
    if current:
        raise InputError(f"unterminated statement in {section}: {' '.join(current[:8])}")
    return result, end + 2


def points(tokens, i):
    found = []
    while i < len(tokens) and tokens[i] == "(":
        close = tokens.index(")", i)
        found.append(tokens[i + 1:close])
        i = close + 1
    return found, i


def parse_def(path):
    tokens = tokenize(read_text(path))
    design = {"path": path, "sections": set(), "rows": [], "tracks": {}, "components": {},
              "pins": {}, "blockages": [], "vias": {}, "special": [], "nets": {}, "routed_layers": set()}
    i = 0
    while i < len(tokens):
        word = tokens[i]
        if word == "UNITS":
            design["dbu"] = int(tokens[i + 3])
            i = tokens.index(";", i) + 1
        elif word == "DIEAREA":
            found, _ = points(tokens, i + 1)
            xs = [int(p[0]) for p in found]
            ys = [int(p[1]) for p in found]
            design["die"] = (min(xs), min(ys), max(xs), max(ys))
            design["sections"].add("DIEAREA")
            i = tokens.index(";", i) + 1
        elif word == "ROW":
            x, y = int(tokens[i + 3]), int(tokens[i + 4])
            count_x, step_x = int(tokens[i + 7]), int(tokens[i + 11])
            design["rows"].append((x, y, x + count_x * step_x))
            design["sections"].add("ROWS")
            i = tokens.index(";", i) + 1
        elif word == "TRACKS":
            axis, start, count, step = tokens[i + 1], int(tokens[i + 2]), int(tokens[i + 4]), int(tokens[i + 6])
            layer = tokens[i + 8]
            design["tracks"][(layer, axis)] = (start, count, step)
            i = tokens.index(";", i) + 1
        elif word in ("COMPONENTS", "PINS", "BLOCKAGES", "VIAS", "SPECIALNETS", "NETS") and tokens[i - 1] != "END":
            body, i = statements(tokens, i, word)
            design["sections"].add(word)
            for statement in body:
                globals()["read_" + word.lower()](design, statement)
        else:
            i += 1
    for section in ("DIEAREA", "COMPONENTS", "PINS", "NETS"):
        if section not in design["sections"]:
            raise InputError(f"{path}: no {section} section")
    return design


def read_components(design, statement):
    name, master = statement[0], statement[1]
    place = None
    for status in ("PLACED", "FIXED", "COVER"):
        if status in statement:
            k = statement.index(status)
            place = (int(statement[k + 2]), int(statement[k + 3]), statement[k + 5], status)
    design["components"][name] = {"master": master, "place": place}


def read_pins(design, statement):
    name = statement[0]
    pin = {"net": statement[statement.index("NET") + 1] if "NET" in statement else name,
           "direction": statement[statement.index("DIRECTION") + 1] if "DIRECTION" in statement else "",
           "use": statement[statement.index("USE") + 1] if "USE" in statement else "SIGNAL",
           "layers": [], "place": None}
    for k, token in enumerate(statement):
        if token == "LAYER" and statement[k - 1] == "+":
            pin["layers"].append(statement[k + 1])
        if token in ("PLACED", "FIXED") and statement[k - 1] == "+":
            pin["place"] = (int(statement[k + 2]), int(statement[k + 3]))
    design["pins"][name] = pin


def read_blockages(design, statement):
    kind = statement[0]
    soft = "SOFT" in statement
    layer = statement[1] if kind == "LAYER" else None
    k = statement.index("RECT")
    box = (int(statement[k + 2]), int(statement[k + 3]), int(statement[k + 6]), int(statement[k + 7]))
    design["blockages"].append({"kind": kind, "layer": layer, "soft": soft, "box": box})


def read_vias(design, statement):
    name = statement[0]
    via = {"rects": [], "rule": None}
    k = 1
    while k < len(statement):
        if statement[k] == "RECT":
            layer = statement[k + 1]
            box = (int(statement[k + 3]), int(statement[k + 4]), int(statement[k + 7]), int(statement[k + 8]))
            via["rects"].append((layer, box))
            k += 10
            continue
        if statement[k] in ("CUTSIZE", "CUTSPACING", "ROWCOL", "ORIGIN", "OFFSET"):
            count = 4 if statement[k] == "OFFSET" else 2
            via[statement[k]] = [int(v) for v in statement[k + 1:k + 1 + count]]
        elif statement[k] == "ENCLOSURE":
            via["ENCLOSURE"] = [int(v) for v in statement[k + 1:k + 5]]
        elif statement[k] == "LAYERS":
            via["LAYERS"] = statement[k + 1:k + 4]
        elif statement[k] == "VIARULE":
            via["rule"] = statement[k + 1]
        k += 1
    if via["rule"] is not None:
        columns, rows = via["ROWCOL"][1], via["ROWCOL"][0]
        width = columns * via["CUTSIZE"][0] + (columns - 1) * via["CUTSPACING"][0]
        height = rows * via["CUTSIZE"][1] + (rows - 1) * via["CUTSPACING"][1]
        bottom, _, top = via["LAYERS"]
        enclosure = via["ENCLOSURE"]
        origin = via.get("ORIGIN", [0, 0])
        for layer, ex, ey in ((bottom, enclosure[0], enclosure[1]), (top, enclosure[2], enclosure[3])):
            via["rects"].append((layer, (origin[0] - width // 2 - ex, origin[1] - height // 2 - ey,
                                         origin[0] + width // 2 + ex, origin[1] + height // 2 + ey)))
    design["vias"][name] = via


def route_shapes(design, tokens, start, layers):
    shapes = []
    k = start
    while k < len(tokens):
        if tokens[k] in ("ROUTED", "FIXED", "COVER", "NEW", "SHIELD"):
            k += 1
            if tokens[k - 1] == "SHIELD":
                k += 1
            layer = tokens[k]
            width = int(tokens[k + 1]) if tokens[k + 1].lstrip("-").isdigit() else 0
            k += 2 if tokens[k + 1].lstrip("-").isdigit() else 1
            while k < len(tokens) and tokens[k] == "+":
                k += 2 if tokens[k + 1] in ("SHAPE", "STYLE", "MASK") else 1
            last = None
            while k < len(tokens) and tokens[k] not in ("NEW", "+", ";"):
                if tokens[k] == "(":
                    close = tokens.index(")", k)
                    x = tokens[k + 1] if tokens[k + 1] != "*" else last[0]
                    y = tokens[k + 2] if tokens[k + 2] != "*" else last[1]
                    point = (int(x), int(y))
                    if last is not None:
                        half = width // 2
                        shapes.append((layer, (min(last[0], point[0]) - half, min(last[1], point[1]) - half,
                                               max(last[0], point[0]) + half, max(last[1], point[1]) + half)))
                    elif width and tokens[close + 1] not in ("(",):
                        half = width // 2
                        shapes.append((layer, (point[0] - half, point[1] - half, point[0] + half, point[1] + half)))
                    last = point
                    k = close + 1
                elif tokens[k] in design["vias"]:
                    for via_layer, box in design["vias"][tokens[k]]["rects"]:
                        shapes.append((via_layer, (last[0] + box[0], last[1] + box[1], last[0] + box[2], last[1] + box[3])))
                    k += 1
                elif tokens[k] == "DO":
                    raise InputError("via arrays (DO) in special wiring are not read")
                else:
                    k += 1
            layers.add(layer)
        elif tokens[k] == "RECT" and tokens[k - 1] == "+":
            layer = tokens[k + 1]
            shapes.append((layer, (int(tokens[k + 3]), int(tokens[k + 4]), int(tokens[k + 7]), int(tokens[k + 8]))))
            k += 10
        else:
            k += 1
    return shapes


def read_specialnets(design, statement):
    for layer, box in route_shapes(design, statement, 1, set()):
        design["special"].append((statement[0], layer, box))


def read_nets(design, statement):
    name = statement[0]
    connections = []
    k = 1
    while k < len(statement) and statement[k] == "(":
        connections.append((statement[k + 1], statement[k + 2]))
        k += 4
    route_shapes(design, statement, k, design["routed_layers"])
    design["nets"][name] = connections


class Report:
    def __init__(self):
        self.failed = 0

    def item(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if not ok:
            self.failed += 1


def read_layout_config(path):
    config = {"macros": [], "back_gaps": [], "write_bands": [], "pins": {}}

    def number(text, where):
        try:
            return float(text)
        except ValueError:
            raise InputError(f"{where}: '{text}' is no number") from None

    for index, line in enumerate(read_text(path).split("\n"), 1):
        words = re.sub(r"#.*", "", line).split()
        if not words:
            continue
        where = f"{path}:{index}"
        keyword = words[0]
        if keyword in ("core_steps", "utilization", "arrangement", "spare_plan", "density", "eco_slew_limit"):
            if len(words) != 2:
                raise InputError(f"{where}: '{keyword}' takes one value")
            value = words[1]
            if keyword == "core_steps":
                if not value.isdigit():
                    raise InputError(f"{where}: core_steps '{value}' is no whole number")
                value = int(value)
            elif keyword in ("utilization", "density", "eco_slew_limit"):
                value = number(value, where)
            config[keyword] = value
        elif keyword == "macro":
            if len(words) != 5 or words[2] not in ("R0", "MY", "MX", "R180"):
                raise InputError(f"{where}: unreadable macro line")
            config["macros"].append((words[1], words[2], number(words[3], where), number(words[4], where)))
        elif keyword in ("back_gap", "write_band"):
            if len(words) != 3:
                raise InputError(f"{where}: '{keyword}' takes two macros")
            config[keyword + "s"].append((words[1], words[2]))
        elif keyword == "pins":
            if len(words) != 4 or words[1] not in ("north", "south", "west", "east"):
                raise InputError(f"{where}: unreadable pins line")
            config["pins"][words[1]] = (number(words[2], where), number(words[3], where))
        else:
            raise InputError(f"{where}: unknown keyword '{keyword}'")
    for key in ("core_steps", "utilization", "arrangement", "spare_plan", "density"):
        if key not in config:
            raise InputError(f"layout configuration {path}: no {key}")
    for edge in ("north", "south", "west", "east"):
        if edge not in config["pins"]:
            raise InputError(f"layout configuration {path}: no pins for the {edge} edge")
    if len(config["macros"]) != 10:
        raise InputError(f"layout configuration {path}: {len(config['macros'])} macros, expected 10")
    return config


def settings(flow_dir, config):
    found = {"utilization": config["utilization"]}
    patterns = {
        "aspect": ("floorplan.tcl", r"^set aspect\s+(\S+)"),
        "halo": ("macros.tcl", r"^set halo\s+(\S+)"),
        "signal_layers": ("place.tcl", r"^set_routing_layers\s+-signal\s+(M\d)-(M\d)"),
        "longest_chain": ("scan_restitch.tcl", r"^set longest_chain\s+(\S+)"),
        "core_chains": ("scan_restitch.tcl", r"^set core_chains\s+(\S+)"),
    }
    for key, (file_name, pattern) in patterns.items():
        match = re.search(pattern, read_text(os.path.join(flow_dir, file_name)), re.M)
        if not match:
            raise InputError(f"{file_name} has no setting for {key}")
        found[key] = match.groups() if key == "signal_layers" else float(match.group(1))
    return found


def area_um2(cells, master):
    width, height = cells[master]["size"]
    return width * height


def check(args):
    report = Report()
    cells = parse_lef(args.lef)
    config = read_layout_config(args.config)
    flow = settings(args.flow, config)
    floorplan = parse_def(args.floorplan_def)
    placed = parse_def(args.def_file)
    for design in (floorplan, placed):
        for name, component in design["components"].items():
            if component["master"] not in cells:
                raise InputError(f"{design['path']}: no LEF view of {component['master']} ({name})")
    dbu = placed["dbu"]
    if not floorplan["rows"]:
        raise InputError(f"{args.floorplan_def}: no ROW statements")

    # outline and utilization at the floorplan
    core = (min(r[0] for r in floorplan["rows"]), min(r[1] for r in floorplan["rows"]),
            max(r[2] for r in floorplan["rows"]), max(r[1] for r in floorplan["rows"]) + 270)
    core_width = (core[2] - core[0]) / dbu
    core_height = (core[3] - core[1]) / dbu
    used = sum(area_um2(cells, c["master"]) for c in floorplan["components"].values())
    utilization = 100.0 * used / (core_width * core_height)
    target = 100 * flow["utilization"]
    report.item("utilization", abs(utilization - target) <= 1.0,
                f"{utilization:.2f}% of a {core_width:.3f} x {core_height:.3f} um core at the floorplan (target {target:g}%)")
    ratio = core_width / core_height
    steps_height = config["core_steps"] * 2.16
    report.item("outline", abs(ratio - 1.5) <= 0.005 and flow["aspect"] == 1.5 and abs(core_height - steps_height) <= 1.0 / dbu,
                f"core width to height {ratio:.4f}, height {core_height:.3f} um against {config['core_steps']} steps "
                f"of 2.16 um (target 3:2)")
    die = floorplan["die"]
    die_width = (die[2] - die[0]) / dbu
    die_height = (die[3] - die[1]) / dbu
    die_ratio = die_width / die_height
    report.item("die outline", abs(die_ratio - 1.5) <= 0.005,
                f"die {die_width:.3f} x {die_height:.3f} um, {die_width * die_height:.1f} um2, "
                f"width to height {die_ratio:.4f} (target 3:2)")

    # macros
    macros = {}
    for name, component in placed["components"].items():
        if cells[component["master"]]["class"].startswith("BLOCK"):
            if component["place"] is None:
                raise InputError(f"{args.def_file}: macro {name} is not placed")
            macros[name] = component
    roles = {}
    for name, component in macros.items():
        store = re.search(r"u_store_b([0-3])_(lo|hi)", name)
        stage = re.search(r"u_stage_(even|odd)", name)
        if component["master"] == "fakeram_256x128" and store:
            roles[(int(store.group(1)), store.group(2))] = name
        elif component["master"] == "fakeram7_64x256" and stage:
            roles[stage.group(1)] = name
    expected = [(bank, half) for bank in range(4) for half in ("lo", "hi")] + ["even", "odd"]
    def role_name(role):
        return f"store {role[0]} {role[1]}" if isinstance(role, tuple) else f"staging {role}"

    missing = [role_name(role) for role in expected if role not in roles]
    report.item("macro set", not missing and len(macros) == 10,
                f"{len(macros)} macros" + (f", missing {', '.join(missing)}" if missing else ", 8 store and 2 staging"))
    if missing:
        return report

    def box(name):
        component = macros[name]
        x, y, orient, _ = component["place"]
        width, height = cells[component["master"]]["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (x, y, x + round(width * dbu), y + round(height * dbu))

    def wanted_orient(role):
        return "FN" if role == "even" or (isinstance(role, tuple) and role[1] == "lo") else "N"

    wrong = [f"{role_name(r)} is {macros[roles[r]]['place'][2]}, not {wanted_orient(r)}" for r in expected
             if macros[roles[r]]["place"][2] != wanted_orient(r)]
    report.item("macro orientation", not wrong,
                "low store halves and the even staging macro mirrored (MY), the others R0" if not wrong else "; ".join(wrong))

    # The configuration and the DEF may write the hierarchy with '.' or '/'.
    def plain_name(name):
        return name.replace("\\", "").replace("/", ".")

    by_name = {plain_name(name): name for name in macros}
    def_orient = {"R0": "N", "MY": "FN", "MX": "FS", "R180": "S"}
    misplaced = []
    configured = set()
    for instance, orient, x, y in config["macros"]:
        name = by_name.get(plain_name(instance))
        if name is None:
            misplaced.append(f"{instance} is no macro of the layout")
            continue
        configured.add(name)
        have = macros[name]["place"][:3]
        want = (round(x * dbu), round(y * dbu), def_orient[orient])
        if have != want:
            misplaced.append(f"{instance} at {have[0] / dbu:.3f} {have[1] / dbu:.3f} {have[2]}, "
                             f"configured {x:.3f} {y:.3f} {orient}")
    misplaced += [f"{name} not in the configuration" for name in macros if name not in configured]
    report.item("macro places", not misplaced,
                f"{len(configured)} macros at the places and orientations of the {config['arrangement']} arrangement"
                if not misplaced else "; ".join(misplaced[:4]) + (f" and {len(misplaced) - 4} more" if len(misplaced) > 4 else ""))

    site = round(0.054 * dbu)
    touching = {"south": [], "north": [], "west": [], "east": []}
    edges = []
    for role in expected:
        outline = box(roles[role])
        sides = []
        if outline[1] == core[1]:
            sides.append("south")
        if outline[3] == core[3]:
            sides.append("north")
        if 0 <= outline[0] - core[0] < site:
            sides.append("west")
        if 0 <= core[2] - outline[2] < site:
            sides.append("east")
        for side in sides:
            touching[side].append(role_name(role))
        if outline[0] < core[0] or outline[1] < core[1] or outline[2] > core[2] or outline[3] > core[3]:
            edges.append(f"{role_name(role)} outside the core")
        if isinstance(role, tuple) and "south" not in sides and "north" not in sides:
            edges.append(f"{role_name(role)} on neither the south nor the north edge")
        if not isinstance(role, tuple) and "north" not in sides:
            edges.append(f"{role_name(role)} not on the north edge")
    report.item("macro edges", not edges,
                "; ".join(f"{side}: {', '.join(names) if names else 'none'}" for side, names in touching.items())
                if not edges else "; ".join(edges))

    faults = []
    channels = []
    for bank in range(4):
        low, high = box(roles[(bank, "lo")]), box(roles[(bank, "hi")])
        channels.append((high[0] - low[2]) / dbu)
        if low[2] >= high[0]:
            faults.append(f"pair {bank} halves do not face a channel")
        if low[1] != high[1]:
            faults.append(f"pair {bank} halves not at one height")
    even, odd = box(roles["even"]), box(roles["odd"])
    centre = (core[0] + core[2]) / 2
    if not (even[2] < centre < odd[0]):
        faults.append("staging macros not either side of the centre")
    for first in range(len(expected)):
        for second in range(first + 1, len(expected)):
            a, b = box(roles[expected[first]]), box(roles[expected[second]])
            if a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]:
                faults.append(f"{role_name(expected[first])} overlaps {role_name(expected[second])}")

    # The vertex pins need 10 um of open core to each side before the next macro on the south edge.
    south_low, south_high = (round(value * dbu) for value in config["pins"]["south"])
    clear_low, clear_high = south_low - round(10 * dbu), south_high + round(10 * dbu)
    clearances = []
    for role in expected:
        outline = box(roles[role])
        if outline[1] != core[1]:
            continue
        if outline[0] < clear_high and outline[2] > clear_low:
            faults.append(f"{role_name(role)} within 10 um of the south pin span")
        clearances.append(max(south_low - outline[2], outline[0] - south_high))
    clearance = f"{min(clearances) / dbu:.2f} um" if clearances else "no south macro"
    report.item("macro channels", not faults,
                f"pair channels {', '.join(f'{c:.2f}' for c in channels)} um, staging channel "
                f"{(odd[0] - even[2]) / dbu:.2f} um across the centre, south pins {clearance} clear of the "
                f"nearest south macro, no overlaps" if not faults else "; ".join(faults[:6]))

    m4 = placed["tracks"].get(("M4", "Y"))
    off_grid = []
    for name, component in macros.items():
        x, y, orient, status = component["place"]
        if (x - core[0]) % 54:
            off_grid.append(f"{name} x off the site grid")
        if m4 is None:
            off_grid.append("no M4 tracks")
            break
        for pin, info in cells[component["master"]]["pins"].items():
            for layer, rect in info["rects"]:
                if layer == "M4" and info["use"] == "SIGNAL":
                    centre_y = y + round((rect[1] + rect[3]) / 2 * dbu)
                    if (centre_y - m4[0]) % m4[2]:
                        off_grid.append(f"{name} pin {pin} off the M4 tracks")
                        break
        if status != "FIXED":
            off_grid.append(f"{name} not fixed")
    report.item("macro grid", not off_grid,
                "every macro on the site grid, M4 pins on tracks, fixed" if not off_grid else "; ".join(off_grid[:5]))

    # pins by interface
    die = placed["die"]
    wrong_side = []
    top_layer = int(flow["signal_layers"][1][1:])
    spans = {edge: tuple(round(value * dbu) for value in span) for edge, span in config["pins"].items()}
    slack = round(0.001 * dbu)
    if not (even[2] - slack <= spans["north"][0] and spans["north"][1] <= odd[0] + slack):
        wrong_side.append("the north span is not within the staging channel")
    for name, pin in placed["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["place"] is None:
            wrong_side.append(f"{name} unplaced")
            continue
        x, y = pin["place"]
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        side = min(distances, key=distances.get)
        bit = re.search(r"\[(\d+)\]$", name)
        if name.startswith("l2_"):
            want = "north"
        elif name.startswith("vx_"):
            want = "south"
        elif name.startswith("ahb_") or name in ("hclk", "hresetn") or (name.startswith("scan_") and bit and int(bit.group(1)) == 35):
            want = "east"
        elif name.startswith("tl_") or name.startswith("scan_") or name in ("clk", "rst_n"):
            want = "west"
        else:
            want = "unknown"
        if side != want:
            wrong_side.append(f"{name} on {side}, wanted {want}")
        else:
            along = x if side in ("north", "south") else y
            low, high = spans[side]
            if not low - slack <= along <= high + slack:
                wrong_side.append(f"{name} at {along / dbu:.3f} um, outside the {side} span")
        if any(int(layer[1:]) > top_layer for layer in pin["layers"]):
            wrong_side.append(f"{name} on {pin['layers']}")
    report.item("pin sides", not wrong_side,
                "l2_ north over the staging channel, vx_ south, tl_ and core scan west, ahb_ east, each within its "
                "edge's configured span"
                if not wrong_side else "; ".join(wrong_side[:6]) + (f" and {len(wrong_side) - 6} more" if len(wrong_side) > 6 else ""))

    # keep-outs
    halo = round(flow["halo"] * dbu)
    intruders = []
    boxes = [box(name) for name in macros]
    for name, component in placed["components"].items():
        if name in macros or component["place"] is None:
            continue
        x, y = component["place"][0], component["place"][1]
        width, height = cells[component["master"]]["size"]
        cell = (x, y, x + round(width * dbu), y + round(height * dbu))
        for macro in boxes:
            if cell[0] < macro[2] + halo and cell[2] > macro[0] - halo and cell[1] < macro[3] + halo and cell[3] > macro[1] - halo:
                intruders.append(name)
                break
    soft = [b["box"] for b in placed["blockages"] if b["kind"] == "PLACEMENT" and b["soft"]]
    uncovered = []
    for west_name, east_name in config["back_gaps"]:
        west, east = by_name.get(plain_name(west_name)), by_name.get(plain_name(east_name))
        if west is None or east is None:
            uncovered.append(f"back gap {west_name} {east_name} names no macro")
            continue
        west_box, east_box = box(west), box(east)
        low, high = max(west_box[1], east_box[1]), min(west_box[3], east_box[3])
        if west_box[2] >= east_box[0] or low >= high:
            uncovered.append(f"{west_name} and {east_name} do not stand back to back")
        elif not any(s[0] <= west_box[2] and s[2] >= east_box[0] and s[1] <= low and s[3] >= high for s in soft):
            uncovered.append(f"no soft blockage between {west_name} and {east_name}")
    report.item("keep-outs", not intruders and not uncovered and halo > 0,
                f"no cell within the {flow['halo']} um halo of a macro, soft blockages in the "
                f"{len(config['back_gaps'])} back gaps"
                if not intruders and not uncovered else
                f"{len(intruders)} cells in halos (such as {', '.join(intruders[:3])}), {len(uncovered)} back gaps "
                f"without a soft blockage" + (f"; {'; '.join(uncovered[:2])}" if uncovered else ""))

    # routing layers
    bad_layers = sorted(layer for layer in placed["routed_layers"] if layer.startswith("M") and int(layer[1:]) > 7)
    low, high = flow["signal_layers"]
    report.item("routing layers", high == "M7" and int(low[1:]) >= 1 and not bad_layers,
                f"signals on {low} to {high}, no signal wiring above M7" if not bad_layers else f"signal wiring on {bad_layers}")

    # M7 reservation
    m7_tracks = placed["tracks"].get(("M7", "X"))
    bands = sorted(b["box"] for b in placed["blockages"] if b["kind"] == "LAYER" and b["layer"] == "M7")
    if m7_tracks is None or not bands:
        report.item("m7 reservation", False, "no M7 tracks or no M7 blockages")
    else:
        start, count, step = m7_tracks
        reserved = sum(1 for t in range(count) if any(b[0] <= start + t * step <= b[2] for b in bands))
        share = 100.0 * reserved / count
        full_height = all(b[1] <= die[1] and b[3] >= die[3] for b in bands)
        widths = [b[2] - b[0] for b in bands]
        spacing = [bands[k + 1][0] - bands[k][0] for k in range(len(bands) - 1)]
        even = max(widths) - min(widths) <= step and (not spacing or max(spacing) - min(spacing) <= step)
        report.item("m7 reservation", share >= 100.0 / 3 - 0.1 and full_height and even,
                    f"{len(bands)} bands, {reserved} of {count} M7 tracks ({share:.1f}%), "
                    f"{'evenly spaced' if even else 'unevenly spaced'}, {'full height' if full_height else 'not full height'}")
        in_band = [(net, box) for net, layer, box in placed["special"]
                   if layer == "M7" and any(box[0] < b[2] and box[2] > b[0] and box[1] < b[3] and box[3] > b[1] for b in bands)]
        m7_supply = sum(1 for net, layer, box in placed["special"] if layer == "M7")
        report.item("m7 bands clear", not in_band and m7_supply > 0,
                    f"{m7_supply} supply shapes on M7, none in a reserved band" if not in_band else
                    f"{len(in_band)} supply shapes or vias in reserved bands, such as {in_band[0][0]} at {in_band[0][1]}")

    check_scan(report, parse_def(args.scan_def) if args.scan_def else placed, cells, flow)
    return report


def check_scan(report, placed, cells, flow):
    components = placed["components"]
    net_pins = placed["nets"]
    pin_of = {}
    for net, connections in net_pins.items():
        for instance, pin in connections:
            pin_of[(instance, pin)] = net

    def direction(instance, pin):
        if instance == "PIN":
            return "OUTPUT" if placed["pins"].get(pin, {}).get("direction") == "INPUT" else "INPUT"
        return cells[components[instance]["master"]]["pins"].get(pin, {}).get("direction", "")

    def driver(net):
        for instance, pin in net_pins.get(net, []):
            if direction(instance, pin) == "OUTPUT":
                return (instance, pin)
        return None

    def signal_pins(instance, kind):
        master = cells[components[instance]["master"]]
        return [p for p, info in master["pins"].items()
                if info["direction"] == kind and info["use"] == "SIGNAL" and (instance, p) in pin_of]

    def clock_root(net):
        for _ in range(64):
            source = driver(net)
            if source is None:
                return ""
            instance, pin = source
            if instance == "PIN":
                return pin
            if components[instance]["master"].startswith("ICG"):
                net = pin_of.get((instance, "CLK"))
            elif len(signal_pins(instance, "INPUT")) == 1:
                net = pin_of[(instance, signal_pins(instance, "INPUT")[0])]
            else:
                return ""
        return ""

    def data_source(net):
        for _ in range(16):
            source = driver(net)
            if source is None:
                return ("none", "")
            instance, pin = source
            if instance == "PIN":
                return ("port", pin)
            if components[instance]["master"].startswith("SDFH"):
                return ("flop", instance)
            inputs = signal_pins(instance, "INPUT")
            if len(inputs) != 1:
                return ("logic", "")
            net = pin_of[(instance, inputs[0])]
        return ("logic", "")

    # a net and the nets behind the buffers and inverters that it drives
    def buffered(net):
        found = [net]
        for current in found:
            for instance, pin in net_pins.get(current, []):
                if instance == "PIN" or direction(instance, pin) != "INPUT":
                    continue
                outputs = signal_pins(instance, "OUTPUT")
                if len(signal_pins(instance, "INPUT")) == 1 and len(outputs) == 1 and not components[instance]["master"].startswith(("SDFH", "ICG")):
                    if pin_of[(instance, outputs[0])] not in found:
                        found.append(pin_of[(instance, outputs[0])])
        return found

    flops = [name for name, c in components.items() if c["master"].startswith("SDFH")]
    plain = [name for name, c in components.items() if re.match(r"(DFF|DHL|DLL)", c["master"])]
    # unused spare flops, their data input on their cluster's tie net, are no registers of the logic
    spares = [name for name in plain
              if name.startswith("spare_") and re.match(r"spare_\d+_tie_low$", pin_of.get((name, "D"), ""))]
    plain = [name for name in plain if name not in spares]
    report.item("scan flops", not plain and len(flops) > 0,
                f"{len(flops)} scan flops, {len(plain)} registers without scan, {len(spares)} unused spare flops apart")

    domain = {flop: clock_root(pin_of[(flop, "CLK")]) if (flop, "CLK") in pin_of else "" for flop in flops}

    chains = []
    problems = []
    seen = set()
    core_chains = int(flow["core_chains"])
    for index in range(core_chains + 1):
        net = pin_of.get(("PIN", f"scan_in[{index}]"))
        chain = []
        reached = False
        while net is not None and len(chain) <= len(flops):
            tree = buffered(net)
            loads = [i for n in tree for i, p in net_pins.get(n, []) if i != "PIN" and p == "SI" and components[i]["master"].startswith("SDFH")]
            if not loads:
                reached = any(("PIN", f"scan_out[{index}]") in net_pins.get(n, []) for n in tree)
                break
            if len(loads) > 1:
                problems.append(f"chain {index} forks at net {net}")
                break
            if loads[0] in seen:
                problems.append(f"chain {index} meets {loads[0]} twice")
                break
            seen.add(loads[0])
            chain.append(loads[0])
            net = pin_of.get((loads[0], "QN"))
        if not reached:
            problems.append(f"chain {index} does not reach scan_out[{index}]")
        chains.append(chain)
    unchained = len(flops) - len(seen)
    core_lengths = [len(c) for c in chains[:core_chains]]
    longest = max(len(c) for c in chains)
    balanced = max(core_lengths) - min(core_lengths) <= max(2, 0.1 * sum(core_lengths) / core_chains)
    # The chains are to hold at most about the flow's figure of flops, so 5% over it still passes.
    limit = 1.05 * flow["longest_chain"]
    report.item("scan chains", not problems and unchained == 0 and longest <= limit and balanced,
                f"{core_chains} core chains of {min(core_lengths)} to {max(core_lengths)} flops, "
                f"chain {core_chains} of {len(chains[-1])}, {unchained} flops outside chains, "
                f"longest {longest} against about {flow['longest_chain']:.0f}"
                + (f"; {'; '.join(problems[:4])}" if problems else ""))

    mixed = []
    for index, chain in enumerate(chains):
        want = "clk" if index < core_chains else "hclk"
        others = [flop for flop in chain if domain[flop] != want]
        if others:
            mixed.append(f"chain {index} has {len(others)} flops not on {want}")
    report.item("scan domains", not mixed, f"chains 0 to {core_chains - 1} on clk, chain {core_chains} on hclk"
                if not mixed else "; ".join(mixed[:4]))

    bad_ends = []
    for index, chain in enumerate(chains):
        if not chain:
            continue
        kind, source = data_source(pin_of.get((chain[-1], "D")))
        if kind == "port" or (kind == "flop" and domain.get(source) != domain[chain[-1]]):
            bad_ends.append(f"chain {index} ends on {chain[-1]}, fed from {kind} {source}")
    report.item("scan chain ends", not bad_ends, "no chain ends on a flop fed from a port or from the other clock"
                if not bad_ends else "; ".join(bad_ends[:4]))


def main():
    parser = argparse.ArgumentParser(description="Holds the placed design and the flow's settings to the floorplan and scan targets.")
    parser.add_argument("--lef", required=True, nargs="+", help="LEF views of the cells and macros")
    parser.add_argument("--flow", required=True, help="folder of the flow scripts")
    parser.add_argument("--config", required=True, help="layout configuration, flow/config/NAME.txt")
    parser.add_argument("--floorplan-def", required=True, help="DEF written by the floorplan stage")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF written by the placement stage")
    parser.add_argument("--scan-def", help="DEF whose scan chains are checked, if not the placement stage's")
    args = parser.parse_args()
    try:
        report = check(args)
    except (InputError, ValueError, IndexError, KeyError) as error:
        print(f"FAIL input: {error}")
        return 1
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
