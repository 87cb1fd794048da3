#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/unit/mbist
mkdir -p "$build"
cd "$root"

if ! verilator --binary --timing -j 4 --timescale 1ns/1ps \
  --top-module porgy_mbist_tb --Mdir "$build" -o porgy_mbist_tb \
  rtl/porgy_pkg.sv rtl/porgy_clock_gate.sv rtl/porgy_reset_sync.sv \
  rtl/porgy_sram_256x32.sv rtl/porgy_sram_128x64.sv rtl/porgy_sram_256x128.sv rtl/porgy_sram_64x256.sv \
  rtl/porgy_rf_128x64.sv rtl/porgy_mbist.sv \
  sim/ICGx1_ASAP7_75t_R.v sim/fakeram7_256x32.v sim/fakeram7_128x64.v sim/fakeram_256x128.v \
  sim/fakeram7_64x256.v sim/fakeregfile_128x64.v sim/porgy_ram_faults.v \
  tests/unit/porgy_mbist_tb.sv > "$build/build.log" 2>&1; then
  tail -n 20 "$build/build.log"
  echo "MBIST UNIT FAIL"
  exit 1
fi

bench=$build/porgy_mbist_tb
status=0

run() {
  local name=$1
  shift
  if "$bench" "$@" > "$build/$name.log" 2>&1; then
    echo "$name: $(grep 'mbist cycles' "$build/$name.log" | head -1)"
    return 0
  fi
  echo "$name: failed, see $build/$name.log"
  return 1
}

# CLEAN AND FAULTY MACROS
run clean || status=1
for instance in u_sram_256x32 u_sram_128x64 u_sram_256x128 u_sram_64x256 u_rf_128x64; do
  run "fault_$instance" "+ram_fault=$instance" +expect=fail || status=1
done

# THE BENCH MUST REJECT A WRONG EXPECTATION
if run wrong_pass +ram_fault=u_sram_64x256 > /dev/null; then
  echo "wrong_pass: a faulty macro passed"
  status=1
fi
if run wrong_fail +expect=fail > /dev/null; then
  echo "wrong_fail: a clean run failed the test"
  status=1
fi

if [ "$status" -eq 0 ]; then
  echo "MBIST UNIT PASS"
else
  echo "MBIST UNIT FAIL"
fi
exit "$status"
