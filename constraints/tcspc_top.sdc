set hclk_period [expr {25.0 / 3}]
set tclk_period 12.5
set oclk_period 10.0
set rclk_period 50.0

# hclk
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup [expr {0.03 * $hclk_period}] [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

# tclk
create_clock -name tclk -period $tclk_period [get_ports tclk]
set_clock_uncertainty -setup [expr {0.03 * $tclk_period}] [get_clocks tclk]
set_clock_uncertainty -hold 0.05 [get_clocks tclk]

# oclk
create_clock -name oclk -period $oclk_period [get_ports oclk]
set_clock_uncertainty -setup [expr {0.03 * $oclk_period}] [get_clocks oclk]
set_clock_uncertainty -hold 0.05 [get_clocks oclk]

# rclk
create_clock -name rclk -period $rclk_period [get_ports rclk]
set_clock_uncertainty -setup [expr {0.03 * $rclk_period}] [get_clocks rclk]
set_clock_uncertainty -hold 0.05 [get_clocks rclk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# test controls
# functional mode holds the test bypasses of the resets off
set_case_analysis 0 [get_ports test_mode]

# Read as it stands, this file gives the functional mode that is signed off. The flow sets
# SCAN_ENABLE_FREE and leaves scan_en free, so that timing repair also sees the shift paths.
# The lock-up latches where a scan chain changes clock exist from the scan stitching on and
# are named by the two clocks. The flow finds them in its database, since its strict reading
# of this file takes no pattern that matches nothing.
if {[info exists ::env(SCAN_ENABLE_FREE)] && $::env(SCAN_ENABLE_FREE)} {
    # scan_en holds one value in each mode and changes only between shift and capture, so
    # its tree into all four domains is bounded by the 40 ns tester period
    set_max_delay -ignore_clock_latency 40.0 -from [get_ports scan_en]
    set_false_path -hold -from [get_ports scan_en]

    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^scan_lockup[0-9]+_[0-9]+_([a-z]+)_([a-z]+)$} [$inst getName] -> launch capture] && $launch ne $capture} {
            lappend names [$inst getName]
        }
    }
    set scan_crossings {}
    if {[llength $names]} {
        set scan_crossings [get_cells $names]
    }
} else {
    # functional mode holds scan shift off
    set_case_analysis 0 [get_ports scan_en]

    set scan_crossings [get_cells -quiet {scan_lockup*_tclk_hclk scan_lockup*_tclk_oclk scan_lockup*_oclk_hclk scan_lockup*_tclk_rclk scan_lockup*_rclk_hclk}]
}

# A lock-up latch where a chain changes clock feeds only the next register's scan data, a
# path that carries data in shift alone, where all four clocks run at the 40 ns tester
# period. Its bound is that period, and its hold is checked in the shift mode, where the
# latch, open while its launching clock is low, gives half a period of margin.
if {[llength $scan_crossings]} {
    set_max_delay -ignore_clock_latency 40.0 -from $scan_crossings
    set_false_path -hold -from $scan_crossings
}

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
# The chains carry no functional data, so the scan ports get the partition budget of 60%
# of the period of the chain's clock outside. Chains 1, 3, 5 and 7 enter on a slice's tclk
# chain; every chain ends on one of the top's hclk registers.
set_input_delay {*}$hclk_outside 0.0 [get_ports {scan_en test_mode}]
set hclk_scan_inputs [get_ports {scan_in[0] scan_in[2] scan_in[4] scan_in[6]}]
set_input_delay {*}$hclk_outside -max [expr {0.6 * $hclk_period}] $hclk_scan_inputs
set_input_delay {*}$hclk_outside -min 0.0 $hclk_scan_inputs
set tclk_scan_inputs [get_ports {scan_in[1] scan_in[3] scan_in[5] scan_in[7]}]
set_input_delay {*}$tclk_outside -max [expr {0.6 * $tclk_period}] $tclk_scan_inputs
set_input_delay {*}$tclk_outside -min 0.0 $tclk_scan_inputs
set_output_delay {*}$hclk_outside -max [expr {0.6 * $hclk_period}] [get_ports {scan_out[*]}]
set_output_delay {*}$hclk_outside -min 0.0 [get_ports {scan_out[*]}]

# markers
# Markers are asynchronous and enter through two-flop synchronizers, so their paths are
# bounded by one hclk period and carry no hold check.
set markers [get_ports {mark_pixel mark_line}]
set_input_delay {*}$hclk_outside 0.0 $markers
set_max_delay -ignore_clock_latency $hclk_period -from $markers
set_false_path -hold -from $markers

# resets
# Resets assert asynchronously and release through synchronizers or the common-edge
# logic, so each path from a reset pin is bounded by one period of the clock it reaches
# and carries no removal check. The input delays only give each pin a clock, which the
# bounds below override.
set_input_delay {*}$hclk_outside 0.0 [get_ports rst_n]
set_input_delay {*}$oclk_outside 0.0 [get_ports link_rst_n]
set_input_delay {*}$rclk_outside 0.0 [get_ports ring_rst_n]
set_max_delay -ignore_clock_latency $hclk_period -from [get_ports rst_n] -to [get_clocks hclk]
set_max_delay -ignore_clock_latency $tclk_period -from [get_ports rst_n] -to [get_clocks tclk]
set_max_delay -ignore_clock_latency $oclk_period -from [get_ports rst_n] -to [get_clocks oclk]
set_max_delay -ignore_clock_latency $rclk_period -from [get_ports rst_n] -to [get_clocks rclk]
set_max_delay -ignore_clock_latency $oclk_period -from [get_ports link_rst_n]
set_max_delay -ignore_clock_latency $rclk_period -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports {rst_n link_rst_n ring_rst_n}]

# drain fifo, hclk and oclk
# The Gray pointers pass two-flop synchronizers. Their bound is the hclk period, the smaller
# of the two, so that consecutive pointer values cannot arrive out of order.
set write_pointer_sync [get_pins {u_drain_fifo.u_write_sync.sync_first*/D}]
set_max_delay -ignore_clock_latency $hclk_period -from [get_clocks hclk] -to $write_pointer_sync
set_false_path -hold -from [get_clocks hclk] -to $write_pointer_sync
set release_pointer_sync [get_pins {u_drain_fifo.u_release_sync.sync_first*/D}]
set_max_delay -ignore_clock_latency $hclk_period -from [get_clocks oclk] -to $release_pointer_sync
set_false_path -hold -from [get_clocks oclk] -to $release_pointer_sync

# The entries are read on oclk only once the synchronized write pointer shows them, so
# their paths are bounded by one oclk period and carry no hold check.
set fifo_entries [get_cells {u_drain_fifo.entry*}]
set_max_delay -ignore_clock_latency $oclk_period -from $fifo_entries -to [get_clocks oclk]
set_false_path -hold -from $fifo_entries -to [get_clocks oclk]

# link reset, hclk and oclk
# The link reset reaches hclk, and the cleared write side returns to the oclk reset,
# through two-flop synchronizers bounded by one destination period.
set link_reset_sync [get_pins {u_clock_reset.u_link_sync.sync_first*/D}]
set_max_delay -ignore_clock_latency $hclk_period -from [get_clocks oclk] -to $link_reset_sync
set_false_path -hold -from [get_clocks oclk] -to $link_reset_sync
set write_cleared_sync [get_pins {u_clock_reset.u_hold_sync.sync_first*/D}]
set_max_delay -ignore_clock_latency $oclk_period -from [get_clocks hclk] -to $write_cleared_sync
set_false_path -hold -from [get_clocks hclk] -to $write_cleared_sync

# register ring, rclk and hclk
# A request and its address, data and write bit are held by the ring node until the
# acknowledge returns, so they are bounded by one hclk period and carry no hold check.
set ring_request [get_cells {u_ring_master.u_node.request*}]
set_max_delay -ignore_clock_latency $hclk_period -from $ring_request -to [get_clocks hclk]
set_false_path -hold -from $ring_request -to [get_clocks hclk]

# The acknowledge passes a two-flop synchronizer and the response data it qualifies are
# held until the request falls, so both are bounded by one rclk period with no hold check.
set acknowledge_sync [get_pins {u_ring_master.u_node.u_acknowledge_sync.sync_first*/D}]
set_max_delay -ignore_clock_latency $rclk_period -from [get_clocks hclk] -to $acknowledge_sync
set_false_path -hold -from [get_clocks hclk] -to $acknowledge_sync
set ring_response [get_cells {u_ring_master.u_node.transmit_shift*}]
set_max_delay -ignore_clock_latency $rclk_period -from [get_clocks hclk] -to $ring_response
set_false_path -hold -from [get_clocks hclk] -to $ring_response
