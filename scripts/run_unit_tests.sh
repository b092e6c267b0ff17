#!/usr/bin/env bash
# builds and runs each unit testbench under Verilator; a bench passes when it exits 0
# and its last printed line starts with PASS
set -u
cd "$(dirname "$0")/.."

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
models=("$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" "$sram/RM_IHPSG13_2P_512x16_c2_bm_bist.v"
        "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v")
for model in "${models[@]}"; do
    [ -f "$model" ] || { echo "missing model $model"; echo "0 passed, 1 failed"; exit 1; }
done
bench_support=(tb/tcspc_bench_pkg.sv tb/clock_source.sv tb/tdc_model.sv tb/ring_controller.sv)
# these two start with their resets asserted at time 0, which only an event-driven
# simulator resets through the gated clocks, so they run under Icarus
icarus_benches=" ring_master_tb clock_reset_tb "

output=${UNIT_OUTPUT:-build/unit}

# the queue loop runs at the smallest accepted depth, the planned 4 and the top's 6
runs=()
for bench in tb/unit/*_tb.sv; do
    top=$(basename "$bench" .sv)
    if [ "$top" = bank_alloc_tb ]; then
        runs+=("$top:DEPTH=2" "$top:DEPTH=4" "$top:DEPTH=6")
    else
        runs+=("$top:")
    fi
done

passed=0
failed=0
for entry in "${runs[@]}"; do
    top=${entry%%:*}
    setting=${entry#*:}
    bench=tb/unit/$top.sv
    name=$top
    [ -n "$setting" ] && name=${top}_${setting/=/}
    work=$output/$name
    mkdir -p "$work"
    extra=()
    [ "$top" = latency_tb ] && extra=("${bench_support[@]}")
    if [[ "$icarus_benches" == *" $top "* ]]; then
        parameters=()
        [ -n "$setting" ] && parameters=(-P "$top.$setting")
        build=(iverilog -g2012 -DFUNCTIONAL -s "$top" "${parameters[@]}" -o "$work/sim.vvp" "${models[@]}" rtl/*.sv "${extra[@]}" "$bench")
        run=(vvp -n "$work/sim.vvp")
    else
        parameters=()
        [ -n "$setting" ] && parameters=(-G"$setting")
        build=(verilator --binary --timing -j 4 --threads 1 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN
               --timescale 1ns/1ps -DFUNCTIONAL --top-module "$top" "${parameters[@]}" -Mdir "$work/obj"
               "${models[@]}" rtl/*.sv "${extra[@]}" "$bench")
        run=("$work/obj/V$top")
    fi
    if "${build[@]}" > "$work/build.log" 2>&1 \
        && timeout 600 "${run[@]}" > "$work/run.log" 2>&1 \
        && grep -v -e '^- ' -e '$finish called' "$work/run.log" | grep -v '^\s*$' | tail -n 1 | grep -q '^PASS'; then
        passed=$((passed + 1))
        echo "PASS $name"
    else
        failed=$((failed + 1))
        echo "FAIL $name"
        tail -n 20 "$work/build.log" "$work/run.log" 2>/dev/null
    fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
