include = "signoff/tcspc_slice.limits.toml"
design = "designs/tcspc_slice.json"

# hclk and tclk come from one synthesizer, and their rising edges coincide every 25 ns
related_clocks = [["hclk", "tclk"]]

[files]
synth = "build/tcspc_slice/results/ihp-sg13g2/tcspc_slice/base/1_2_yosys.v"
odb = "build/tcspc_slice/results/ihp-sg13g2/tcspc_slice/base/6_final.odb"
gds = "build/tcspc_slice/results/ihp-sg13g2/tcspc_slice/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tcspc_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tcspc_slice_shift.sdc"]

# partition budgets: 60% of the period outside the slice, 40% inside
[[timing.port]]
name = ["tdc_valid*", "tdc_time*"]
modes = ["func"]
input_ns = [0.0, 7.5]

[[timing.port]]
name = "tdc_dither*"
modes = ["func"]
output_ns = [0.0, 7.5]

[[timing.port]]
name = "trst_n"
modes = ["func"]
input_ns = [0.0, 7.5]

[[timing.port]]
name = ["hrst_n", "cfg_*", "bk_*", "dr_valid", "dr_addr*", "dr_page"]
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["ev_*", "dr_data*", "clear_done"]
modes = ["func"]
output_ns = [0.0, 5.0]

# scan ports in functional mode: chain 0 is on hclk, chain 1 on tclk
[[timing.port]]
name = "scan_in[0]"
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_out[0]"
modes = ["func"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_in[1]"
modes = ["func"]
input_ns = [0.0, 7.5]

[[timing.port]]
name = "scan_out[1]"
modes = ["func"]
output_ns = [0.0, 7.5]

# scan shift: 60% of the tester period outside
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 24.0]
output_ns = [0.0, 24.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# scan is stitched after global placement, so neither the synthesized netlist nor the
# RTL has it; the chains are flushed by scripts/scan_flush.sh
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

# the slice receives its resets already bypassed by the top's test_mode, so the port
# is there only to keep the slice's and the top's scan interface alike
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "reset bypass in test mode is made in the top's clock_reset"
