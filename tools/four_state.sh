#!/bin/bash
# Usage: tools/four_state.sh [RTL_FOLDER]
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
rtl=$(cd "${1:-$root/rtl}" && pwd) || exit 1
work=${FOUR_STATE_BUILD:-$root/build/bench/four_state}
mkdir -p "$work"

# FILE LIST
{
  echo "$rtl/pnc_pkg.sv"
  ls "$rtl"/*.sv | grep -v '/pnc_pkg\.sv$'
  echo "$root/tb/pnc_fault_pkg.sv"
  ls "$root"/tb/models/*.sv
  echo "$root/tb/pnc_four_state_tb.sv"
} > "$work/files.f"

# RUN
cd "$work" || exit 1
poppy sim -f files.f --timescale 1ns/1ps --top pnc_four_state_tb --seed 1 --threads 4 --build-threads 4 > run.log 2>&1
status=$?

grep -E '^(ERROR|FOUR STATE)' run.log | head -n 12
if [ "$status" -ne 0 ] || ! grep -qx 'FOUR STATE PASS' run.log; then
  echo "four-state check failed, exit $status, log $work/run.log"
  exit 1
fi
echo "four-state check passed"
