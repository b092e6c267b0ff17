# tcspc_slice: one of four identical hardened slices (eight TDC channels and one histogram bank)

kind = "block"
kit = "ihp-sg13g2"

# planned size: ceiling of twice the specification's estimate of 15,000 cells
cells = 30000

# static drop: 3% per rail shared as 2.0% in the slice and 1.0% at the top
[limits]
ir_drop_pct = 2.0

# slices route Metal1 to Metal5, grid on Metal5 and TopMetal1
[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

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

# outline at RTL freeze: the slice at 52% utilization measured 758,205 um2
# (run slice-final-signoff); a change of shape keeps that area
[[goal]]
figure = "die_area_um2"
max = 760000
