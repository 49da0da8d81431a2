#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

source scripts/steps.sh

cores=${NUM_CORES:-8}
part_results=build/flow/pnc_part/main/results/asap7/pnc_part/base
part_signoff=build/signoff/pnc_part
top_signoff=build/signoff/pnc_top

# RELEASE 1.5 LAYOUTS
# Release 1.7 is built in three steps on metal alone: release 1.5's layouts, release 1.6's clamp ECO in
# the partition, then the lock ECO in the stripe. Release 1.5's partition is signed off at 1.075 GHz for
# the extraction that the top's partition views are timed from. Release 1.5's and 1.6's other sign-off
# configurations are signed off at their release commits, not here.
rm -rf build/flow/pnc_part/main "${part_signoff}" "${part_signoff}_1200"
step part-flow make --no-print-directory part-final NUM_CORES="${cores}"
step part-signoff signoff run signoff/pnc_part.toml -j "${cores}" --out "${part_signoff}"
rm -rf build/flow/pnc_top/main "${top_signoff}" "${top_signoff}_1200"
step top-flow make --no-print-directory top-final TOP_PART_RESULTS="$PWD/${part_results}" \
  TOP_PART_SIGNOFF="$PWD/${part_signoff}" TOP_CORES="${cores}"

# Both ECOs keep release 1.5's floorplans, which these checks read from its placed databases.
step part-floorplan make --no-print-directory part-check-floorplan
step top-floorplan make --no-print-directory top-check-floorplan

# SYMMETRIC CLAMP ECO, RELEASE 1.6
# The patched copy, the patched partition's synthesis, the edit on metal of the routed partition and the
# top around it. The partition's two configurations are release 1.7's.
eco_part=build/signoff/pnc_part_clamp
eco_runs="PART_RUN=clamp TOP_RUN=clamp"
rm -rf build/eco build/flow/pnc_part/clamp build/flow/pnc_top/clamp "${eco_part}" "${eco_part}_1200"
step eco-source make --no-print-directory eco-source
step eco-part-synth make --no-print-directory eco-part-synth NUM_CORES="${cores}"
step eco-part-layout make --no-print-directory eco-part-layout NUM_CORES="${cores}"
step eco-part-signoff signoff run signoff/pnc_part_clamp.toml -j "${cores}" --out "${eco_part}"
step eco-part-signoff-1200 signoff run signoff/pnc_part_clamp_1200.toml -j "${cores}" --out "${eco_part}_1200"
step eco-part-clock-slew make --no-print-directory part-check-clock-slew ${eco_runs}
step eco-part-clock-slew-1200 env CLOCK_PERIOD=833 make --no-print-directory part-check-clock-slew ${eco_runs}
step eco-top make --no-print-directory eco-top TOP_CORES="${cores}"

# REGISTER LOCK ECO, RELEASE 1.7
# The patched copy and its checks, the patched top's synthesis, the edit on metal of release 1.6's routed
# top, sign-off of the top at both grades, and every own check on release 1.7's layout at both grades.
lock_top=build/signoff/pnc_top_lock
lock_out=build/signoff-lock
lock_runs="PART_RUN=clamp TOP_RUN=lock"
rm -rf build/lock build/flow/pnc_top/lock "${lock_top}" "${lock_top}_1200" "${lock_out}" "${lock_out}-1200" \
  build/views-lock build/views-lock_logs
step lock-source make --no-print-directory lock-source
step lock-model make --no-print-directory lock-model
step lock-bench make --no-print-directory lock-bench
step lock-faults make --no-print-directory lock-faults
step lock-four-state make --no-print-directory lock-four-state
step lock-top-synth make --no-print-directory lock-top-synth TOP_CORES="${cores}"
step lock-top-layout make --no-print-directory lock-top-layout TOP_CORES="${cores}"
step lock-top-signoff signoff run signoff/pnc_top_lock.toml -j "${cores}" --out "${lock_top}"
step lock-top-signoff-1200 signoff run signoff/pnc_top_lock_1200.toml -j "${cores}" --out "${lock_top}_1200"
step lock-top-clock-slew make --no-print-directory top-check-clock-slew ${lock_runs} TOP_SLEW_SIGNOFF="${lock_top}" \
  TOP_SLEW_OUT="${lock_out}/clock_slew"
step lock-top-clock-slew-1200 env CLOCK_PERIOD=833 make --no-print-directory top-check-clock-slew ${lock_runs} \
  TOP_SLEW_SIGNOFF="${lock_top}_1200" TOP_SLEW_OUT="${lock_out}-1200/clock_slew"

lock_own="${lock_runs} TOP_SIGNOFF=${lock_top} PART_SIGNOFF=${eco_part}"
step lock-scan-shift make --no-print-directory scan-shift ${lock_runs} BLOCK_SHIFT="${lock_out}/scan_shift" \
  SHIFT_SPARES_TAKEN=build/flow/pnc_top/lock/results/asap7/pnc_top/base/eco_spares_taken.txt
step lock-flat-timing make --no-print-directory top-flat-timing ${lock_own} FLAT_OUT="${lock_out}/flat_timing"
step lock-port-skew make --no-print-directory top-port-skew ${lock_own} SKEW_OUT="${lock_out}/port_skew"
step lock-clock-latency make --no-print-directory top-clock-latency ${lock_own} LATENCY_OUT="${lock_out}/clock_latency"
step lock-ir-map make --no-print-directory top-ir-map ${lock_own} SPEC_DROP_OUT="${lock_out}/spec_drop" \
  IR_OUT="${lock_out}/ir_map"
step lock-power make --no-print-directory top-power ${lock_own} POWER_OUT="${lock_out}/power_breakdown.rpt"

# The constraints at 833 ps, each level's sign-off at that grade, the memories' specification figures
# scaled with the clock, and the logic power goal of the grade. The memories' table power scales with
# the clock as well, from 109.21 mW to 121.93 mW.
lock_fast="${lock_runs} TOP_SIGNOFF=${lock_top}_1200 PART_SIGNOFF=${eco_part}_1200 MEMORY_SCALE=1.11645"
step lock-flat-timing-1200 env CLOCK_PERIOD=833 make --no-print-directory top-flat-timing ${lock_fast} \
  FLAT_OUT="${lock_out}-1200/flat_timing"
step lock-port-skew-1200 env CLOCK_PERIOD=833 make --no-print-directory top-port-skew ${lock_fast} \
  SKEW_OUT="${lock_out}-1200/port_skew"
step lock-clock-latency-1200 env CLOCK_PERIOD=833 make --no-print-directory top-clock-latency ${lock_fast} \
  LATENCY_OUT="${lock_out}-1200/clock_latency"
step lock-ir-map-1200 make --no-print-directory top-ir-map ${lock_fast} SPEC_DROP_OUT="${lock_out}-1200/spec_drop" \
  IR_OUT="${lock_out}-1200/ir_map"
step lock-power-1200 make --no-print-directory top-power ${lock_fast} POWER_LOGIC_LIMIT=65.0 POWER_MEMORY_TABLE=121.93 \
  POWER_OUT="${lock_out}-1200/power_breakdown.rpt"
step lock-instances make --no-print-directory instance-count ${lock_own} COUNT_OUT="${lock_out}/instance_count.rpt"
step lock-spare-check make --no-print-directory spare-check ${lock_runs} SPARE_OUT="${lock_out}/spare_check" \
  SPARE_USED=build/flow/pnc_part/clamp/results/asap7/pnc_part/base/eco_spares_taken.txt \
  SPARE_TOP_USED=build/flow/pnc_top/lock/results/asap7/pnc_top/base/eco_spares_taken.txt

# RTL CHECKS OF THE TREE
step four-state make --no-print-directory four-state
step queue-assertions bash scripts/queue_assertions.sh
step counter-gate bash scripts/counter_gate_check.sh

# HAND-OFF VIEWS
# Release 1.7's views against release 1.6's, kept in tests/cases/release_1_6. The partition views are
# release 1.6's, which sign-off reads from the clamp's top folder.
step lock-views make --no-print-directory views ${lock_own} VIEWS=build/views-lock VIEWS_TOP_SIGNOFF="${lock_top}" \
  TOP_ABSTRACT=build/flow/pnc_top/clamp/abstract \
  PART_VIEW_RESULTS=build/flow/pnc_part/clamp/results/asap7/pnc_part/base \
  VIEWS_ECO="eco/symmetric_clamp.patch eco/register_lock.patch" BUMP_CURRENTS="${lock_out}/spec_drop/bump_currents.csv" \
  VIEWS_REFERENCE=tests/cases/release_1_6 VIEWS_CHANGES=tests/cases/release_1_6/changes_1_7.toml
step lock-model-check make --no-print-directory model-check ${lock_own} MODEL_VIEWS=build/views-lock \
  MODEL_OUT="${lock_out}/model_check"
step lock-abstract-check make --no-print-directory abstract-check ${lock_own} MODEL_VIEWS=build/views-lock \
  ABSTRACT_OUT="${lock_out}/abstract_check"

summary
