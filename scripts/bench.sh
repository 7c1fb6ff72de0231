#!/usr/bin/env bash
# Testbench build and runs
set -euo pipefail
cd "$(dirname "$0")/.."

# Another RTL copy, build folder and plusargs can be given for sweeps of BINS
rtl_dir=${BENCH_RTL_DIR:-rtl}
build_dir=${BENCH_BUILD_DIR:-build/bench}
extra_args=${BENCH_EXTRA_ARGS:-}
period_ns=0.937
run_limit_s=60
total_limit_s=40

fail() {
    echo "bench: $*" >&2
    exit 1
}

command -v verilator >/dev/null || fail "verilator not found"
command -v python3 >/dev/null || fail "python3 not found"
[ -f design.json ] || fail "design.json not found"

# Read the sources, the bench and its runs
listing=$(python3 - "$rtl_dir" <<'EOF'
import json
import sys

rtl_dir = sys.argv[1]
design = json.load(open("design.json"))
bench = design["bench"]
for name in design["files"]:
    if name.startswith("rtl/"):
        name = rtl_dir + name[3:]
    print("design", name)
for name in bench["files"]:
    print("bench", name)
print("top", bench["top"])
print("timescale", bench.get("timescale") or "1ns/1ps")
for entry in bench["plusargs"]:
    print("run", entry)
EOF
) || fail "cannot read design.json"

design_files=()
bench_files=()
runs=()
top=""
timescale=""
while read -r kind value; do
    case $kind in
        design) design_files+=("$value") ;;
        bench) bench_files+=("$value") ;;
        top) top=$value ;;
        timescale) timescale=$value ;;
        run) runs+=("$value") ;;
    esac
done <<< "$listing"
[ ${#runs[@]} -gt 0 ] || fail "design.json lists no bench runs"

# Simulation models of the macros and the clock gate cell
models=(sim/*.v)
[ -e "${models[0]}" ] || fail "no simulation models in sim/"
for file in "${design_files[@]}" "${bench_files[@]}" "${models[@]}"; do
    [ -f "$file" ] || fail "missing source $file"
done

# Build
mkdir -p "$build_dir/logs"
echo "bench: building $top from ${#design_files[@]} design files into $build_dir"
build_start=$SECONDS
if ! verilator --binary --timing -Wno-fatal -j 4 --timescale "$timescale" \
        --top-module "$top" -Mdir "$build_dir/obj" -o "$top" \
        "${models[@]}" "${design_files[@]}" "${bench_files[@]}" > "$build_dir/build.log" 2>&1; then
    tail -n 30 "$build_dir/build.log" >&2
    fail "build failed, see $build_dir/build.log"
fi
binary="$build_dir/obj/$top"
[ -x "$binary" ] || fail "build left no binary"
echo "bench: built in $((SECONDS - build_start)) s"

# Pick the runs, by name (test=random,seed=2) or by test (random)
selected=()
for entry in "${runs[@]}"; do
    name=$(echo "$entry" | sed -e 's/^+//' -e 's/ +/,/g')
    test=$(echo "$entry" | sed -n 's/.*+test=\([^ ]*\).*/\1/p')
    if [ $# -eq 0 ]; then
        selected+=("$entry")
        continue
    fi
    for wanted in "$@"; do
        if [ "$wanted" = "$name" ] || [ "$wanted" = "$test" ]; then
            selected+=("$entry")
            break
        fi
    done
done
[ ${#selected[@]} -gt 0 ] || fail "no run matches: $*"

# Run each entry from the project root
passed=0
failed=0
total_ms=0
for entry in "${selected[@]}"; do
    name=$(echo "$entry" | sed -e 's/^+//' -e 's/ +/,/g')
    log="$build_dir/logs/$(echo "$name" | tr '=,/' '-__').log"
    start_ms=$(date +%s%3N)
    # shellcheck disable=SC2086
    timeout "$run_limit_s" "$binary" $entry $extra_args "+period_ns=$period_ns" > "$log" 2>&1 && status=0 || status=$?
    elapsed_ms=$(( $(date +%s%3N) - start_ms ))
    total_ms=$((total_ms + elapsed_ms))
    # The simulator finishes its time step after $finish, so the verdict is the last line before that
    last=$(awk '/^- (.*: Verilog \$finish|S i m u l a t i o n)/ { exit } !/^(FIGURE |- )/ && NF { line = $0 } END { print line }' "$log")
    verdict=PASS
    if [ "$last" != "BENCH PASS" ] || grep -q -E "BENCH FAIL|%Error|%Fatal|Assertion failed" "$log"; then
        verdict=FAIL
    fi
    [ "$status" -eq 0 ] || verdict=FAIL
    grep "^FIGURE " "$log" | sed "s/^/  $name: /" || true
    printf "%-4s %-28s %6.1f s  %s\n" "$verdict" "$name" "$(awk "BEGIN { print $elapsed_ms / 1000 }")" "$log"
    if [ "$verdict" = PASS ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        grep -m 5 -E "ERROR|BENCH FAIL|%Error|%Fatal" "$log" | sed 's/^/    /' || true
    fi
done

# The sign-off bounds all runs together
printf "bench: runs took %.1f s together\n" "$(awk "BEGIN { print $total_ms / 1000 }")"
if [ $# -eq 0 ] && [ "$total_ms" -gt $((total_limit_s * 1000)) ]; then
    echo "bench: runs exceed the $total_limit_s s that the sign-off allows"
    failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
