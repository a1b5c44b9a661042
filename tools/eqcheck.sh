#!/usr/bin/env bash
set -euo pipefail

usage="usage: eqcheck.sh WORK_DIR NETLIST STAGES_DIR, with DESIGN, THREADS, SYNTH, EQCHECK, EQCHECK_LIBS, RTL_FILES and RTL_INCLUDES set"
work_dir="${1:?$usage}"
netlist="${2:?$usage}"
stages="${3:?$usage}"
: "${DESIGN:?$usage}" "${THREADS:?$usage}" "${SYNTH:?$usage}" "${EQCHECK:?$usage}" "${EQCHECK_LIBS:?$usage}" "${RTL_FILES:?$usage}"
[ -f "$netlist" ] || { echo "eqcheck: no netlist $netlist" >&2; exit 1; }
[ -d "$stages" ] || { echo "eqcheck: no stages folder $stages" >&2; exit 1; }

# the checker refuses paths through a symbolic link and inputs in its own folder
mkdir -p "$work_dir"
work_dir=$(realpath "$work_dir")
rm -rf "$work_dir/in" "$work_dir/job.yaml" "$work_dir/report.json"
mkdir -p "$work_dir/in"
cp "$netlist" "$work_dir/in/netlist.v"
cp -r "$stages" "$work_dir/in/stages"

libraries=()
lib_options=()
for library in $EQCHECK_LIBS; do
    libraries+=("'$(realpath "$library")'")
    lib_options+=(--lib "$(realpath "$library")")
done
include_options=()
for folder in ${RTL_INCLUDES:-}; do
    include_options+=(-I "$folder")
done

# reference: the RTL as word-level cells
"$SYNTH" ref --top "$DESIGN" "${lib_options[@]}" "${include_options[@]}" \
    --findings "$work_dir/in/reference.findings" -o "$work_dir/in/reference.v" $RTL_FILES \
    > "$work_dir/reference.log" 2>&1 || { tail -n 20 "$work_dir/reference.log"; exit 1; }

# Where the RTL leaves a value open (an x, an undriven net, full_case or parallel_case), the
# reference's x may take any value in the netlist.
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case) ' "$work_dir/in/reference.findings"; then
    golden_x=dont_care
fi

# With two clocks the guard against new pulses on clocks and resets gives no answer, so
# control_rule is off and glitches and crossings are left to sign-off. scan_en is held low, as in
# functional operation.
cat > "$work_dir/job.yaml" <<JOB
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: '$DESIGN'
verilog_design2_top: '$DESIGN'
liberty_files: [$(IFS=,; echo "${libraries[*]}")]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['clk', 'hclk']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
report_json: report.json
log_file: eqcheck.log
threads: $THREADS
budget_wall_s: 3600
JOB

cd "$work_dir"
"$EQCHECK" --config job.yaml
