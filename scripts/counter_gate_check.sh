#!/bin/bash
set -u

# COUNTER_GATE_SOURCE names the tree whose RTL, testbench, gate faults and cases are taken.
root=$(cd "$(dirname "$0")/.." && pwd)
source=$(cd "${COUNTER_GATE_SOURCE:-$root}" && pwd) || exit 1
work=${COUNTER_GATE_BUILD:-$root/build/counter_gate}
test_case=${COUNTER_GATE_CASE:-frames}
check_text='assert (!(u_gate.u_icg.ENA'

# BUILD ONE COPY
source "$root/scripts/bench_copy.sh"

# RUN ONE START
# reset is 1 for all ones, 2 for a random start from the given seed.
run_start() {
  local name=$1 start=$2 reset=$3 seed=$4
  local copy=$work/$name
  (cd "$root" && timeout 300 "$copy/obj/Vpnc_tb" +verilator+rand+reset+"$reset" +verilator+seed+"$seed" \
    +test="$test_case" +case_root="$source/tests/cases" +period_ns=0.93) > "$copy/$start.log" 2>&1
  echo $? > "$copy/$start.status"
}

# CLEAN RUN
# The clean copy runs from all ones and from a random start. Neither may fire
# a check before or after reset.
clean_passes() {
  local start=$1
  clean_run "clean, $start" "$work/clean/$start.log" "$work/clean/$start.status"
}

# FAULTED RUN
# The run must fail at the gate check's line, in the counter that carries the fault.
fault_caught() {
  local name=$1 counter=$2
  local copy=$work/$name
  local log=$copy/ones.log
  local line
  line=$(grep -n -F "$check_text" "$copy/rtl/pnc_stripe_status.sv" | head -n 1 | cut -d: -f1)
  if [ -z "$line" ]; then
    echo "$name: no '$check_text' in the status block"
    return 1
  fi
  if [ ! -s "$log" ]; then
    echo "$name: no log"
    return 1
  fi
  local message
  message=$(grep -m 1 "pnc_stripe_status\.sv:$line: Assertion failed" "$log")
  if [ "$(cat "$copy/ones.status")" -eq 0 ] || [ -z "$message" ]; then
    echo "$name: not caught by pnc_stripe_status.sv:$line, see $log"
    grep -m 3 'Error\|BENCH' "$log"
    return 1
  fi
  if ! grep -q -F "g_counter[$counter]" <<< "$message"; then
    echo "$name: caught in another counter than $counter, $message"
    return 1
  fi
  echo "$name: caught, $message"
}

# CHECKS
failed=0
if build_copy clean ""; then
  run_start clean ones 1 1
  run_start clean random 2 7
  clean_passes ones || failed=1
  clean_passes random || failed=1
else
  failed=1
fi
if build_copy frame_error_gate_open "$source/tests/cases/counter_gate_faults/frame_error_gate_open.patch"; then
  run_start frame_error_gate_open ones 1 1
  fault_caught frame_error_gate_open 2 || failed=1
else
  failed=1
fi

if [ "$failed" -ne 0 ]; then
  echo "COUNTER GATE CHECK FAIL"
  exit 1
fi
echo "COUNTER GATE CHECK PASS"
