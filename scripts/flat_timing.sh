#!/usr/bin/env bash
# times tcspc_top flat, each tcspc_slice instance from the slice's own netlist and
# parasitics, and compares the slack with each level's sign-off report
set -u
cd "$(dirname "$0")/.."

usage() {
    cat >&2 <<'EOF'
usage: scripts/flat_timing.sh [--slice DIR] [--top DIR] [--top-netlist FILE] [--models DIR] [--corners LIST]
                              [--modes LIST] [--paths N] [--max-unannotated N] [--margin NS] [--jobs N]
                              [--work DIR]
EOF
    exit 2
}

slice_dir=build/signoff/tcspc_slice
top_dir=build/signoff/tcspc_top
top_netlist=""
models=""
all_corners="slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C"
corners=$all_corners
modes=""
paths=3
max_unannotated=5
# the specification's margin between flat and hierarchical slack at a slice port
margin=0.040
jobs=4
work=build/flat_timing
while [ $# -gt 0 ]; do
    [ $# -ge 2 ] || usage
    case $1 in
        --slice) slice_dir=$2 ;;
        --top) top_dir=$2 ;;
        --top-netlist) top_netlist=$2 ;;
        --models) models=$2 ;;
        --corners) corners=$2 ;;
        --modes) modes=$2 ;;
        --paths) paths=$2 ;;
        --max-unannotated) max_unannotated=$2 ;;
        --margin) margin=$2 ;;
        --jobs) jobs=$2 ;;
        --work) work=$2 ;;
        *) usage ;;
    esac
    shift 2
done

# Each session runs on one thread, so at most four run at once.
[ "$jobs" -ge 1 ] && [ "$jobs" -le 4 ] || usage

problems=()
missing=()
need() {
    for file in "$@"; do
        [ -s "$file" ] || missing+=("$file")
    done
}

for tool in sta openroad jq python3 timeout; do
    command -v $tool > /dev/null || missing+=("tool $tool")
done

# netlists
slice_netlist=$slice_dir/layout/final.v
need "$slice_netlist"

# A flow netlist has no extracted parasitics, so its figures serve development only.
signed_top=1
if [ -n "$top_netlist" ]; then
    signed_top=0
    problems+=("top read from the flow netlist $top_netlist without parasitics")
else
    top_netlist=$top_dir/layout/final.v
fi
need "$top_netlist"

# The hierarchical reading needs the top's database, which only a sign-off folder holds.
top_database=$top_dir/layout/final.odb
need "$top_database"

# parasitics
for corner in $corners; do
    need "$slice_dir/parasitics/$corner.spef"
    [ $signed_top = 1 ] && need "$top_dir/parasitics/$corner.spef"
done

# modes and their constraints
declare -A mode_sdc
all_modes=""
while read -r name files; do
    mode_sdc[$name]=$files
    all_modes+=" $name"
done < <(python3 -c 'import sys, tomllib
for mode in tomllib.load(open(sys.argv[1], "rb"))["mode"]:
    print(mode["name"], *mode["sdc"])' signoff/tcspc_top.toml)
[ -n "$all_modes" ] || missing+=("modes in signoff/tcspc_top.toml")
[ -n "$modes" ] || modes=$all_modes
for mode in $modes; do
    [ -n "${mode_sdc[$mode]:-}" ] || missing+=("mode $mode in signoff/tcspc_top.toml")
    need ${mode_sdc[$mode]:-}
done

# the slice's timing models, as the top's sign-off reads them unless another folder is named
declare -A model
for corner in $corners; do
    role=$(python3 -c 'import sys; print({"slow": "slow", "typ": "typical", "fast": "fast"}[sys.argv[1].split("_")[0]])' "$corner")
    if [ -n "$models" ]; then
        model[$corner]=$models/tcspc_slice_${role%ical}.lib
    else
        model[$corner]=$(python3 -c 'import sys, tomllib
for macro in tomllib.load(open(sys.argv[1], "rb")).get("macro", []):
    if macro["name"] == "tcspc_slice":
        print(macro["lib"][sys.argv[2]])' signoff/tcspc_top.toml "$role")
    fi
    need "${model[$corner]:-timing model of tcspc_slice at $corner}"
done

# cell and SRAM views
platform_dir=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2}
sram_dir=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib
srams=$(cat "$slice_netlist" "$top_netlist" 2>/dev/null | grep -ohE '^\s*RM_IHPSG13_\w+' | sort -u)
declare -A liberty
for corner in $corners; do
    liberty[$corner]="$platform_dir/lib/sg13g2_stdcell_$corner.lib"
    # The SRAM's fast view is characterized at -55 C, so views are matched by process and
    # supply when no view has the corner's own temperature.
    for sram in $srams; do
        view=$sram_dir/${sram}_$corner.lib
        [ -e "$view" ] || view=$(ls "$sram_dir/${sram}_${corner%_*}"_*.lib 2>/dev/null | head -1)
        liberty[$corner]+=" ${view:-$sram_dir/${sram}_$corner.lib}"
    done
    need ${liberty[$corner]}
done

if [ ${#missing[@]} -gt 0 ]; then
    printf 'missing %s\n' "${missing[@]}"
    echo "flat timing: FAIL, ${#missing[@]} inputs missing (first: ${missing[0]})"
    exit 1
fi

if [ "$(echo $corners)" != "$(echo $all_corners)" ] || [ "$(echo $modes)" != "$(echo $all_modes)" ]; then
    problems+=("only the modes $(echo $modes) at $(echo $corners) were timed")
fi

# level reports
slice_report=$slice_dir/report.json
top_report=$top_dir/report.json
[ -s "$slice_report" ] || problems+=("no sign-off report $slice_report")
[ -s "$top_report" ] || problems+=("no sign-off report $top_report")

# The top must have been laid out around the slice whose netlist is read here.
if [ -s "$slice_report" ] && [ -s "$top_report" ]; then
    slice_gds=$(jq -r '.inputs | to_entries[] | select(.key | endswith(".gds")) | .value' "$slice_report" | head -1)
    view_gds=$(jq -r '.inputs | to_entries[] | select(.key | endswith("tcspc_slice.gds")) | .value' "$top_report" | head -1)
    if [ -z "$slice_gds" ] || [ -z "$view_gds" ]; then
        echo "slice layout at the two levels not compared: a report lists no GDS"
    elif [ "$slice_gds" != "$view_gds" ]; then
        problems+=("the top was built on another slice layout than $slice_dir")
    fi
fi

# sessions
mkdir -p "$work"
sessions=()
for corner in $corners; do
    for mode in $modes; do
        session=$work/${mode}_$corner
        mkdir -p "$session"
        rm -f "$session/result.tsv"
        sessions+=("$mode $corner")
        for reading in flat hier; do
            out=$session
            timer="sta -no_splash -no_init -threads 1 -exit"
            if [ $reading = hier ]; then
                out=$session/hier
                timer="openroad -no_splash -no_init -threads 1 -exit"
            fi
            mkdir -p "$out"
            rm -f "$out/result.tsv" "$out/groups.tsv"
            while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
                wait -n
            done
            FLAT_READING=$reading FLAT_CORNER=$corner FLAT_MODE=$mode FLAT_OUT=$out FLAT_PATHS=$paths \
            FLAT_LIBERTY="${liberty[$corner]}" FLAT_SDC="${mode_sdc[$mode]}" \
            FLAT_SLICE_NETLIST=$slice_netlist FLAT_SLICE_MODEL=${model[$corner]} FLAT_TOP_NETLIST=$top_netlist \
            FLAT_TOP_DATABASE=$top_database FLAT_SLICE_SPEF=$slice_dir/parasitics/$corner.spef \
            FLAT_TOP_SPEF=$([ $signed_top = 1 ] && echo "$top_dir/parasitics/$corner.spef") \
                timeout 3600 $timer scripts/flat_timing.tcl > "$out/session.log" 2>&1 &
        done
    done
done
wait

value() {
    awk -F '\t' -v key="$2" '$1 == key { print $2 }' "$1/result.tsv" 2>/dev/null
}

figure() {
    [ -s "$1" ] && jq -r --arg key "$2" '.figures[$key] // empty' "$1"
}

difference() {
    if [ -n "$1" ] && [ -n "$2" ]; then
        awk -v a="$1" -v b="$2" 'BEGIN { printf "%+.3f", a - b }'
    else
        echo -
    fi
}

worst_of() {
    printf '%s\n' "$@" | grep -v '^$' | sort -g | head -1
}

# an empty figure counts as negative
negative() {
    awk -v slack="$1" 'BEGIN { exit !(slack == "" || slack + 0 < 0) }'
}

# session logs
for entry in "${sessions[@]}"; do
    read -r mode corner <<< "$entry"
    session=$work/${mode}_$corner
    echo
    cat "$session/summary.txt" 2>/dev/null
    for out in "$session" "$session/hier"; do
        if [ "$(value "$out" complete)" != 1 ]; then
            problems+=("$mode $corner did not finish (see $out/session.log)")
            tail -n 5 "$out/session.log"
        fi
    done
done

# comparison
echo
echo "slack in ns: flat over the whole design, at the top's and the slices' endpoints, and across"
echo "slice ports, against each level's own sign-off (difference flat minus level)"
printf '%-5s %-15s %-5s %8s %8s %8s %8s %8s %8s %8s %8s\n' \
    mode corner check flat top slices across "top lvl" "slc lvl" "d top" "d slice"
slack_setup=""
slack_hold=""
for entry in "${sessions[@]}"; do
    read -r mode corner <<< "$entry"
    session=$work/${mode}_$corner
    [ "$(value "$session" complete)" = 1 ] || continue

    if [ "$(value "$session" slices)" -lt 1 ]; then
        problems+=("$mode $corner: no tcspc_slice instance")
    fi
    unlinked=$(value "$session" unlinked)
    [ "$unlinked" -eq 0 ] || problems+=("$mode $corner: $unlinked unlinked cells")

    # In development the top has no parasitics, and only the slices' annotation is judged.
    unannotated=0
    while read -r key count; do
        [ "$key" = unannotated_top ] && [ $signed_top = 0 ] && continue
        unannotated=$((unannotated + count))
    done < <(awk -F '\t' '$1 ~ /^unannotated_/ { print $1, $2 }' "$session/result.tsv")
    [ "$unannotated" -le "$max_unannotated" ] || problems+=("$mode $corner: $unannotated loaded nets without parasitics")

    for check in setup hold; do
        flat=$(value "$session" ${check}_slack)
        at_top=$(value "$session" ${check}_at_top)
        at_slices=$(worst_of $(awk -F '\t' -v key="${check}_at_u_slice" 'index($1, key) == 1 { print $2 }' "$session/result.tsv"))
        across=$(value "$session" ${check}_crossing)
        top_level=$(figure "$top_report" ${check}_slack_${mode}_${corner}_ns)
        slice_level=$(figure "$slice_report" ${check}_slack_${mode}_${corner}_ns)
        [ -n "$top_level" ] && top_level=$(printf '%.3f' "$top_level")
        [ -n "$slice_level" ] && slice_level=$(printf '%.3f' "$slice_level")
        printf '%-5s %-15s %-5s %8s %8s %8s %8s %8s %8s %8s %8s\n' "$mode" "$corner" "$check" "$flat" \
            "${at_top:--}" "${at_slices:--}" "${across:--}" "${top_level:--}" "${slice_level:--}" \
            "$(difference "$at_top" "$top_level")" "$(difference "$at_slices" "$slice_level")"
        if negative "$flat"; then
            problems+=("$check ${flat:-unknown} ns in $mode at $corner")
        fi
        if [ $check = setup ]; then
            slack_setup=$(worst_of "$slack_setup" "$flat")
        else
            slack_hold=$(worst_of "$slack_hold" "$flat")
        fi
    done
done

# slice ports, flat against hierarchical
# Each group's worst setup and hold slack through the slice's ports, in the flat reading and
# in the top's reading of the slice's timing model. The table keeps, for each group and check,
# the session with the largest difference; every row is in boundary.tsv.
boundary=$work/boundary.tsv
: > "$boundary"
for entry in "${sessions[@]}"; do
    read -r mode corner <<< "$entry"
    session=$work/${mode}_$corner
    [ "$(value "$session" complete)" = 1 ] && [ "$(value "$session/hier" complete)" = 1 ] || continue
    if [ ! -s "$session/groups.tsv" ] || [ ! -s "$session/hier/groups.tsv" ]; then
        problems+=("$mode $corner: no slack through the slice ports")
        continue
    fi
    awk -F '\t' -v OFS='\t' -v mode="$mode" -v corner="$corner" '
        FNR == NR { hier[$1 OFS $2] = $3; next }
        { key = $1 OFS $2; print mode, corner, $1, $2, $3, (key in hier) ? hier[key] : "-", $4, $5; delete hier[key] }
        END { for (key in hier) { split(key, part, OFS); print mode, corner, part[1], part[2], "-", hier[key], "-", "-" } }
    ' "$session/hier/groups.tsv" "$session/groups.tsv" >> "$boundary"
done
echo
echo "slack in ns through the slice ports, flat against the top's reading of the slice model,"
echo "the session with the largest difference of each port group (margin $margin ns)"
printf '%-22s %-5s %-5s %-15s %8s %8s %8s\n' group check mode corner flat hier diff
awk -F '\t' -v margin="$margin" '
    {
        key = $3 " " $4
        size = ($5 == "-" || $6 == "-") ? 1e9 : ($5 > $6 ? $5 - $6 : $6 - $5)
        if (!(key in worst) || size > worst[key]) {
            worst[key] = size
            text = size == 1e9 ? "-" : sprintf("%+.3f", $5 - $6)
            row[key] = sprintf("%-22s %-5s %-5s %-15s %8s %8s %8s%s", $3, $4, $1, $2, $5, $6, text, size > margin ? "  over" : "")
        }
    }
    END { for (key in row) print row[key] }' "$boundary" | sort > "$work/boundary.txt"
cat "$work/boundary.txt"
over=$(grep -c ' over$' "$work/boundary.txt")
groups=$(awk -F '\t' '{ print $3, $4 }' "$boundary" | sort -u | wc -l)
[ "$groups" -gt 0 ] || problems+=("no slice port group compared")
[ "$over" -eq 0 ] || problems+=("$over of $groups slice port groups differ by more than $margin ns between flat and hierarchical timing")

# verdict
echo
if [ ${#problems[@]} -eq 0 ]; then
    echo "flat timing: PASS, setup $slack_setup ns, hold $slack_hold ns over ${#sessions[@]} mode and corner sessions"
    exit 0
fi
printf '%s\n' "${problems[@]}"
echo "flat timing: FAIL, ${#problems[@]} problems (first: ${problems[0]}), setup ${slack_setup:-?} ns, hold ${slack_hold:-?} ns"
exit 1
