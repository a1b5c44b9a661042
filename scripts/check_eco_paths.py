#!/usr/bin/env python3
import argparse
import hashlib
import json
import re
import sys

PATH = re.compile(r"^PATH (\S+) (setup|hold) (-?\d+\.\d+) (\S+) (\S+)$")
WORST = re.compile(r"^WORST (\S+) (setup|hold) (-?\d+\.\d+)$")


class Unreadable(Exception):
    pass


def figures(paths):
    """Paths through the change and worst slacks of the block, by corner and side, in ps."""
    through = {}
    worst = {}
    for path in paths:
        try:
            with open(path, errors="replace") as handle:
                lines = handle.read().splitlines()
        except OSError as error:
            raise Unreadable(f"{path} cannot be read ({error})")
        for number, line in enumerate(lines, 1):
            if not line.startswith(("PATH", "WORST")):
                continue
            match = PATH.match(line)
            if match:
                corner, side, slack, start, end = match.groups()
                through.setdefault((corner, side), {})[(start, end)] = float(slack)
                continue
            match = WORST.match(line)
            if not match:
                raise Unreadable(f"{path}:{number}: unparsed line '{line}'")
            corner, side, slack = match.groups()
            if (corner, side) in worst:
                raise Unreadable(f"{path}:{number}: a second worst {corner} {side} slack")
            worst[(corner, side)] = float(slack)
    if not worst:
        raise Unreadable(f"{' '.join(paths)} hold no worst slack")
    for key in worst:
        if key not in through:
            raise Unreadable(f"{' '.join(paths)} list no {key[0]} {key[1]} path through the change")
    return through, worst


def main():
    parser = argparse.ArgumentParser(description="a metal-only change's own path report against its sign-off run")
    parser.add_argument("--stage", required=True, help="the change stage's path report")
    parser.add_argument("--layout", required=True, help="the change stage's DEF")
    parser.add_argument("--signoff", required=True, help="report.json of the change's sign-off run")
    parser.add_argument("--signoff-paths", nargs="+", required=True,
                        help="the same paths timed on the sign-off run's own files")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--mode", default="func")
    parser.add_argument("--tolerance", type=float, default=2.0, help="ps")
    args = parser.parse_args()

    failed = 0
    passed = 0

    def verdict(ok, text):
        nonlocal failed, passed
        print(f"{'PASS' if ok else 'FAIL'} {text}")
        failed += not ok
        passed += ok

    try:
        with open(args.signoff) as handle:
            report = json.load(handle)
        stage_through, stage_worst = figures([args.stage])
        signoff_through, signoff_worst = figures(args.signoff_paths)
        with open(args.layout, "rb") as handle:
            layout = hashlib.sha256(handle.read()).hexdigest()
    except (OSError, ValueError, Unreadable) as error:
        print(f"FAIL inputs: {error}")
        print("FAIL eco paths: the comparison did not run")
        return 1

    # the sign-off run must have timed this layout
    read = [name for name, digest in report.get("inputs", {}).items() if digest == layout]
    verdict(bool(read), f"layout: {args.layout} is " +
            (f"the sign-off run's {read[0]}" if read else "no layout that the sign-off run read"))

    expected = {(corner, side) for corner in args.corners for side in ("setup", "hold")}
    for key in sorted(expected | set(stage_worst) | set(signoff_worst)):
        corner, side = key
        label = f"{corner} {side}"
        if key not in stage_worst or key not in signoff_worst:
            holders = [name for name, worst in (("the stage", stage_worst), ("sign-off", signoff_worst)) if key in worst]
            verdict(False, f"{label} worst: {'only ' + holders[0] if holders else 'neither side'} has it")
            continue

        # the sign-off side's session has to give sign-off's own figure before it stands for sign-off
        name = f"{side}_slack_{args.mode}_{corner}_ns"
        figure = report.get("figures", {}).get(name)
        if not isinstance(figure, (int, float)):
            verdict(False, f"{label} worst: the sign-off report has no figure {name}")
            continue
        figure *= 1000.0
        verdict(abs(signoff_worst[key] - figure) <= 0.1,
                f"{label} sign-off session: {signoff_worst[key]:.3f} ps, sign-off's {name} {figure:.3f} ps")

        difference = stage_worst[key] - figure
        verdict(abs(difference) <= args.tolerance,
                f"{label} worst: sign-off {figure:.3f} ps, stage {stage_worst[key]:.3f} ps, "
                f"difference {difference:+.3f} ps")

        stage = stage_through[key]
        signoff = signoff_through[key]
        difference = min(stage.values()) - min(signoff.values())
        verdict(abs(difference) <= args.tolerance,
                f"{label} through the change: sign-off {min(signoff.values()):.3f} ps, stage "
                f"{min(stage.values()):.3f} ps, difference {difference:+.3f} ps")

        # A path that one side lists and the other does not must lie past the other's last listed path.
        for path in sorted(set(stage) | set(signoff), key=lambda item: min(stage.get(item, 1e9), signoff.get(item, 1e9))):
            start, end = path
            item = f"{label} path {start} to {end}"
            if path in stage and path in signoff:
                difference = stage[path] - signoff[path]
                verdict(abs(difference) <= args.tolerance,
                        f"{item}: sign-off {signoff[path]:.3f} ps, stage {stage[path]:.3f} ps, "
                        f"difference {difference:+.3f} ps")
            elif path in stage:
                last = max(signoff.values())
                verdict(stage[path] >= last - args.tolerance,
                        f"{item}: stage {stage[path]:.3f} ps, not among sign-off's paths to {last:.3f} ps")
            else:
                last = max(stage.values())
                verdict(signoff[path] >= last - args.tolerance,
                        f"{item}: sign-off {signoff[path]:.3f} ps, not among the stage's paths to {last:.3f} ps")

    print(f"{'FAIL' if failed else 'PASS'} eco paths: {passed} passed, {failed} failed "
          f"(tolerance {args.tolerance:g} ps)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
