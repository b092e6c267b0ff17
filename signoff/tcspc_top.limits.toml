# tcspc_top: router, queues, crossbar, page control, drain, readout and register ring over four tcspc_slice instances

kind = "block"
kit = "ihp-sg13g2"

# planned size of the top's own logic: ceiling of twice the specification's estimate of 15,000 cells
cells = 30000

# static drop: 3% per rail shared as 2.0% in the slice and 1.0% at the top
[limits]
ir_drop_pct = 1.0

# signals on Metal1 to Metal5; the top adds TopMetal2 to its grid
[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

# scan shift: every clock port carries the 25 MHz tester clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# functional clocks: setup uncertainty 3% of each period, hold 50 ps
# hclk is 25/3 ns; the bound admits the exact value
[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 8.3334
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "tclk"
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.375]

[[timing.clock]]
name = "oclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "rclk"
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

# TDC interface, north edge, tclk
[[timing.port]]
name = ["tdc_valid*", "tdc_time*"]
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "tdc_dither*"
modes = ["func"]
output_ns = [0.0, 5.0]

# readout stream, south edge, oclk
[[timing.port]]
name = ["ro_data*", "ro_valid", "ro_last", "ro_line"]
modes = ["func"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "ro_ready"
modes = ["func"]
input_ns = [0.0, 4.5]

# register ring, west edge, rclk
[[timing.port]]
name = "ring_in"
modes = ["func"]
input_ns = [0.0, 22.0]

[[timing.port]]
name = "ring_out"
modes = ["func"]
output_ns = [0.0, 22.0]

# every port, clocks included
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# throughput, from the testbench's FIGURE lines
[[goal]]
figure = "bench_events_per_cycle"
min = 3.2

[[goal]]
figure = "bench_dropped_events"
max = 0

[[goal]]
figure = "bench_one_bank_events_per_cycle"
min = 0.99

[[goal]]
figure = "bench_page_drain_cycles"
max = 2048

# outline at RTL freeze: four slices of at most 760,000 um2, the 250 x 250 um keep-out,
# the top's 486,110 um2 of cells (run top-base-signoff) at 52%, and the core margin
[[goal]]
figure = "die_area_um2"
max = 4090000
