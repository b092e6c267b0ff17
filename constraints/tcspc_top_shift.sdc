set shift_period 40.0

# tester clock on every clock port
create_clock -name hclk -period $shift_period [get_ports hclk]
create_clock -name tclk -period $shift_period [get_ports tclk]
create_clock -name oclk -period $shift_period [get_ports oclk]
create_clock -name rclk -period $shift_period [get_ports rclk]
set_clock_uncertainty -setup 1.2 [get_clocks {hclk tclk oclk rclk}]
set_clock_uncertainty -hold 0.05 [get_clocks {hclk tclk oclk rclk}]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# test controls
# shift mode holds scan shift and the test bypasses of the resets on
set_case_analysis 1 [get_ports {scan_en test_mode}]

# port drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set hclk_outside [at_mean_arrival hclk]
set tclk_outside [at_mean_arrival tclk]
set oclk_outside [at_mean_arrival oclk]
set rclk_outside [at_mean_arrival rclk]

# tdc channels
set tdc_inputs [get_ports {tdc_valid[*] tdc_time[*]}]
set_input_delay {*}$tclk_outside -max 5.0 $tdc_inputs
set_input_delay {*}$tclk_outside -min 0.0 $tdc_inputs
set_output_delay {*}$tclk_outside -max 5.0 [get_ports {tdc_dither[*]}]
set_output_delay {*}$tclk_outside -min 0.0 [get_ports {tdc_dither[*]}]

# readout stream
set stream_outputs [get_ports {ro_data[*] ro_valid ro_last ro_line}]
set_output_delay {*}$oclk_outside -max 5.0 $stream_outputs
set_output_delay {*}$oclk_outside -min 0.0 $stream_outputs
set_input_delay {*}$oclk_outside -max 4.5 [get_ports ro_ready]
set_input_delay {*}$oclk_outside -min 0.0 [get_ports ro_ready]

# register ring
set_input_delay {*}$rclk_outside -max 22.0 [get_ports ring_in]
set_input_delay {*}$rclk_outside -min 0.0 [get_ports ring_in]
set_output_delay {*}$rclk_outside -max 22.0 [get_ports ring_out]
set_output_delay {*}$rclk_outside -min 0.0 [get_ports ring_out]

# scan
set test_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$hclk_outside -max [expr {0.5 * $shift_period}] $test_inputs
set_input_delay {*}$hclk_outside -min 0.0 $test_inputs
set_output_delay {*}$hclk_outside -max [expr {0.5 * $shift_period}] [get_ports {scan_out[*]}]
set_output_delay {*}$hclk_outside -min 0.0 [get_ports {scan_out[*]}]

# markers
# Markers are asynchronous and enter through two-flop synchronizers, so their paths are
# bounded by one tester period and carry no hold check.
set markers [get_ports {mark_pixel mark_line}]
set_input_delay {*}$hclk_outside 0.0 $markers
set_max_delay -ignore_clock_latency $shift_period -from $markers
set_false_path -hold -from $markers

# resets
# In shift mode every reset comes straight from rst_n, which the tester holds inactive, so
# the paths from the reset pins are bounded by one tester period and carry no removal
# check. The input delays only give each pin a clock, which the bounds below override.
set resets [get_ports {rst_n link_rst_n ring_rst_n}]
set_input_delay {*}$hclk_outside 0.0 $resets
set_max_delay -ignore_clock_latency $shift_period -from $resets
set_false_path -hold -from $resets

# crossings
# While scan_en is high every register loads its scan data, so the functional crossings
# capture nothing in this mode. They keep the functional mode's waiver of the hold check,
# which the oclk and rclk trees, 1.4 and 2.3 ns shorter than hclk's, would otherwise break
# on paths that never shift. Setup keeps the tester period.
set_false_path -hold -from [get_clocks hclk] -to [get_pins {u_drain_fifo.u_write_sync.sync_first*/D}]
set_false_path -hold -from [get_clocks oclk] -to [get_pins {u_drain_fifo.u_release_sync.sync_first*/D}]
set_false_path -hold -from [get_cells {u_drain_fifo.entry*}] -to [get_clocks oclk]
set_false_path -hold -from [get_clocks oclk] -to [get_pins {u_clock_reset.u_link_sync.sync_first*/D}]
set_false_path -hold -from [get_clocks hclk] -to [get_pins {u_clock_reset.u_hold_sync.sync_first*/D}]
set_false_path -hold -from [get_cells {u_ring_master.u_node.request*}] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_pins {u_ring_master.u_node.u_acknowledge_sync.sync_first*/D}]
set_false_path -hold -from [get_clocks hclk] -to [get_cells {u_ring_master.u_node.transmit_shift*}]
