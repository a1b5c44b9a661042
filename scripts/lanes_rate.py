#!/usr/bin/env python3
"""Decode rate of the workload run at each LANES value against the required LANES/8.

Each argument is a workload log in a folder named lanes_N, as `make bench-lanes` writes it. A log
passes when it holds exactly one line `FIGURE decode_vertices_per_cycle X` and X is at least N/8,
rounded as the bench prints it (three decimals). A log that can't be read, a folder without a LANES
value, a missing, repeated or unparsed figure, and a rate below N/8 each fail, and so does a call
without logs.
"""
import os
import re
import sys

FIGURE = re.compile(r"^FIGURE decode_vertices_per_cycle(?:\s+(\S+))?\s*$")
FOLDER = re.compile(r"^lanes_(\d+)$")


def check(path):
    folder = FOLDER.match(os.path.basename(os.path.dirname(os.path.abspath(path))))
    if folder is None:
        return f"FAIL {path}: its folder is not named lanes_N"
    lanes = int(folder.group(1))
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        return f"FAIL LANES {lanes}: {path} cannot be read ({error})"
    found = [FIGURE.match(line) for line in lines]
    found = [match for match in found if match]
    if len(found) != 1:
        return f"FAIL LANES {lanes}: {len(found)} decode-rate figures in {path}, expected 1"
    text = found[0].group(1)
    try:
        rate = float(text)
    except (TypeError, ValueError):
        return f"FAIL LANES {lanes}: decode-rate figure {text!r} in {path} is not a number"
    required = round(lanes / 8, 3)
    verdict = "PASS" if rate >= required else "FAIL"
    return f"{verdict} LANES {lanes}: {rate:.3f} vertices per cycle, required {required:.3f} (LANES/8)"


def main(paths):
    if not paths:
        print("FAIL no workload logs given")
        return 1
    results = [check(path) for path in paths]
    for line in results:
        print(line)
    failed = sum(not line.startswith("PASS") for line in results)
    print(f"{len(results) - failed} of {len(results)} LANES values meet LANES/8")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
