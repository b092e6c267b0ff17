#!/usr/bin/env bash
# sign-off of both levels once they are built, then the project's own checks; every step
# runs even after a failure, and the run closes with the count of both
set -u
cd "$(dirname "$0")/.."

cores=${SIGNOFF_CORES:-6}
slice_results=build/tcspc_slice/results/ihp-sg13g2/tcspc_slice/base
top_results=build/tcspc_top/results/ihp-sg13g2/tcspc_top/base
log_dir=build/signoff_all
tail_lines=12
mkdir -p "$log_dir"
source scripts/steps.sh

# Only SIGNOFF PASS counts here: OPEN and PARTIAL exit 0 as well.
signoff_step() {
    local config=$1
    local out=$2
    signoff run "$config" -j "$cores" --out "$out" | tee "$out.verdict"
    [ "${PIPESTATUS[0]}" -eq 0 ] && grep -q '^SIGNOFF PASS ' "$out.verdict"
}

# sign-off, the slice first, since the top's levels check reads the slice's run
mkdir -p build/signoff
step signoff-slice signoff_step signoff/tcspc_slice.toml build/signoff/tcspc_slice
step signoff-top signoff_step signoff/tcspc_top.toml build/signoff/tcspc_top

# floorplans and utilization
step floorplan-slice scripts/check_floorplan.py $slice_results/3_place.odb flow/tcspc_slice/config.mk
step floorplan-top scripts/check_floorplan_top.py $top_results/3_place.odb

# clock trees and hold buffers of each level on its sign-off parasitics, the slice first,
# since the top adds the slice's own insertion
step clocks-slice scripts/clock_report.sh tcspc_slice
step clocks-top scripts/clock_report.sh tcspc_top
step hold-buffers-slice scripts/hold_buffers.sh tcspc_slice
step hold-buffers-top scripts/hold_buffers.sh tcspc_top
for level in tcspc_slice tcspc_top; do
    if [ -f build/clock_checks/$level/hold_buffers.txt ]; then
        cp build/clock_checks/$level/hold_buffers.txt build/views/$level/${level}_hold.rpt
    fi
done

# the kit's antenna deck in its stricter reading, on each level's GDS
step strict-antenna-slice scripts/strict_antenna.sh $slice_results/6_final.gds tcspc_slice build/strict_antenna/tcspc_slice
step strict-antenna-top scripts/strict_antenna.sh $top_results/6_final.gds tcspc_top build/strict_antenna/tcspc_top

# the hold-fix summary and the integration notes' layout tables, written from the records
# and views above
step hold-fix-summary python3 scripts/hold_fix.py
step integration-tables python3 scripts/integration_tables.py

# timing across both levels, scan shift through every chain, unknowns after reset
step flat-timing scripts/flat_timing.sh
step scan-slice scripts/scan_flush.sh build/views/tcspc_slice/tcspc_slice.v \
    $(awk '$1 == "chain" { printf "%s ", $4 }' build/views/tcspc_slice/tcspc_slice_scan_chains.txt) build/tcspc_slice/scan_flush
step scan-top scripts/scan_flush_top.sh build/views/tcspc_top/tcspc_top.v \
    build/tcspc_top/reports/ihp-sg13g2/tcspc_top/base/scan_chains.txt build/views/tcspc_slice/tcspc_slice.v build/tcspc_top/scan_flush
step reset-xcheck scripts/xcheck.sh

# the top's delivered functional constraints in OpenSTA alone, with the delivered netlist
step handoff-constraints scripts/handoff_constraints.sh

steps_summary
