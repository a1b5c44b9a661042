#!/usr/bin/env python3
import argparse
import collections
import re
import sys

import netlist

FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
SUFFIX = re.compile(r"_ASAP7_75t_(L|R|SL)$")


def main():
    parser = argparse.ArgumentParser(description="share of SLVT standard cells in a flat netlist")
    parser.add_argument("netlist", nargs="?", default="build/pbd/place/pbd.v")
    parser.add_argument("--top", default="pbd")
    parser.add_argument("--macros", nargs="*", default=["fakeram_256x128", "fakeram7_64x256"])
    parser.add_argument("--limit", type=float, default=25.0, help="largest SLVT share in percent")
    args = parser.parse_args()

    try:
        module = netlist.top_module(args.netlist, args.top)
    except netlist.NetlistError as error:
        print(f"FAIL vt mix: {error}")
        return 1

    # Taps, fillers and decaps are left out of the count, because they hold no logic and the final
    # netlist drops them.
    counts = collections.Counter()
    physical = 0
    macros = 0
    unknown = collections.Counter()
    for instance in module.instances:
        match = SUFFIX.search(instance.cell)
        if instance.cell in args.macros:
            macros += 1
        elif netlist.PHYSICAL_ONLY.match(instance.cell):
            physical += 1
        elif match:
            counts[FLAVOURS[match.group(1)]] += 1
        else:
            unknown[instance.cell] += 1

    failed = 0
    if unknown:
        names = ", ".join(f"{cell} ({count})" for cell, count in unknown.most_common(5))
        print(f"FAIL cell flavours: {sum(unknown.values())} instances of no known Vt flavour ({names})")
        failed += 1
    else:
        print(f"PASS cell flavours: every standard cell of {args.netlist} is LVT, RVT or SLVT")

    total = sum(counts.values())
    if total == 0:
        print(f"FAIL slvt share: no standard cells in {args.netlist}")
        return 1
    share = 100.0 * counts["SLVT"] / total
    ok = share <= args.limit
    print(f"{'PASS' if ok else 'FAIL'} slvt share: {share:.2f}% (limit {args.limit:g}%), "
          f"LVT {counts['LVT']}, RVT {counts['RVT']}, SLVT {counts['SLVT']} of {total} standard cells "
          f"({physical} physical-only cells and {macros} macros not counted)")
    failed += not ok
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
