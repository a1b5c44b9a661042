#!/usr/bin/env bash
set -euo pipefail

usage="usage: eqcheck.sh [--remove-port PORT].. [--rtl-revision REV] [--expect-difference] WORK_DIR NETLIST STAGES_DIR, with DESIGN, THREADS, SYNTH, EQCHECK, EQCHECK_LIBS, SYNTH_RECORD, RTL_FILES and RTL_INCLUDES set"
removed_ports=()
rtl_revision=""
expect_difference=no
while [ $# -gt 0 ]; do
    case "$1" in
        --remove-port) removed_ports+=("${2:?$usage}"); shift 2 ;;
        --rtl-revision) rtl_revision="${2:?$usage}"; shift 2 ;;
        --expect-difference) expect_difference=yes; shift ;;
        -*) echo "$usage" >&2; exit 1 ;;
        *) break ;;
    esac
done
work_dir="${1:?$usage}"
netlist="${2:?$usage}"
stages="${3:?$usage}"
: "${DESIGN:?$usage}" "${THREADS:?$usage}" "${SYNTH:?$usage}" "${EQCHECK:?$usage}" "${EQCHECK_LIBS:?$usage}" "${SYNTH_RECORD:?$usage}" "${RTL_FILES:?$usage}"
[ -f "$netlist" ] || { echo "eqcheck: no netlist $netlist" >&2; exit 1; }
[ -d "$stages" ] || { echo "eqcheck: no stages folder $stages" >&2; exit 1; }

# the checker refuses paths through a symbolic link and inputs in its own folder
mkdir -p "$work_dir"
work_dir=$(realpath "$work_dir")
rm -rf "$work_dir/in" "$work_dir/rtl" "$work_dir/job.yaml" "$work_dir/report.json"
mkdir -p "$work_dir/in"
cp "$netlist" "$work_dir/in/netlist.v"
cp -r "$stages" "$work_dir/in/stages"

# RTL of a committed revision, for a netlist built before the working tree changed
rtl_files="$RTL_FILES"
rtl_includes="${RTL_INCLUDES:-}"
if [ -n "$rtl_revision" ]; then
    mkdir -p "$work_dir/rtl"
    git rev-parse --verify "$rtl_revision^{commit}" > "$work_dir/rtl/revision"
    git show "$rtl_revision:design.json" > "$work_dir/rtl/design.json"
    design_list() {
        python3 -c 'import json, sys; print(*json.load(open(sys.argv[1]))[sys.argv[2]])' "$work_dir/rtl/design.json" "$1"
    }
    rtl_files=$(design_list files)
    rtl_includes=$(design_list inc)
    [ -n "$rtl_files" ] || { echo "eqcheck: $rtl_revision lists no RTL files" >&2; exit 1; }
    for path in $rtl_files; do
        mkdir -p "$work_dir/rtl/$(dirname "$path")"
        git show "$rtl_revision:$path" > "$work_dir/rtl/$path"
    done
    for folder in $rtl_includes; do
        git archive "$rtl_revision" "$folder" | tar -x -C "$work_dir/rtl"
    done
    rtl_files=$(for path in $rtl_files; do printf '%s ' "$work_dir/rtl/$path"; done)
    rtl_includes=$(for folder in $rtl_includes; do printf '%s ' "$work_dir/rtl/$folder"; done)
fi

# the reference has to be the RTL that synthesis read, by the run record's checksums
python3 - "$SYNTH_RECORD" "${rtl_revision:+$work_dir/rtl}" $rtl_files <<'PY'
import hashlib, json, os, sys
record, root, files = sys.argv[1], sys.argv[2], sys.argv[3:]
read = {item["path"]: item["sha256"] for item in json.load(open(record))["inputs"] if item["role"] == "rtl"}
given = {os.path.relpath(path, root) if root else path: path for path in files}
if set(read) != set(given):
    sys.exit(f"eqcheck: synthesis read {len(read)} RTL files and the reference has {len(given)}, "
             f"unlike in {' '.join(sorted(set(read) ^ set(given)))}; "
             "name the commit that the netlist was built from with EQUIV_RTL_REVISION")
for name, path in sorted(given.items()):
    if hashlib.sha256(open(path, "rb").read()).hexdigest() != read[name]:
        sys.exit(f"eqcheck: {name} is not the file that synthesis read; "
                 "name the commit that the netlist was built from with EQUIV_RTL_REVISION")
PY

# outputs taken off the netlist copy
# A port that the netlist lacks fails here, so that a renamed port cannot slip through as removed.
if [ ${#removed_ports[@]} -gt 0 ]; then
    python3 - "$work_dir/in/netlist.v" "$DESIGN" "${removed_ports[@]}" <<'PY'
import re, sys
path, top, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
text = open(path).read()
header = re.search(r"^module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S | re.M)
if header is None:
    sys.exit(f"eqcheck: no module {top} in {path}")
names = [name.strip() for name in header.group(1).split(",")]
for port in ports:
    if port not in names:
        sys.exit(f"eqcheck: the netlist has no port {port}")
    names.remove(port)
    text, count = re.subn(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;)", r"\1wire\2", text, flags=re.M)
    if count != 1:
        sys.exit(f"eqcheck: {port} is not declared once as an output")
ports_text = ",\n    ".join(names)
text = text[:header.start(1)] + ports_text + text[header.end(1):]
open(path, "w").write(text)
PY
fi

libraries=()
lib_options=()
for library in $EQCHECK_LIBS; do
    libraries+=("'$(realpath "$library")'")
    lib_options+=(--lib "$(realpath "$library")")
done
include_options=()
for folder in $rtl_includes; do
    include_options+=(-I "$folder")
done
remove_options=()
for port in "${removed_ports[@]}"; do
    remove_options+=(--remove-port "$port")
done

# reference: the RTL as word-level cells
"$SYNTH" ref --top "$DESIGN" "${lib_options[@]}" "${include_options[@]}" "${remove_options[@]}" \
    --findings "$work_dir/in/reference.findings" -o "$work_dir/in/reference.v" $rtl_files \
    > "$work_dir/reference.log" 2>&1 || { tail -n 20 "$work_dir/reference.log"; exit 1; }
for port in "${removed_ports[@]}"; do
    if grep -Eq "^\s*output\b.*\b$port\s*;" "$work_dir/in/reference.v"; then
        echo "eqcheck: the reference still has the output $port" >&2
        exit 1
    fi
done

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
status=0
"$EQCHECK" --config job.yaml || status=$?

# a broken netlist passes only as a difference that the checker shows
if [ "$expect_difference" = yes ]; then
    verdict=$(python3 -c 'import json; print(json.load(open("report.json"))["verdict"])' 2>/dev/null || echo none)
    if [ $status -eq 1 ] && [ "$verdict" = NOT-EQUIVALENT ]; then
        echo "eqcheck: the broken netlist differs from the RTL, as it should"
        exit 0
    fi
    echo "eqcheck: the broken netlist was not shown to differ (exit $status, verdict $verdict)" >&2
    exit 1
fi
[ $status -eq 0 ] || exit $status

# The checker drops cells that the libraries lack and names their count in the pass line. Only
# the placed netlist's tap cells, which have no pins, may go.
python3 - in/netlist.v <<'PY'
import json, re, sys
# an unconnected tie cell, such as a spare, stays in the proof as a constant and is not dropped
pinless = len([cell for cell in re.findall(r"^\s*(\w+)\s+\S+\s*\(\s*\)\s*;", open(sys.argv[1]).read(), re.M)
               if not cell.startswith("TIE")])
dropped = json.load(open("report.json"))["counted"]["instances_dropped"]
if dropped != [0, pinless]:
    sys.exit(f"eqcheck: {dropped[0]} cells of the reference and {dropped[1]} of the netlist were dropped, "
             f"where only the netlist's {pinless} cells without pins may be")
PY
