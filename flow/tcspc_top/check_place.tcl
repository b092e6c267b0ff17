# supplies of the buffers that placement added
global_connect
source [file join [file dirname [info script]] .. common check_grid.tcl]

source [file join [file dirname [info script]] .. common check_place.tcl]

# worst paths of every domain of the top at the slow corner
set report $::env(REPORTS_DIR)/3_place_top_paths.rpt
set pairs {{hclk hclk} {tclk tclk} {oclk oclk} {rclk rclk} {tclk hclk} {hclk tclk}}
report_worst_slack -max -digits 3 > $report
foreach pair $pairs {
    lassign $pair launch capture
    report_checks -corner slow -path_delay max -from [get_clocks $launch] -to [get_clocks $capture] \
        -group_path_count 3 -fields {slew cap fanout} -digits 3 >> $report
}

# allocation loop: queue heads through the arbiters and back to the queues
set queues [get_cells {g_channel*.u_queue.*}]
report_checks -corner slow -path_delay max -from $queues -to $queues \
    -group_path_count 3 -fields {slew cap fanout} -digits 3 >> $report

# slice boundary, both ways
set slices [get_cells -filter "ref_name == $::env(SLICE_MASTER)" *]
report_checks -corner slow -path_delay max -to [get_pins -of_objects $slices -filter "direction == input"] \
    -group_path_count 3 -fields {slew cap fanout} -digits 3 >> $report
report_checks -corner slow -path_delay max -through [get_pins -of_objects $slices -filter "direction == output"] \
    -group_path_count 3 -fields {slew cap fanout} -digits 3 >> $report

# bounded crossings
set crossings {{hclk oclk} {oclk hclk} {hclk rclk} {rclk hclk}}
foreach pair $crossings {
    lassign $pair launch capture
    report_checks -corner slow -path_delay max -from [get_clocks $launch] -to [get_clocks $capture] \
        -group_path_count 3 -digits 3 >> $report
}
