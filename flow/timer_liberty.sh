#!/usr/bin/env bash
set -euo pipefail

source_lib="${1:?usage: timer_liberty.sh SOURCE TARGET}"
target_lib="${2:?usage: timer_liberty.sh SOURCE TARGET}"

# The clock-to-output arc of each clock gate that acts while the gate is open loses its condition. The
# open timer otherwise passes no clock edge through a gate whose enable or scan_en is held at 1, and in
# shift mode leaves every register behind a gate unclocked. This is the copy that sign-off times with.
awk '
  /^[ \t]*pin \(/ { gate_output = 0; in_timing = 0 }
  /^[ \t]*clock_gate_out_pin : true;/ { gate_output = 1 }
  /^[ \t]*timing \(\) \{/ { in_timing = 1 }
  /^[ \t]*(cell_rise|cell_fall|rise_transition|fall_transition|internal_power) / { in_timing = 0 }
  gate_output && in_timing && /^[ \t]*when : "\(ENA\) \+ \(!ENA \* SE\)";/ { dropped++; next }
  { print }
  END { print dropped + 0 > "/dev/stderr" }
' "$source_lib" 2> "$target_lib.count" > "$target_lib"

gates=$(grep -c 'clock_gating_integrated_cell' "$source_lib" || true)
dropped=$(cat "$target_lib.count")
rm -f "$target_lib.count"
if [ "$dropped" != "$gates" ]; then
    echo "timer_liberty: $source_lib has $gates clock gates, and $dropped arc conditions were dropped" >&2
    rm -f "$target_lib"
    exit 1
fi
