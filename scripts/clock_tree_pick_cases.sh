#!/bin/bash
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cases=$root/tests/cases/clock_tree_pick
work=${CLOCK_TREE_PICK_BUILD:-$root/build/clock_tree_pick}
mkdir -p "$work"
failed=0

expect() {
  local want=$1 name=$2
  shift 2
  "$@" > "$work/$name.log" 2>&1
  local status=$?
  if { [ "$want" = pass ] && [ $status -eq 0 ]; } || { [ "$want" = fail ] && [ $status -ne 0 ]; }; then
    echo "case $name: $want as expected: $(tail -1 "$work/$name.log")"
  else
    echo "case $name: expected $want, exit $status: $(tail -1 "$work/$name.log")"
    failed=1
  fi
}

# PICK
expect pass tie python3 "$root/scripts/clock_tree_pick.py" --summary TREE-1 --out "$work/pick.rpt" \
  45="$cases/try_45.log" 46="$cases/try_46.log" 47="$cases/try_47.log"
chosen=$(python3 "$root/scripts/clock_tree_pick.py" --chosen "$work/pick.rpt")
if [ "$chosen" = 45 ]; then
  echo "case tie: lower aim 45 chosen"
else
  echo "case tie: chose '$chosen', not 45"
  failed=1
fi
expect fail failed_try python3 "$root/scripts/clock_tree_pick.py" --summary TREE-1 --out "$work/pick_failed.rpt" \
  44="$cases/try_failed.log" 45="$cases/try_45.log"
expect fail shifted_try python3 "$root/scripts/clock_tree_pick.py" --summary TREE-1 --out "$work/pick_shifted.rpt" \
  44="$cases/try_shifted.log" 45="$cases/try_45.log"
expect fail try_without_summary python3 "$root/scripts/clock_tree_pick.py" --summary TREE-1 \
  --out "$work/pick_without_summary.rpt" 44="$cases/try_without_summary.log" 45="$cases/try_45.log"
expect fail no_report python3 "$root/scripts/clock_tree_pick.py" --chosen "$work/none.rpt"

# SUMMARY CHECK
expect pass same python3 "$root/scripts/clock_tree_match.py" --summary TREE-1 "$cases/try_45.log" "$cases/flow_same.log"
for name in other without_summary unparsed two_summaries; do
  expect fail "$name" python3 "$root/scripts/clock_tree_match.py" --summary TREE-1 "$cases/try_45.log" \
    "$cases/flow_$name.log"
done
expect fail both_without_summary python3 "$root/scripts/clock_tree_match.py" --summary TREE-1 \
  "$cases/flow_without_summary.log" "$cases/flow_without_summary.log"
expect fail missing_log python3 "$root/scripts/clock_tree_match.py" --summary TREE-1 "$cases/try_45.log" \
  "$cases/flow_none.log"

if [ "$failed" -ne 0 ]; then
  echo "CLOCK TREE PICK CASES FAIL"
  exit 1
fi
echo "CLOCK TREE PICK CASES PASS"
