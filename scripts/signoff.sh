#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

source scripts/steps.sh

cores=${NUM_CORES:-8}
part_results=build/flow/pnc_part/main/results/asap7/pnc_part/base
part_signoff=build/signoff/pnc_part
top_signoff=build/signoff/pnc_top
eco_part_signoff=build/signoff/pnc_part_counter_clear
eco_signoff=build/signoff/pnc_top_counter_clear

# PARTITION
# Its sign-off run stands where the top's levels check looks for it.
rm -rf build/flow/pnc_part/main "${part_signoff}"
step part-flow make --no-print-directory part-final part-views NUM_CORES="${cores}"
step part-signoff signoff run signoff/pnc_part.toml -j "${cores}" --out "${part_signoff}"
step part-floorplan make --no-print-directory part-check-floorplan
step part-clock-slew make --no-print-directory part-check-clock-slew
step part-proof make --no-print-directory part-proof NUM_CORES="${cores}"

# TOP, RELEASE 1.0
rm -rf build/flow/pnc_top/main "${top_signoff}"
step top-flow make --no-print-directory top-final TOP_PART_RESULTS="$PWD/${part_results}" \
  TOP_PART_SIGNOFF="$PWD/${part_signoff}" TOP_CORES="${cores}"
step top-signoff signoff run signoff/pnc_top.toml -j "${cores}" --out "${top_signoff}"
step top-floorplan make --no-print-directory top-check-floorplan

# ACROSS LEVELS, RELEASE 1.0
own="TOP_SIGNOFF=${top_signoff} PART_SIGNOFF=${part_signoff}"
step scan-shift make --no-print-directory scan-shift
step flat-timing make --no-print-directory top-flat-timing ${own}
step port-skew make --no-print-directory top-port-skew ${own}
step clock-latency make --no-print-directory top-clock-latency ${own}
step ir-map make --no-print-directory top-ir-map ${own}
step power make --no-print-directory top-power ${own}
step instances make --no-print-directory instance-count ${own}
step four-state make --no-print-directory four-state

# COUNTER CLEAR ECO, RELEASE 1.1
# The patched copy, its synthesis and the ECO on the release's routed top, then the partition's layout
# judged with the patched copy and the ECO's own configuration.
rm -rf build/eco build/flow/pnc_top/counter_clear "${eco_part_signoff}" "${eco_signoff}"
step eco-source make --no-print-directory eco-source
step eco-synth make --no-print-directory eco-synth TOP_CORES="${cores}"
step eco-layout make --no-print-directory eco-layout TOP_CORES="${cores}"
step eco-part-signoff signoff run signoff/pnc_part_counter_clear.toml -j "${cores}" --out "${eco_part_signoff}"
step eco-signoff signoff run signoff/pnc_top_counter_clear.toml -j "${cores}" --out "${eco_signoff}"

# ACROSS LEVELS, RELEASE 1.1
eco="TOP_SIGNOFF=${eco_signoff} PART_SIGNOFF=${part_signoff}"
eco_out=build/signoff-eco
step eco-floorplan make --no-print-directory top-check-floorplan \
  TOP_CHECK_DEF=build/flow/pnc_top/counter_clear/results/asap7/pnc_top/base/6_final.def
step eco-clock-slew make --no-print-directory top-check-clock-slew TOP_SLEW_OUT="${eco_out}/clock_slew"
step eco-scan-shift make --no-print-directory scan-shift BLOCK_SHIFT="$PWD/${eco_out}/scan_shift" \
  BLOCK_SHIFT_NETLIST="$PWD/build/flow/pnc_top/counter_clear/results/asap7/pnc_top/base/6_final.v"
step eco-flat-timing make --no-print-directory top-flat-timing ${eco} FLAT_OUT="${eco_out}/flat_timing"
step eco-port-skew make --no-print-directory top-port-skew ${eco} SKEW_OUT="${eco_out}/port_skew"
step eco-ir-map make --no-print-directory top-ir-map ${eco} SPEC_DROP_OUT="${eco_out}/spec_drop" \
  IR_OUT="${eco_out}/ir_map"
step eco-power make --no-print-directory top-power ${eco} POWER_OUT="${eco_out}/power_breakdown.rpt"
step eco-instances make --no-print-directory instance-count ${eco} COUNT_OUT="${eco_out}/instance_count.rpt"
step eco-four-state make --no-print-directory eco-four-state
step eco-queue-assertions make --no-print-directory eco-queue-assertions

# HAND-OFF VIEWS, RELEASE 1.1
step views make --no-print-directory views ${eco} BUMP_CURRENTS="${eco_out}/spec_drop/bump_currents.csv"
step model-check make --no-print-directory model-check ${eco}
step abstract-check make --no-print-directory abstract-check ${eco}

summary
