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

# RELEASE 1.7 COPY
# The tree with the clamp's and the lock's patches: its model tests, every case of its bench, and the
# function checks of release 1.7's top configuration.
step lock-source make --no-print-directory lock-source
step lock-model make --no-print-directory lock-model
step lock-bench make --no-print-directory lock-bench
step lock-function signoff_step build/ci/lock_function signoff/pnc_top_lock.toml -j 8 --only "${LOCK_CHECKS:-design,bench,coverage,mutants}"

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
