# clock tree, crossings, hold buffers and worst paths of the stage, with its best parasitics
if {[grt::have_routes]} {
    set stage 5_global_route
    estimate_parasitics -global_routing
} else {
    set stage 4_cts
    estimate_parasitics -placement
}
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set report [open $::env(REPORTS_DIR)/${stage}_slice.rpt w]
set corners {slow fast}

# {corner clock ns}: mean of the early and late arrival of each clock's rising edge at a pin
proc clock_arrivals {pin} {
    set vertex [lindex [$pin vertices] 0]
    set times [dict create]
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner clock]} {
                dict lappend times [list $corner $clock] [expr {1e9 * [$path arrival]}]
            }
        }
        $paths finish
    }
    set arrivals {}
    dict for {key values} $times {
        lappend arrivals [list {*}$key [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2}]]
    }
    return $arrivals
}

proc arrival_at {arrivals corner} {
    foreach entry $arrivals {
        if {[lindex $entry 0] eq $corner} {
            return [lindex $entry 2]
        }
    }
    error "no clock arrival at $corner"
}

# arrivals up to date before they are read
sta::worst_slack_cmd max
puts $report "$stage of tcspc_slice"

# insertion and spread of each tree at the flops
set arrivals [dict create]
set latencies [dict create]
set macro_pins [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
    set found [clock_arrivals $pin]
    dict set arrivals [get_full_name $pin] $found
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
        dict set macro_pins [get_full_name $pin] 1
        continue
    }
    foreach entry $found {
        lassign $entry corner clock time
        dict lappend latencies "$clock $corner" $time
    }
}
puts $report "\nclock tree at the flops (ns)"
dict for {key times} $latencies {
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    puts $report [format "%-12s flops %4d  insertion min %.3f mean %.3f max %.3f  spread %.3f" \
        $key [llength $times] $low [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] $high [expr {$high - $low}]]
}

# hclk against tclk at each crossing register pair
puts $report "\nhclk and tclk at the crossing register pairs (ns, capture minus launch)"
foreach pair {{hclk tclk} {tclk hclk}} {
    lassign $pair launch capture
    foreach corner $corners {
        set worst 0
        set worst_pair ""
        set pairs 0
        set ends [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -corner $corner \
            -path_delay min -group_path_count 100000 -endpoint_path_count 1]
        foreach end $ends {
            set to [get_full_name [$end pin]]
            set to_clock "[file dirname $to]/CLK"
            set from_clock ""
            foreach pin [[$end path] pins] {
                if {[dict exists $arrivals [get_full_name $pin]]} {
                    set from_clock [get_full_name $pin]
                    break
                }
            }
            if {$from_clock eq "" || ![dict exists $arrivals $to_clock]} {
                continue
            }
            set offset [expr {[arrival_at [dict get $arrivals $to_clock] $corner] - [arrival_at [dict get $arrivals $from_clock] $corner]}]
            incr pairs
            if {abs($offset) > abs($worst)} {
                set worst $offset
                set worst_pair "$from_clock -> $to_clock"
            }
        }
        puts $report [format "%s to %s %-4s pairs %3d  largest %+.3f  %s" $launch $capture $corner $pairs $worst $worst_pair]
    }
}

# SRAM clock pins against the bank input (P1) and read data (P3) registers
puts $report "\nSRAM clock pins against the P1 and P3 registers (ns)"
foreach corner $corners {
    set groups [dict create P1 {} P3 {} SRAM {}]
    dict for {name found} $arrivals {
        if {[regexp {^(increment|drain)_(valid|address|page)} $name]} {
            dict lappend groups P1 [arrival_at $found $corner]
        } elseif {[regexp {/p3_data_} $name]} {
            dict lappend groups P3 [arrival_at $found $corner]
        } elseif {[dict exists $macro_pins $name]} {
            dict lappend groups SRAM [arrival_at $found $corner]
        }
    }
    set line [format "%-4s" $corner]
    dict for {group times} $groups {
        append line [format "  %s %2d from %.3f to %.3f" $group [llength $times] \
            [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    }
    puts $report $line
}

# hold buffers by the path that they serve
set cell_area 0
set hold_area 0
set kinds [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} {
        continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / double($micron * $micron)}]
    set cell_area [expr {$cell_area + $area}]
    if {![string match hold* [lindex [split [$inst getName] /] end]]} {
        continue
    }
    set hold_area [expr {$hold_area + $area}]
    # a buffer on the paths of two groups gives a path end in each, and the first is taken
    set path [find_timing_paths -through [get_pins [$inst getName]/X] -corner fast -path_delay min]
    if {![llength $path]} {
        dict incr kinds "no timed path"
        continue
    }
    set path [lindex $path 0]
    set endpoint [sta::sta_to_db_pin [$path pin]]
    set source [get_full_name [lindex [[$path path] pins] end]]
    set target [get_name [$path target_clk]]
    if {$endpoint eq "NULL"} {
        set kind "output port"
    } elseif {[[[$endpoint getInst] getMaster] isBlock]} {
        set kind "SRAM input"
    } elseif {[[$endpoint getMTerm] getName] eq "SCD"} {
        set kind "scan data"
    } elseif {$source ni {hclk tclk}} {
        set kind "input port"
    } elseif {$source ne $target} {
        set kind "$source to $target"
    } else {
        set kind "within $target"
    }
    dict incr kinds $kind
}
set hold_count [tcl::mathop::+ 0 {*}[dict values $kinds]]
puts $report [format "\nhold buffers %d, %.0f um2, %.2f%% of %.0f um2 of standard cells" \
    $hold_count $hold_area [expr {100 * $hold_area / $cell_area}] $cell_area]
dict for {kind count} $kinds {
    puts $report [format "  %-16s %d" $kind $count]
}

# worst paths: setup at the slow corner, hold at the fast one
puts $report "\nworst slack (ns)"
foreach pair {{hclk hclk} {tclk tclk} {hclk tclk} {tclk hclk}} {
    lassign $pair launch capture
    set line [format "%s to %s" $launch $capture]
    foreach {corner delay} {slow max fast min} {
        set ends [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -corner $corner -path_delay $delay]
        set slack none
        if {[llength $ends]} {
            set slack [format %+.3f [expr {1e9 * [tcl::mathfunc::min {*}[lmap end $ends {$end slack}]]}]]
        }
        append line "  $corner [expr {$delay eq "max" ? "setup" : "hold"}] $slack"
    }
    puts $report $line
}
close $report

set paths $::env(REPORTS_DIR)/${stage}_slice_paths.rpt
file delete $paths
foreach pair {{hclk hclk} {tclk tclk} {hclk tclk} {tclk hclk}} {
    lassign $pair launch capture
    report_checks -corner slow -path_delay max -from [get_clocks $launch] -to [get_clocks $capture] \
        -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $paths
}
set srams [get_cells -hierarchical -filter "ref_name == $::env(SRAM_MASTER)"]
report_checks -corner slow -path_delay max -to [get_pins -of_objects $srams -filter "direction == input"] \
    -fields {slew cap fanout} -digits 3 >> $paths
report_checks -corner slow -path_delay max -through [get_pins -of_objects $srams -filter "direction == output"] \
    -fields {slew cap fanout} -digits 3 >> $paths
report_checks -corner fast -path_delay min -group_path_count 5 -digits 3 >> $paths
utl::info FLW 970 "stage summary in ${stage}_slice.rpt, paths in ${stage}_slice_paths.rpt"
