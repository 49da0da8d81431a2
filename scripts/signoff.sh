#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

source scripts/steps.sh

cores=${NUM_CORES:-8}
part_results=build/flow/pnc_part/main/results/asap7/pnc_part/base
part_signoff=build/signoff/pnc_part
top_signoff=build/signoff/pnc_top

# PARTITION
# Release 2.1's partition from main's RTL, built for the 1.2 GHz grade and signed off at both grades.
# The flow picks the tree's slew aim before its tree step (the release 2.0 note, Partition clock tree).
rm -rf build/flow/pnc_part/main "${part_signoff}" "${part_signoff}_1200"
step part-flow make --no-print-directory part-final NUM_CORES="${cores}"
step part-signoff signoff run signoff/pnc_part.toml -j "${cores}" --out "${part_signoff}"
step part-signoff-1200 signoff run signoff/pnc_part_1200.toml -j "${cores}" --out "${part_signoff}_1200"
step part-floorplan make --no-print-directory part-check-floorplan
step part-clock-slew make --no-print-directory part-check-clock-slew
step part-clock-slew-1200 env CLOCK_PERIOD=833 make --no-print-directory part-check-clock-slew
step part-proof make --no-print-directory part-proof NUM_CORES="${cores}"

# TOP
rm -rf build/flow/pnc_top/main "${top_signoff}" "${top_signoff}_1200"
step top-flow make --no-print-directory top-final TOP_PART_RESULTS="$PWD/${part_results}" \
  TOP_PART_SIGNOFF="$PWD/${part_signoff}" TOP_CORES="${cores}"
step top-signoff signoff run signoff/pnc_top.toml -j "${cores}" --out "${top_signoff}"
step top-signoff-1200 signoff run signoff/pnc_top_1200.toml -j "${cores}" --out "${top_signoff}_1200"
step top-floorplan make --no-print-directory top-check-floorplan
step top-clock-slew make --no-print-directory top-check-clock-slew
step top-clock-slew-1200 env CLOCK_PERIOD=833 make --no-print-directory top-check-clock-slew \
  TOP_SLEW_SIGNOFF="${top_signoff}_1200" TOP_SLEW_OUT=build/signoff-top/clock_slew_1200

# ACROSS LEVELS
own="TOP_SIGNOFF=${top_signoff} PART_SIGNOFF=${part_signoff}"
step scan-shift make --no-print-directory scan-shift
step flat-timing make --no-print-directory top-flat-timing ${own}
step port-skew make --no-print-directory top-port-skew ${own}
step clock-latency make --no-print-directory top-clock-latency ${own}
step port-hold make --no-print-directory top-port-hold ${own}
step ir-map make --no-print-directory top-ir-map ${own}
step power make --no-print-directory top-power ${own}

# ACROSS LEVELS AT 1.2 GHZ
# The constraints at 833 ps, each level's sign-off at that grade, the memories' specification figures
# scaled with the clock, and the logic power goal of the grade. The memories' table power scales with
# the clock as well, from 109.21 mW to 121.93 mW.
fast="TOP_SIGNOFF=${top_signoff}_1200 PART_SIGNOFF=${part_signoff}_1200 MEMORY_SCALE=1.11645"
fast_out=build/signoff-top-1200
step flat-timing-1200 env CLOCK_PERIOD=833 make --no-print-directory top-flat-timing ${fast} FLAT_OUT=${fast_out}/flat_timing
step port-skew-1200 env CLOCK_PERIOD=833 make --no-print-directory top-port-skew ${fast} SKEW_OUT=${fast_out}/port_skew
step clock-latency-1200 env CLOCK_PERIOD=833 make --no-print-directory top-clock-latency ${fast} \
  LATENCY_OUT=${fast_out}/clock_latency
step ir-map-1200 make --no-print-directory top-ir-map ${fast} SPEC_DROP_OUT=${fast_out}/spec_drop IR_OUT=${fast_out}/ir_map
step power-1200 make --no-print-directory top-power ${fast} POWER_LOGIC_LIMIT=65.0 POWER_MEMORY_TABLE=121.93 \
  POWER_OUT=${fast_out}/power_breakdown.rpt
step instances make --no-print-directory instance-count ${own}
step spare-check make --no-print-directory spare-check

# TIMED SIMULATION
# Every APB case and the scan shift of the whole block with the routed delays, at SS with the late delays
# and at FF with the early ones, the two corners side by side at half the threads each.
timed_corners() {
  local threads=$(( cores / 2 )) status=0
  make --no-print-directory timed-sim TIMED_OUT=build/timed_sim/SS TIMED_CORES="${threads}" \
    > build/timed_sim_SS.log 2>&1 &
  local slow=$!
  make --no-print-directory timed-sim TIMED_OUT=build/timed_sim/FF TIMED_CORNER=FF TIMED_MTM=min \
    TIMED_CORES="${threads}" > build/timed_sim_FF.log 2>&1 &
  local fast=$!
  wait "${slow}" || status=1
  wait "${fast}" || status=1
  for corner in SS FF; do
    echo "${corner}"
    grep -h "^TIMED\|^SCAN SHIFT\|^[a-z0-9_]* *\(pass\|FAIL\) " "build/timed_sim_${corner}.log"
  done
  return "${status}"
}
step timed-sim timed_corners

# RTL CHECKS
# The four-state check, the clamp's reach in every case, the clamp's and the lock's faults on copies of
# the RTL, the core reset against a commit's acknowledge, the interpolator's queue assertions and the
# counter gate check.
step four-state make --no-print-directory four-state
step clamp-cases make --no-print-directory clamp-cases
step clamp-faults make --no-print-directory clamp-faults FAULT_JOBS=$(( cores / 2 ))
step lock-faults make --no-print-directory lock-faults FAULT_JOBS=$(( cores / 2 ))
step commit-reset make --no-print-directory commit-reset
step queue-assertions bash scripts/queue_assertions.sh
step counter-gate bash scripts/counter_gate_check.sh

# HAND-OFF VIEWS
# Release 2.1's views against release 1.7's, kept in tests/cases/release_1_7, from which neither
# release 2.0 nor 2.1 plans a difference.
step views make --no-print-directory views ${own} VIEWS_REFERENCE=tests/cases/release_1_7 \
  VIEWS_CHANGES=tests/cases/release_1_7/changes_2_0.toml
step model-check make --no-print-directory model-check ${own}
step abstract-check make --no-print-directory abstract-check ${own}

summary
