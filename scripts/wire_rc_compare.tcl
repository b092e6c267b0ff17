# Slow-corner timing and electrical figures of one database, on either an extracted SPEF
# or the flow's own global-route estimate with a given wire model.
#   WIRE_LIBS  WIRE_DATABASE  WIRE_SDC  WIRE_OUT  and either WIRE_SPEF or WIRE_RC (with WIRE_MODE
#   placement or global_routing)
foreach library $::env(WIRE_LIBS) {
    read_liberty $library
}
read_db $::env(WIRE_DATABASE)
read_sdc $::env(WIRE_SDC)
set_propagated_clock [all_clocks]

# parasitics
set out $::env(WIRE_OUT)
file mkdir [file dirname $out]
if {[info exists ::env(WIRE_SPEF)]} {
    read_spef $::env(WIRE_SPEF)
    set source "extracted [file tail $::env(WIRE_SPEF)]"
} else {
    source $::env(WIRE_RC)
    set mode global_routing
    if {[info exists ::env(WIRE_MODE)]} {
        set mode $::env(WIRE_MODE)
    }
    if {$mode eq "global_routing" && ![grt::have_routes]} {
        error "$::env(WIRE_DATABASE) holds no global routes"
    }
    estimate_parasitics -$mode -spef_file $out.spef
    set source "$mode estimate with [file tail $::env(WIRE_RC)]"
}

# figures
set report [open $out.rpt w]
puts $report "parasitics: $source"
puts $report "worst setup slack: [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts $report "total negative slack: [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
puts $report "setup violating endpoints: [sta::endpoint_violation_count max]"
puts $report "max slew violations: [sta::max_slew_violation_count]"
puts $report "max capacitance violations: [sta::max_capacitance_violation_count]"
close $report
report_check_types -max_slew -max_capacitance -violators > $out.electrical
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -format end > $out.endpoints
report_checks -path_delay max -fields {slew cap input_pins} -digits 3 > $out.worst
