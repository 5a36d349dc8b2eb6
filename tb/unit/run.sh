#!/usr/bin/env bash
# Unit testbenches in both simulators
set -u

cd "$(dirname "$0")/../.."
build=${UNIT_BUILD:-build/unit}
if [ -z "${UNIT_SIM:-}" ]; then
  echo "unit: UNIT_SIM names no four-state simulator command"
  exit 1
fi
if [ -z "${UNIT_SIM_START:-}" ] || [ "${UNIT_SIM_START/SEED/}" = "$UNIT_SIM_START" ]; then
  echo "unit: UNIT_SIM_START names no four-state simulator command with a random start state SEED"
  exit 1
fi
start_seeds="1 2 3 4"
mkdir -p "$build"
passed=0
failed=0

# Build and run one testbench in Verilator and in the four-state simulator
# Every progress line names the unit and the pixels per cycle of its package.
run_unit() {
  local name=$1
  local size=$2
  local list=$3
  local log=$build/$size/$name
  local label="unit $name at $size pixels"

  echo "$label: verilator"
  if verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -f "$list" \
      --top-module "${name}_tb" -Mdir "$log.verilator" -o "${name}_tb" > "$log.build.log" 2>&1 \
    && "$log.verilator/${name}_tb" > "$log.verilator.log" 2>&1 \
    && grep -q "^UNIT PASS" "$log.verilator.log"; then
    echo "$label: verilator pass"
    passed=$((passed + 1))
  else
    echo "$label: verilator FAIL (see $log.build.log and $log.verilator.log)"
    failed=$((failed + 1))
  fi

  echo "$label: four-state"
  if $UNIT_SIM -f "$list" --top "${name}_tb" > "$log.four_state.log" 2>&1 \
    && grep -q "^UNIT PASS" "$log.four_state.log"; then
    echo "$label: four-state pass"
    passed=$((passed + 1))
  else
    echo "$label: four-state FAIL (see $log.four_state.log)"
    failed=$((failed + 1))
  fi
}

# Run a bench again from random start states in both simulators
# Whether an assertion fires in scan shift depends on the registers' start state, so the
# unit-level top runs from several. The Verilator model is the one that run_unit built.
run_start_states() {
  local name=$1
  local size=$2
  local list=$3
  local log=$build/$size/$name
  local seed
  local label

  for seed in $start_seeds; do
    label="unit $name at $size pixels, start state $seed"
    echo "$label: verilator"
    if [ -x "$log.verilator/${name}_tb" ] \
      && "$log.verilator/${name}_tb" +verilator+rand+reset+2 +verilator+seed+$seed \
        > "$log.verilator.start$seed.log" 2>&1 \
      && grep -q "^UNIT PASS" "$log.verilator.start$seed.log"; then
      echo "$label: verilator pass"
      passed=$((passed + 1))
    else
      echo "$label: verilator FAIL (see $log.verilator.start$seed.log)"
      failed=$((failed + 1))
    fi

    echo "$label: four-state"
    if ${UNIT_SIM_START//SEED/$seed} -f "$list" --top "${name}_tb" > "$log.four_state.start$seed.log" 2>&1 \
      && grep -q "^UNIT PASS" "$log.four_state.start$seed.log"; then
      echo "$label: four-state pass"
      passed=$((passed + 1))
    else
      echo "$label: four-state FAIL (see $log.four_state.start$seed.log)"
      failed=$((failed + 1))
    fi
  done
}

# Count a step that could not be prepared as a failure
fail_setup() {
  echo "unit: FAIL, $1"
  failed=$((failed + 1))
}

# Write a copy of the package at another size, with file lists that name it
# Each list names the package directly or through rtl/files.f, and both are swapped.
write_size() {
  local size=$1
  local folder=$build/$size
  shift

  mkdir -p "$folder"
  sed "s/PIXELS_PER_CYCLE = [0-9]*;/PIXELS_PER_CYCLE = $size;/" rtl/vrast_pkg.sv > "$folder/vrast_pkg.sv"
  if ! grep -q "PIXELS_PER_CYCLE = $size;" "$folder/vrast_pkg.sv"; then
    fail_setup "no package at $size pixels (rtl/vrast_pkg.sv does not set PIXELS_PER_CYCLE)"
    return 1
  fi
  sed "s|^rtl/vrast_pkg.sv$|$folder/vrast_pkg.sv|" rtl/files.f > "$folder/files.f"
  for name in "$@"; do
    sed -e "s|^rtl/vrast_pkg.sv$|$folder/vrast_pkg.sv|" -e "s|^-f rtl/files.f$|-f $folder/files.f|" \
      "tb/unit/$name.f" > "$folder/$name.f"
    if grep -q "rtl/vrast_pkg.sv\|rtl/files.f" "$folder/$name.f" \
      || ! grep -q "$folder/vrast_pkg.sv\|$folder/files.f" "$folder/$name.f"; then
      fail_setup "the list of $name does not take the package at $size pixels"
      return 1
    fi
  done
}

# Read the shipped size from the package
shipped=$(sed -n 's/^ *localparam int PIXELS_PER_CYCLE = \([0-9]*\);.*/\1/p' rtl/vrast_pkg.sv)
if [ -z "$shipped" ]; then
  fail_setup "PIXELS_PER_CYCLE not found in rtl/vrast_pkg.sv"
  echo "$passed passed, $failed failed"
  exit 1
fi

# Run every unit with the shipped package
echo "unit: every unit at $shipped pixels a cycle, shipped package"
mkdir -p "$build/$shipped"
for name in prim_in setup store regs attr walker hiz fine quad_out ctx top; do
  run_unit "$name" "$shipped" "tb/unit/$name.f"
done
run_start_states top "$shipped" tb/unit/top.f

# Run the units whose width follows the package at 16 pixels a cycle
# The walker's bench follows it through the hierarchical Z stage that it drives.
sized="walker hiz fine quad_out ctx top"
if [ "$shipped" = 16 ]; then
  echo "unit: the shipped size is 16, so the runs at 16 are those above"
else
  echo "unit: units that follow the package at 16 pixels a cycle"
  if write_size 16 $sized; then
    for name in $sized; do
      run_unit "$name" 16 "$build/16/$name.f"
    done
    run_start_states top 16 "$build/16/top.f"
  fi
fi

# Refuse the fine rasterizer at 12 pixels a cycle in both simulators
echo "unit fine at 12 pixels: elaboration must fail"
if write_size 12; then
  log=$build/12/fine
  if verilator --lint-only "$build/12/vrast_pkg.sv" rtl/vrast_clock_gate.sv sim/ICGx3_ASAP7_75t_L.sv \
      rtl/vrast_fine.sv --top-module vrast_fine \
      > "$log.verilator.log" 2>&1; then
    echo "unit fine at 12 pixels: verilator FAIL, elaborated"
    failed=$((failed + 1))
  elif grep -q "only 16 and 8 are supported" "$log.verilator.log"; then
    echo "unit fine at 12 pixels: verilator refused as expected"
    passed=$((passed + 1))
  else
    echo "unit fine at 12 pixels: verilator FAIL, stopped for another reason (see $log.verilator.log)"
    failed=$((failed + 1))
  fi
  if $UNIT_SIM "$build/12/vrast_pkg.sv" rtl/vrast_clock_gate.sv sim/ICGx3_ASAP7_75t_L.sv rtl/vrast_fine.sv \
      --top vrast_fine > "$log.four_state.log" 2>&1; then
    echo "unit fine at 12 pixels: four-state FAIL, elaborated"
    failed=$((failed + 1))
  elif grep -q "only 16 and 8 are supported" "$log.four_state.log"; then
    echo "unit fine at 12 pixels: four-state refused as expected"
    passed=$((passed + 1))
  else
    echo "unit fine at 12 pixels: four-state FAIL, stopped for another reason (see $log.four_state.log)"
    failed=$((failed + 1))
  fi
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
