#!/usr/bin/env bash
# Scan shift simulation
set -euo pipefail
cd "$(dirname "$0")/.."

fail() {
    echo "scan: $*" >&2
    exit 1
}

[ $# -eq 3 ] || fail "usage: scripts/scan_shift.sh NETLIST CHAIN_FILE WORK_DIR"
netlist=$1
chain_file=$2
work_dir=$3
limit_s=${SIM_TIMEOUT_S:-900}
liberty_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
bench=tests/scan/kdb_scan_tb.sv

# Check the inputs
[ -n "${SIM_COMMAND:-}" ] || fail "SIM_COMMAND is not set; run this through make scan-shift"
[ -n "${SIM_CELLS:-}" ] || fail "SIM_CELLS is not set; run this through make scan-shift"
read -r -a simulator <<< "$SIM_COMMAND"
command -v "${simulator[0]}" >/dev/null || fail "${simulator[0]} not found"
command -v python3 >/dev/null || fail "python3 not found"
for file in "$netlist" "$chain_file" "$SIM_CELLS" "$bench" sim/fakeram_256x128.v sim/fakeram_256x64.v sim/fakeram7_256x32.v; do
    [ -f "$file" ] || fail "$file not found"
done
[ -d "$liberty_dir" ] || fail "$liberty_dir not found"
mkdir -p "$work_dir"
rm -f "$work_dir/chains.hex" "$work_dir/files.f" "$work_dir/shift.log"
echo "scan: $netlist with the chains of $chain_file"

# Read the chains, find their cells in the netlist and work out each chain's polarity
# A stage inverts when the cell's Liberty function gives QN = !SI with SE high. The wires between
# stages are expected to carry data unchanged, so an inverter on them shows as a failed chain.
python3 - "$netlist" "$chain_file" "$liberty_dir" "$work_dir/chains.hex" <<'EOF'
import glob
import re
import sys

netlist_file, chain_file, liberty_dir, table_file = sys.argv[1:]
chain_count = 16


def fail(message):
    print("scan: " + message, file=sys.stderr)
    sys.exit(1)


# Read the chain list
lengths = {}
cells = {}
for number, line in enumerate(open(chain_file), 1):
    fields = line.split()
    if not fields or fields[0].startswith("#"):
        continue
    if fields[0] == "chain" and len(fields) == 6 and fields[1].isdigit() and fields[5].isdigit():
        chain = int(fields[1])
        if fields[3] != f"scan_in[{chain}]" or fields[4] != f"scan_out[{chain}]":
            fail(f"{chain_file}:{number}: chain {chain} does not run from scan_in[{chain}] to scan_out[{chain}]")
        lengths[chain] = int(fields[5])
    elif fields[0] == "cell" and len(fields) == 4 and fields[1].isdigit() and fields[2].isdigit():
        cells.setdefault(int(fields[1]), []).append((int(fields[2]), fields[3]))
    else:
        fail(f"{chain_file}:{number}: unread line: {line.strip()}")
if sorted(lengths) != list(range(chain_count)):
    fail(f"{chain_file} lists chains {sorted(lengths)}, not 0 to {chain_count - 1}")
for chain, length in lengths.items():
    positions = [position for position, _ in cells.get(chain, [])]
    if positions != list(range(length)):
        fail(f"{chain_file}: chain {chain} has {len(positions)} cells in positions other than 0 to {length - 1}")

# Find the master of every instance
masters = {}
instance = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
for line in open(netlist_file):
    match = instance.match(line)
    if match:
        masters[match.group(2).lstrip("\\")] = match.group(1)
if not masters:
    fail(f"no cell instances read from {netlist_file}")


# Evaluate the shift function of a scan cell from its Liberty view
liberty = {}


def shift_inverts(master):
    match = re.fullmatch(r"(SDF[HL]x\d+)_ASAP7_75t_(R|L|SL)", master)
    if not match:
        fail(f"{master} is not a scan flip-flop")
    flavor = {"R": "RVT", "L": "LVT", "SL": "SLVT"}[match.group(2)]
    files = glob.glob(f"{liberty_dir}/asap7sc7p5t_SEQ_{flavor}_SS_nldm_*.lib")
    if len(files) != 1:
        fail(f"no single SS sequential Liberty file for {flavor} in {liberty_dir}")
    if files[0] not in liberty:
        liberty[files[0]] = open(files[0]).read()
    text = liberty[files[0]]
    start = text.find(f"cell ({master})")
    if start < 0:
        fail(f"{master} not found in {files[0]}")
    end = text.find("\n  cell (", start + 1)
    body = text[start:end if end > 0 else len(text)]
    state = re.search(r"ff\s*\((\w+)\s*,\s*(\w+)\)\s*\{[^}]*next_state\s*:\s*\"([^\"]+)\"", body)
    output = re.search(r"pin\s*\(QN\)\s*\{[^}]*?function\s*:\s*\"([^\"]+)\"", body)
    if not state or not output:
        fail(f"no flip-flop function or QN function for {master} in {files[0]}")
    true_name, false_name, next_state = state.groups()
    expression = next_state.replace("!", " not ").replace("*", " and ").replace("+", " or ")
    results = set()
    for data in (0, 1):
        for scan_in in (0, 1):
            stored = bool(eval(expression, {}, {"D": data, "SE": 1, "SI": scan_in}))
            values = {true_name: stored, false_name: not stored}
            function = output.group(1).strip()
            inverted = function.startswith("!")
            name = function.lstrip("!").strip()
            if name not in values:
                fail(f"cannot read the QN function '{function}' of {master}")
            results.add((scan_in, values[name] != inverted))
    if results == {(0, False), (1, True)}:
        return False
    if results == {(0, True), (1, False)}:
        return True
    fail(f"{master} does not shift SI to QN with SE high")


# Count the inverting stages of each chain
polarity = {}
table = []
for chain in range(chain_count):
    inverts = False
    for _, name in cells[chain]:
        if name not in masters:
            fail(f"chain {chain} lists {name}, which is not in {netlist_file}")
        master = masters[name]
        if master not in polarity:
            polarity[master] = shift_inverts(master)
            print(f"scan: {master} {'inverts' if polarity[master] else 'passes'} SI to QN in shift")
        inverts ^= polarity[master]
    table.append(f"{lengths[chain]:x}\n{int(inverts):x}\n")
open(table_file, "w").write("".join(table))
print(f"scan: {sum(lengths.values())} flip-flops on {chain_count} chains, longest {max(lengths.values())}")
EOF

# List the sources
{
    cat "$SIM_CELLS"
    echo sim/fakeram_256x128.v
    echo sim/fakeram_256x64.v
    echo sim/fakeram7_256x32.v
    echo "$netlist"
    echo "$bench"
} > "$work_dir/files.f"

# Shift
echo "scan: shifting with both clocks at 10 ns, limit ${limit_s} s"
start_s=$SECONDS
status=0
timeout "$limit_s" "${simulator[@]}" -f "$work_dir/files.f" --top kdb_scan_tb "+chains=$work_dir/chains.hex" \
    > "$work_dir/shift.log" 2>&1 || status=$?
grep -E '^scan: ' "$work_dir/shift.log" || true
[ $status -ne 124 ] || fail "the simulation did not finish in ${limit_s} s"

# Judge the closing line
chains=$(grep -c -E '^scan: chain +[0-9]+ (passed|FAILED)' "$work_dir/shift.log" || true)
summary=$(grep -E '^scan: [0-9]+ passed, [0-9]+ failed$' "$work_dir/shift.log" || true)
[ -n "$summary" ] || fail "the simulation exited with $status and no closing line, see $work_dir/shift.log"
read -r passed failed <<< "$(sed -E 's/^scan: ([0-9]+) passed, ([0-9]+) failed$/\1 \2/' <<< "$summary")"
if [ $status -ne 0 ] || [ "$chains" -ne 16 ] || [ "$passed" -ne 16 ] || [ "$failed" -ne 0 ]; then
    fail "$passed of 16 chains passed and $failed failed, in $((SECONDS - start_s)) s"
fi
echo "scan: every chain shifts as listed, in $((SECONDS - start_s)) s"
