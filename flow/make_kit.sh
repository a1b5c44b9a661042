#!/usr/bin/env bash
set -euo pipefail

source_dir="${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7"
target_dir="${1:?usage: make_kit.sh TARGET_DIR [WITHDRAWN_MACRO...]}"
shift
withdrawn=("$@")

[ -d "$source_dir" ] || { echo "make_kit: no platform at $source_dir" >&2; exit 1; }

# copy without the withdrawn macros
excludes=()
for macro in "${withdrawn[@]}"; do
    excludes+=(--exclude "*${macro}[._]*")
done
mkdir -p "$target_dir"
rsync -a --delete --chmod=u+w "${excludes[@]}" "$source_dir/" "$target_dir/"

# a withdrawn shape must leave no view and no reference behind
status=0
for macro in "${withdrawn[@]}"; do
    views=$(find "$target_dir" -name "*${macro}*")
    if [ -n "$views" ]; then
        echo "make_kit: views of $macro remain:" >&2
        echo "$views" >&2
        status=1
    fi
    if grep -rlIq -- "$macro" "$target_dir"; then
        echo "make_kit: files still name $macro:" >&2
        grep -rlI -- "$macro" "$target_dir" >&2
        status=1
    fi
done
exit $status
