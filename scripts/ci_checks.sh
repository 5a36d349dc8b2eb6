#!/usr/bin/env bash
# Continuous integration checks
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failed_names=""

# Run one check and count its result
check() {
  local name=$1
  shift
  local log=build/ci/$name.log
  echo "ci: $name started at $(date +%H:%M:%S)"
  if "$@" > "$log" 2>&1; then
    echo "ci: $name passed"
    passed=$((passed + 1))
  else
    echo "ci: $name FAILED, last lines of $log:"
    tail -25 "$log"
    failed=$((failed + 1))
    failed_names="$failed_names $name"
  fi
}

mkdir -p build/ci

# Function: units, top-level bench with lock and design, mutants
check unit make unit
check bench make bench
check mutants make mutants

# Implementation: flow through global placement and its checks
check place make place
check check-floorplan make check-floorplan
check check-floorplan-bad make check-floorplan-bad
check slvt make slvt
check early make early
check equiv make equiv

echo "ci: failed:${failed_names:- none}"
echo "$passed passed, $failed failed"
test "$failed" -eq 0
