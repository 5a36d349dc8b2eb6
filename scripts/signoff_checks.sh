#!/usr/bin/env bash
# Sign-off checks of one level's final layout
set -u
cd "$(dirname "$0")/.."

# Choose the level
# The base is the layout that the flow builds, through its hold repair. ECO 1
# is the released layout, from which the hand-off views are built.
level=${1:-}
case "$level" in
  base)
    final=build/flow/results/asap7/vrast/eco
    config=signoff/vrast.toml
    ;;
  eco1)
    final=build/flow/results/asap7/vrast/eco1
    config=signoff/vrast_eco1.toml
    ;;
  *)
    echo "usage: $0 base|eco1"
    exit 2
    ;;
esac
logs=build/signoff_checks/$level
passed=0
failed=0
failed_names=""

# Run one check and count its result
check() {
  local name=$1
  shift
  local log=$logs/$name.log
  echo "signoff $level: $name started at $(date +%H:%M:%S)"
  if "$@" > "$log" 2>&1; then
    echo "signoff $level: $name passed"
    passed=$((passed + 1))
  else
    echo "signoff $level: $name FAILED, last lines of $log:"
    tail -15 "$log"
    failed=$((failed + 1))
    failed_names="$failed_names $name"
  fi
}

mkdir -p "$logs"
if [ ! -f "$final/6_final.def" ] || [ ! -f "$final/6_final.v" ]; then
  echo "signoff $level: no final layout in $final"
  exit 1
fi

# Own checks on the final layout and netlist
# ECO 1 runs the reset test and the shift timing from its patched copies, and
# shows them failing on the base layout. The base shows the scan_en timing
# failing on its bad constraints. ECO 1's patch leaves that part of the shift
# timing unchanged, so its level runs no bad case of its own.
check scan-shift make finalsim-scan FINAL_RESULTS="$final"
if [ "$level" = base ]; then
  check reset-x make finalsim-reset FINAL_RESULTS="$final"
  check shift-timing make shift-timing FINAL_RESULTS="$final"
  check shift-timing-bad make shift-timing-bad FINAL_RESULTS="$final"
else
  check reset-x make eco1-reset FINAL_RESULTS="$final"
  check scan-out make eco1-scan-out FINAL_RESULTS="$final"
  check shift-timing make eco1-shift-timing FINAL_RESULTS="$final"
  check eco1-bad make eco1-bad FINAL_RESULTS="$final"
fi
check latencies make finalsim-latency FINAL_RESULTS="$final"
check bus-report make bus-report FINAL_RESULTS="$final"
check slvt make slvt PLACED_DEF="$final/6_final.def"
check utilization make check-floorplan PLACED_DEF="$final/6_final.def"
check clock-tree make clock-report CLOCK_DEF="$final/6_final.def" CLOCK_SPEF="$final/6_final.spef"

# Hand-off views and their checks
# They come from the ECO layout. Its whole sign-off compares the committed
# abstract and timing models with these, so the views are built first. The
# Liberty check runs from the ECO's patched copy, which leaves out scan_out.
if [ "$level" = eco1 ]; then
  check views make views FINAL_RESULTS="$final"
  check views-lef make views-check-lef FINAL_RESULTS="$final"
  check views-lef-bad make views-check-lef-bad FINAL_RESULTS="$final"
  check views-liberty make eco1-views-check-liberty FINAL_RESULTS="$final"
  check views-liberty-bad make eco1-views-check-liberty-bad FINAL_RESULTS="$final"
  check pin-order make pin-order-compare FINAL_RESULTS="$final"
  check pin-order-bad make pin-order-bad
fi

# Whole sign-off run
# SIGNOFF_RECORD=1 renews the level's row of runs/signoff.csv, for a new layout
# whose figures the record does not hold yet.
record_option=""
if [ -n "${SIGNOFF_RECORD:-}" ]; then
  record_option="--record"
fi
check signoff signoff run "$config" -j 4 $record_option --out "build/signoff/$(basename "$config" .toml)"

# Hand-off clock latency with sign-off's parasitics
check clock-latency make clock-latency ECO_DEF="$final/6_final.def" \
  SIGNOFF_RUN="build/signoff/$(basename "$config" .toml)" \
  CLOCK_LATENCY_REPORT="build/clock_latency_$level.txt"

echo "signoff $level: failed:${failed_names:- none}"
echo "signoff $level: $passed passed, $failed failed"
test "$failed" -eq 0
