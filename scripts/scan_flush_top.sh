#!/usr/bin/env bash
# Usage: scripts/scan_flush_top.sh NETLIST CHAIN_LISTING [SLICE_NETLIST] [WORK_DIR]
# Shifts a random pattern through the eight scan chains of the top's gate netlist, with the
# slice's netlist in all four slices, and fails unless each chain returns it after exactly
# the length that the chain listing gives.
set -euo pipefail
cd "$(dirname "$0")/.."

if [ $# -lt 2 ]; then
    sed -n '2,5s/^# //p' "$0" >&2
    exit 2
fi
netlist=$1
listing=$2
slice_netlist=${3:-build/views/tcspc_slice/tcspc_slice.v}
work=${4:-build/tcspc_top/scan_flush}

fail() {
    echo "scan_flush_top: $*" >&2
    echo "0 passed, 8 failed"
    exit 1
}

for tool in yosys iverilog vvp timeout; do
    command -v "$tool" > /dev/null || fail "no $tool"
done

cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram=RM_IHPSG13_2P_512x16_c2_bm_bist
sram_dir=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
sram_models=("$sram_dir/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" "$sram_dir/verilog/$sram.v")
clock_gate=tb/scan/sg13g2_slgcp_1.sv
bench=tb/scan/scan_flush_top_tb.sv
for input in "$netlist" "$listing" "$slice_netlist" "$cells" "$sram_dir/lib/${sram}_typ_1p20V_25C.lib" \
    "${sram_models[@]}" "$clock_gate" "$bench"; do
    [ -f "$input" ] || fail "missing $input"
done
mkdir -p "$work"

# chain lengths, one line per chain in port order
lengths=$(awk '$1 == "chain" {
        index_expected = count++
        if ($2 != index_expected || $3 !~ /^[0-9]+$/ || $4 != "scan_in[" $2 "]" || $5 != "scan_out[" $2 "]") {
            print "bad line: " $0 > "/dev/stderr"
            exit 1
        }
        printf "%s ", $3
    }' "$listing") || fail "$listing is not a chain listing"
read -r -a length <<< "$lengths"
[ "${#length[@]}" -eq 8 ] || fail "$listing lists ${#length[@]} chains instead of 8"
total=0
for value in "${length[@]}"; do
    total=$((total + value))
done

# every register a scan flop on a chain, every latch a lock-up latch
register_pattern='^\s*sg13g2_(dfrbp|dfrbpq|dlhq|dlhr|dlhrq|dllr|sdfbbp|sdfrbp)_[0-9]+ '
scan_pattern='^\s*sg13g2_sdfrbpq_[0-9]+ '
plain=$(cat "$netlist" "$slice_netlist" | grep -cE "$register_pattern" || true)
[ "$plain" -eq 0 ] || fail "$plain registers are not scan flops"
slices=$(grep -cE '^\s*tcspc_slice ' "$netlist" || true)
[ "$slices" -eq 4 ] || fail "$netlist holds $slices slices instead of 4"
top_scan=$(grep -cE "$scan_pattern" "$netlist" || true)
slice_scan=$(grep -cE "$scan_pattern" "$slice_netlist" || true)
[ $((top_scan + 4 * slice_scan)) -eq "$total" ] \
    || fail "$top_scan top and 4 x $slice_scan slice scan flops, but the chains hold $total"
latches=$(grep -cE '^\s*sg13g2_dllrq_[0-9]+ ' "$netlist" || true)
lockups=$(grep -c ' lock-up$' "$listing" || true)
[ "$latches" -eq "$lockups" ] || fail "$latches latches, but the chains list $lockups lock-up latches"

# The clock gate has no Liberty function, so yosys takes it as a black box and the bench
# folder supplies its model.
yosys -q -l "$work/yosys.log" -p "read_liberty -ignore_miss_func $cells; \
    read_liberty -lib $sram_dir/lib/${sram}_typ_1p20V_25C.lib; \
    read_verilog -sv -lib $clock_gate; \
    read_verilog $slice_netlist; read_verilog $netlist; \
    hierarchy -check -top tcspc_top; write_verilog -noattr $work/model.v" \
    || fail "no simulation model, see $work/yosys.log"

plusargs=()
for chain in "${!length[@]}"; do
    plusargs+=("+chain${chain}_length=${length[$chain]}")
done
iverilog -g2012 -DFUNCTIONAL -s scan_flush_top_tb -o "$work/sim.vvp" \
    "$work/model.v" "${sram_models[@]}" "$clock_gate" "$bench" > "$work/build.log" 2>&1 \
    || fail "the bench does not build, see $work/build.log"
timeout 1800 vvp -n "$work/sim.vvp" "${plusargs[@]}" > "$work/run.log" 2>&1 \
    || fail "the simulation stopped, see $work/run.log"
grep -E '^(cell model|chain|FAIL scan flush:)' "$work/run.log" || true
grep -E '^[0-9]+ passed, [0-9]+ failed$' "$work/run.log" || fail "no verdict, see $work/run.log"
grep -q '^PASS scan flush$' "$work/run.log" || exit 1
