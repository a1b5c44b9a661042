#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist with one two-input AND cell turned into an OR.")
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("--instance", help="the AND cell to change, by default the first in the file")
    args = parser.parse_args()

    text = open(args.netlist).read()
    cell = re.compile(r"^(\s*)AND2(x\d+_ASAP7_75t_\w+)\s+(\S+)\s*\(", re.M)
    for match in cell.finditer(text):
        if args.instance is None or match.group(3) == args.instance:
            break
    else:
        sys.exit(f"break_netlist: no AND2 cell {args.instance or ''} in {args.netlist}")

    replacement = f"{match.group(1)}OR2{match.group(2)} {match.group(3)} ("
    open(args.copy, "w").write(text[:match.start()] + replacement + text[match.end():])
    print(f"break_netlist: {match.group(3)} is now OR2{match.group(2)}")


if __name__ == "__main__":
    main()
