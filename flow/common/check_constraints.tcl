# Read each mode's constraints with object queries that fail on a pattern that matches nothing,
# so that such a constraint stops the flow instead of leaving a warning. The flow's own file
# comes last and stays in force.
set finders {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach finder $finders {
    rename $finder ::lenient_$finder
    proc ::$finder {args} [string map [list FINDER $finder] {
        set options {}
        set patterns {}
        for {set index 0} {$index < [llength $args]} {incr index} {
            set word [lindex $args $index]
            if {$word in {-filter -of_objects -hsc}} {
                lappend options $word [lindex $args [incr index]]
            } elseif {[string match -* $word]} {
                lappend options $word
            } else {
                lappend patterns {*}$word
            }
        }
        foreach pattern $patterns {
            if {![llength [::lenient_FINDER {*}$options $pattern]]} {
                error "FINDER $pattern matches nothing"
            }
        }
        set found [::lenient_FINDER {*}$args]
        if {![llength $found]} {
            error "FINDER $args matches nothing"
        }
        return $found
    }]
}
# The other modes' case analysis is taken back before the flow's own file is read, since
# that file may leave such a pin free.
rename ::set_case_analysis ::recorded_set_case_analysis
set ::case_analysis_pins {}
proc ::set_case_analysis {value pins} {
    lappend ::case_analysis_pins $pins
    ::recorded_set_case_analysis $value $pins
}
set paths {}
if {[info exists ::env(MODE_SDC_FILES)]} {
    set paths $::env(MODE_SDC_FILES)
}
set failed 0
foreach path [concat $paths [list $::env(CONSTRAINTS_SDC)]] {
    if {$path eq $::env(CONSTRAINTS_SDC)} {
        foreach pins $::case_analysis_pins {
            unset_case_analysis $pins
        }
        rename ::set_case_analysis {}
        rename ::recorded_set_case_analysis ::set_case_analysis
    }
    if {[catch {source $path} message]} {
        set failed 1
        set message "$path: $message"
        break
    }
}
if {[info commands ::recorded_set_case_analysis] ne ""} {
    rename ::set_case_analysis {}
    rename ::recorded_set_case_analysis ::set_case_analysis
}
foreach finder $finders {
    rename ::$finder {}
    rename ::lenient_$finder ::$finder
}
if {$failed} {
    utl::error FLW 901 "constraints: $message"
}

# unconstrained endpoints, unclocked registers, loops
check_constrained floorplan
