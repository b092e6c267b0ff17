#!/usr/bin/env bash
# runs every CI step, even after a failure, and closes with the count of both
set -u
cd "$(dirname "$0")/.."

log_dir=build/ci
tail_lines=25
rm -rf "$log_dir"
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

# cores
# Each signoff run below compiles its own Verilator build of the top's bench. The four runs
# are started together, and the mutants, which run longest, get the cores that the others
# leave. The flow lane's eight threads overlap only the first minutes.
jobs=${CI_JOBS:-15}
bench_jobs=2
if [ "$jobs" -lt 12 ]; then
    bench_jobs=1
fi
mutant_jobs=$((jobs - 3 * bench_jobs))
if [ "$mutant_jobs" -lt 1 ]; then
    mutant_jobs=1
fi

# function checks
run_step top-mutants signoff_step $log_dir/top-mutants.verdict signoff/tcspc_top.toml \
    --only mutants -j $mutant_jobs --out $log_dir/signoff_top_mutants &
run_step top-coverage signoff_step $log_dir/top-coverage.verdict signoff/tcspc_top.toml \
    --only coverage -j $bench_jobs --out $log_dir/signoff_top_coverage &
run_step top-function signoff_step $log_dir/top-function.verdict signoff/tcspc_top.toml \
    --only lock,design,bench -j $bench_jobs --out $log_dir/signoff_top_function &
run_step slice-function signoff_step $log_dir/slice-function.verdict signoff/tcspc_slice.toml \
    --only lock,design,bench -j $bench_jobs --out $log_dir/signoff_slice_function &

# slice flow through placement, then the top's synthesis on the placed slice
flow_lane() {
    run_step slice-place make slice-place
    run_step slice-floorplan-check make floorplan-check
    run_step slice-early signoff_step $log_dir/slice-early.verdict signoff/tcspc_slice.toml \
        --early build/tcspc_slice/results/ihp-sg13g2/tcspc_slice/base/3_place.odb -j 4 --out $log_dir/signoff_slice_early
    run_step top-synth make top-synth-placed
    run_step top-early signoff_step $log_dir/top-early.verdict signoff/tcspc_top.toml \
        --early build/tcspc_top_ci/results/ihp-sg13g2/tcspc_top/base/1_2_yosys.v -j 4 --out $log_dir/signoff_top_early
}
flow_lane &

# model, unit benches and reset
run_step model-tests python3 -m pytest -q -p no:cacheprovider tests/model
run_step unit-benches scripts/run_unit_tests.sh
run_step reset-xcheck scripts/xcheck.sh

wait

for name in model-tests unit-benches reset-xcheck top-function top-coverage top-mutants slice-function \
    slice-place slice-floorplan-check slice-early top-synth top-early; do
    echo "=== $name"
    count_step "$name"
done
steps_summary
