#!/usr/bin/env bash
# Full sign-off of both levels
set -u
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
logs=build/signoff/logs
mkdir -p "$logs"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAIL ($((SECONDS - start)) s)"
  fi
}

# A step beside the next ones, logged to a file of its own
background() {
  local name=$1
  shift
  echo "=== $name: started, log $logs/$name.log"
  ( start=$SECONDS
    if "$@" > "$logs/$name.log" 2>&1; then
      echo "pass $((SECONDS - start))" > "$logs/$name.status"
    else
      echo "FAIL $((SECONDS - start))" > "$logs/$name.status"
    fi ) &
}

# Wait for one step in the background to end, leaving its verdict to collect
await() {
  while [ ! -f "$logs/$1.status" ]; do
    sleep 10
  done
}

collect() {
  wait
  local name
  for name in "$@"; do
    local status=missing seconds=0
    if [ -f "$logs/$name.status" ]; then
      read -r status seconds < "$logs/$name.status"
    fi
    tail -3 "$logs/$name.log" 2>/dev/null
    if [ "$status" = pass ]; then
      passed=$((passed + 1))
      echo "=== $name: pass ($seconds s)"
    else
      failed=$((failed + 1))
      failures+=("$name")
      echo "=== $name: FAIL ($status, $seconds s)"
    fi
  done
}
rm -f "$logs"/*.status

# The partition to GDS with its views
step flow_partition make -f flow/flow.mk gds-subcarrier_eq views-subcarrier_eq THREADS="$threads"

# The partition's sign-off and own checks beside the top's flow
background signoff_partition signoff run signoff/subcarrier_eq.toml -j 4 --out build/signoff/subcarrier_eq
background checks_partition make -f checks/checks.mk scan-shift-subcarrier_eq four-state-subcarrier_eq
step flow_top make -f flow/flow.mk gds-aarhus_eq THREADS="$threads"
step floorplan_final make -f flow/flow.mk check-final-top check-final-top-case THREADS=2

# Flat timing, the hand-off views, and the scan shift, four-state and memory BIST runs on the
# final netlists, beside the sign-off of both levels
background checks_top make -f checks/checks.mk scan-shift-aarhus_eq four-state-aarhus_eq
background bist_final make -f checks/checks.mk bist-final
background handoff make -f flow/flow.mk handoff THREADS=2
background flat_timing make -f checks/targets.mk flat-sta

# The top's sign-off counts each partition with the power and the GDS that the partition's own run
# judged, so it starts once that run has ended. Started beside it, it found no partition run and
# failed levels and record (power 27.2 mW against 219.4 mW, make-signoff-10).
await signoff_partition
step signoff_top signoff run signoff/aarhus_eq.toml -j "$threads" --out build/signoff/aarhus_eq
collect signoff_partition checks_partition checks_top bist_final handoff flat_timing

# The read-back never builds a view, so it runs after the views are built
step handoff_check make -f flow/flow.mk handoff-check THREADS=2
step targets make -f checks/targets.mk targets

if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
