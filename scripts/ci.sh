#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

source scripts/steps.sh

signoff_step() {
  local out=$1
  shift
  signoff run "$@" --out "${out}"
}

mkdir -p build/ci

# MODEL
step model-tests python3 -m pytest -q model

# FUNCTION
step part-function signoff_step build/ci/part_function signoff/pnc_part.toml -j 8 --only "${PART_CHECKS:-lock,design,bench,coverage,mutants}"
step top-function signoff_step build/ci/top_function signoff/pnc_top.toml -j 8 --only "${TOP_CHECKS:-lock,design,bench,coverage,mutants}"

# BENCH
# Every case of the bench. Sign-off's twelve runs leave out lock, reset_release and the p833_ cases.
step bench make --no-print-directory bench BENCH_BUILD=build/ci/bench

# COMMIT AND CORE RESET
# A core reset at every clk edge around a commit's acknowledge, then a COMMIT at each pclk edge after it.
step commit-reset make --no-print-directory commit-reset COMMIT_RESET_BUILD=build/ci/commit_reset

# CLAMP AND LOCK FAULTS
# Each fault on its own copy of the RTL, every case of the bench.
step clamp-faults make --no-print-directory clamp-faults
step lock-faults make --no-print-directory lock-faults

# CLAMP CASES
step clamp-cases make --no-print-directory clamp-cases

# FOUR STATES
step four-state make --no-print-directory four-state

# CLOCK TREE PICK
# The partition tree's pick and its summary check on small cases, each seen to fail.
step tree-pick-cases bash scripts/clock_tree_pick_cases.sh

# APB CASES AT 1.2 GHZ
# Sign-off's bench runs its cases at 930 ps. These are written for 833 ps.
step bench-833 make --no-print-directory bench-833 BENCH_BUILD=build/ci/bench_833

# QUEUE ASSERTIONS
# The interpolator's queue assertions, each seen to fire on a planted fault.
step queue-assertions bash scripts/queue_assertions.sh

# COUNTER GATE CHECK
# The status counters' clock-gate check, seen to fire on a gate held open.
step counter-gate bash scripts/counter_gate_check.sh

# PARTITION FLOW THROUGH GLOBAL PLACEMENT
# Synthesis, floorplan, grid and global placement from an empty folder, the
# flow-log check, the floorplan check and the equivalence proof.
step part-flow make --no-print-directory ci-flow PART_RUN=ci NUM_CORES=8
part_def=build/flow/pnc_part/ci/results/asap7/pnc_part/base/3_3_place_gp.def

# TOP SYNTHESIS
step top-synthesis make --no-print-directory ci-top-synth NUM_CORES=8

# EARLY SIGN-OFF
step part-early signoff_step build/ci/part_early signoff/pnc_part.toml -j 8 --early "${part_def}"
step top-early signoff_step build/ci/top_early signoff/pnc_top.toml -j 8 --early build/ci/pnc_top/synth.v

# EARLY SIGN-OFF AT 1.2 GHZ
step part-early-1200 signoff_step build/ci/part_early_1200 signoff/pnc_part_1200.toml -j 8 --early "${part_def}"
step top-early-1200 signoff_step build/ci/top_early_1200 signoff/pnc_top_1200.toml -j 8 --early build/ci/pnc_top/synth.v

summary
