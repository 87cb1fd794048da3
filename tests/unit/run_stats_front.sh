#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/stats_front
package=${PORGY_PKG:-rtl/porgy_pkg.sv}
mkdir -p "$build"
cd "$root"

if ! verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal \
  --top-module porgy_stats_front_tb --Mdir "$build/obj" -o porgy_stats_front_tb \
  "$package" rtl/porgy_sram_256x32.sv rtl/porgy_sram_128x64.sv rtl/porgy_sram_256x128.sv \
  rtl/porgy_warp.sv rtl/porgy_mesh.sv rtl/porgy_fetch.sv rtl/porgy_sampler.sv \
  sim/fakeram7_256x32.v sim/fakeram7_128x64.v sim/fakeram_256x128.v sim/porgy_ram_faults.v \
  tests/unit/porgy_stats_front_tb.sv > "$build/build.log" 2>&1; then
  tail -n 20 "$build/build.log"
  echo "STATS FRONT UNIT FAIL"
  exit 1
fi

python3 tests/unit/stats_front_check.py "$build/obj/porgy_stats_front_tb" "$build" "$@"
