#!/usr/bin/env bash
# Builds the stream ends bench, runs it, and runs it once more against a corrupted expectation.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/stream_ends
package=${PORGY_PKG:-$root/rtl/porgy_pkg.sv}
mkdir -p "$build"
cd "$root"

if ! verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-UNUSEDPARAM -Wno-INITIALDLY \
  --top-module stream_ends_tb --Mdir "$build/sim" -o stream_ends_tb \
  "$package" rtl/porgy_reset_sync.sv rtl/porgy_ingress.sv rtl/porgy_control.sv rtl/porgy_egress.sv \
  tests/unit/stream_ends_tb.sv > "$build/build.log" 2>&1; then
  tail -n 20 "$build/build.log"
  echo "STREAM ENDS FAIL"
  exit 1
fi

bench=$build/sim/stream_ends_tb
status=0

if "$bench" > "$build/run.log" 2>&1 && grep -q "^PASS stream_ends" "$build/run.log"; then
  grep -E "^(frames|early|memory)" "$build/run.log"
else
  grep -E "ERROR|FAIL" "$build/run.log" | head -n 10
  status=1
fi

# THE BENCH MUST REJECT A WRONG EXPECTATION
"$bench" +corrupt > "$build/corrupt.log" 2>&1 || true
if ! grep -q "^FAIL stream_ends" "$build/corrupt.log"; then
  echo "corrupt: a wrong expected pixel passed"
  status=1
fi

if [ "$status" -eq 0 ]; then
  echo "STREAM ENDS PASS"
else
  echo "STREAM ENDS FAIL"
fi
exit "$status"
