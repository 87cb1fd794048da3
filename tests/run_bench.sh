#!/bin/bash
set -u
cd "$(dirname "$0")/.."

BUILD="${BENCH_BUILD:-build/bench}"
PERIOD_NS=0.8417
FILTER="${1:-}"
mkdir -p "$BUILD/logs"

# SOURCES FROM design.json
mapfile -t SOURCES < <(python3 -c '
import json
design = json.load(open("design.json"))
for name in design["files"] + design["bench"]["files"]:
    print(name)
')
mapfile -t RUNS < <(python3 -c '
import json
for entry in json.load(open("design.json"))["bench"]["plusargs"]:
    print(entry)
')

# BUILD
# Modules not listed in design.json are found in rtl/ by name, as in the sign-off build.
if ! verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --x-initial unique --x-assign unique -Irtl --top-module porgy_tb \
    -Mdir "$BUILD/obj" -o porgy_tb sim/*.v "${SOURCES[@]}" > "$BUILD/logs/build.log" 2>&1; then
  tail -30 "$BUILD/logs/build.log"
  echo "build failed"
  exit 1
fi

# RUNS
passed=0
failed=0
for entry in "${RUNS[@]}"; do
  name=$(echo "$entry" | sed 's/^+//; s/ +/,/g')
  if [ -n "$FILTER" ] && [[ "$name" != *"$FILTER"* ]]; then
    continue
  fi
  log="$BUILD/logs/${name//[^A-Za-z0-9_=,.-]/_}.log"
  start=$(date +%s.%N)
  # Fault names hold brackets (g_row[2]), so the entry is split into words without globbing.
  read -r -a arguments <<< "$entry"
  "$BUILD/obj/porgy_tb" "${arguments[@]}" +period_ns=$PERIOD_NS > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^\s*$' "$log" | grep -v '^- ' | tail -1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] \
      && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' "$log"; then
    verdict=PASS
    passed=$((passed + 1))
  else
    verdict=FAIL
    failed=$((failed + 1))
  fi
  printf '%-40s %s %6.1f s  %s\n' "$name" "$verdict" "$seconds" "$(grep '^FIGURE' "$log" | tr '\n' ' ')"
  if [ "$verdict" = FAIL ]; then
    grep -m 3 -e 'BENCH FAIL' -e '%Error' "$log" | sed 's/^/    /'
  fi
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
