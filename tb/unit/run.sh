#!/usr/bin/env bash
# Unit testbenches in both simulators
set -u

cd "$(dirname "$0")/../.."
build=${UNIT_BUILD:-build/unit}
if [ -z "${UNIT_SIM:-}" ]; then
  echo "unit: UNIT_SIM names no four-state simulator command"
  exit 1
fi
mkdir -p "$build"
passed=0
failed=0

# Build and run one testbench in Verilator and in the four-state simulator
run_unit() {
  local name=$1
  local list=tb/unit/$name.f
  local log=$build/$name

  echo "unit $name: verilator"
  if verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -f "$list" \
      --top-module "${name}_tb" -Mdir "$log.verilator" -o "${name}_tb" > "$log.build.log" 2>&1 \
    && "$log.verilator/${name}_tb" > "$log.verilator.log" 2>&1 \
    && grep -q "^UNIT PASS" "$log.verilator.log"; then
    echo "unit $name: verilator pass"
    passed=$((passed + 1))
  else
    echo "unit $name: verilator FAIL (see $log.build.log and $log.verilator.log)"
    failed=$((failed + 1))
  fi

  echo "unit $name: four-state"
  if $UNIT_SIM -f "$list" --top "${name}_tb" > "$log.four_state.log" 2>&1 \
    && grep -q "^UNIT PASS" "$log.four_state.log"; then
    echo "unit $name: four-state pass"
    passed=$((passed + 1))
  else
    echo "unit $name: four-state FAIL (see $log.four_state.log)"
    failed=$((failed + 1))
  fi
}

# Input, setup, store, register port, attribute pipe and top
run_unit prim_in
run_unit setup
run_unit store
run_unit regs
run_unit attr
run_unit walker
run_unit hiz
run_unit fine
run_unit top
# Quad output and sequencer at 16 pixels a cycle
# Their benches expect four lanes a beat, so they run with the package at 16.
mkdir -p "$build/size"
sed 's/PIXELS_PER_CYCLE = [0-9]*;/PIXELS_PER_CYCLE = 16;/' rtl/vrast_pkg.sv > "$build/size/vrast_pkg_16.sv"
sed "s|^rtl/vrast_pkg.sv$|$build/size/vrast_pkg_16.sv|" rtl/files.f > "$build/size/files_16.f"
for name in quad_out ctx; do
  sed -e "s|^rtl/vrast_pkg.sv$|$build/size/vrast_pkg_16.sv|" -e "s|^-f rtl/files.f$|-f $build/size/files_16.f|" \
    "tb/unit/$name.f" > "$build/size/$name.f"
done
run_unit_list() {
  local name=$1
  local list=$2
  local log=$build/$name

  echo "unit $name: verilator"
  if verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -f "$list" \
      --top-module "${name}_tb" -Mdir "$log.verilator" -o "${name}_tb" > "$log.build.log" 2>&1 \
    && "$log.verilator/${name}_tb" > "$log.verilator.log" 2>&1 \
    && grep -q "^UNIT PASS" "$log.verilator.log"; then
    echo "unit $name: verilator pass"
    passed=$((passed + 1))
  else
    echo "unit $name: verilator FAIL (see $log.build.log and $log.verilator.log)"
    failed=$((failed + 1))
  fi

  echo "unit $name: four-state"
  if $UNIT_SIM -f "$list" --top "${name}_tb" > "$log.four_state.log" 2>&1 \
    && grep -q "^UNIT PASS" "$log.four_state.log"; then
    echo "unit $name: four-state pass"
    passed=$((passed + 1))
  else
    echo "unit $name: four-state FAIL (see $log.four_state.log)"
    failed=$((failed + 1))
  fi
}
run_unit_list quad_out "$build/size/quad_out.f"
run_unit_list ctx "$build/size/ctx.f"

# Fine rasterizer at 16 pixels a cycle, and the size 12 that must not elaborate
mkdir -p "$build/size"
sed 's/PIXELS_PER_CYCLE = [0-9]*;/PIXELS_PER_CYCLE = 16;/' rtl/vrast_pkg.sv > "$build/size/vrast_pkg_16.sv"
sed 's/PIXELS_PER_CYCLE = [0-9]*;/PIXELS_PER_CYCLE = 12;/' rtl/vrast_pkg.sv > "$build/size/vrast_pkg_12.sv"
echo "unit fine at 16 pixels: verilator"
if verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style "$build/size/vrast_pkg_16.sv" rtl/vrast_fine.sv \
    tb/unit/fine_tb.sv --top-module fine_tb -Mdir "$build/size/fine16" -o fine_tb > "$build/size/fine16.build.log" 2>&1 \
  && "$build/size/fine16/fine_tb" > "$build/size/fine16.log" 2>&1 \
  && grep -q "^UNIT PASS" "$build/size/fine16.log"; then
  echo "unit fine at 16 pixels: pass"
  passed=$((passed + 1))
else
  echo "unit fine at 16 pixels: FAIL (see $build/size/fine16.log)"
  failed=$((failed + 1))
fi
echo "unit fine at 12 pixels: elaboration must fail"
if verilator --lint-only "$build/size/vrast_pkg_12.sv" rtl/vrast_fine.sv --top-module vrast_fine \
    > "$build/size/fine12.log" 2>&1; then
  echo "unit fine at 12 pixels: FAIL, elaborated"
  failed=$((failed + 1))
elif grep -q "only 16 and 8 are supported" "$build/size/fine12.log"; then
  echo "unit fine at 12 pixels: refused as expected"
  passed=$((passed + 1))
else
  echo "unit fine at 12 pixels: FAIL, stopped for another reason (see $build/size/fine12.log)"
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
