"""Group the setup ends that scripts/grade_cause.tcl wrote into path classes.

Usage: grade_cause.py setup_SS.csv MARGIN_PS

A class is a start group and an end group: the register's name without its bit index and the
synthesis suffix, or the port's name without its index. For each class the table gives the ends, the
worst slack, and the worst path's cells, wires, depth and clock parts. The clock's derate share is
what the 5% late and early derates take on the launch and capture clock paths below the last pin
that they share (the timer credits the shared part back as reconvergence pessimism); the clock column
is the launch clock's latency less the capture clock's and less that credit, so the time that the
clock takes from the path.
Any row that can't be read stops the script with an error.
"""
import csv
import statistics
import sys
from collections import defaultdict

COLUMNS = ("end,end_group,start,start_group,clock,period,slack,arrival,required,launch_latency,capture_latency,"
           "crpr,skew,uncertainty,setup_time,clock_to_output,cell,wire,depth,hold_buffers,hold_buffer_delay,"
           "start_scan_step_um,start_output_loads,end_output_port,common_clock_pin,clock_derate").split(",")
NUMBERS = ("period", "slack", "arrival", "required", "capture_latency", "crpr", "skew", "uncertainty", "setup_time", "cell", "wire")
LONG_STEP_UM = 20.0


def number(row, key, line):
    try:
        return float(row[key])
    except (TypeError, ValueError):
        sys.exit(f"grade cause: line {line}: {key} is '{row[key]}', not a number")


def unit(group):
    return group.rsplit(".", 1)[0] if "." in group else "port"


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    path, margin = sys.argv[1], float(sys.argv[2])
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames != COLUMNS:
            sys.exit(f"grade cause: {path} has columns {reader.fieldnames}, not {COLUMNS}")
        rows = []
        for line, row in enumerate(reader, start=2):
            if None in row or any(row[key] is None for key in COLUMNS):
                sys.exit(f"grade cause: line {line} has {len(row)} fields")
            for key in NUMBERS:
                row[key] = number(row, key, line)
            row["depth"] = int(number(row, "depth", line))
            row["hold_buffers"] = int(number(row, "hold_buffers", line))
            row["hold_buffer_delay"] = number(row, "hold_buffer_delay", line)
            registered = row["launch_latency"] != ""
            row["launch_latency"] = number(row, "launch_latency", line) if registered else None
            row["clock_to_output"] = number(row, "clock_to_output", line) if registered else None
            step = row["start_scan_step_um"]
            row["start_scan_step_um"] = number(row, "start_scan_step_um", line) if step != "" else None
            if row["slack"] > margin:
                sys.exit(f"grade cause: line {line}: slack {row['slack']} is beyond the margin of {margin} ps")
            if registered and row["clock_derate"] == "":
                sys.exit(f"grade cause: line {line}: a register start with no shared clock pin")
            row["derate"] = number(row, "clock_derate", line) if registered else None
            row["clock"] = row["launch_latency"] - row["capture_latency"] - row["crpr"] if registered else None
            rows.append(row)
    if not rows:
        print(f"grade cause: no end within {margin} ps")
        return

    failing = [row for row in rows if row["slack"] < 0]
    print(f"grade cause: {len(rows)} ends within {margin:g} ps, {len(failing)} failing, "
          f"worst {min(row['slack'] for row in rows):.1f} ps")

    def table(key, title):
        classes = defaultdict(list)
        for row in rows:
            classes[key(row)].append(row)
        print(f"\n{title}")
        print(f"{'start':44s} {'end':44s} {'ends':>5s} {'fail':>5s} {'worst':>7s} {'cells':>6s} {'wires':>6s} "
              f"{'depth':>5s} {'c2q':>5s} {'launch':>6s} {'capt':>6s} {'clock':>6s} {'derate':>6s} {'hold':>4s} {'step':>6s}")
        for name, members in sorted(classes.items(), key=lambda item: min(r["slack"] for r in item[1])):
            worst = min(members, key=lambda r: r["slack"])
            fails = sum(1 for r in members if r["slack"] < 0)

            def show(value, form):
                return format(value, form) if value is not None else "-"
            print(f"{name[0][:44]:44s} {name[1][:44]:44s} {len(members):5d} {fails:5d} {worst['slack']:7.1f} "
                  f"{worst['cell']:6.1f} {worst['wire']:6.1f} {worst['depth']:5d} {show(worst['clock_to_output'], '5.1f')} "
                  f"{show(worst['launch_latency'], '6.1f')} {worst['capture_latency']:6.1f} {show(worst['clock'], '6.1f')} {show(worst['derate'], '6.1f')} "
                  f"{worst['hold_buffers']:4d} {show(worst['start_scan_step_um'], '6.1f')}")

    table(lambda r: (unit(r["start_group"]), unit(r["end_group"])), "by start and end unit")
    table(lambda r: (r["start_group"], r["end_group"]), "by start and end group")

    held = [row for row in rows if row["hold_buffers"]]
    held_failing = [row for row in failing if row["hold_buffers"]]
    print(f"\nhold buffers on the path: {len(held)} of {len(rows)} ends ({len(held_failing)} of {len(failing)} failing), "
          f"{sum(r['hold_buffer_delay'] for r in held):.1f} ps in all, "
          f"largest {max((r['hold_buffer_delay'] for r in held), default=0):.1f} ps")
    steps = [row["start_scan_step_um"] for row in rows if row["start_scan_step_um"] is not None]
    long_steps = [row for row in rows if (row["start_scan_step_um"] or 0) > LONG_STEP_UM]
    long_failing = [row for row in failing if (row["start_scan_step_um"] or 0) > LONG_STEP_UM]
    if steps:
        print(f"start register's scan step: median {statistics.median(steps):.1f} um, largest {max(steps):.1f} um; "
              f"{len(long_steps)} ends ({len(long_failing)} failing) start at a register whose step is over "
              f"{LONG_STEP_UM:g} um")
    derates = [row["derate"] for row in rows if row["derate"] is not None]
    if derates:
        print(f"clock derates on the unshared clock path: median {statistics.median(derates):.1f} ps, "
              f"largest {max(derates):.1f} ps")


if __name__ == "__main__":
    main()
