# Constraints written between stages keep twelve digits. With the default four, hclk's period
# of 25/3 ns loses its common period with tclk at the next stage, and the crossings are timed
# against the wrong edges.
if {[info commands ::write_sdc_default_digits] eq ""} {
    rename ::write_sdc ::write_sdc_default_digits
    proc ::write_sdc {args} {
        ::write_sdc_default_digits -digits 12 {*}$args
    }
}

# Timing setup as check_setup judges it, less the scan-data pins that wait for chain stitching.
# Any other finding stops the flow.
proc check_constrained {stage} {
    set findings 0
    foreach error [sta::check_timing_cmd 1 1 1 1 1 1 1] {
        set objects {}
        foreach name [lrange $error 1 end] {
            set pin [sta::find_pin $name]
            if {$pin ne "NULL" && [string match */SCD $name] && [$pin net] eq "NULL"} {
                continue
            }
            lappend objects $name
        }
        if {[llength $error] > 1 && ![llength $objects]} {
            continue
        }
        utl::warn FLW 900 "$stage: [lindex $error 0] [lrange $objects 0 9]"
        incr findings
    }
    if {$findings} {
        utl::error FLW 902 "$stage: timing setup is not clean"
    }
}
