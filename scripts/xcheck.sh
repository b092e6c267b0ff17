#!/usr/bin/env bash
# Usage: scripts/xcheck.sh [--replace FILE]...
# Runs the four-state reset benches of the slice and the top under Icarus. A FILE given with
# --replace is compiled in place of the RTL file of the same name.
set -u
cd "$(dirname "$0")/.."

usage() {
    sed -n '2,3s/^# //p' "$0" >&2
    exit 2
}

replacements=()
while [ $# -gt 0 ]; do
    case $1 in
        --replace)
            [ $# -ge 2 ] || usage
            replacements+=("$2")
            shift 2
            ;;
        *)
            usage
            ;;
    esac
done

runs=(slice_xcheck_tb "reset_xcheck_tb func" "reset_xcheck_tb test_mode")

give_up() {
    echo "xcheck: $*"
    echo "0 passed, ${#runs[@]} failed"
    exit 1
}

# tools and models
for tool in iverilog vvp jq timeout; do
    command -v "$tool" > /dev/null || give_up "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || give_up "PDK_ROOT is not set"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
models=("$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" "$sram/RM_IHPSG13_2P_512x16_c2_bm_bist.v"
        "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v")
for input in "${models[@]}" tb/xcheck/reset_xcheck_tb.sv tb/xcheck/slice_xcheck_tb.sv \
             designs/tcspc_top.json designs/tcspc_slice.json "${replacements[@]}"; do
    [ -f "$input" ] || give_up "missing $input"
done

# source lists, with replacements
sources() {
    local listed
    local file
    local replacement

    listed=$(jq -r '.files[]' "designs/$1.json") || return 1
    [ -n "$listed" ] || return 1
    for file in $listed; do
        for replacement in "${replacements[@]}"; do
            if [ "$(basename "$replacement")" = "$(basename "$file")" ]; then
                file=$replacement
            fi
        done
        [ -f "$file" ] || return 1
        echo "$file"
    done
}
mapfile -t slice_sources < <(sources tcspc_slice; echo "status $?")
mapfile -t top_sources < <(sources tcspc_top; echo "status $?")
[ "${slice_sources[-1]}" = "status 0" ] || give_up "designs/tcspc_slice.json lists a missing file"
[ "${top_sources[-1]}" = "status 0" ] || give_up "designs/tcspc_top.json lists a missing file"
unset 'slice_sources[-1]' 'top_sources[-1]'
for replacement in "${replacements[@]}"; do
    printf '%s\n' "${top_sources[@]}" | grep -qxF "$replacement" || give_up "$replacement replaces no RTL file"
    echo "xcheck: $replacement in place of rtl/$(basename "$replacement")"
done

work=build/xcheck
mkdir -p "$work/slice" "$work/top"

# builds
iverilog -g2012 -DFUNCTIONAL -s slice_xcheck_tb -o "$work/slice/sim.vvp" \
    "${models[@]}" "${slice_sources[@]}" tb/xcheck/slice_xcheck_tb.sv > "$work/slice/build.log" 2>&1
slice_built=$?
iverilog -g2012 -DFUNCTIONAL -s reset_xcheck_tb -o "$work/top/sim.vvp" \
    "${models[@]}" "${top_sources[@]}" tb/xcheck/reset_xcheck_tb.sv > "$work/top/build.log" 2>&1
top_built=$?

# runs, two at a time
rm -f "$work"/*/run_*.log "$work"/*/run_*.rc
run() {
    local folder=$1
    local name=$2
    shift 2
    timeout 120 vvp -n "$work/$folder/sim.vvp" "$@" > "$work/$folder/run_$name.log" 2>&1
    echo $? > "$work/$folder/run_$name.rc"
}
if [ $slice_built -eq 0 ]; then
    run slice slice
fi
if [ $top_built -eq 0 ]; then
    run top func &
    run top test_mode +test_mode &
    wait
fi

# verdicts
passed=0
failed=0
verdict() {
    local label=$1
    local built=$2
    local folder=$3
    local name=$4
    local log=$work/$folder/run_$name.log
    local status

    if [ "$built" -ne 0 ]; then
        echo "FAIL $label: the bench does not build, see $work/$folder/build.log"
        failed=$((failed + 1))
        return
    fi
    status=$(cat "$work/$folder/run_$name.rc" 2>/dev/null || echo missing)
    # an assertion of the RTL that fails prints ERROR and fails the run as well
    if [ "$status" = 0 ] && grep -q "^PASS $label:" "$log" && ! grep -qE '^(FAIL|ERROR)' "$log"; then
        grep "^PASS $label:" "$log"
        passed=$((passed + 1))
        return
    fi
    if grep -qE "^(FAIL $label|ERROR)" "$log"; then
        grep "^FAIL $label" "$log" || echo "FAIL $label: an assertion of the RTL failed"
        grep -E '^(unknown|mismatch|ERROR|\s+Time:)' "$log" | head -n 24 | sed 's/^/  /'
    elif [ "$status" = 124 ]; then
        echo "FAIL $label: time-out after 120 s, see $log"
    else
        echo "FAIL $label: no verdict (exit status $status), see $log"
    fi
    failed=$((failed + 1))
}
verdict slice_xcheck_tb $slice_built slice slice
verdict "reset_xcheck_tb func" $top_built top func
verdict "reset_xcheck_tb test_mode" $top_built top test_mode

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
