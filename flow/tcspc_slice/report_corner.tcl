# slack of one corner on the parasitics that the views stage extracted for it
set corner $::env(VIEW_CORNER)
set libraries [dict create slow $::env(SLOW_LIB_FILES) typ $::env(TYP_LIB_FILES) fast $::env(FAST_LIB_FILES)]
foreach library [dict get $libraries $corner] {
    read_liberty $library
}
read_db $::env(VIEW_DATABASE)

# The port budgets count from the mean clock arrival, so the parasitics come first. They
# are read again after the constraints, since a port load set later is timed wrongly until then.
set parasitics $::env(VIEW_DIR)/tcspc_slice_$corner.spef
read_spef $parasitics
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
read_spef $parasitics

set report [open $::env(REPORTS_DIR)/7_corner_$corner.rpt w]
puts $report "tcspc_slice at the $corner corner, extracted parasitics (ns)"
foreach pair {{hclk hclk} {tclk tclk} {hclk tclk} {tclk hclk}} {
    lassign $pair launch capture
    set line [format "%s to %s" $launch $capture]
    foreach {delay check} {max setup min hold} {
        set ends [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay $delay]
        set slack none
        if {[llength $ends]} {
            set slack [format %+.3f [expr {1e9 * [tcl::mathfunc::min {*}[lmap end $ends {$end slack}]]}]]
        }
        append line "  $check $slack"
    }
    puts $report $line
}
puts $report [format "worst setup %+.3f  worst hold %+.3f  setup tns %.3f  hold tns %.3f" \
    [sta::worst_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -max] [sta::total_negative_slack -min]]
close $report
# The registers' clock insertion for the top's tree is written by write_views.tcl, in the
# timing model's own session: this session's constraints drive the clock pins through a
# buffer, whose delay would count into it.
report_checks -path_delay min -group_path_count 5 -digits 3 >> $::env(REPORTS_DIR)/7_corner_$corner.rpt
report_checks -path_delay max -group_path_count 5 -digits 3 >> $::env(REPORTS_DIR)/7_corner_$corner.rpt
utl::info FLW 992 "slack of the $corner corner in 7_corner_$corner.rpt"
