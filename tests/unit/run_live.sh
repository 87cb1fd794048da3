#!/usr/bin/env bash
# Builds the live coefficient path bench, runs its cases against the model and a corrupted expectation.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/live
package=${PORGY_PKG:-$root/rtl/porgy_pkg.sv}
mkdir -p "$build"
cd "$root"

if ! verilator --binary --timing -j 4 --timescale 1ns/1ps \
  --top-module porgy_live_tb --Mdir "$build/sim" -o porgy_live_tb \
  "$package" rtl/porgy_clock_gate.sv rtl/porgy_carry_save.sv rtl/porgy_booth_encode.sv rtl/porgy_booth_rows.sv rtl/porgy_rf_128x64.sv rtl/porgy_rowinterp.sv rtl/porgy_apply.sv \
  sim/ICGx1_ASAP7_75t_R.v sim/fakeregfile_128x64.v sim/porgy_ram_faults.v \
  tests/unit/porgy_live_tb.sv > "$build/build.log" 2>&1; then
  tail -n 20 "$build/build.log"
  echo "LIVE UNIT FAIL"
  exit 1
fi

bench=$build/sim/porgy_live_tb
status=0

run() {
  local name=$1
  local folder=$2
  shift 2
  if "$bench" "+case=$folder" "$@" > "$build/$name.log" 2>&1 && grep -q "LIVE PASS" "$build/$name.log"; then
    echo "$name: $(grep '^pixels' "$build/$name.log")"
    return 0
  fi
  echo "$name: failed, see $build/$name.log"
  return 1
}

# CASES
python3 tests/unit/live_cases.py frames "$build/frames" --seed 1 > /dev/null
python3 tests/unit/live_cases.py frames "$build/frames_seed2" --seed 2 > /dev/null
run frames "$build/frames" || status=1
run frames_slow_grid "$build/frames_seed2" +grid_latency=4 +grid_stall=30 || status=1
run frames_fast_grid "$build/frames_seed2" +grid_latency=1 || status=1

# INGRESS LATENCY AROUND THE PLANNED THREE CYCLES
# The apply reads node column 0 of the next line after its last row write, and line_ready waits for that.
run frames_slow_ingress "$build/frames" +ingress_delay=20 || status=1
run frames_fast_ingress "$build/frames_seed2" +ingress_delay=1 +grid_latency=1 || status=1

# FULL RATE DOWN TO WIDTH 96
python3 tests/unit/live_cases.py rates "$build/rates" --widths 96,97,100,108,120 > /dev/null
if run rates "$build/rates" +grid_latency=3; then
  if grep "^FRAME" "$build/rates.log" | grep -v " stalls 0 " > /dev/null; then
    echo "rates: a line waited for its coefficients"
    status=1
  fi
else
  status=1
fi

# THE BENCH MUST REJECT A WRONG EXPECTATION
if run corrupt "$build/frames" +corrupt=1 > /dev/null; then
  echo "corrupt: a wrong expected pixel passed"
  status=1
fi

if [ "$status" -eq 0 ]; then
  echo "LIVE UNIT PASS"
else
  echo "LIVE UNIT FAIL"
fi
exit "$status"
