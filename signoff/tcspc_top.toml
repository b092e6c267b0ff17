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
