include = "signoff/tcspc_top.limits.toml"
design = "designs/tcspc_top.json"
related_clocks = [["hclk", "tclk"]]

# the whole die with four slices inside: DRC, LVS and gate-level simulation take longer
patience = 3

# The kit's extra DRC rules are left out at the top, as the release bars leave them out for
# a design of over 10,000 cells; sign-off prints this on every run. On the whole die two of
# their decks (the front-end rules and the latch-up distances LU.c and LU.c1) ran flat for
# over 2 h 48 min without ending (run top-signoff). The slice's own runs include them and
# pass, and the main rules still run over the whole die.
[decks]
extra_rules = false

# the flow variant judged: base is the routed flow's result; others come from
# scripted stages on its routed database (signoff run ... -D variant=NAME)
[vars]
variant = "base"

[files]
synth = "build/tcspc_top/results/ihp-sg13g2/tcspc_top/base/1_2_yosys.v"
odb = "build/tcspc_top/results/ihp-sg13g2/tcspc_top/$variant/6_final.odb"
gds = "build/tcspc_top/results/ihp-sg13g2/tcspc_top/$variant/6_final.gds"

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


# crossings
[[crossing]]
scheme = "synchroniser"
from = ["mark_pixel", "mark_line"]
to = ["u_page_ctrl.u_marker_sync.sync_first"]
reason = "the markers are asynchronous inputs and pass a two-flop synchronizer on hclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_drain_fifo.write_gray", "u_drain_fifo.write_count[3]", "u_drain_fifo.release_gray", "u_drain_fifo.release_bin[3]"]
reason = "drain FIFO pointers in Gray code, one bit changing per cycle; the top bit of the binary count is the Gray code's top bit, and synthesis keeps one register for both"

[[crossing]]
scheme = "synchroniser"
from = ["u_clock_reset.link_idle", "u_clock_reset.oclk_hold"]
reason = "link reset handshake: the oclk side's request and the hclk side's cleared write side, each a level held until answered"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_master.u_node.request", "u_ring_master.u_registers.acknowledge"]
reason = "register ring request and acknowledge, four-phase, each level held until the other side answers"

[[crossing]]
scheme = "qualified"
from = ["u_ring_master.u_node.request_address", "u_ring_master.u_node.request_write", "u_ring_master.u_node.request_data"]
to = ["u_ring_master.u_registers.access_address", "u_ring_master.u_registers.access_write", "u_ring_master.u_registers.response_data"]
reason = "held by the ring node from before the request rises until the acknowledge returns; the hclk side takes them only once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_ring_master.u_registers.response_data"]
to = ["u_ring_master.u_node.transmit_shift"]
reason = "held by the register file from the acknowledge until the request falls; the rclk side loads them only once the synchronized acknowledge is seen"

[[crossing]]
scheme = "qualified"
from = ["u_drain_fifo.entry"]
to = ["u_readout.ro_data", "u_readout.ro_last", "u_readout.ro_line"]
reason = "FIFO words, read on oclk only once the synchronized write pointer shows them and unchanged until the release pointer passes them"

# The marker detectors run on rst_n alone, so that a marker in the first hclk cycle after
# rst_n is not lost while hrst_n waits for the common edge. Each of them loads its own reset
# value in the cycle in which rst_n rises, so the release, in whichever cycle it falls,
# changes nothing but the synchronizers' first stages.
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_page_ctrl.marker_last", "u_page_ctrl.pixel_history", "u_page_ctrl.line_pending", "u_page_ctrl.held_pixel", "u_page_ctrl.held_line"]
modes = ["func"]
reason = "release-safe registers: their next state after the release of rst_n equals their reset state until a synchronized marker edge arrives"

[[crossing]]
scheme = "reset"
from = ["rst_n", "link_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset asserts asynchronously and is released through a two-flop reset synchronizer of its domain"
