#!/usr/bin/env bash
# Workload throughput across BINS
set -euo pipefail
cd "$(dirname "$0")/.."

limit=6000
failed=0

fail() {
    echo "bins: $*" >&2
    exit 1
}

[ -f rtl/kdb.sv ] || fail "rtl/kdb.sv not found"
[ -f model/gen_cases.py ] || fail "model/gen_cases.py not found"

for bins in 16 32 48; do
    folder=build/bins/$bins
    rm -rf "$folder"
    mkdir -p "$folder"

    # Generate the expected results for this BINS
    echo "bins: BINS $bins, generating cases into $folder/cases"
    if ! python3 model/gen_cases.py --bins "$bins" --out "$folder/cases" > "$folder/cases.log" 2>&1; then
        tail -n 20 "$folder/cases.log" >&2
        fail "case generation failed for BINS $bins"
    fi
    [ -f "$folder/cases/work_0.in.hex" ] || fail "no workload cases in $folder/cases"

    # Copy the RTL with the top's default BINS changed
    cp -r rtl "$folder/rtl"
    matches=$(grep -c -E 'parameter +(int +)?BINS *= *[0-9]+\b' "$folder/rtl/kdb.sv" || true)
    [ "$matches" -eq 1 ] || fail "expected one 'parameter ... BINS = N' in rtl/kdb.sv, found $matches"
    sed -i -E "s/(parameter +(int +)?BINS *= *)[0-9]+\b/\1$bins/" "$folder/rtl/kdb.sv"

    # Build and run the workload on the copy
    echo "bins: BINS $bins, building and running the workload"
    status=0
    BENCH_RTL_DIR="$folder/rtl" BENCH_BUILD_DIR="$folder/bench" BENCH_EXTRA_ARGS="+cases=$folder/cases" \
        scripts/bench.sh workload > "$folder/bench.log" 2>&1 || status=$?
    cycles=$(sed -n 's/^FIGURE tile_cycles \([0-9][0-9]*\)$/\1/p' "$folder"/bench/logs/*workload*.log 2>/dev/null | tail -n 1)
    if [ "$status" -ne 0 ] || [ -z "$cycles" ]; then
        grep -E "ERROR|FAIL|bench:" "$folder/bench.log" | head -n 8 >&2 || true
        echo "BINS $bins tile_cycles none (workload failed, see $folder/bench.log)"
        failed=$((failed + 1))
        continue
    fi
    echo "BINS $bins tile_cycles $cycles"
    if [ "$cycles" -gt "$limit" ]; then
        echo "bins: BINS $bins takes $cycles cycles, above the limit of $limit"
        failed=$((failed + 1))
    fi
done

[ "$failed" -eq 0 ] || fail "$failed of 3 BINS settings failed"
echo "bins: every BINS setting within $limit cycles"
