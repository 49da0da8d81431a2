#!/bin/bash
set -u

# QUEUE_ASSERTIONS_SOURCE names the tree whose RTL, testbench, queue faults and cases are taken.
root=$(cd "$(dirname "$0")/.." && pwd)
source=$(cd "${QUEUE_ASSERTIONS_SOURCE:-$root}" && pwd) || exit 1
work=${QUEUE_ASSERTIONS_BUILD:-$root/build/queue_assertions}
test_case=${QUEUE_ASSERTIONS_CASE:-frames}

# BUILD AND RUN ONE COPY
# Every run starts from all ones, the start that once fired the checks before
# the partition's reset had arrived.
source "$root/scripts/bench_copy.sh"

run_copy() {
  local name=$1
  local copy=$work/$name
  build_copy "$@" || return 1
  (cd "$root" && timeout 300 "$copy/obj/Vpnc_tb" +verilator+rand+reset+1 +test="$test_case" +case_root="$source/tests/cases" +period_ns=0.93) \
    > "$copy/run.log" 2>&1
  echo $? > "$copy/status"
}

# CLEAN RUN
clean_passes() {
  clean_run clean "$work/clean/run.log" "$work/clean/status"
}

# FAULTED RUN
# The run must fail at the line of the named assertion in its own copy.
fault_caught() {
  local name=$1 assertion=$2
  local copy=$work/$name
  local line
  line=$(grep -n -F "$assertion" "$copy/rtl/pnc_part_interpolator.sv" | head -n 1 | cut -d: -f1)
  if [ -z "$line" ]; then
    echo "$name: no '$assertion' in the interpolator"
    return 1
  fi
  if [ ! -s "$copy/run.log" ]; then
    echo "$name: no log"
    return 1
  fi
  local message
  message=$(grep -m 1 "pnc_part_interpolator\.sv:$line: Assertion failed" "$copy/run.log")
  if [ "$(cat "$copy/status")" -eq 0 ] || [ -z "$message" ]; then
    echo "$name: not caught by pnc_part_interpolator.sv:$line, see $copy/run.log"
    grep -m 3 'Error\|BENCH' "$copy/run.log"
    return 1
  fi
  echo "$name: caught, $message"
}

# CHECKS
failed=0
run_copy clean "" && clean_passes || failed=1
run_copy queue_full_after_load "$source/tests/cases/queue_faults/queue_full_after_load.patch" \
  && fault_caught queue_full_after_load 'assert (!(append' || failed=1
run_copy queue_first_point_lost "$source/tests/cases/queue_faults/queue_first_point_lost.patch" \
  && fault_caught queue_first_point_lost 'assert (!(epoch_load' || failed=1

if [ "$failed" -ne 0 ]; then
  echo "QUEUE ASSERTIONS FAIL"
  exit 1
fi
echo "QUEUE ASSERTIONS PASS"
