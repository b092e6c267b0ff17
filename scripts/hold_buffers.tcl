source [file join [file dirname [info script]] level_session.tcl]

proc on_macro {pin} {
    expr {![$pin is_top_level_port] && [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]}
}

proc scan_port {pin} {
    expr {[$pin is_top_level_port] && [regexp {^scan_(in|out|en)} [get_full_name $pin]]}
}

proc clock_name {clock} {
    expr {$clock eq "" || $clock eq "NULL" ? "-" : [get_full_name $clock]}
}

set spef [expr {[info exists ::env(HOLD_SPEF)] ? $::env(HOLD_SPEF) : ""}]
set records [open [parameter HOLD_RECORDS] w]

# session
foreach library [parameter HOLD_LIBS] {
    read_liberty $library
}
read_db [parameter HOLD_ODB]
if {$spef eq ""} {
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
}
load_parasitics $spef
set ::clock_tree_built 1
source [parameter HOLD_SDC]
set_propagated_clock [all_clocks]
set parasitics [load_parasitics $spef]
puts $records "parasitics\t$parasitics"

# standard-cell area, fill and taps left out
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set cell_area 0.0
set cell_count 0
set buffers {}
foreach instance [$block getInsts] {
    set master [$instance getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
        continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
    # repair_timing names each buffer it inserts for hold holdN, in the module where it lands
    if {[regexp {(^|/)hold[0-9]+$} [$instance getName]]} {
        lappend buffers [list [$instance getName] [$master getName] $area]
    }
}
puts $records [format "cells\t%d\t%.3f" $cell_count $cell_area]

# worst hold path through each buffer
foreach buffer $buffers {
    lassign $buffer name master area
    puts $records [format "buffer\t%s\t%s\t%.3f" $name $master $area]
    set input [get_pins -of_objects [get_cells $name] -filter "direction == input"]
    if {[llength $input] != 1} {
        error "$name has [llength $input] inputs"
    }
    set worst ""
    foreach end [find_timing_paths -through $input -path_delay min -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $end slack]
        if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack [get_property $end startpoint] [get_property $end endpoint] \
                [clock_name [get_property $end startpoint_clock]] [clock_name [get_property $end endpoint_clock]]]
        }
    }
    if {$worst eq ""} {
        puts $records "path\t$name\tuntimed"
        continue
    }
    lassign $worst slack start end launch capture
    if {![string is double -strict $slack]} {
        error "no hold slack through $name"
    }
    if {$launch ne "-" && $capture ne "-" && $launch ne $capture} {
        set class cross_domain
    } elseif {[on_macro $start] || [on_macro $end]} {
        set class macro
    } elseif {[scan_port $start] || [scan_port $end]
              || (![$end is_top_level_port] && [get_property $end lib_pin_name] eq "SCD")} {
        set class scan
    } else {
        set class other
    }
    puts $records [format "path\t%s\t%s\t%.4f\t%s\t%s\t%s\t%s" $name $class $slack $launch $capture \
        [get_full_name $start] [get_full_name $end]]
}
puts $records "end\t[llength $buffers]"
close $records
