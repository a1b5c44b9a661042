#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

INSTANCE = re.compile(r"^\s+(\w+_ASAP7_75t_(?:L|R|SL)|fakeram\w*)\s+(\\\S+|\S+)\s*\(", re.M)
COMPONENT = re.compile(r"\n\s*- (\S+) (\S+)")

# name prefixes that the layout steps give the cells they add
ADDED = [
    ("hold buffers", ("hold",)),
    ("timing-repair buffers", ("rebuffer", "load_slew", "split", "wire", "max_cap", "max_length", "fanout")),
    ("port buffers", ("input", "output")),
    ("clock-tree cells", ("clkbuf", "clkload", "clkinv")),
    ("restructured logic", ("remap",)),
    ("tie cells", ()),
]
PHYSICAL = [
    ("tap cells", ("TAP_",)),
    ("end caps", ("PHY_EDGE",)),
    ("fill and decap", ("FILLER",)),
]


def plain(name):
    return name.lstrip("\\").replace("\\", "")


def main():
    parser = argparse.ArgumentParser(description="placed cells of the final layout against the synthesized ones")
    parser.add_argument("synth_netlist")
    parser.add_argument("final_def")
    args = parser.parse_args()

    synthesized = {plain(name): cell for cell, name in INSTANCE.findall(open(args.synth_netlist).read())}
    text = open(args.final_def).read()
    components = {plain(name): master for name, master in
                  COMPONENT.findall(text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")])}

    synth_cells = sum(1 for cell in synthesized.values() if not cell.startswith("fakeram"))
    counts = Counter()
    kept = 0
    unknown = []
    for name, master in components.items():
        if master.startswith("fakeram"):
            continue
        leaf = name.split("/")[-1]
        category = next((label for label, prefixes in PHYSICAL if leaf.startswith(prefixes)), None)
        if category is None and name in synthesized:
            kept += 1
            continue
        if category is None:
            category = next((label for label, prefixes in ADDED if leaf.startswith(prefixes)), None)
        if category is None and master.startswith("TIE"):
            category = "tie cells"
        if category is None:
            unknown.append(name)
            continue
        counts[category] += 1

    placed = kept + sum(counts[label] for label, _ in ADDED) + len(unknown)
    print(f"synthesized standard cells {synth_cells}")
    print(f"kept from synthesis {kept}")
    print(f"removed or replaced in layout {synth_cells - kept}")
    for label, _ in ADDED:
        print(f"{label} {counts[label]}")
    print(f"other added cells {len(unknown)}" + (f", such as {unknown[0]}" if unknown else ""))
    print(f"placed standard cells {placed}")
    for label, _ in PHYSICAL:
        print(f"{label} {counts[label]}")
    if synth_cells == 0 or placed == 0:
        print("FAIL: no cells read")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
