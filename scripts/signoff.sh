#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

source scripts/steps.sh

cores=${NUM_CORES:-8}
part_results=build/flow/pnc_part/main/results/asap7/pnc_part/base
part_signoff=build/signoff/pnc_part
top_signoff=build/signoff/pnc_top

# PARTITION
# One layout, built for the 1.2 GHz grade and signed off at both grades. Its sign-off runs stand where
# the top's levels check looks for them.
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
step four-state make --no-print-directory four-state
step queue-assertions bash scripts/queue_assertions.sh
step counter-gate bash scripts/counter_gate_check.sh

# HAND-OFF VIEWS
step views make --no-print-directory views ${own} VIEWS_DOC=doc/handoff_1_5.rst
step model-check make --no-print-directory model-check ${own}
step abstract-check make --no-print-directory abstract-check ${own}

# SYMMETRIC CLAMP ECO, RELEASE 1.6
# The patched copy and its own checks, the patched partition's synthesis, the edit on metal of the routed
# partition above, sign-off of both levels at both grades, and every own check on the ECO's layout.
eco_part=build/signoff/pnc_part_clamp
eco_top=build/signoff/pnc_top_clamp
eco_out=build/signoff-eco
eco_runs="PART_RUN=clamp TOP_RUN=clamp"
rm -rf build/eco build/flow/pnc_part/clamp build/flow/pnc_top/clamp "${eco_part}" "${eco_part}_1200" "${eco_top}" \
  "${eco_top}_1200" "${eco_out}" "${eco_out}-1200" build/views-clamp build/views-clamp_logs
step eco-source make --no-print-directory eco-source
step eco-model make --no-print-directory eco-model
step eco-clamp-cases make --no-print-directory eco-clamp-cases
step eco-bench make --no-print-directory eco-bench
step eco-clamp-faults make --no-print-directory eco-clamp-faults
step eco-four-state make --no-print-directory eco-four-state
step eco-part-synth make --no-print-directory eco-part-synth NUM_CORES="${cores}"
step eco-part-layout make --no-print-directory eco-part-layout NUM_CORES="${cores}"
step eco-part-signoff signoff run signoff/pnc_part_clamp.toml -j "${cores}" --out "${eco_part}"
step eco-part-signoff-1200 signoff run signoff/pnc_part_clamp_1200.toml -j "${cores}" --out "${eco_part}_1200"
step eco-part-clock-slew make --no-print-directory part-check-clock-slew ${eco_runs}
step eco-part-clock-slew-1200 env CLOCK_PERIOD=833 make --no-print-directory part-check-clock-slew ${eco_runs}
step eco-top make --no-print-directory eco-top TOP_CORES="${cores}"
step eco-top-signoff signoff run signoff/pnc_top_clamp.toml -j "${cores}" --out "${eco_top}"
step eco-top-signoff-1200 signoff run signoff/pnc_top_clamp_1200.toml -j "${cores}" --out "${eco_top}_1200"
step eco-top-clock-slew make --no-print-directory top-check-clock-slew ${eco_runs} TOP_SLEW_SIGNOFF="${eco_top}" \
  TOP_SLEW_OUT="${eco_out}/clock_slew"
step eco-top-clock-slew-1200 env CLOCK_PERIOD=833 make --no-print-directory top-check-clock-slew ${eco_runs} \
  TOP_SLEW_SIGNOFF="${eco_top}_1200" TOP_SLEW_OUT="${eco_out}-1200/clock_slew"

eco_own="${eco_runs} TOP_SIGNOFF=${eco_top} PART_SIGNOFF=${eco_part}"
step eco-scan-shift make --no-print-directory scan-shift ${eco_runs} BLOCK_SHIFT="${eco_out}/scan_shift"
step eco-flat-timing make --no-print-directory top-flat-timing ${eco_own} FLAT_OUT="${eco_out}/flat_timing"
step eco-port-skew make --no-print-directory top-port-skew ${eco_own} SKEW_OUT="${eco_out}/port_skew"
step eco-clock-latency make --no-print-directory top-clock-latency ${eco_own} LATENCY_OUT="${eco_out}/clock_latency"
step eco-ir-map make --no-print-directory top-ir-map ${eco_own} SPEC_DROP_OUT="${eco_out}/spec_drop" \
  IR_OUT="${eco_out}/ir_map"
step eco-power make --no-print-directory top-power ${eco_own} POWER_OUT="${eco_out}/power_breakdown.rpt"

eco_fast="${eco_runs} TOP_SIGNOFF=${eco_top}_1200 PART_SIGNOFF=${eco_part}_1200 MEMORY_SCALE=1.11645"
step eco-flat-timing-1200 env CLOCK_PERIOD=833 make --no-print-directory top-flat-timing ${eco_fast} \
  FLAT_OUT="${eco_out}-1200/flat_timing"
step eco-port-skew-1200 env CLOCK_PERIOD=833 make --no-print-directory top-port-skew ${eco_fast} \
  SKEW_OUT="${eco_out}-1200/port_skew"
step eco-clock-latency-1200 env CLOCK_PERIOD=833 make --no-print-directory top-clock-latency ${eco_fast} \
  LATENCY_OUT="${eco_out}-1200/clock_latency"
step eco-ir-map-1200 make --no-print-directory top-ir-map ${eco_fast} SPEC_DROP_OUT="${eco_out}-1200/spec_drop" \
  IR_OUT="${eco_out}-1200/ir_map"
step eco-power-1200 make --no-print-directory top-power ${eco_fast} POWER_LOGIC_LIMIT=65.0 POWER_MEMORY_TABLE=121.93 \
  POWER_OUT="${eco_out}-1200/power_breakdown.rpt"
step eco-instances make --no-print-directory instance-count ${eco_own} COUNT_OUT="${eco_out}/instance_count.rpt"
step eco-spare-check make --no-print-directory spare-check ${eco_runs} SPARE_OUT="${eco_out}/spare_check" \
  SPARE_USED=build/flow/pnc_part/clamp/results/asap7/pnc_part/base/eco_spares_taken.txt
step eco-views-reference make --no-print-directory eco-views-reference
step eco-views make --no-print-directory views ${eco_own} VIEWS=build/views-clamp VIEWS_TOP_SIGNOFF="${eco_top}" \
  PART_VIEW_RESULTS=build/flow/pnc_part/clamp/results/asap7/pnc_part/base VIEWS_ECO=eco/symmetric_clamp.patch \
  BUMP_CURRENTS="${eco_out}/spec_drop/bump_currents.csv" VIEWS_REFERENCE=build/eco/views_reference \
  VIEWS_CHANGES=tests/cases/clamp_views/changes.toml
step eco-model-check make --no-print-directory model-check ${eco_own} MODEL_VIEWS=build/views-clamp \
  MODEL_OUT="${eco_out}/model_check"
step eco-abstract-check make --no-print-directory abstract-check ${eco_own} MODEL_VIEWS=build/views-clamp \
  ABSTRACT_OUT="${eco_out}/abstract_check"

summary
