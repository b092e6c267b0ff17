set hclk_period [expr {25.0 / 3}]
set tclk_period 12.5

# hclk
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup [expr {0.03 * $hclk_period}] [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

# tclk
create_clock -name tclk -period $tclk_period [get_ports tclk]
set_clock_uncertainty -setup [expr {0.03 * $tclk_period}] [get_clocks tclk]
set_clock_uncertainty -hold 0.05 [get_clocks tclk]

# transfers between hclk and tclk
# At the top the two clocks reach the slice's pins through trees of their own, about 2.75 ns
# long at the slow corner. Different clocks share no path, so the 5% derates take the
# launching tree early and the capturing one late with nothing given back, and flat timing
# reads a transfer between them up to 0.33 ns worse than this level's own analysis does,
# at the slow corner (specification, section Flat and hierarchical timing). The slice holds
# these transfers with 0.35 ns beyond the clocks' own 0.05 ns.
set_clock_uncertainty -hold 0.40 -from [get_clocks tclk] -to [get_clocks hclk]
set_clock_uncertainty -hold 0.40 -from [get_clocks hclk] -to [get_clocks tclk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# test controls
# functional mode holds the test bypasses off
set_case_analysis 0 [get_ports test_mode]
if {[info exists ::env(SCAN_ENABLE_FREE)] && $::env(SCAN_ENABLE_FREE)} {
    # The flow leaves scan_en free, so that repair builds its fanout tree like any other net's.
    # It switches only at the 40 ns tester period. Timed from its hclk budget it would give
    # false 4.17 ns paths into the tclk flops, so its paths are bounded instead by the inside
    # share of the tester period.
    set_max_delay 16.0 -from [get_ports scan_en]
} else {
    # functional mode holds scan shift off
    set_case_analysis 0 [get_ports scan_en]
}

# port drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set hclk_outside [at_mean_arrival hclk]
set tclk_outside [at_mean_arrival tclk]

# tdc channels and the tclk reset
set tdc_inputs [get_ports {trst_n tdc_valid[*] tdc_time[*]}]
set_input_delay {*}$tclk_outside -max [expr {0.6 * $tclk_period}] $tdc_inputs
set_input_delay {*}$tclk_outside -min 0.0 $tdc_inputs
set_output_delay {*}$tclk_outside -max [expr {0.6 * $tclk_period}] [get_ports {tdc_dither[*]}]
set_output_delay {*}$tclk_outside -min 0.0 [get_ports {tdc_dither[*]}]

# configuration, events, bank, drain and the hclk reset
set host_inputs [get_ports {hrst_n cfg_* bk_* dr_valid dr_addr[*] dr_page}]
set host_outputs [get_ports {ev_* dr_data[*] clear_done}]
set_input_delay {*}$hclk_outside -max [expr {0.6 * $hclk_period}] $host_inputs
set_input_delay {*}$hclk_outside -min 0.0 $host_inputs
set_output_delay {*}$hclk_outside -max [expr {0.6 * $hclk_period}] $host_outputs
set_output_delay {*}$hclk_outside -min 0.0 $host_outputs

# scan: chain 0 holds the hclk flops and chain 1 the tclk flops
set hclk_scan_inputs [get_ports {scan_en test_mode scan_in[0]}]
set_input_delay {*}$hclk_outside -max [expr {0.6 * $hclk_period}] $hclk_scan_inputs
set_input_delay {*}$hclk_outside -min 0.0 $hclk_scan_inputs
set_output_delay {*}$hclk_outside -max [expr {0.6 * $hclk_period}] [get_ports {scan_out[0]}]
set_output_delay {*}$hclk_outside -min 0.0 [get_ports {scan_out[0]}]
set_input_delay {*}$tclk_outside -max [expr {0.6 * $tclk_period}] [get_ports {scan_in[1]}]
set_input_delay {*}$tclk_outside -min 0.0 [get_ports {scan_in[1]}]
set_output_delay {*}$tclk_outside -max [expr {0.6 * $tclk_period}] [get_ports {scan_out[1]}]
set_output_delay {*}$tclk_outside -min 0.0 [get_ports {scan_out[1]}]
