#!/usr/bin/env bash
# Four-state reset check
set -euo pipefail
cd "$(dirname "$0")/.."

fail() {
    echo "xcheck: $*" >&2
    exit 1
}

[ $# -ge 2 ] || fail "usage: scripts/xcheck.sh WORK_DIR rtl|NETLIST..."
work_dir=$1
shift
limit_s=${SIM_TIMEOUT_S:-600}
source_dir=${XCHECK_SOURCE:-.}
rtl_dir=${XCHECK_RTL_DIR:-$source_dir/rtl}
bench=tests/xcheck/kdb_xcheck_tb.sv
macro_models=(sim/fakeram_256x128.v sim/fakeram_256x64.v sim/fakeram7_256x32.v)

# Check the inputs
[ -n "${SIM_COMMAND:-}" ] || fail "SIM_COMMAND is not set; run this through make xcheck"
read -r -a simulator <<< "$SIM_COMMAND"
command -v "${simulator[0]}" >/dev/null || fail "${simulator[0]} not found"
command -v python3 >/dev/null || fail "python3 not found"
for file in "$bench" "${macro_models[@]}" sim/ICGx1_ASAP7_75t_R.v; do
    [ -f "$file" ] || fail "$file not found"
done
[ -d "$source_dir" ] || fail "source folder $source_dir not found"
[ -f "$source_dir/design.json" ] || fail "$source_dir/design.json not found"
for design in "$@"; do
    if [ "$design" != rtl ]; then
        [ -f "$design" ] || fail "$design not found"
        [ -n "${SIM_CELLS:-}" ] && [ -f "$SIM_CELLS" ] || fail "no cell model list in SIM_CELLS for $design"
    fi
done

# List the RTL of the revision's source copy
# XCHECK_RTL_DIR can still point at another rtl folder, to try a fix before it is committed.
rtl_files=$(python3 - "$source_dir" "$rtl_dir" <<'EOF'
import json
import os
import sys

source_dir, rtl_dir = sys.argv[1:]
for name in json.load(open(os.path.join(source_dir, "design.json")))["files"]:
    path = rtl_dir + name[3:] if name.startswith("rtl/") else os.path.join(source_dir, name)
    print(os.path.normpath(path))
EOF
) || fail "cannot read $source_dir/design.json"
while read -r file; do
    [ -f "$file" ] || fail "$file not found"
done <<< "$rtl_files"
mkdir -p "$work_dir"

passed=0
failed=0
for design in "$@"; do
    if [ "$design" = rtl ]; then
        name=rtl
        shown="RTL in $rtl_dir"
    else
        name=$(basename "$(dirname "$design")")_$(basename "$design" .v)
        shown=$design
    fi
    log=$work_dir/$name.log
    rm -f "$work_dir/$name.f" "$log"

    # List the sources: the RTL with the clock gate's model, or a netlist with the kit's cells
    {
        if [ "$design" = rtl ]; then
            echo "$rtl_files"
            echo sim/ICGx1_ASAP7_75t_R.v
        else
            cat "$SIM_CELLS"
            echo "$design"
        fi
        printf '%s\n' "${macro_models[@]}"
        echo "$bench"
    } > "$work_dir/$name.f"

    # Simulate from unknown values through both resets
    echo "xcheck: $shown from unknown values, limit ${limit_s} s"
    start_s=$SECONDS
    status=0
    timeout "$limit_s" "${simulator[@]}" -f "$work_dir/$name.f" --top kdb_xcheck_tb > "$log" 2>&1 || status=$?
    grep -E '^xcheck: ' "$log" | sed "s/^xcheck: /xcheck: $name: /" || true
    [ $status -ne 124 ] || fail "$name did not finish in ${limit_s} s"

    # Judge the closing line
    summary=$(grep -E '^xcheck: [0-9]+ core and [0-9]+ APB samples, [0-9]+ reads, [0-9]+ unknown$' "$log" || true)
    [ -n "$summary" ] || fail "$name exited with $status and no closing line, see $log"
    read -r core_samples apb_samples reads unknowns <<< "$(sed -E \
        's/^xcheck: ([0-9]+) core and ([0-9]+) APB samples, ([0-9]+) reads, ([0-9]+) unknown$/\1 \2 \3 \4/' <<< "$summary")"
    if [ $status -eq 0 ] && [ "$unknowns" -eq 0 ] && [ "$core_samples" -gt 0 ] && [ "$apb_samples" -gt 0 ] &&
        [ "$reads" -eq 9 ]; then
        passed=$((passed + 1))
        echo "xcheck: $name passed in $((SECONDS - start_s)) s"
    else
        failed=$((failed + 1))
        echo "xcheck: $name FAILED in $((SECONDS - start_s)) s, $unknowns unknown samples, see $log"
    fi
done

echo "xcheck: $passed passed, $failed failed"
[ $failed -eq 0 ]
