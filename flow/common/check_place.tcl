check_placement -verbose

# clock gates as many as at the floorplan
set block [ord::get_db_block]
set recorded [odb::dbIntProperty_find $block clock_gates]
set gates 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
        incr gates
    }
}
if {$recorded eq "NULL"} {
    utl::error FLW 923 "no clock gate count was recorded at the floorplan"
}
if {[$recorded getValue] != $gates} {
    utl::error FLW 924 "$gates clock gates left of [$recorded getValue]"
}

check_constrained placement

# worst paths at the slow corner
set report $::env(REPORTS_DIR)/3_place_paths.rpt
set pairs {{hclk hclk} {tclk tclk} {tclk hclk} {hclk tclk}}
report_tns -digits 3 > $report
foreach pair $pairs {
    lassign $pair launch capture
    report_checks -corner slow -path_delay max -from [get_clocks $launch] -to [get_clocks $capture] \
        -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $report
}
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [get_cells [$inst getName]]
    }
}
report_checks -corner slow -path_delay max -through [get_pins -of_objects $macros -filter "direction == output"] \
    -group_path_count 3 -fields {slew cap fanout} -digits 3 >> $report
report_checks -corner slow -path_delay max -to [get_pins -of_objects $macros -filter "direction == input"] \
    -group_path_count 3 -fields {slew cap fanout} -digits 3 >> $report
report_checks -corner fast -path_delay min -group_path_count 5 -digits 3 >> $report
