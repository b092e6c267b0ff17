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
# Mean clock insertion of the slice's registers at this corner, for the top's tree: each
# register's rising arrival midway between early and late, the SRAM clock pins left out,
# as the project's clock report counts it.
set insertion [open $::env(VIEW_DIR)/tcspc_slice_clock_$corner.txt w]
puts $insertion "# tcspc_slice clock insertion at the $corner corner on extracted parasitics, written by report_corner.tcl"
puts $insertion "# clock registers count min_ns mean_ns max_ns"
foreach clock {hclk tclk} {
    set mids {}
    foreach pin [all_registers -clock_pins] {
        if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
            continue
        }
        if {[lmap found [get_property $pin clocks] {get_full_name $found}] ne $clock} {
            continue
        }
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {![string is double -strict $early] || ![string is double -strict $late]} {
            error "no $clock arrival at [get_full_name $pin]"
        }
        lappend mids [expr {($early + $late) / 2}]
    }
    if {![llength $mids]} {
        error "no register on $clock"
    }
    puts $insertion [format "insertion %s registers %d %.4f %.4f %.4f" $clock [llength $mids] \
        [tcl::mathfunc::min {*}$mids] [expr {[tcl::mathop::+ {*}$mids] / [llength $mids]}] [tcl::mathfunc::max {*}$mids]]
}
close $insertion
report_checks -path_delay min -group_path_count 5 -digits 3 >> $::env(REPORTS_DIR)/7_corner_$corner.rpt
report_checks -path_delay max -group_path_count 5 -digits 3 >> $::env(REPORTS_DIR)/7_corner_$corner.rpt
utl::info FLW 992 "slack of the $corner corner in 7_corner_$corner.rpt"
