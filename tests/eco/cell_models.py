#!/usr/bin/env python3
import argparse
import os
import subprocess
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))

import netlist
from check_scan import ScanError, make_models


def main():
    parser = argparse.ArgumentParser(description="models of a flat netlist's cells from the kit's Liberty, "
                                     "printed as the simulator's file list")
    parser.add_argument("--kit", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="pbd")
    parser.add_argument("--macro-models", nargs="*", default=[])
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    try:
        module = netlist.top_module(args.netlist, args.top)
        used = {}
        for instance in module.instances:
            used[instance.cell] = used.get(instance.cell, False) or bool(instance.pins)
        macro_models = {os.path.splitext(os.path.basename(path))[0]: path for path in args.macro_models}
        model_files, _ = make_models(args.kit, args.work, used, macro_models)
    except (ScanError, netlist.NetlistError, subprocess.TimeoutExpired) as error:
        print(f"cell models: {error}", file=sys.stderr)
        return 1
    print(*model_files)
    return 0


if __name__ == "__main__":
    sys.exit(main())
