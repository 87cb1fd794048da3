#!/usr/bin/env bash
# Builds the stats back unit testbench for each STATS_CYCLES and runs it against the solver model.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/stats_back
mkdir -p "$build"
cd "$root"

python3 tests/unit/stats_back_case.py "$build/case" --seed 1

status=0
for cycles in 2 3 4; do
  work=$build/sc$cycles
  mkdir -p "$work"
  sed "s/localparam int STATS_CYCLES = [0-9]*;/localparam int STATS_CYCLES = $cycles;/" rtl/porgy_pkg.sv > "$work/porgy_pkg.sv"
  if ! verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal \
    --top-module porgy_stats_back_tb --Mdir "$work/obj" -o porgy_stats_back_tb \
    "$work/porgy_pkg.sv" rtl/porgy_clock_gate.sv rtl/porgy_sram_64x256.sv rtl/porgy_sram_256x128.sv \
    rtl/porgy_carry_save.sv rtl/porgy_solver_mac.sv rtl/porgy_solver_divider.sv rtl/porgy_moments.sv rtl/porgy_solver.sv \
    rtl/porgy_grid.sv sim/ICGx1_ASAP7_75t_R.v sim/fakeram7_64x256.v sim/fakeram_256x128.v sim/porgy_ram_faults.v \
    tests/unit/porgy_stats_back_tb.sv > "$work/build.log" 2>&1; then
    tail -n 20 "$work/build.log"
    echo "STATS BACK UNIT FAIL"
    exit 1
  fi
  for mode in steady gaps; do
    plus=""
    if [ "$mode" = gaps ]; then
      plus=+gaps
    fi
    if ! "$work/obj/porgy_stats_back_tb" "+case=$build/case" $plus > "$work/$mode.log" 2>&1; then
      status=1
    fi
    if ! grep -q "STATS BACK UNIT PASS" "$work/$mode.log"; then
      status=1
    fi
    echo "STATS_CYCLES=$cycles $mode:"
    grep -E "^frame|PASS|FAIL|ERROR" "$work/$mode.log" | head -n 12 | sed 's/^/  /'
  done
done

if [ "$status" -eq 0 ]; then
  echo "STATS BACK UNIT PASS"
else
  echo "STATS BACK UNIT FAIL"
fi
exit "$status"
