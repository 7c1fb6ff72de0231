#!/usr/bin/env bash
# Mutant proofs
set -u
cd "$(dirname "$0")"
work=${FORMAL_DIR:-../../build/formal}
mkdir -p "$work"
ulimit -v 8000000

command -v sby >/dev/null || { echo "formal: sby not found"; exit 1; }
passed=0
failed=0

# Run one task and compare its verdict with the expected one
check() {
  local file=$1 task=$2 expected=$3
  local log="$work/${file}_$task.log"
  echo "formal: $file $task, expecting $expected"
  sby -f -j 1 -d "$work/${file}_$task" "$file.sby" "$task" > "$log" 2>&1
  local verdict
  verdict=$(sed -n 's/.*DONE (\([A-Z]*\),.*/\1/p' "$log" | tail -1)
  if [ "$verdict" = "$expected" ]; then
    echo "formal: ok, $file $task $verdict"
    passed=$((passed + 1))
  else
    echo "formal: FAILED, $file $task ended ${verdict:-without a verdict}, log in $log"
    failed=$((failed + 1))
  fi
}

# Prove the claims
check sequencer m103 PASS
check sequencer m98 PASS
check top m103 PASS
check core m103 PASS
check core m98 PASS

# Show that each harness finds a real difference
check sequencer m103_control FAIL
check sequencer m98_control FAIL
check sequencer m98_free_nodes FAIL
check top m103_control FAIL
check core control FAIL

echo "formal: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
