#!/usr/bin/env bash
# Sign-off checks of the final layout
set -u
cd "$(dirname "$0")/.."

final=${FINAL_RESULTS:-build/flow/results/asap7/vrast/eco}
logs=build/signoff_checks
passed=0
failed=0
failed_names=""

# Run one check and count its result
check() {
  local name=$1
  shift
  local log=$logs/$name.log
  echo "signoff: $name started at $(date +%H:%M:%S)"
  if "$@" > "$log" 2>&1; then
    echo "signoff: $name passed"
    passed=$((passed + 1))
  else
    echo "signoff: $name FAILED, last lines of $log:"
    tail -15 "$log"
    failed=$((failed + 1))
    failed_names="$failed_names $name"
  fi
}

mkdir -p "$logs"
if [ ! -f "$final/6_final.def" ] || [ ! -f "$final/6_final.v" ]; then
  echo "signoff: no final layout in $final"
  exit 1
fi

# Own checks on the final layout and netlist
check scan-shift make finalsim-scan FINAL_RESULTS="$final"
check reset-x make finalsim-reset FINAL_RESULTS="$final"
check latencies make finalsim-latency FINAL_RESULTS="$final"
check shift-timing make shift-timing FINAL_RESULTS="$final"
check bus-report make bus-report FINAL_RESULTS="$final"
check slvt make slvt PLACED_DEF="$final/6_final.def"
check utilization make check-floorplan PLACED_DEF="$final/6_final.def"
check clock-tree make clock-report CLOCK_DEF="$final/6_final.def" CLOCK_SPEF="$final/6_final.spef"

# Hand-off views and their checks
# The whole sign-off compares the committed abstract and timing models with
# these, so the views are built first.
check views make views FINAL_RESULTS="$final"
check views-lef make views-check-lef FINAL_RESULTS="$final"
check views-lef-bad make views-check-lef-bad FINAL_RESULTS="$final"
check views-liberty make views-check-liberty FINAL_RESULTS="$final"
check views-liberty-bad make views-check-liberty-bad FINAL_RESULTS="$final"
check pin-order make pin-order-compare FINAL_RESULTS="$final"
check pin-order-bad make pin-order-bad

# Whole sign-off run
check signoff signoff run signoff/vrast.toml -j 4

# Hand-off clock latency with sign-off's parasitics
check clock-latency make clock-latency ECO_DEF="$final/6_final.def"

echo "signoff: failed:${failed_names:- none}"
echo "$passed passed, $failed failed"
test "$failed" -eq 0
