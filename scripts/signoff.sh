#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

source scripts/steps.sh

cores=${NUM_CORES:-8}
part_results=build/flow/pnc_part/main/results/asap7/pnc_part/base
part_signoff=build/signoff/pnc_part
top_signoff=build/signoff/pnc_top

# PARTITION
# Its sign-off run stands where the top's levels check looks for it.
rm -rf build/flow/pnc_part/main "${part_signoff}"
step part-flow make --no-print-directory part-final part-views NUM_CORES="${cores}"
step part-signoff signoff run signoff/pnc_part.toml -j "${cores}" --out "${part_signoff}"
step part-floorplan make --no-print-directory part-check-floorplan
step part-clock-slew make --no-print-directory part-check-clock-slew
step part-proof make --no-print-directory part-proof NUM_CORES="${cores}"

# TOP
rm -rf build/flow/pnc_top/main "${top_signoff}"
step top-flow make --no-print-directory top-final TOP_PART_RESULTS="$PWD/${part_results}" \
  TOP_PART_SIGNOFF="$PWD/${part_signoff}" TOP_CORES="${cores}"
step top-signoff signoff run signoff/pnc_top.toml -j "${cores}" --out "${top_signoff}"
step top-floorplan make --no-print-directory top-check-floorplan
step top-clock-slew make --no-print-directory top-check-clock-slew

# ACROSS LEVELS
own="TOP_SIGNOFF=${top_signoff} PART_SIGNOFF=${part_signoff}"
step scan-shift make --no-print-directory scan-shift
step flat-timing make --no-print-directory top-flat-timing ${own}
step port-skew make --no-print-directory top-port-skew ${own}
step clock-latency make --no-print-directory top-clock-latency ${own}
step ir-map make --no-print-directory top-ir-map ${own}
step power make --no-print-directory top-power ${own}
step instances make --no-print-directory instance-count ${own}
step four-state make --no-print-directory four-state
step queue-assertions bash scripts/queue_assertions.sh
step counter-gate bash scripts/counter_gate_check.sh

# HAND-OFF VIEWS
step views make --no-print-directory views ${own}
step model-check make --no-print-directory model-check ${own}
step abstract-check make --no-print-directory abstract-check ${own}

summary
