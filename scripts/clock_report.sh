#!/usr/bin/env bash
# Usage: scripts/clock_report.sh tcspc_slice|tcspc_top [--odb FILE] [--spef DIR | --estimate] [--slice-report FILE]
#        [--corners "slow typ fast"] [--insertion NS] [--skew NS] [--crossing NS] [--out DIR]
set -uo pipefail
cd "$(dirname "$0")/.."

usage() {
    [ $# -gt 0 ] && echo "clock_report: $*" >&2
    sed -n '2,3s/^# //p' "$0" >&2
    exit 2
}

level=${1:-}
[ $# -gt 0 ] && shift
case $level in
    tcspc_slice)
        domains="hclk tclk"
        insertion_bar=2.7
        ;;
    tcspc_top)
        domains="hclk tclk oclk rclk"
        insertion_bar=5.1
        ;;
    *)
        usage "no level"
        ;;
esac
# each level is judged on its flow's result (variant base); TOP_VARIANT names another for
# the top, such as the repair stage's eco
variant=base
[ "$level" = tcspc_top ] && variant=${TOP_VARIANT:-base}
odb=build/$level/results/ihp-sg13g2/$level/$variant/6_final.odb
spef_dir=build/signoff/$level/parasitics
slice_report=build/clock_checks/tcspc_slice/clock_report.txt
corners="slow typ fast"
skew_bar=0.6
crossing_bar=0.5
out=build/clock_checks/$level

# A bar given on the command line may only be tighter than the specification's.
tighter() {
    local name=$1 value=$2 limit=$3
    [[ $value =~ ^[0-9]+(\.[0-9]+)?$ ]] || usage "--$name needs a number of ns"
    awk -v value="$value" -v limit="$limit" 'BEGIN { exit !(value <= limit) }' \
        || usage "--$name $value would relax the bar of $limit ns"
    echo "$value"
}

while [ $# -gt 0 ]; do
    case $1 in
        --odb) odb=${2:?}; shift 2 ;;
        --spef) spef_dir=${2:?}; shift 2 ;;
        --estimate) spef_dir=""; shift ;;
        --slice-report) slice_report=${2:?}; shift 2 ;;
        --corners) corners=${2:?}; shift 2 ;;
        --insertion) insertion_bar=$(tighter insertion "${2:?}" "$insertion_bar") || exit 2; shift 2 ;;
        --skew) skew_bar=$(tighter skew "${2:?}" "$skew_bar") || exit 2; shift 2 ;;
        --crossing) crossing_bar=$(tighter crossing "${2:?}" "$crossing_bar") || exit 2; shift 2 ;;
        --out) out=${2:?}; shift 2 ;;
        *) usage "unknown option $1" ;;
    esac
done

mkdir -p "$out"
report=$out/clock_report.txt

finish() {
    echo "$1" | tee -a "$report"
    [ "${1%% *}" = PASS ] && exit 0
    exit 1
}

{
    echo "clock_report $level"
    echo "database $odb"
    echo "bars: insertion $insertion_bar ns, skew $skew_bar ns, crossing pairs $crossing_bar ns"
    echo "Arrivals are rising-edge latencies from the clock port in ns: min is the earliest, max the latest, and"
    echo "mean, mid_low and mid_high are taken over each sink's early and late arrivals averaged."
    if [ "$level" = tcspc_slice ]; then
        echo "from_pin rows: the registers' insertion from a 0.1 ns edge at the clock pin without the constraints'"
        echo "driving cell, as the timing model holds it; the top's report places the slice registers by them."
    fi
} > "$report"

# inputs
[ -f "$odb" ] || finish "FAIL clock_report $level: no database $odb"
[ -f constraints/$level.sdc ] || finish "FAIL clock_report $level: no constraints/$level.sdc"
[ -n "${FLOW_HOME:-}" ] || finish "FAIL clock_report $level: FLOW_HOME is not set"
command -v openroad > /dev/null || finish "FAIL clock_report $level: no openroad"
cell_dir=$FLOW_HOME/platforms/ihp-sg13g2/lib
sram_dir=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib
if [ "$level" = tcspc_top ]; then
    [ -s "$slice_report" ] || finish "FAIL clock_report $level: no slice report $slice_report"
    grep -q '^clock_report tcspc_slice$' "$slice_report" || finish "FAIL clock_report $level: $slice_report is no slice report"
fi
[ -n "$corners" ] || usage "no corner"

declare -A corner_name=([slow]=slow_1p08V_125C [typ]=typ_1p20V_25C [fast]=fast_1p32V_m40C)
# the SRAM's only fast view is characterised at -55 C
declare -A sram_corner=([slow]=slow_1p08V_125C [typ]=typ_1p20V_25C [fast]=fast_1p32V_m55C)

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
        [ -f "$library" ] || finish "FAIL clock_report $level: no library $library"
    done
    corner_libraries[$name]=$libraries
    corner_spef[$name]=""
    if [ -n "$spef_dir" ]; then
        spef=$spef_dir/$name.spef
        [ -f "$spef" ] || finish "FAIL clock_report $level: no parasitics $spef"
        [ "$spef" -nt "$odb" ] || finish "FAIL clock_report $level: $spef is older than the database"
        corner_spef[$name]=$spef
    fi
done

# one openroad session a corner, run side by side; at the slice a second one a corner times
# the slice from its clock pins (from_pin), for the top's report
sessions=clock
[ "$level" = tcspc_slice ] && sessions="clock from_pin"
pids=()
for corner in $corners; do
    name=${corner_name[$corner]}
    for session in $sessions; do
        rm -f "$out/${session}_$name.txt"
        CLOCK_LEVEL=$level CLOCK_ODB=$odb CLOCK_CORNER=$name CLOCK_LIBS=${corner_libraries[$name]} \
            CLOCK_SPEF=${corner_spef[$name]} CLOCK_SDC=constraints/$level.sdc CLOCK_DOMAINS=$domains \
            CLOCK_SLICE_REPORT=$slice_report CLOCK_INSERTION_BAR=$insertion_bar CLOCK_SKEW_BAR=$skew_bar \
            CLOCK_CROSSING_BAR=$crossing_bar CLOCK_SECTION=$out/${session}_$name.txt \
            CLOCK_DETAILS=$out/${session}_$name.details CLOCK_FROM_PIN=$([ $session = from_pin ] && echo 1 || echo 0) \
            SIGNOFF_MODE=func timeout 3600 openroad -no_splash -threads 1 -exit scripts/clock_report.tcl \
            > "$out/${session}_$name.log" 2>&1 &
        pids+=($!)
    done
done
statuses=()
for pid in "${pids[@]}"; do
    wait "$pid"
    statuses+=($?)
done

# Each corner must have run to its end, and every line of its section must be one that this report writes.
failed=0
unmeasured=0
index=0
for corner in $corners; do
    name=${corner_name[$corner]}
    section=$out/clock_$name.txt
    finished=1
    for session in $sessions; do
        status=${statuses[$index]}
        index=$((index + 1))
        if [ "$status" -ne 0 ] || ! tail -n 1 "$out/${session}_$name.txt" 2> /dev/null | grep -Eq "^end $name (PASS|FAIL) [0-9]+$"; then
            cause=$(grep -m1 -E '^Error|Aborted|Signal' "$out/${session}_$name.log" || echo "exit status $status")
            echo "$name did not finish ($cause), see $out/${session}_$name.log" >> "$report"
            finished=0
        fi
    done
    if [ $finished = 0 ]; then
        unmeasured=$((unmeasured + 1))
        continue
    fi
    # The from_pin session's register insertion rows go into the corner's section, before its
    # end line, without a verdict; its other rows and its verdicts are not the slice's and are
    # left out.
    if [ "$level" = tcspc_slice ]; then
        rows=$(grep -E '^insertion +(hclk|tclk) +registers ' "$out/from_pin_$name.txt" | sed -E 's/^insertion /from_pin  /; s/ (PASS|FAIL)$/ -/')
        if [ "$(printf '%s\n' "$rows" | grep -c '^from_pin ')" -ne 2 ]; then
            echo "$name: the from_pin session gives no register insertion of hclk and tclk, see $out/from_pin_$name.txt" >> "$report"
            unmeasured=$((unmeasured + 1))
            continue
        fi
        { sed '$d' "$section"; echo; printf '%s\n' "$rows"; tail -n 1 "$section"; } > "$section.joined" \
            && mv "$section.joined" "$section"
    fi
    unparsed=$(grep -vcE '^$|^(corner|parasitics|tree|insertion|from_pin|skew|match|balance|crossing|end) ' "$section")
    if [ "$unparsed" -ne 0 ] || grep -qiwE -- '-?(nan|inf)' "$section"; then
        echo "$name has unparsed lines in $section" >> "$report"
        unmeasured=$((unmeasured + 1))
        continue
    fi
    echo >> "$report"
    cat "$section" >> "$report"
    failed=$((failed + $(tail -n 1 "$section" | awk '{ print $4 }')))
done

echo >> "$report"
cat "$report"
if [ "$failed" -ne 0 ] || [ "$unmeasured" -ne 0 ]; then
    echo "FAIL clock_report $level: $failed items over their bars, $unmeasured corners not measured" >> "$report"
    tail -n 1 "$report"
    exit 1
fi
echo "PASS clock_report $level: $(echo $corners | wc -w) corners" >> "$report"
tail -n 1 "$report"
