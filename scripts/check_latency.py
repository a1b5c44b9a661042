#!/usr/bin/env python3
import argparse
import glob
import json
import os
import re
import sys

FIGURE = "hit_latency_cycles"


def from_report(path, limit):
    failed = 0
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        print(f"FAIL report: {path} cannot be read ({error})")
        return 1
    bench = report.get("checks", {}).get("bench")
    if bench is None:
        print(f"FAIL bench runs: {path} has no bench section")
        return 1
    ok = bench.get("status") == "pass"
    runs = [item for item in bench.get("items", []) if item.get("name", "").startswith("run/")]
    passed = sum(item.get("status") == "pass" for item in runs)
    print(f"{'PASS' if ok else 'FAIL'} bench runs: {passed} of {len(runs)} runs pass, bench status "
          f"{bench.get('status')} in {path}")
    failed += not ok

    figures = report.get("figures", {})
    worst = figures.get(f"bench_max_{FIGURE}")
    workload = figures.get(f"bench_{FIGURE}")
    if not isinstance(worst, (int, float)):
        print(f"FAIL hit latency: {path} has no figure bench_max_{FIGURE}")
        return failed + 1
    ok = worst <= limit
    detail = f"longest hit {worst:g} cycles over all runs (limit {limit})"
    if isinstance(workload, (int, float)):
        detail += f", {workload:g} in the workload run"
    print(f"{'PASS' if ok else 'FAIL'} hit latency: {detail}")
    return failed + (not ok)


def from_logs(paths, limit):
    failed = 0
    for path in paths:
        if not os.path.isfile(path):
            print(f"FAIL log {path}: missing")
            failed += 1
            continue
        found = []
        unparsed = []
        with open(path, errors="replace") as handle:
            for line in handle:
                if line.startswith(f"FIGURE {FIGURE}"):
                    match = re.fullmatch(rf"FIGURE {FIGURE} (\d+)", line.strip())
                    if match:
                        found.append(int(match.group(1)))
                    else:
                        unparsed.append(line.strip())
        if unparsed:
            print(f"FAIL log {path}: unparsed line '{unparsed[0]}'")
        elif not found:
            print(f"FAIL log {path}: no FIGURE {FIGURE} line")
        else:
            ok = max(found) <= limit
            print(f"{'PASS' if ok else 'FAIL'} log {path}: longest hit {max(found)} cycles (limit {limit})")
            failed += not ok
            continue
        failed += 1
    return failed


def main():
    parser = argparse.ArgumentParser(description="fetch hit latency measured by the testbench")
    parser.add_argument("--report", action="append", default=[], help="a sign-off report.json")
    parser.add_argument("--log", action="append", default=[], help="a bench run's log")
    parser.add_argument("--limit", type=int, default=6)
    args = parser.parse_args()

    if args.log:
        failed = from_logs(args.log, args.limit)
    else:
        reports = args.report
        if not reports:
            # the newest sign-off report in which the bench ran
            candidates = []
            for path in glob.glob("build/signoff/*/report.json"):
                try:
                    with open(path) as handle:
                        if "bench" in json.load(handle).get("checks", {}):
                            candidates.append(path)
                except (OSError, ValueError):
                    continue
            if not candidates:
                print("FAIL hit latency: no sign-off report under build/signoff/ in which the bench ran")
                return 1
            reports = [max(candidates, key=os.path.getmtime)]
        failed = sum(from_report(path, args.limit) for path in reports)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
