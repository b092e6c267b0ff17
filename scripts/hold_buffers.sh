#!/usr/bin/env bash
# Usage: scripts/hold_buffers.sh tcspc_slice|tcspc_top [--odb FILE] [--spef DIR | --estimate] [--logs DIR[:DIR]]
#        [--corners "slow typ fast"] [--bar PERCENT] [--jobs N] [--out DIR]
set -uo pipefail
cd "$(dirname "$0")/.."

usage() {
    [ $# -gt 0 ] && echo "hold_buffers: $*" >&2
    sed -n '2,3s/^# //p' "$0" >&2
    exit 2
}

level=${1:-}
[ $# -gt 0 ] && shift
case $level in
    tcspc_slice) bar=8.0 ;;
    tcspc_top) bar=10.0 ;;
    *) usage "no level" ;;
esac
# each level is judged on its flow's result (variant base); TOP_VARIANT names another for
# the top, such as the repair stage's eco
variant=base
[ "$level" = tcspc_top ] && variant=${TOP_VARIANT:-base}
odb=build/$level/results/ihp-sg13g2/$level/$variant/6_final.odb
spef_dir=build/signoff/$level/parasitics
logs=build/$level/logs/ihp-sg13g2/$level/base
[ "$variant" = base ] || logs=$logs:build/$level/logs/ihp-sg13g2/$level/$variant
corners="slow typ fast"
jobs=4
out=build/clock_checks/$level

while [ $# -gt 0 ]; do
    case $1 in
        --odb) odb=${2:?}; shift 2 ;;
        --spef) spef_dir=${2:?}; shift 2 ;;
        --estimate) spef_dir=""; shift ;;
        --logs) logs=${2:?}; shift 2 ;;
        --corners) corners=${2:?}; shift 2 ;;
        --bar)
            [[ ${2:-} =~ ^[0-9]+(\.[0-9]+)?$ ]] || usage "--bar needs a percentage"
            awk -v value="$2" -v limit="$bar" 'BEGIN { exit !(value <= limit) }' || usage "--bar $2 would relax the bar of $bar%"
            bar=$2
            shift 2
            ;;
        --jobs)
            [[ ${2:-} =~ ^[1-9][0-9]*$ ]] || usage "--jobs needs a count"
            jobs=$2
            shift 2
            ;;
        --out) out=${2:?}; shift 2 ;;
        *) usage "unknown option $1" ;;
    esac
done

mkdir -p "$out"
report=$out/hold_buffers.txt

fail() {
    echo "FAIL hold_buffers $level: $*" | tee "$report"
    exit 1
}

# inputs
[ -f "$odb" ] || fail "no database $odb"
IFS=: read -ra log_dirs <<< "$logs"
for dir in "${log_dirs[@]}"; do
    [ -d "$dir" ] || fail "no flow logs in $dir"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
command -v openroad > /dev/null || fail "no openroad"
cell_dir=$FLOW_HOME/platforms/ihp-sg13g2/lib
sram_dir=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib
declare -A corner_name=([slow]=slow_1p08V_125C [typ]=typ_1p20V_25C [fast]=fast_1p32V_m40C)
# the SRAM's only fast view is characterised at -55 C
declare -A sram_corner=([slow]=slow_1p08V_125C [typ]=typ_1p20V_25C [fast]=fast_1p32V_m55C)
declare -A mode_sdc=([func]=constraints/$level.sdc [shift]=constraints/${level}_shift.sdc)
for sdc in "${mode_sdc[@]}"; do
    [ -f "$sdc" ] || fail "no constraints $sdc"
done

# inputs of each corner
declare -A corner_libraries corner_spef
for corner in $corners; do
    name=${corner_name[$corner]:-}
    [ -n "$name" ] || usage "unknown corner $corner"
    libraries="$cell_dir/sg13g2_stdcell_$name.lib"
    if [ "$level" = tcspc_slice ]; then
        libraries+=" $sram_dir/RM_IHPSG13_2P_512x16_c2_bm_bist_${sram_corner[$corner]}.lib"
    else
        libraries+=" build/views/tcspc_slice/tcspc_slice_$corner.lib"
    fi
    for library in $libraries; do
        [ -f "$library" ] || fail "no library $library"
    done
    corner_libraries[$name]=$libraries
    corner_spef[$name]=""
    if [ -n "$spef_dir" ]; then
        spef=$spef_dir/$name.spef
        [ -f "$spef" ] || fail "no parasitics $spef"
        [ "$spef" -nt "$odb" ] || fail "$spef is older than the database"
        corner_spef[$name]=$spef
    fi
done

# one openroad session a corner and mode, $jobs at a time
sessions=()
running=0
for corner in $corners; do
    name=${corner_name[$corner]}
    for mode in func shift; do
        records=$out/hold_${name}_$mode.tsv
        rm -f "$records" "$out/hold_${name}_$mode.status"
        if [ "$running" -ge "$jobs" ]; then
            wait -n
            running=$((running - 1))
        fi
        {
            HOLD_ODB=$odb HOLD_LIBS=${corner_libraries[$name]} HOLD_SPEF=${corner_spef[$name]} HOLD_SDC=${mode_sdc[$mode]} \
                HOLD_RECORDS=$records SIGNOFF_MODE=$mode \
                timeout 3600 openroad -no_splash -threads 1 -exit scripts/hold_buffers.tcl > "$out/hold_${name}_$mode.log" 2>&1
            echo $? > "$out/hold_${name}_$mode.status"
        } &
        running=$((running + 1))
        sessions+=("$name:$mode:$records")
    done
done
wait

for session in "${sessions[@]}"; do
    IFS=: read -r name mode records <<< "$session"
    status=$(cat "$out/hold_${name}_$mode.status" 2> /dev/null || echo none)
    if [ "$status" != 0 ]; then
        cause=$(grep -m1 -E '^Error|Aborted|Signal' "$out/hold_${name}_$mode.log" || echo "exit status $status")
        fail "$name $mode did not finish ($cause), see $out/hold_${name}_$mode.log"
    fi
done

# A hold repair that ends on RSZ-0064 prints no count, so the hold buffers in the database
# that its stage wrote are counted instead.
stage_counts=$out/hold_stage_counts.txt
: > "$stage_counts"
for dir in "${log_dirs[@]}"; do
    results_dir=${dir/\/logs\//\/results\/}
    for log in $(grep -l 'RSZ-0064\]' "$dir"/*.log 2> /dev/null); do
        stem=$(basename "$log" .log)
        database=$results_dir/$stem.odb
        [ -f "$database" ] || fail "the hold repair in $log ended on RSZ-0064, and there is no $database to count"
        line=$(HOLD_STAGE_DATABASE=$database timeout 600 openroad -no_splash -threads 1 -exit scripts/hold_stage_counts.tcl 2>&1 |
            grep -E '^stage_count ')
        [ -n "$line" ] || fail "no hold buffer count from $database"
        echo "$line" >> "$stage_counts"
    done
done

python3 scripts/hold_buffers.py "$level" "$odb" "$logs" "$bar" "$report" --stage-counts "$stage_counts" "${sessions[@]}"
