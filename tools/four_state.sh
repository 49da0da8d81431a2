#!/bin/bash
# Usage: tools/four_state.sh [RTL_FOLDER]
# FOUR_STATE_CASES="workload frames ..." also runs pnc_tb on those cases in four states.
# FOUR_STATE_TB names another testbench folder, such as a patched copy's.
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
rtl=$(cd "${1:-$root/rtl}" && pwd) || exit 1
work=${FOUR_STATE_BUILD:-$root/build/bench/four_state}
tb=$(cd "${FOUR_STATE_TB:-$root/tb}" && pwd) || exit 1
mkdir -p "$work"

# FILE LISTS
{
  echo "$rtl/pnc_pkg.sv"
  ls "$rtl"/*.sv | grep -v '/pnc_pkg\.sv$'
  echo "$tb/pnc_fault_pkg.sv"
  ls "$tb"/models/*.sv
} > "$work/design.f"
{ cat "$work/design.f"; echo "$tb/pnc_four_state_tb.sv"; } > "$work/files.f"
{ cat "$work/design.f"; echo "$tb/pnc_tb.sv"; } > "$work/bench.f"

# FOUR-STATE BENCH
poppy sim -f "$work/files.f" -I "$tb" --timescale 1ns/1ps --top pnc_four_state_tb --seed 1 --threads 4 --build-threads 4 > "$work/run.log" 2>&1
status=$?

grep -E '^(ERROR|FOUR STATE|[0-9]+ edges checked)' "$work/run.log" | head -n 12
if [ "$status" -ne 0 ] || ! grep -qx 'FOUR STATE PASS' "$work/run.log"; then
  echo "four-state check failed, exit $status, log $work/run.log"
  exit 1
fi
echo "four-state check passed"

# MAIN BENCH IN FOUR STATES
# The cases run from the project's root, where the bench looks for tests/cases.
failed=""
for test in ${FOUR_STATE_CASES:-}; do
  (cd "$root" && poppy sim -f "$work/bench.f" -I "$tb" --timescale 1ns/1ps --top pnc_tb --seed 1 --threads 4 --build-threads 4 \
    +test="$test" +period_ns=0.93) > "$work/$test.log" 2>&1
  status=$?
  if [ "$status" -eq 0 ] && [ "$(grep -E '^BENCH (PASS|FAIL)$' "$work/$test.log" | tail -n 1)" = "BENCH PASS" ]; then
    echo "$test four-state pass"
  else
    echo "$test four-state FAIL, exit $status, log $work/$test.log"
    failed="$failed $test"
  fi
done
[ -z "$failed" ]
