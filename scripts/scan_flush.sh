#!/usr/bin/env bash
# Usage: scripts/scan_flush.sh NETLIST CHAIN0_LENGTH CHAIN1_LENGTH [WORK_DIR]
# Shifts a random pattern through both scan chains of the slice's gate netlist and fails
# unless each chain returns it after exactly its stated length.
set -euo pipefail
cd "$(dirname "$0")/.."

if [ $# -lt 3 ]; then
    sed -n '2,4s/^# //p' "$0" >&2
    exit 2
fi
netlist=$1
length0=$2
length1=$3
work=${4:-build/tcspc_slice/scan_flush}

fail() {
    echo "scan_flush: $*" >&2
    echo "0 passed, 1 failed"
    exit 1
}

cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram=RM_IHPSG13_2P_512x16_c2_bm_bist
sram_dir=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
sram_models=("$sram_dir/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" "$sram_dir/verilog/$sram.v")
for input in "$netlist" "$cells" "$sram_dir/lib/${sram}_typ_1p20V_25C.lib" "${sram_models[@]}" tb/scan/scan_flush_tb.sv; do
    [ -f "$input" ] || fail "missing $input"
done
mkdir -p "$work"

# every register a scan flop, and every scan flop on a chain
plain=$(grep -cE '^\s*sg13g2_(dfrbp|dfrbpq|dllrq|dlhq|sdfbbp)_[0-9]+ ' "$netlist" || true)
scan=$(grep -cE '^\s*sg13g2_sdfrbpq_[0-9]+ ' "$netlist" || true)
[ "$plain" -eq 0 ] || fail "$plain registers are not scan flops"
[ "$scan" -eq $((length0 + length1)) ] || fail "$scan scan flops, but the chains hold $((length0 + length1))"

# Cell models come from the Liberty functions. Their registers assign with nonblocking
# statements, so a flop behind a longer branch of the clock tree still takes the old value.
yosys -q -l "$work/yosys.log" -p "read_liberty -ignore_miss_func $cells; \
    read_liberty -lib $sram_dir/lib/${sram}_typ_1p20V_25C.lib; \
    read_verilog $netlist; hierarchy -check -top tcspc_slice; write_verilog -noattr $work/model.v" \
    || fail "no simulation model, see $work/yosys.log"

iverilog -g2012 -DFUNCTIONAL -s scan_flush_tb -o "$work/sim.vvp" \
    -P scan_flush_tb.CHAIN0_LENGTH="$length0" -P scan_flush_tb.CHAIN1_LENGTH="$length1" \
    "$work/model.v" "${sram_models[@]}" tb/scan/scan_flush_tb.sv > "$work/build.log" 2>&1 \
    || fail "the bench does not build, see $work/build.log"
timeout 600 vvp -n "$work/sim.vvp" > "$work/run.log" 2>&1 || fail "the simulation stopped, see $work/run.log"
grep -E '^(chain|[0-9]+ passed)' "$work/run.log"
grep -q '^PASS scan flush' "$work/run.log" || exit 1
