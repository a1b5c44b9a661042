#!/usr/bin/env python3
import argparse
import concurrent.futures
import hashlib
import json
import os
import re
import subprocess
import sys

GROUP = re.compile(r"^Path Group: (.+)$")
SLACK = re.compile(r"^\s*(-?\d+(?:\.\d+)?)\s+slack \((?:MET|VIOLATED)\)\s*$")
FIGURE = re.compile(r"^SLACK (setup|hold|output_setup|output_hold) (-?\d+\.\d+)$")
ITEM_TEXT = re.compile(r"^(-?\d+(?:\.\d+)?(?:e-?\d+)?) ns\b")


class Unreadable(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def path_groups(path, scale):
    """Worst slack of each path group in a report_checks listing, in ps."""
    if not os.path.isfile(path):
        raise Unreadable(f"{path} is missing")
    worst = {}
    group = None
    with open(path, errors="replace") as handle:
        for number, line in enumerate(handle, 1):
            match = GROUP.match(line)
            if match:
                if group is not None:
                    raise Unreadable(f"{path}:{number}: group {group} ends with no slack line")
                group = match.group(1).strip()
                continue
            if "slack (" in line:
                match = SLACK.match(line)
                if not match or group is None:
                    raise Unreadable(f"{path}:{number}: unparsed slack line '{line.strip()}'")
                slack = float(match.group(1)) * scale
                worst[group] = min(worst.get(group, slack), slack)
                group = None
    if group is not None:
        raise Unreadable(f"{path}: group {group} ends with no slack line")
    if not worst:
        raise Unreadable(f"{path} lists no path group")
    return worst


def signoff_figures(report, run, mode, corner):
    """Sign-off's worst slacks of one mode and corner, in ps."""
    figures = {}
    for side in ("setup", "hold"):
        key = f"{side}_slack_{mode}_{corner}_ns"
        value = report.get("figures", {}).get(key)
        if not isinstance(value, (int, float)):
            raise Unreadable(f"the sign-off report has no figure {key}")
        figures[side] = value * 1000.0
        name = f"output_{side}/{mode}/{corner}"
        items = [item for item in report.get("checks", {}).get("slack", {}).get("items", [])
                 if item.get("name") == name]
        if len(items) != 1:
            raise Unreadable(f"the sign-off report has {len(items)} items {name}")
        match = ITEM_TEXT.match(items[0].get("text", ""))
        if not match:
            raise Unreadable(f"unparsed sign-off item {name}: '{items[0].get('text', '')}'")
        figures[f"output_{side}"] = float(match.group(1)) * 1000.0
        groups = path_groups(os.path.join(run, "timing", mode, corner, f"{side}.rpt"), 1000.0)
        if abs(min(groups.values()) - figures[side]) > 0.1:
            raise Unreadable(f"the {side} paths of sign-off's {mode} {corner} report end at "
                             f"{min(groups.values()):.1f} ps, its figure at {figures[side]:.1f} ps")
        for group, slack in groups.items():
            figures[f"{side} {group}"] = slack
    return figures


def handoff_figures(args, mode, corner):
    """The same slacks from the hand-off files alone, in a fresh timing session, in ps."""
    work = os.path.join(args.work, f"{mode}_{corner.lower()}")
    os.makedirs(work, exist_ok=True)
    files = {
        "HANDOFF_NETLIST": args.netlist,
        "HANDOFF_SPEF": os.path.join(args.final, f"{args.design}_{corner.lower()}.spef"),
        "HANDOFF_SDC": os.path.join(args.sdc_dir, f"{args.design}_{mode}_{corner.lower()}.sdc"),
    }
    for path in files.values():
        if not os.path.isfile(path):
            raise Unreadable(f"{path} is missing")
    liberty = os.environ.get(f"LIBS_{corner.upper()}", "").split()
    if not liberty:
        raise Unreadable(f"LIBS_{corner.upper()} names no Liberty file")
    environment = dict(os.environ, HANDOFF_LIBERTY=" ".join(liberty), HANDOFF_DESIGN=args.design,
                       HANDOFF_REPORTS=work, **files)
    log = os.path.join(work, "sta.log")
    command = ["sta", "-no_init", "-no_splash", "-exit", os.path.join(os.path.dirname(__file__), "handoff_timing.tcl")]
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, env=environment, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=args.timeout)
    except subprocess.TimeoutExpired:
        raise Unreadable(f"the timing session timed out after {args.timeout} s, see {log}")
    with open(log, errors="replace") as handle:
        lines = handle.read().splitlines()
    errors = [line for line in lines if line.startswith("Error")]
    if result.returncode != 0 or errors:
        raise Unreadable(f"the timing session ended with status {result.returncode}"
                         f"{': ' + errors[0] if errors else ''}, see {log}")
    figures = {}
    for line in lines:
        if line.startswith("SLACK"):
            match = FIGURE.match(line)
            if not match:
                raise Unreadable(f"unparsed line in {log}: '{line}'")
            figures[match.group(1)] = float(match.group(2))
    for side in ("setup", "hold"):
        groups = path_groups(os.path.join(work, f"{side}.rpt"), 1.0)
        if side not in figures or abs(min(groups.values()) - figures[side]) > 0.001:
            raise Unreadable(f"the hand-off {side} report and figure disagree, see {log}")
        for group, slack in groups.items():
            figures[f"{side} {group}"] = slack
    return figures


def main():
    parser = argparse.ArgumentParser(description="hand-off constraints against sign-off's slacks")
    parser.add_argument("--design", required=True)
    parser.add_argument("--final", required=True, help="folder of the hand-off netlist, DEF and SPEF")
    parser.add_argument("--sdc-dir", help="folder of the hand-off SDC files (default: --final)")
    parser.add_argument("--signoff", required=True, help="folder of the sign-off run")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--tolerance", type=float, default=2.0, help="ps")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=1800, help="s, each session")
    args = parser.parse_args()
    args.sdc_dir = args.sdc_dir or args.final
    args.netlist = os.path.join(args.final, f"{args.design}.v")
    corners = [corner.upper() for corner in args.corners]

    failed = 0
    report_path = os.path.join(args.signoff, "report.json")
    try:
        with open(report_path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        print(f"FAIL sign-off report: {report_path} cannot be read ({error})")
        return 1

    # the sign-off run must have timed this layout with these constraints
    inputs = report.get("inputs", {})
    layout = os.path.join(args.final, f"{args.design}.def")
    for path in [layout] + [f"constraints/{args.design}_{mode}.sdc" for mode in args.modes]:
        key = os.path.relpath(path)
        if not os.path.isfile(path):
            print(f"FAIL input {key}: missing")
            failed += 1
        elif inputs.get(key) != sha256(path):
            print(f"FAIL input {key}: the sign-off run read "
                  f"{'another version' if key in inputs else 'no such file'}")
            failed += 1
        else:
            print(f"PASS input {key}: the sign-off run read this version")

    cases = [(mode, corner) for mode in args.modes for corner in corners]
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        sessions = {case: pool.submit(handoff_figures, args, *case) for case in cases}
        for mode, corner in cases:
            label = f"{mode} {corner}"
            try:
                expected = signoff_figures(report, args.signoff, mode, corner)
            except Unreadable as error:
                print(f"FAIL {label} sign-off: {error}")
                failed += 1
                expected = None
            try:
                measured = sessions[(mode, corner)].result()
            except Unreadable as error:
                print(f"FAIL {label} hand-off: {error}")
                failed += 1
                continue
            if expected is None:
                continue
            for item in sorted(set(expected) | set(measured), key=lambda name: (name.split()[0], name)):
                name = f"{label} {item.replace('_', ' ')}"
                if item not in expected or item not in measured:
                    print(f"FAIL {name}: only {'sign-off' if item in expected else 'the hand-off'} has it")
                    failed += 1
                    continue
                difference = measured[item] - expected[item]
                ok = abs(difference) <= args.tolerance
                print(f"{'PASS' if ok else 'FAIL'} {name}: sign-off {expected[item]:.3f} ps, hand-off "
                      f"{measured[item]:.3f} ps, difference {difference:+.3f} ps (tolerance {args.tolerance:g} ps)")
                failed += not ok
    print(f"{'FAIL' if failed else 'PASS'} hand-off constraints: {failed} items failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
