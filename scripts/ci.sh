#!/usr/bin/env bash
# runs every CI step, even after a failure, and closes with the count of both
set -u
cd "$(dirname "$0")/.."

log_dir=build/ci
tail_lines=25
mkdir -p "$log_dir"
source scripts/steps.sh

signoff_step() {
    # signoff exits 0 on PARTIAL and OPEN as well, so its verdict line is read too
    local log=$1
    shift
    signoff run "$@" | tee "$log"
    local status=${PIPESTATUS[0]}
    [ "$status" -eq 0 ] || return "$status"
    grep -Eq '^SIGNOFF (PASS|PARTIAL|OPEN) ' "$log"
}

step model-tests python3 -m pytest -q -p no:cacheprovider tests/model
step unit-benches scripts/run_unit_tests.sh
step reset-xcheck scripts/xcheck.sh
step top-function signoff_step build/ci/top-function.verdict signoff/tcspc_top.toml \
    --only lock,design,bench,mutants,coverage -j 8 --out build/ci/signoff_top_function
step slice-function signoff_step build/ci/slice-function.verdict signoff/tcspc_slice.toml \
    --only lock,design,bench -j 8 --out build/ci/signoff_slice_function
step slice-place make slice-place
step slice-floorplan-check make floorplan-check
step slice-early signoff_step build/ci/slice-early.verdict signoff/tcspc_slice.toml \
    --early build/tcspc_slice/results/ihp-sg13g2/tcspc_slice/base/3_place.odb -j 8 --out build/ci/signoff_slice_early
step top-synth make top-synth-placed
step top-early signoff_step build/ci/top-early.verdict signoff/tcspc_top.toml \
    --early build/tcspc_top_ci/results/ihp-sg13g2/tcspc_top/base/1_2_yosys.v -j 8 --out build/ci/signoff_top_early

steps_summary
