#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

ITEMS = ["four-state start", "l2_req_valid", "l2_rsp_ready", "tl_dec_ready", "tl_fet_ready", "tl_done_valid",
         "vx_valid", "vx_miss", "ahb_readyout", "ahb_resp"]


def main():
    parser = argparse.ArgumentParser(description="control outputs after reset in a four-state simulation")
    parser.add_argument("--log", required=True, help="where the simulation's output is kept")
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("command", nargs=argparse.REMAINDER, help="-- and the simulation command")
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        print("FAIL reset simulation: no simulation command")
        return 1

    os.makedirs(os.path.dirname(args.log) or ".", exist_ok=True)
    status = None
    problem = None
    with open(args.log, "w") as log:
        try:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            problem = f"did not end within {args.timeout} s"
        except OSError as error:
            problem = f"could not start ({error.strerror}: {command[0]})"

    results = {}
    ended = False
    with open(args.log, errors="replace") as handle:
        for line in handle:
            line = line.rstrip("\n")
            match = re.match(r"(PASS|FAIL) ([^:]+): (.*)", line)
            if match and match.group(2) in ITEMS:
                results[match.group(2)] = (match.group(1), match.group(3))
            elif line == "XRESET END":
                ended = True

    failed = 0
    for item in ITEMS:
        verdict, detail = results.get(item, ("FAIL", "no result in the simulation's output"))
        print(f"{verdict} {item}: {detail}")
        failed += verdict != "PASS"
    if problem:
        print(f"FAIL reset simulation: {problem}, see {args.log}")
        failed += 1
    elif not ended or (status != 0 and not failed):
        print(f"FAIL reset simulation: exit status {status}{'' if ended else ', no end line'}, see {args.log}")
        failed += 1
    else:
        print(f"PASS reset simulation: ran to its end (exit status {status})")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
