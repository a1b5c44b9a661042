#!/usr/bin/env python3
import argparse
import os
import sys

import netlist

WITHDRAWN = "fakeram7_256x256"
EXPECTED = {
    "fakeram_256x128": {f"u_store.u_store_b{bank}_{half}.u_macro" for bank in range(4) for half in ("lo", "hi")},
    "fakeram7_64x256": {f"u_front.u_staging.u_stage_{parity}.u_macro" for parity in ("even", "odd")},
}


def check_netlist(label, path, top):
    failed = 0
    try:
        module = netlist.top_module(path, top)
    except netlist.NetlistError as error:
        print(f"FAIL {label} netlist: {error}")
        return 3

    withdrawn = [instance.name for instance in module.instances if instance.cell == WITHDRAWN]
    ok = not withdrawn
    detail = f"{len(withdrawn)} instance{'' if len(withdrawn) == 1 else 's'} of {WITHDRAWN}"
    if withdrawn:
        detail += f", such as {netlist.plain_name(withdrawn[0])}"
    print(f"{'PASS' if ok else 'FAIL'} {label} withdrawn macro: {detail} in {path}")
    failed += not ok

    for master, names in EXPECTED.items():
        found = sorted(netlist.plain_name(i.name) for i in module.instances if i.cell == master)
        missing = sorted(names - set(found))
        extra = sorted(set(found) - names)
        ok = len(found) == len(names) and not missing and not extra
        detail = f"{len(found)} instance{'' if len(found) == 1 else 's'} of {master} (expected {len(names)})"
        if missing:
            detail += f", missing {', '.join(missing)}"
        if extra:
            detail += f", unexpected {', '.join(extra[:4])}"
        if len(found) != len(set(found)):
            detail += ", some names twice"
        if ok:
            detail += f", named {found[0]} to {found[-1]}"
        print(f"{'PASS' if ok else 'FAIL'} {label} {master}: {detail}")
        failed += not ok

    others = sorted({i.cell for i in module.instances if i.cell.startswith("fakeram") and i.cell not in EXPECTED
                     and i.cell != WITHDRAWN})
    ok = not others
    print(f"{'PASS' if ok else 'FAIL'} {label} other macros: "
          + (f"unexpected {', '.join(others)}" if others else "none besides the store and staging macros"))
    failed += not ok
    return failed


def main():
    parser = argparse.ArgumentParser(description="macro set of every netlist of the build")
    parser.add_argument("--top", default="pbd")
    parser.add_argument("--synth", default="build/pbd/synth/pbd.v")
    parser.add_argument("--place", default="build/pbd/place/pbd.v")
    parser.add_argument("--final", default="build/pbd/final/pbd.v", help="checked when present")
    args = parser.parse_args()

    failed = 0
    for label, path in (("synth", args.synth), ("place", args.place)):
        failed += check_netlist(label, path, args.top)
    if os.path.exists(args.final):
        failed += check_netlist("final", args.final, args.top)
    else:
        print(f"NOTE final netlist: none at {args.final} yet, so synth and place are checked")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
