#!/usr/bin/env python3
"""Run every bench run of design.json at each of a list of core clock periods.

The bench is built once in Verilator (--binary --timing), as sign-off builds it, and each run of
design.json's bench.plusargs runs at each period with +period_ns=P added last. A run passes when
the simulator exits 0 within the time limit, its last BENCH line is BENCH PASS, and it prints no
BENCH FAIL, ERROR or %Error line. A run that prints no BENCH line fails. The script prints one line
for each run and period and a summary. It exits 1 when any run fails, and 2 when the bench can't
be built or a source or run is missing.

Options:
  --out DIR           build and log folder (emptied first)
  --periods LIST      comma-separated periods in ns
  --tb DIR            take the bench files (their base names in design.json) from DIR instead
  --extra FILE        one more source file, such as a trace monitor (repeatable)
  --plusarg ARG       one more plusarg for every run (repeatable)
  --run ARGS          a run's plusargs, in place of design.json's runs (repeatable)
  --threads N         runs side by side and build jobs
  --limit S           seconds a run may take

With a trace monitor that prints "TRACE phases" and "TRACE transfer phases ps:" lines
(tests/bench_trace), the summary also gives, for each period, the distinct phases of the hclk
edges that start AHB transfers, over all runs, and the largest gap between them.
"""

import argparse
import concurrent.futures
import json
import os
import shutil
import subprocess
import sys
import time


def judge(code, text):
    """Return (passed, reason) for one run's exit code and output."""
    lines = text.splitlines()
    bench = [line.strip() for line in lines if line.startswith("BENCH")]
    if not bench:
        return False, "no BENCH line"
    if code != 0:
        return False, f"exit {code}: {first_error(text) or bench[-1]}"
    if bench[-1] != "BENCH PASS":
        return False, first_error(text) or bench[-1]
    for line in lines:
        if "BENCH FAIL" in line or "ERROR" in line or "%Error" in line:
            return False, line.strip()[:160]
    return True, "BENCH PASS"


def first_error(text):
    for line in text.splitlines():
        if "ERROR" in line or "%Error" in line:
            return line.strip()[:160]
    return ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--periods", required=True)
    parser.add_argument("--tb", default="")
    parser.add_argument("--extra", action="append", default=[])
    parser.add_argument("--plusarg", action="append", default=[])
    parser.add_argument("--run", action="append", default=[])
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--limit", type=float, default=120.0)
    args = parser.parse_args()

    design = json.load(open("design.json"))
    periods = [p.strip() for p in args.periods.split(",") if p.strip()]
    for period in periods:
        float(period)
    runs = args.run or design["bench"]["plusargs"]
    if not runs or not periods:
        print("bench periods: no runs or no periods")
        return 2

    bench_files = design["bench"]["files"]
    if args.tb:
        bench_files = [os.path.join(args.tb, os.path.basename(name)) for name in bench_files]
    sources = list(design["files"])
    sources += ["models/fakeram_256x128.sv", "models/fakeram7_64x256.sv", "tests/xreset/ICGx1_ASAP7_75t_R.sv"]
    sources += bench_files + args.extra
    for name in sources:
        if not os.path.isfile(name):
            print(f"bench periods: missing source {name}")
            return 2

    if os.path.isdir(args.out):
        shutil.rmtree(args.out)
    os.makedirs(args.out)
    top = design["bench"]["top"]
    build = os.path.join(args.out, "obj")
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-j", str(args.threads),
               "--top", top, "-Mdir", build] + sources
    start = time.time()
    with open(os.path.join(args.out, "build.log"), "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    binary = os.path.join(build, "V" + top)
    if result.returncode != 0 or not os.path.isfile(binary):
        print(f"bench periods: the bench did not build (exit {result.returncode}), see {args.out}/build.log")
        return 2
    print(f"bench built in {time.time() - start:.0f} s")

    jobs = []
    for period in periods:
        for number, run in enumerate(runs, 1):
            jobs.append((period, number, run))

    def execute(job):
        period, number, run = job
        log = os.path.join(args.out, f"p{period}_run{number}.log")
        arguments = [binary] + run.split() + args.plusarg + [f"+period_ns={period}"]
        began = time.time()
        try:
            result = subprocess.run(arguments, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                    stdin=subprocess.DEVNULL, timeout=args.limit)
            text = result.stdout.decode(errors="replace")
            code = result.returncode
        except subprocess.TimeoutExpired as expired:
            text = (expired.stdout or b"").decode(errors="replace")
            code = None
        with open(log, "w") as handle:
            handle.write(text)
        if code is None:
            return job, False, f"time limit of {args.limit:.0f} s", "", time.time() - began
        passed, reason = judge(code, text)
        phases = [line for line in text.splitlines() if line.startswith("TRACE phases")]
        listed = [line for line in text.splitlines() if line.startswith("TRACE transfer phases ps:")]
        if listed:
            values = [int(word) for word in listed[-1].split(":", 1)[1].split()]
            transfer_phases.setdefault(period, set()).update(values)
        return job, passed, reason, phases[-1] if phases else "", time.time() - began

    failed = 0
    seconds = {}
    transfer_phases = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.threads) as pool:
        results = list(pool.map(execute, jobs))
    for (period, number, run), passed, reason, phases, spent in results:
        seconds[period] = seconds.get(period, 0.0) + spent
        word = "PASS" if passed else "FAIL"
        if not passed:
            failed += 1
        line = f"{word} {period} ns run {number} ({run}): {reason}"
        if phases:
            line += f" | {phases}"
        print(line)
    # with the trace monitor: the phases of the AHB transfers of all runs at each period
    for period in periods:
        if period not in transfer_phases:
            continue
        values = sorted(transfer_phases[period])
        span = int(round(float(period) * 1000))
        if not values:
            print(f"phases at {period} ns: no transfer")
            continue
        gaps = [b - a for a, b in zip(values, values[1:])] + [values[0] + span - values[-1]]
        print(f"phases at {period} ns: transfers of all runs at {len(values)} distinct phases, "
              f"largest gap {max(gaps)} ps of {span}")
    reasons = {}
    for job, passed, reason, phases, spent in results:
        if not passed:
            key = reason.split("ERROR", 1)[-1].split(":")[0].strip()
            reasons[key] = reasons.get(key, 0) + 1
    for key in sorted(reasons):
        print(f"failed {reasons[key]} times: {key}")
    slowest = max(seconds.values())
    print(f"bench periods: {len(runs)} runs at {len(periods)} periods, {len(jobs) - failed} passed, "
          f"{failed} failed; slowest period's runs took {slowest:.1f} s together")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
