#!/usr/bin/env bash
set -u
run=$1
logs=$run/logs/asap7/pnc_part/base
reports=$run/reports/asap7/pnc_part/base
failures=0

fail() {
  echo "FAIL $*"
  failures=$((failures + 1))
}

pass() {
  echo "PASS $*"
}

# COMPLETE LOGS
# Each stage's log ends with the router's elapsed-time line.
for stage in 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn 3_3_place_gp; do
  log=$logs/$stage.log
  if [ ! -s "$log" ]; then
    fail "$stage.log is missing"
  elif ! grep -q '^Elapsed time:' "$log"; then
    fail "$stage.log stops before the end of its stage"
  else
    pass "$stage.log is complete"
  fi
done

# UNCONSTRAINED ENDPOINTS
log=$logs/3_3_place_gp.log
if ! grep -q '^Constraints checked at global placement.' "$log" 2>/dev/null; then
  fail "check_setup did not run at global placement"
elif grep -h 'unconstrained endpoints' "$logs"/2_1_floorplan.log "$log"; then
  fail "unconstrained endpoints"
else
  pass "no unconstrained endpoint"
fi

# CONSTRAINTS THAT MATCH NOTHING
# STA-0363 to STA-0366 name an object that was not found, STA-0471 a command that an empty list voided.
unmatched=$(grep -h -E '\[WARNING STA-036[3-6]\]|\[WARNING STA-0471\]|SDC-002' "$logs"/*.log "$run"/synth/synth.log 2>/dev/null | sort -u)
if [ -n "$unmatched" ]; then
  echo "$unmatched"
  fail "constraints that match nothing"
else
  pass "every constraint matches"
fi

# MACROS
log=$logs/2_4_floorplan_pdn.log
summary=$(grep -h '^Macros checked:' "$log" 2>/dev/null)
if [ -z "$summary" ]; then
  fail "no macro check in 2_4_floorplan_pdn.log"
elif [ "$summary" != "Macros checked: 8, illegal: 0" ]; then
  grep -h '^Macro .* is illegal' "$log"
  fail "$summary"
else
  pass "$summary"
fi

# SUPPLIES
for net in VDD VSS; do
  if grep -q "PSM-0040\] All shapes on net $net are connected." "$log" 2>/dev/null; then
    pass "$net grid connected"
  else
    fail "$net grid not shown connected"
  fi
done
if grep -h -E '\[(WARNING|ERROR) PSM-' "$log" 2>/dev/null; then
  fail "power grid faults"
fi

# SLACK SUMMARY
summary=$reports/3_3_summary.rpt
if ! grep -q '^setup_wns_ps ' "$summary" 2>/dev/null; then
  fail "3_3_summary.rpt is missing or unread"
else
  sed 's/^/INFO /' "$summary"
fi

if [ "$failures" -gt 0 ]; then
  echo "FLOW CHECK FAILED: $failures"
  exit 1
fi
echo "FLOW CHECK PASSED"
