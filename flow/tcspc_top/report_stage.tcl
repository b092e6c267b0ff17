# clock trees, crossings, hold buffers and worst paths of the stage, with its best parasitics
if {[grt::have_routes]} {
    set stage 5_global_route
    estimate_parasitics -global_routing
} else {
    set stage 4_cts
    estimate_parasitics -placement
}
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set report [open $::env(REPORTS_DIR)/${stage}_top.rpt w]
set corners {slow fast}
set clocks {hclk tclk oclk rclk}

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

source [file join [file dirname [info script]] slice_insertion.tcl]

# arrivals up to date before they are read
sta::worst_slack_cmd max
puts $report "$stage of tcspc_top"

# insertion and spread of each tree at the top's own flops
set arrivals [dict create]
set latencies [dict create]
set slice_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set found [clock_arrivals $pin]
    dict set arrivals [get_full_name $pin] $found
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
        lappend slice_pins $pin
        continue
    }
    foreach entry $found {
        lassign $entry corner clock time
        dict lappend latencies "$clock $corner" $time
    }
}
puts $report "\nclock tree at the top's flops (ns from the clock port)"
foreach key [lsort [dict keys $latencies]] {
    set times [dict get $latencies $key]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    puts $report [format "%-12s flops %4d  insertion min %.3f mean %.3f max %.3f  spread %.3f" \
        $key [llength $times] $low [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] $high [expr {$high - $low}]]
}

# slice clock pins, and the slices' registers behind them with the view's insertion
puts $report "\nslice clock pins (ns from the clock port): pin, and registers with the view's insertion"
foreach corner $corners {
    foreach pin [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $slice_pins] {
        set name [get_full_name $pin]
        set insertion [slice_insertion $corner [get_name [$pin port]]]
        set time [arrival_at [dict get $arrivals $name] $corner]
        puts $report [format "%-4s %-14s pin %.3f  registers %.3f" $corner $name $time [expr {$time + $insertion}]]
    }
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
            set to_clock ""
            set from_clock ""
            foreach pin [[$end path] pins] {
                if {[dict exists $arrivals [get_full_name $pin]]} {
                    set from_clock [get_full_name $pin]
                    break
                }
            }
            set to_pins [get_pins -quiet -of_objects [get_cells -of_objects [$end pin]] -filter "is_clock"]
            if {[llength $to_pins]} {
                set to_clock [get_full_name [lindex $to_pins 0]]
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
    if {![string match hold* [$inst getName]]} {
        continue
    }
    set hold_area [expr {$hold_area + $area}]
    set path [lindex [find_timing_paths -through [get_pins [$inst getName]/X] -corner fast -path_delay min] 0]
    if {![llength $path]} {
        dict incr kinds "no timed path"
        continue
    }
    set endpoint [sta::sta_to_db_pin [$path pin]]
    set pins [[$path path] pins]
    set source [get_full_name [lindex $pins end]]
    set from_slice 0
    foreach pin $pins {
        set db_pin [sta::sta_to_db_pin $pin]
        if {$db_pin ne "NULL" && [[[$db_pin getInst] getMaster] isBlock] && [$db_pin isOutputSignal]} {
            set from_slice 1
        }
    }
    set target [get_name [$path target_clk]]
    set names [concat [list [get_full_name [$path pin]]] [lmap pin $pins {get_full_name $pin}]]
    if {[lsearch -regexp $names {(^scan_(in|out|en)|/scan_(in|out)|/SCD$)}] >= 0} {
        set kind "scan"
    } elseif {$endpoint ne "NULL" && [[[$endpoint getInst] getMaster] isBlock]} {
        set kind "slice input"
    } elseif {$from_slice} {
        set kind "slice output"
    } elseif {$endpoint eq "NULL"} {
        set kind "output port"
    } elseif {$source ni $clocks} {
        set kind "input port"
    } elseif {$source ne $target} {
        set kind "$source to $target"
    } else {
        set kind "within $target"
    }
    dict incr kinds $kind
}
set hold_count [tcl::mathop::+ 0 {*}[dict values $kinds]]

# cells and utilization over the core less slices and keep-out
set cells 0
set free [expr {[[$block getCoreArea] dx] * double([[$block getCoreArea] dy])}]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set free [expr {$free - [$master getWidth] * double([$master getHeight])}]
    } elseif {![$master isFiller]} {
        incr cells
    }
}
set core [$block getCoreArea]
set die [$block getDieArea]
set keepout [expr {round($::env(KEEPOUT_SIZE) * $micron)}]
set keepout_area [expr {double(min([$core xMax], [$die xMax]) - max([$core xMin], [$die xMax] - $keepout)) \
    * (min([$core yMax], [$die yMin] + $keepout) - max([$core yMin], [$die yMin]))}]
set free [expr {($free - $keepout_area) / $micron / $micron}]
puts $report [format "\ncells %d, standard cell area %.0f um2, utilization %.1f%%" $cells $cell_area [expr {100 * $cell_area / $free}]]
puts $report [format "\nhold buffers %d, %.0f um2, %.2f%% of %.0f um2 of standard cells" \
    $hold_count $hold_area [expr {100 * $hold_area / $cell_area}] $cell_area]
foreach kind [lsort [dict keys $kinds]] {
    puts $report [format "  %-16s %d" $kind [dict get $kinds $kind]]
}

# worst slack: setup at the slow corner, hold at the fast one
proc worst_slack {corner delay args} {
    set ends [find_timing_paths {*}$args -corner $corner -path_delay $delay]
    if {![llength $ends]} {
        return none
    }
    return [format %+.3f [expr {1e9 * [tcl::mathfunc::min {*}[lmap end $ends {$end slack}]]}]]
}
set slices [get_cells -filter "ref_name == $::env(SLICE_MASTER)" *]
set queues [get_cells {g_channel*.u_queue.*}]
set resets [get_pins -of_objects [all_registers] -filter "name == RESET_B"]
set groups [list \
    "allocation loop" [list -from $queues -to $queues] \
    "into the slices" [list -to [get_pins -of_objects $slices -filter "direction == input"]] \
    "out of the slices" [list -through [get_pins -of_objects $slices -filter "direction == output"]] \
    "reset recovery" [list -to $resets]]
foreach launch $clocks {
    foreach capture $clocks {
        lappend groups "$launch to $capture" [list -from [get_clocks $launch] -to [get_clocks $capture]]
    }
}
puts $report "\nworst slack (ns)"
foreach {name selection} $groups {
    set setup [worst_slack slow max {*}$selection]
    set hold [worst_slack fast min {*}$selection]
    if {$setup eq "none" && $hold eq "none"} {
        continue
    }
    puts $report [format "%-18s slow setup %7s  fast hold %7s" $name $setup $hold]
}
# setup per capture clock at the slow corner
puts $report ""
foreach clock $clocks {
    set ends [find_timing_paths -to [get_clocks $clock] -corner slow -path_delay max -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max 0]
    set slacks [lmap end $ends {expr {1e9 * [$end slack]}}]
    puts $report [format "%-4s setup WNS %7.3f TNS %9.3f over %d endpoints" $clock \
        [tcl::mathfunc::min 0 {*}$slacks] [tcl::mathop::+ 0 {*}$slacks] [llength $slacks]]
}
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
puts $report [format "\nslow setup WNS %.3f TNS %.3f, fast hold WNS %.3f TNS %.3f" \
    [expr {1e9 * min(0, [sta::worst_slack_scene $slow max])}] [expr {1e9 * [sta::total_negative_slack_scene_cmd $slow max]}] \
    [expr {1e9 * min(0, [sta::worst_slack_scene $fast min])}] [expr {1e9 * [sta::total_negative_slack_scene_cmd $fast min]}]]
close $report

set paths $::env(REPORTS_DIR)/${stage}_top_paths.rpt
file delete $paths
foreach pair {{hclk hclk} {tclk tclk} {oclk oclk} {rclk rclk} {hclk tclk} {tclk hclk}} {
    lassign $pair launch capture
    report_checks -corner slow -path_delay max -from [get_clocks $launch] -to [get_clocks $capture] \
        -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $paths
}
report_checks -corner slow -path_delay max -from $queues -to $queues -fields {slew cap fanout} -digits 3 >> $paths
report_checks -corner slow -path_delay max -to [get_pins -of_objects $slices -filter "direction == input"] \
    -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $paths
report_checks -corner slow -path_delay max -through [get_pins -of_objects $slices -filter "direction == output"] \
    -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $paths
report_checks -corner slow -path_delay max -to $resets -fields {slew cap fanout} -digits 3 >> $paths
report_checks -corner fast -path_delay min -group_path_count 5 -digits 3 >> $paths
utl::info FLW 990 "stage summary in ${stage}_top.rpt, paths in ${stage}_top_paths.rpt"
