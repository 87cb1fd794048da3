#!/bin/bash
set -u
cd "$(dirname "$0")/.."

BUILD=build/checks/four_state
PYTHON=${PYTHON:-python3}
TIMEOUT_SECONDS=${TIMEOUT_SECONDS:-900}
mkdir -p "$BUILD"

for tool in iverilog vvp "$PYTHON"; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL four_state: $tool not found"
    exit 1
  fi
done

# SOURCES
# With no argument the RTL of design.json is run. Arguments name a netlist of the top instead.
if [ $# -eq 0 ]; then
  MODE=rtl
  mapfile -t DESIGN < <($PYTHON -c '
import json
for name in json.load(open("design.json"))["files"]:
    print(name)
')
  if [ ${#DESIGN[@]} -eq 0 ]; then
    echo "FAIL four_state: no RTL files in design.json"
    exit 1
  fi
  for file in rtl/*.sv; do
    if ! printf '%s\n' "${DESIGN[@]}" | grep -qx "$file"; then
      echo "note: $file is not in design.json and is read as well"
      DESIGN+=("$file")
    fi
  done
  SOURCES=(sim/*.v "${DESIGN[@]}")
else
  MODE=netlist
  if ! $PYTHON scripts/cell_models.py "$BUILD/asap7_cells.v" --skip ICGx1_ASAP7_75t_R; then
    echo "FAIL four_state: no cell models"
    exit 1
  fi
  SOURCES=(sim/*.v "$BUILD/asap7_cells.v" "$@")
fi
for file in "${SOURCES[@]}" tests/four_state_tb.sv; do
  if [ ! -f "$file" ]; then
    echo "FAIL four_state: $file not found"
    exit 1
  fi
done
echo "read ($MODE): ${SOURCES[*]} tests/four_state_tb.sv"

# COMPILE
# Icarus stops at the first phase that fails, so each message is shown with its source line.
COMPILE_LOG=$BUILD/$MODE.compile.log
rm -f "$BUILD/$MODE.vvp"
iverilog -g2012 -o "$BUILD/$MODE.vvp" -s four_state_tb "${SOURCES[@]}" tests/four_state_tb.sv > "$COMPILE_LOG" 2>&1
status=$?
if [ $status -ne 0 ] || [ ! -f "$BUILD/$MODE.vvp" ]; then
  echo "Icarus cannot read the design (exit $status, log $COMPILE_LOG):"
  awk '
    match($0, /^[^: ]+\.s?v:[0-9]+: /) {
      split(substr($0, 1, RLENGTH - 2), place, ":")
      message = substr($0, RLENGTH + 1)
      if (message ~ /^ *:/ || message ~ /^sorry: constant selects/ || message ~ /^warning/) next
      construct = ""
      if (message ~ /syntax error/) {
        for (back = 0; back <= 2; back++) {
          line = ""
          command = "sed -n " (place[2] - back) "p " place[1]
          command | getline line
          close(command)
          if (line ~ /'"'"'\{/) construct = "assignment pattern with member names (\x27{member: value}), from line " place[2] - back
        }
      }
      if (message ~ /doesn.t match the context type/) construct = "assignment of a whole unpacked array"
      if (message ~ /assert/) construct = "Icarus aborts (internal assertion) on this expression"
      source = ""
      command = "sed -n " place[2] "p " place[1]
      command | getline source
      close(command)
      gsub(/^[ \t]+/, "", source)
      if (message ~ /Malformed statement/ && source ~ /^}/) construct = "end of the assignment pattern above"
      print "  " place[1] ":" place[2] ": " message
      print "    source:    " source
      if (construct != "") print "    construct: " construct
    }' "$COMPILE_LOG"
  echo "FAIL four_state: $MODE does not compile in Icarus"
  exit 1
fi

# RUN
RUN_LOG=$BUILD/$MODE.log
timeout "$TIMEOUT_SECONDS" vvp -n "$BUILD/$MODE.vvp" > "$RUN_LOG" 2>&1
status=$?
grep "^FOUR_STATE" "$RUN_LOG"
if [ $status -ne 0 ]; then
  echo "FAIL four_state: vvp exit $status (124 is the $TIMEOUT_SECONDS s time-out), log $RUN_LOG"
  exit 1
fi
if ! grep -q "^FOUR_STATE PASS$" "$RUN_LOG" || grep -q "^FOUR_STATE FAIL" "$RUN_LOG"; then
  echo "FAIL four_state: $MODE, log $RUN_LOG"
  exit 1
fi
echo "PASS four_state: $MODE"
