include = "signoff/tcspc_top.limits.toml"
design = "designs/tcspc_top.json"
related_clocks = [["hclk", "tclk"]]

[files]
synth = "build/tcspc_top/results/ihp-sg13g2/tcspc_top/base/1_2_yosys.v"
odb = "build/tcspc_top/results/ihp-sg13g2/tcspc_top/base/6_final.odb"
gds = "build/tcspc_top/results/ihp-sg13g2/tcspc_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tcspc_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tcspc_top_shift.sdc"]

[[macro]]
name = "tcspc_slice"
lef = "build/views/tcspc_slice/tcspc_slice.lef"
gds = "build/views/tcspc_slice/tcspc_slice.gds"
lib = { slow = "build/views/tcspc_slice/tcspc_slice_slow.lib", typical = "build/views/tcspc_slice/tcspc_slice_typ.lib", fast = "build/views/tcspc_slice/tcspc_slice_fast.lib" }

# scan ports in functional mode: the chains carry no functional data, so they
# get the hclk partition budget
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# scan shift: the functional ports keep their functional budgets against the
# tester clock, and the scan ports get half of its 40 ns period
[[timing.port]]
name = ["tdc_valid*", "tdc_time*"]
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "tdc_dither*"
modes = ["shift"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["ro_data*", "ro_valid", "ro_last", "ro_line"]
modes = ["shift"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "ro_ready"
modes = ["shift"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = "ring_in"
modes = ["shift"]
input_ns = [0.0, 22.0]

[[timing.port]]
name = "ring_out"
modes = ["shift"]
output_ns = [0.0, 22.0]

[[timing.port]]
name = ["scan_in*", "scan_out*", "scan_en", "test_mode"]
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# Scan is stitched after global placement: each chain leaves its slice's chain through a
# lock-up latch and runs on through the top's registers, so the top's scan outputs are
# rewired and the chains are flushed by the project's own scan simulation.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan chains are stitched through the top's registers after global placement"

# the lock-up latches where a chain leaves a slice or changes clock
[[allow]]
what = "latch"
names = ["scan_lockup*"]
reason = "lock-up latches of the scan chains, open while the launching clock is low"

