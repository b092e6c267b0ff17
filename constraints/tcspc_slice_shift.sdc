set shift_period 40.0

# tester clock on every clock port
create_clock -name hclk -period $shift_period [get_ports hclk]
create_clock -name tclk -period $shift_period [get_ports tclk]
set_clock_uncertainty -setup 1.2 [get_clocks {hclk tclk}]
set_clock_uncertainty -hold 0.05 [get_clocks {hclk tclk}]
# the offset of the two clock pins, as in the functional constraints
set_clock_uncertainty -hold 0.40 -from [get_clocks tclk] -to [get_clocks hclk]
set_clock_uncertainty -hold 0.40 -from [get_clocks hclk] -to [get_clocks tclk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# test controls
# shift mode holds scan shift and the test bypasses on
set_case_analysis 1 [get_ports {scan_en test_mode}]

# port drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set hclk_outside [at_mean_arrival hclk]
set tclk_outside [at_mean_arrival tclk]

# tdc channels and the tclk reset
set tdc_inputs [get_ports {trst_n tdc_valid[*] tdc_time[*]}]
set_input_delay {*}$tclk_outside -max [expr {0.6 * $shift_period}] $tdc_inputs
set_input_delay {*}$tclk_outside -min 0.0 $tdc_inputs
set_output_delay {*}$tclk_outside -max [expr {0.6 * $shift_period}] [get_ports {tdc_dither[*]}]
set_output_delay {*}$tclk_outside -min 0.0 [get_ports {tdc_dither[*]}]

# configuration, events, bank, drain and the hclk reset
set host_inputs [get_ports {hrst_n cfg_* bk_* dr_valid dr_addr[*] dr_page}]
set host_outputs [get_ports {ev_* dr_data[*] clear_done}]
set_input_delay {*}$hclk_outside -max [expr {0.6 * $shift_period}] $host_inputs
set_input_delay {*}$hclk_outside -min 0.0 $host_inputs
set_output_delay {*}$hclk_outside -max [expr {0.6 * $shift_period}] $host_outputs
set_output_delay {*}$hclk_outside -min 0.0 $host_outputs

# scan: chain 0 holds the hclk flops and chain 1 the tclk flops
set hclk_scan_inputs [get_ports {scan_en test_mode scan_in[0]}]
set_input_delay {*}$hclk_outside -max [expr {0.6 * $shift_period}] $hclk_scan_inputs
set_input_delay {*}$hclk_outside -min 0.0 $hclk_scan_inputs
set_output_delay {*}$hclk_outside -max [expr {0.6 * $shift_period}] [get_ports {scan_out[0]}]
set_output_delay {*}$hclk_outside -min 0.0 [get_ports {scan_out[0]}]
set_input_delay {*}$tclk_outside -max [expr {0.6 * $shift_period}] [get_ports {scan_in[1]}]
set_input_delay {*}$tclk_outside -min 0.0 [get_ports {scan_in[1]}]
set_output_delay {*}$tclk_outside -max [expr {0.6 * $shift_period}] [get_ports {scan_out[1]}]
set_output_delay {*}$tclk_outside -min 0.0 [get_ports {scan_out[1]}]
