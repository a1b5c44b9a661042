"""Run r20: the global-route edges over capacity beside one macro, their demand by layer and the nets
on them by class, for one or more routed layouts.

scripts/congestion_region.tcl writes, for each layout, the route guides in a window around the macro
(guides.tsv), the nets that have them (nets.tsv) and the macro outlines (window.tsv). The edges to study
are those of a reference congestion report that lie in the window; each layout is then measured on
those same edges. A missing table, an unparsed report entry, a reference report with no edge in the
window, or an edge whose nets the guides do not give, stops the script with an error.

usage: congestion_region.py --report REPORT --layout NAME=DIR [--layout NAME=DIR ...]
                            [--reference NAME] [--own NAME=REPORT ...] [--out DIR]
"""
import argparse
import collections
import csv
import json
import os
import re
import sys

# The router's grid: 0.57 um gcells from the die's origin (its log, GRT-0023 and the edge boxes of
# the report). Horizontal layers carry the demand across an east or west macro edge.
GCELL = 570
HORIZONTAL = ("M2", "M4", "M6")
VERTICAL = ("M3", "M5", "M7")
CLASSES = (
    "clock tree: gated-subtree root",
    "clock tree: other",
    "the macro's own pins",
    "vertex data",
    "scan",
    "spare ties",
    "hold buffers",
    "other logic: repair buffers",
    "other logic",
)


class InputError(Exception):
    pass


def read_tsv(path):
    if not os.path.isfile(path):
        raise InputError(f"missing table {path}")
    with open(path) as stream:
        return list(csv.DictReader(stream, delimiter="\t"))


def read_window(path):
    if not os.path.isfile(path):
        raise InputError(f"missing table {path}")
    window = {"blocks": {}}
    with open(path) as stream:
        for line in stream:
            words = line.rstrip("\n").split("\t")
            if words[0] == "dbu":
                window["dbu"] = int(words[1])
            elif words[0] == "macro":
                window["macro"] = words[1]
                window["macro_box"] = tuple(int(v) for v in words[2:6])
            elif words[0] == "window":
                window["box"] = tuple(int(v) for v in words[1:5])
            elif words[0] == "block":
                window["blocks"][words[1]] = tuple(int(v) for v in words[2:6])
            elif words[0] == "pins" and words[1] in ("W", "E"):
                window["pins"] = words[1]
            else:
                raise InputError(f"{path}: unparsed line {line.strip()!r}")
    for key in ("dbu", "macro", "box", "pins"):
        if key not in window:
            raise InputError(f"{path}: no {key} line")
    if window["dbu"] != 1000:
        raise InputError(f"{path}: {window['dbu']} units a micron, the grid here assumes 1000")
    return window


def read_report(path):
    """Edges of a congestion report: each with its east or north gcell boundary, row or column,
    capacity, usage and nets."""
    if not os.path.isfile(path):
        raise InputError(f"missing congestion report {path}")
    text = open(path).read()
    entries = text.split("violation type:")
    if entries[0].strip():
        raise InputError(f"{path}: text before the first entry")
    edges = []
    for entry in entries[1:]:
        kind = entry.strip().split("\n")[0].strip()
        nets = re.findall(r"net:(\S+)", entry)
        figures = re.search(r"capacity:(\d+) usage:(\d+) congestion:(\d+)", entry)
        box = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", entry)
        if kind not in ("Horizontal congestion", "Vertical congestion") or not figures or not box or not nets:
            raise InputError(f"{path}: unparsed entry {entry.strip()[:80]!r}")
        x0, y0, x1, y1 = (round(float(v) * 1000) for v in box.groups())
        edges.append({
            "direction": "H" if kind.startswith("Horizontal") else "V",
            "col": x0 // GCELL, "row": y0 // GCELL, "box": (x0, y0, x1, y1),
            "capacity": int(figures.group(1)), "usage": int(figures.group(2)),
            "over": int(figures.group(3)), "nets": set(nets),
        })
    return edges


def edge_usage(guides):
    """Nets on each gcell edge, by layer: ('H', layer, boundary column, row) for a horizontal edge
    crossed between columns boundary-1 and boundary, and ('V', layer, column, boundary row)."""
    usage = collections.defaultdict(set)
    for guide in guides:
        layer = guide["layer"]
        x0, y0, x1, y1 = (int(guide[k]) for k in ("x0", "y0", "x1", "y1"))
        c0, c1 = x0 // GCELL, (x1 + GCELL - 1) // GCELL
        r0, r1 = y0 // GCELL, (y1 + GCELL - 1) // GCELL
        if layer in HORIZONTAL:
            for row in range(r0, r1):
                for boundary in range(c0 + 1, c1):
                    usage[("H", layer, boundary, row)].add(guide["net"])
        elif layer in VERTICAL:
            for col in range(c0, c1):
                for boundary in range(r0 + 1, r1):
                    usage[("V", layer, col, boundary)].add(guide["net"])
    return usage


def edge_key(edge):
    """The report boxes one gcell; its entry is the edge on the gcell's east (or north) side, which
    is where the nets that the report names cross (checked for every entry below)."""
    if edge["direction"] == "H":
        return edge["col"] + 1, edge["row"]
    return edge["col"], edge["row"] + 1


def nets_on_edge(usage, edge, layers):
    boundary, other = edge_key(edge)
    found = {}
    for layer in layers:
        if edge["direction"] == "H":
            found[layer] = usage.get(("H", layer, boundary, other), set())
        else:
            found[layer] = usage.get(("V", layer, other, boundary), set())
    return found


def parse_term(text):
    parts = text.split(":")
    if len(parts) < 4:
        raise InputError(f"unparsed terminal {text!r}")
    name = parts[0]
    inst, _, pin = name.rpartition("/")
    x = int(parts[2]) if parts[2] else None
    y = int(parts[3]) if parts[3] else None
    return {"inst": inst, "pin": pin, "master": parts[1], "x": x, "y": y}


def classify(net, info, macro, box):
    """One class a net, by the first rule that holds, in the order of CLASSES. Beyond the clock, the
    rules read the loads that stand across the macro from the driver, since those make the net cross:
    all loads where the driver stands above or below the macro, or where it is a port."""
    driver = info["driver"]
    loads = info["loads"]
    if info["signal"] == "CLOCK" or net.startswith("clknet_"):
        if re.match(r"clknet_0__\d+_$", net) or (driver and driver["master"].startswith("ICG")):
            return "clock tree: gated-subtree root"
        return "clock tree: other"
    where = side(driver["x"], box) if driver else "?"
    far = [t for t in loads if where in ("over", "?") or side(t["x"], box) not in (where, "over")]
    if not far:
        far = loads
    terms = ([driver] if driver else []) + far
    if any(term["inst"] == macro for term in terms):
        return "the macro's own pins"
    if any(term["inst"].startswith("u_store.u_queue.") or (term["inst"] == "PORT" and term["pin"].startswith("vx_"))
           for term in terms):
        return "vertex data"
    if far and all(term["pin"] in ("SI", "SE") for term in far):
        return "scan"
    if any(term["inst"].startswith("spare_") for term in terms):
        return "spare ties"
    if any(term["inst"].startswith("hold") for term in terms):
        return "hold buffers"
    if any(re.match(r"(rebuffer|load_slew|split|wire|max_length|buffer)\d+$", term["inst"]) for term in terms):
        return "other logic: repair buffers"
    return "other logic"


def side(x, box):
    """W, E or over the macro; a pin within 1 um of an edge (the macro's own) counts on that side."""
    if x is None:
        return "?"
    if x <= box[0] + 1000:
        return "W"
    if x >= box[2] - 1000:
        return "E"
    return "over"


def load_layout(name, folder):
    window = read_window(os.path.join(folder, "window.tsv"))
    guides = read_tsv(os.path.join(folder, "guides.tsv"))
    nets = {}
    for row in read_tsv(os.path.join(folder, "nets.tsv")):
        driver = parse_term(row["driver"]) if row["driver"] else None
        loads = [parse_term(t) for t in row["loads"].split()] if row["loads"] else []
        nets[row["net"]] = {"signal": row["signal"], "driver": driver, "loads": loads}
    if not guides or not nets:
        raise InputError(f"{folder}: no guides or no nets in the window")
    return {"name": name, "folder": folder, "window": window, "usage": edge_usage(guides), "nets": nets}


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--report", help="reference congestion report: the edges to study")
    parser.add_argument("--bands-only", action="store_true",
                        help="no edges: only the M6 demand across the macro by height and the channel's cells, "
                             "for a macro to compare with")
    parser.add_argument("--layout", action="append", required=True, help="NAME=DIR of the probe's tables")
    parser.add_argument("--own", action="append", default=[], help="NAME=REPORT, a layout's own report")
    parser.add_argument("--reference", help="NAME of the layout whose guides resolve the report's edges; "
                        "default the first")
    parser.add_argument("--out", help="folder for the tables (JSON)")
    args = parser.parse_args()

    layouts = []
    for item in args.layout:
        name, _, folder = item.partition("=")
        layouts.append(load_layout(name, folder))
    reference = layouts[0]
    if args.reference:
        found = [layout for layout in layouts if layout["name"] == args.reference]
        if not found:
            raise InputError(f"no layout named {args.reference}")
        reference = found[0]
    window = reference["window"]
    macro = window["macro"].rsplit(".", 1)[0] + ".u_macro" if not window["macro"].endswith("u_macro") else window["macro"]
    box = window["macro_box"]
    wx0, wy0, wx1, wy1 = window["box"]

    result = {"macro": window["macro"], "macro_box_um": [v / 1000 for v in box], "edges": [], "classes": {},
              "layouts": [layout["name"] for layout in layouts]}
    if not args.bands_only:
        if not args.report:
            raise InputError("--report is needed unless --bands-only is given")
        edges = [e for e in read_report(args.report)
                 if e["box"][0] < wx1 and e["box"][2] > wx0 and e["box"][1] < wy1 and e["box"][3] > wy0]
        if not edges:
            raise InputError(f"{args.report}: no edge over capacity in the window around {window['macro']}")
        for layout in layouts:
            if layout["window"]["macro_box"] != box:
                raise InputError(f"{layout['name']}: the macro stands elsewhere than in {reference['name']}")

        # the layer of each reference edge: the one (or the set) whose nets are the report's
        layers_of = []
        for edge in edges:
            layers = HORIZONTAL if edge["direction"] == "H" else VERTICAL
            found = nets_on_edge(reference["usage"], edge, layers)
            single = [layer for layer in layers if found[layer] == edge["nets"]]
            if single:
                layers_of.append(single[:1])
                continue
            union = set().union(*found.values())
            if edge["nets"] <= union:
                layers_of.append([layer for layer in layers if found[layer]])
                continue
            raise InputError(f"edge at {edge['box']}: the guides of {reference['name']} do not hold the report's nets "
                             f"{sorted(edge['nets'] - union)[:4]}")

        own = dict(item.split("=", 1) for item in args.own)
        for name, path in own.items():
            entries = [e for e in read_report(path)
                       if e["box"][0] < wx1 and e["box"][2] > wx0 and e["box"][1] < wy1 and e["box"][3] > wy0]
            result.setdefault("own", {})[name] = {
                "edges_in_window": len(entries), "edges_total": len(read_report(path)),
                "edges": [{"box_um": [v / 1000 for v in e["box"]], "capacity": e["capacity"], "usage": e["usage"]}
                          for e in entries]}

        print(f"macro {window['macro']}: x {box[0] / 1000:.2f} to {box[2] / 1000:.2f} um, "
              f"y {box[1] / 1000:.2f} to {box[3] / 1000:.2f} um")
        print(f"{len(edges)} edges of {args.report} in the window")
        header = ["edge (east boundary x, row y) um", "layer", "capacity"] + [f"demand {l['name']}" for l in layouts]
        print("\t".join(header))
        per_class = {layout["name"]: collections.Counter() for layout in layouts}
        sides = {layout["name"]: collections.defaultdict(collections.Counter) for layout in layouts}
        seen_nets = {layout["name"]: {} for layout in layouts}
        for edge, layers in zip(edges, layers_of):
            boundary, other = edge_key(edge)
            where = (f"x {boundary * GCELL / 1000:.2f}, y {other * GCELL / 1000:.2f}" if edge["direction"] == "H"
                     else f"x {other * GCELL / 1000:.2f}, y {boundary * GCELL / 1000:.2f}")
            row = {"where": where, "layer": "+".join(layers), "capacity": edge["capacity"], "demand": {}}
            for layout in layouts:
                found = nets_on_edge(layout["usage"], edge, layers)
                on_edge = set().union(*found.values())
                row["demand"][layout["name"]] = sum(len(v) for v in found.values())
                for net in on_edge:
                    info = layout["nets"].get(net)
                    if info is None:
                        raise InputError(f"{layout['name']}: net {net} has guides but no entry in nets.tsv")
                    cls = classify(net, info, macro, box)
                    per_class[layout["name"]][cls] += 1
                    if net not in seen_nets[layout["name"]]:
                        seen_nets[layout["name"]][net] = cls
                        d = side(info["driver"]["x"], box) if info["driver"] else "?"
                        load_sides = "".join(sorted({side(t["x"], box) for t in info["loads"]})) or "-"
                        sides[layout["name"]][cls][f"driver {d}, loads {load_sides}"] += 1
            result["edges"].append(row)
            print("\t".join([where, row["layer"], str(edge["capacity"])] + [str(row["demand"][l["name"]]) for l in layouts]))

        print("\nnet crossings of these edges by class (a net counts once an edge)")
        print("\t".join(["class"] + [l["name"] for l in layouts]))
        for cls in CLASSES:
            print("\t".join([cls] + [str(per_class[l["name"]][cls]) for l in layouts]))
        print("\t".join(["total"] + [str(sum(per_class[l["name"]].values())) for l in layouts]))
        print("\ndistinct nets by class, with their driver and loads west of, over or east of the macro")
        for layout in layouts:
            print(f"-- {layout['name']}")
            for cls in CLASSES:
                if sides[layout["name"]][cls]:
                    text = "; ".join(f"{k}: {v}" for k, v in sorted(sides[layout["name"]][cls].items()))
                    print(f"{cls}\t{sum(sides[layout['name']][cls].values())}\t{text}")
            result["classes"][layout["name"]] = {
                "crossings": dict(per_class[layout["name"]]),
                "nets": seen_nets[layout["name"]],
                "sides": {cls: dict(v) for cls, v in sides[layout["name"]].items()},
            }

    # With --bands-only each layout is measured at its own macro, which may stand elsewhere in each;
    # with edges every layout has the reference's macro place (checked above).
    def back_boundary(layout):
        lbox = layout["window"]["macro_box"]
        east = lbox[2] // GCELL + 1 if layout["window"]["pins"] == "W" else lbox[0] // GCELL
        return lbox, east, range(lbox[1] // GCELL, (lbox[3] + GCELL - 1) // GCELL)

    moved = [l for l in layouts if l["window"]["macro_box"] != box]
    if moved:
        print("\neach layout is measured at its own place of the macro: " + "; ".join(
            f"{l['name']} x {l['window']['macro_box'][0] / 1000:.2f} to {l['window']['macro_box'][2] / 1000:.2f} um, "
            f"y {l['window']['macro_box'][1] / 1000:.2f} to {l['window']['macro_box'][3] / 1000:.2f} um, "
            f"pins {l['window']['pins']}" for l in layouts))

    # the back edge, away from the pins: every net on a horizontal layer across it, by class
    _, east, rows = back_boundary(reference)
    back = "east" if window["pins"] == "W" else "west"
    print(f"\nnets across the gcell boundary at x {east * GCELL / 1000:.2f} um on the macro's {back} side, away "
          f"from its pins, y {box[1] / 1000:.1f} to {box[3] / 1000:.1f} um, all horizontal layers, by class"
          + (" (in the reference's place; each layout at its own macro's back)" if moved else ""))
    print("\t".join(["class"] + [l["name"] for l in layouts]))
    whole = {}
    for layout in layouts:
        _, east, rows = back_boundary(layout)
        counter = collections.Counter()
        for row in rows:
            for layer in HORIZONTAL:
                for net in layout["usage"].get(("H", layer, east, row), ()):
                    info = layout["nets"].get(net)
                    if info is None:
                        raise InputError(f"{layout['name']}: net {net} has guides but no entry in nets.tsv")
                    counter[classify(net, info, macro, layout["window"]["macro_box"])] += 1
        whole[layout["name"]] = counter
    for cls in CLASSES:
        print("\t".join([cls] + [str(whole[l["name"]][cls]) for l in layouts]))
    print("\t".join(["total"] + [str(sum(whole[l["name"]].values())) for l in layouts]))
    result["back_boundary"] = {name: dict(c) for name, c in whole.items()}

    # where the nets across the east boundary come from: the origin of the driver and of the loads
    # that stand across the macro from it, by instance name
    def origin(term):
        name = term["inst"]
        if name == "PORT":
            return "ports"
        if name.startswith("u_"):
            return re.split(r"\\?\[|\.g_|\.u_macro|\.word", ".".join(name.split(".")[:2]))[0]
        found = re.match(r"([a-z_]+?)_?\d+$", name)
        if found and not name.startswith("_"):
            return found.group(1) + " (layout)"
        return "synthesized logic"

    print("\nnets across that boundary by the origin of their ends across the macro (a net counts once "
          "for each origin)")
    origins = {}
    for layout in layouts:
        lbox, east, rows = back_boundary(layout)
        counter = collections.Counter()
        nets = set()
        for row in rows:
            for layer in HORIZONTAL:
                nets |= layout["usage"].get(("H", layer, east, row), set())
        for net in nets:
            info = layout["nets"][net]
            driver = info["driver"]
            where = side(driver["x"], lbox) if driver else "?"
            ends = ([driver] if driver else []) + [t for t in info["loads"]
                                                   if where in ("over", "?") or side(t["x"], lbox) not in (where, "over")]
            for name in {origin(term) for term in ends}:
                counter[name] += 1
        origins[layout["name"]] = counter
    names = sorted(set().union(*origins.values()), key=lambda n: (-max(origins[l["name"]][n] for l in layouts), n))
    print("\t".join(["origin"] + [l["name"] for l in layouts]))
    for name in names[:16]:
        print("\t".join([name] + [str(origins[l["name"]][name]) for l in layouts]))
    result["back_boundary_origins"] = {name: dict(c) for name, c in origins.items()}

    # M6 demand across the middle of the macro, by height band
    middle = (box[0] + box[2]) // 2 // GCELL
    print(f"\nM6 nets across the middle of the macro (x {middle * GCELL / 1000:.2f} um), by 10 um band: "
          "the sum over the band's gcell rows, and the rows with 7 or more")
    print("\t".join(["band"] + [f"{l['name']} nets\t{l['name']} rows at 7+" for l in layouts]))
    bands = {}
    for start in range(0, (box[3] - box[1]) // 1000 + 10, 10):
        low = box[1] + start * 1000
        high = min(box[3], low + 10000)
        if low >= box[3]:
            break
        cells = []
        for layout in layouts:
            # the same height over the layout's own macro, across its own middle
            lbox = layout["window"]["macro_box"]
            lmiddle = (lbox[0] + lbox[2]) // 2 // GCELL
            llow, lhigh = low - box[1] + lbox[1], high - box[1] + lbox[1]
            counts = [len(layout["usage"].get(("H", "M6", lmiddle, row), ()))
                      for row in range(llow // GCELL, lhigh // GCELL)]
            cells += [str(sum(counts)), str(sum(c >= 7 for c in counts))]
            bands.setdefault(layout["name"], []).append([low / 1000, high / 1000, sum(counts), len(counts),
                                                         sum(c >= 7 for c in counts)])
        print("\t".join([f"y {low / 1000:.1f} to {high / 1000:.1f}"] + cells))
    result["middle_bands"] = bands

    # the cells in the channel on the macro's west side, by origin and height
    side_name = "west" if window["pins"] == "W" else "east"
    print(f"\nstandard cells in the channel on the macro's pin side ({side_name}), below its top, by origin and "
          "10 um band")
    channel_rows = {}
    for layout in layouts:
        path = os.path.join(layout["folder"], "channel.tsv")
        counter = collections.Counter()
        for row in read_tsv(path):
            y = (int(row["y"]) - layout["window"]["macro_box"][1]) // 10000 * 10
            counter[(origin({"inst": row["instance"]}), y)] += 1
        channel_rows[layout["name"]] = counter
    heights = sorted({y for c in channel_rows.values() for _, y in c})
    kinds = sorted({k for c in channel_rows.values() for k, _ in c},
                   key=lambda k: -sum(c[(k, y)] for c in channel_rows.values() for y in heights))
    for layout in layouts:
        counter = channel_rows[layout["name"]]
        print(f"-- {layout['name']}: {sum(counter.values())} cells")
        print("\t".join(["origin"] + [f"y {box[1] / 1000 + h:.0f}+" for h in heights]))
        for kind in kinds[:8]:
            print("\t".join([kind] + [str(counter[(kind, h)]) for h in heights]))
    result["channel"] = {name: {f"{k}|{y}": v for (k, y), v in c.items()} for name, c in channel_rows.items()}

    if args.out:
        os.makedirs(args.out, exist_ok=True)
        with open(os.path.join(args.out, "congestion_region.json"), "w") as stream:
            json.dump(result, stream, indent=1, sort_keys=True)


if __name__ == "__main__":
    try:
        main()
    except InputError as error:
        sys.exit(f"congestion region: {error}")
