#!/usr/bin/env bash
# CI steps
set -u
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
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

mkdir -p build

# Documents
step docs python3 scripts/check_docs.py doc/*.rst README.rst

# Unit tests
step unit_partition python3 tests/unit/partition/run_partition_test.py --threads 2
step unit_estimator python3 tests/unit/estimator/run.py
step unit_control bash tests/unit/control/run.sh
step unit_view bash tests/unit/view/run.sh
step unit_top python3 tests/unit/top/run.py --threads 2

# Sign-off of RTL and bench, with coverage and mutants, at both levels
step signoff_partition signoff run signoff/subcarrier_eq.toml --only lock,design,bench,coverage,mutants -j "$threads" --out build/ci/signoff_subcarrier_eq
step signoff_top signoff run signoff/aarhus_eq.toml --only lock,design,bench,coverage,mutants -j "$threads" --out build/ci/signoff_aarhus_eq

# Partition flow through placement, floorplan check and its bad case, early sign-off
step flow make -f flow/flow.mk flow-ci THREADS="$threads"

if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
