#!/usr/bin/env bash
# Mutant proofs
set -u
cd "$(dirname "$0")"
work=${FORMAL_DIR:-../../build/formal}
jobs_max=${FORMAL_JOBS:-3}
task_timeout=${FORMAL_TIMEOUT:-600}
mkdir -p "$work"
rm -f "$work"/*.result
ulimit -v 8000000

command -v sby >/dev/null || { echo "formal: sby not found"; exit 1; }

# Run one task and compare its verdict with the expected one. A task that
# reaches the time limit ends without a verdict and counts as failed.
check() {
  local file=$1 task=$2 expected=$3
  local log="$work/${file}_$task.log"
  echo "formal: $file $task, expecting $expected"
  timeout "$task_timeout" sby -f -j 1 -d "$work/${file}_$task" "$file.sby" "$task" > "$log" 2>&1
  local verdict
  verdict=$(sed -n 's/.*DONE (\([A-Z]*\),.*/\1/p' "$log" | tail -1)
  if [ "$verdict" = "$expected" ]; then
    echo "formal: ok, $file $task $verdict"
    echo ok > "$work/${file}_$task.result"
  else
    echo "formal: FAILED, $file $task ended ${verdict:-without a verdict}, log in $log"
    echo failed > "$work/${file}_$task.result"
  fi
}

# Start one task once a job slot is free
start() {
  while [ "$(jobs -rp | wc -l)" -ge "$jobs_max" ]; do
    wait -n
  done
  check "$@" &
}

# Reach a split node of the second level with every table claim given
start tables cover PASS

# Show that each harness finds a real difference, the longest tasks first
start tables control FAIL
start sequencer m98_free_nodes FAIL
start core control FAIL
start sequencer m103_control FAIL
start sequencer m98_control FAIL
start top m103_control FAIL

# Prove the node table lemma, one group of claims a task
for task in fetch_queues next_node copy_ring node_ring next_id writes this_slot rings order copy_ports \
            fetch_stages node_read split_stages split_jobs split_opens split_result results; do
  start tables "$task" PASS
done

# Prove the claims
start sequencer m103 PASS
start sequencer m98 PASS
start top m103 PASS
start core m103 PASS
start core m98 PASS
wait

passed=$(cat "$work"/*.result | grep -c '^ok$')
failed=$(cat "$work"/*.result | grep -c '^failed$')
echo "formal: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
