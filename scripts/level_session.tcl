proc parameter {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
    return $::env($name)
}

# A SPEF of another database leaves loaded nets without parasitics, and only dangling
# outputs may stay unannotated.
proc unannotated_drivers {} {
    sta::with_output_to_variable text "report_parasitic_annotation -report_unannotated"
    set block [ord::get_db_block]
    set drivers 0
    foreach line [split $text \n] {
        set name [string trim $line]
        if {$name eq "" || [regexp {^Found \d+ (partially )?unannotated drivers\.$} $name]} {
            continue
        }
        incr drivers
        if {[regexp {^(.+)/([^/]+)$} $name -> instance terminal]} {
            set found [$block findInst $instance]
            set net [expr {$found eq "NULL" ? "NULL" : [[$found findITerm $terminal] getNet]}]
        } else {
            set found [$block findBTerm $name]
            set net [expr {$found eq "NULL" ? "NULL" : [$found getNet]}]
        }
        if {$found eq "NULL"} {
            error "unparsed line of report_parasitic_annotation: $line"
        }
        if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            error "$name drives a net without parasitics"
        }
    }
    return $drivers
}

proc load_parasitics {spef} {
    if {$spef ne ""} {
        sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
        read_spef $spef
        sta::set_path_divider /
        return "extracted $spef, [unannotated_drivers] drivers without parasitics and none with loads"
    }
    # Without a SPEF the wires come from the global route that the database holds, or
    # failing that from placement, and every figure is an estimate.
    if {![catch {estimate_parasitics -global_routing}]} {
        return "estimated from global routing"
    }
    estimate_parasitics -placement
    return "estimated from placement"
}
