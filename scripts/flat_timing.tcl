set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set out $::env(FLAT_OUT)
set paths_per_group $::env(FLAT_PATHS)
set reading $::env(FLAT_READING)
set result [open $out/result.tsv w]
set summary [open $out/summary.txt w]

proc record {key value} {
    puts $::result "$key\t$value"
    flush $::result
}

proc say {line} {
    puts $line
    puts $::summary $line
    flush $::summary
}

proc ns {value} {
    format %.3f $value
}

# the slice instance that holds a pin or instance name, or top
proc partition {name} {
    foreach slice $::slice_names {
        if {[string first $slice/ $name] == 0} { return $slice }
    }
    return top
}

proc has_loads {pin} {
    foreach vertex [$pin vertices] {
        set edges [$vertex out_edge_iterator]
        while {[$edges has_next]} {
            if {[[$edges next] role] eq "wire"} {
                $edges finish
                return 1
            }
        }
        $edges finish
    }
    return 0
}

proc clock_name {clock} {
    if {$clock in {"" NULL}} { return none }
    return [get_name $clock]
}

proc endpoint_line {path_end} {
    set start [get_full_name [get_property $path_end startpoint]]
    set end [get_full_name [get_property $path_end endpoint]]
    set clocks "[clock_name [get_property $path_end startpoint_clock]] > [clock_name [get_property $path_end endpoint_clock]]"
    format "  %8s  %-12s %s -> %s" [ns [get_property $path_end slack]] $clocks $start $end
}

# libraries and netlists
# The hierarchical reading takes each slice from its timing model, as the top's sign-off does.
foreach liberty $::env(FLAT_LIBERTY) {
    read_liberty $liberty
}
# It runs in openroad on the top's database, so that the port budgets, like the sign-off's,
# take no slice instance for a register.
if {$reading eq "flat"} {
    read_verilog $::env(FLAT_SLICE_NETLIST)
    read_verilog $::env(FLAT_TOP_NETLIST)
    link_design tcspc_top
} else {
    read_liberty $::env(FLAT_SLICE_MODEL)
    read_db $::env(FLAT_TOP_DATABASE)
}

# slice instances and unlinked cells
set slices [get_cells -filter "ref_name == tcspc_slice" *]
set slice_names [lmap slice $slices { get_full_name $slice }]
record slices [llength $slices]
set unlinked {}
foreach instance [get_cells -hierarchical *] {
    if {[$instance is_leaf] && [$instance liberty_cell] eq "NULL"} {
        lappend unlinked "[get_full_name $instance] ([get_name [$instance cell]])"
    }
}
record unlinked [llength $unlinked]
say "$corner $mode: [llength $slices] slice instances ([join $slice_names {, }]), [llength $unlinked] unlinked cells"
foreach name [lrange $unlinked 0 9] {
    say "  unlinked $name"
}

proc read_parasitics {} {
    if {$::env(FLAT_TOP_SPEF) ne ""} {
        sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(FLAT_TOP_SPEF)] 1]
        read_spef $::env(FLAT_TOP_SPEF)
        sta::set_path_divider /
    }
    if {$::reading eq "flat"} {
        foreach slice $::slice_names {
            read_spef -path $slice $::env(FLAT_SLICE_SPEF)
        }
    }
}

read_parasitics

# constraints of the mode
set roles {slow slow typ typical fast fast}
set settings [list SIGNOFF_MODE $mode SIGNOFF_CORNER $corner SIGNOFF_ROLE [dict get $roles [lindex [split $corner _] 0]]]
foreach {name value} $settings {
    set ::$name $value
    set ::env($name) $value
}
set ::clock_tree_built 1
foreach sdc $::env(FLAT_SDC) {
    read_sdc $sdc
}
foreach clock [all_clocks] {
    if {![$clock is_virtual]} { set_propagated_clock $clock }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# The SDC asks for clock arrivals before its port delays, and the timer then keeps the
# reduced port nets it had. Read the parasitics again so that its loads are timed.
read_parasitics

# slack through each port group of each slice instance, in both readings
# A group is one port or bus of the slice. The clock pins, which carry the names of their
# clocks, are left out, since every path inside the slice passes them.
set clock_names [lmap clock [all_clocks] { get_name $clock }]
set groups [open $out/groups.tsv w]
foreach slice $slices {
    set ports [dict create]
    foreach pin [get_pins -of_objects $slice] {
        set port [regsub {\[[0-9]+\]$} [get_name $pin] {}]
        if {$port ni $clock_names} {
            dict lappend ports $port $pin
        }
    }
    dict for {port pins} $ports {
        foreach {check side} {setup max hold min} {
            set path_end [lindex [find_timing_paths -through $pins -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] 0]
            if {$path_end eq ""} continue
            set start [get_full_name [get_property $path_end startpoint]]
            set end [get_full_name [get_property $path_end endpoint]]
            puts $groups [join [list [get_full_name $slice]/$port $check [ns [get_property $path_end slack]] $start $end] \t]
        }
    }
}
close $groups

# the rising arrival of a budget's reference register, midway between early and late, in ns
proc reference_arrival {pin clock} {
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $found $clock]} {
        error "the reference register [get_full_name $pin] has no rising $clock arrival"
    }
    return [sta::time_sta_ui [lindex [dict values [dict get $found $clock]] 0]]
}

# port budgets
# Each reading names the register that its port budgets count from: the flat reading's mean
# is over every register, the hierarchical one's over the top's own, since a slice is a
# timing model there.
foreach clock [all_clocks] {
    set name [get_name $clock]
    set reference ""
    foreach key [array names ::clock_arrival::chosen $name,*] {
        set reference [string range $key [string length $name,] end]
    }
    set against [expr {$reference eq "" ? "the clock source" : $reference}]
    set arrival ""
    if {$reference ne ""} {
        set arrival ", its own [ns [reference_arrival $::clock_arrival::chosen($name,$reference) $name]] ns"
    }
    say "  $name port budgets against $against$arrival, mean register arrival [ns [mean_clock_arrival $name]] ns"
}
if {$reading ne "flat"} {
    record complete 1
    close $result
    close $summary
    exit
}

# parasitic annotation
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set file [open $out/unannotated.rpt w]
puts $file $annotation
close $file
set missing [dict create top 0]
foreach slice $slice_names {
    dict set missing $slice 0
}
set dangling 0
foreach line [split $annotation \n] {
    if {![regexp {^ (\S+)$} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {$pin ne "" && ![has_loads $pin]} {
        incr dangling
        continue
    }
    dict incr missing [partition $name]
}
dict for {part count} $missing {
    record unannotated_$part $count
}
say "  drivers with loads and missing parasitics: [join [lmap {part count} $missing { list $part $count }] {, }] ($dangling more drive no load)"

# worst slack
foreach {check side} {setup max hold min} {
    record ${check}_slack [ns [worst_slack -$side]]

    say "  $check: worst [ns [worst_slack -$side]] ns, total [ns [total_negative_slack -$side]] ns; worst endpoint of each part:"
    set worst [dict create]
    foreach path_end [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set part [partition [get_full_name [get_property $path_end endpoint]]]
        if {![dict exists $worst $part] || [get_property $path_end slack] < [get_property [dict get $worst $part] slack]} {
            dict set worst $part $path_end
        }
    }
    dict for {part path_end} $worst {
        record ${check}_at_$part [ns [get_property $path_end slack]]
        say "[endpoint_line $path_end] ($part)"
    }

    set report $out/$check.rpt
    say "  $check, worst paths of each group ($report):"
    foreach path_end [find_timing_paths -path_delay $side -group_path_count $paths_per_group -endpoint_path_count 1 -sort_by_slack] {
        say [endpoint_line $path_end]
    }
    report_checks -path_delay $side -group_path_count $paths_per_group -endpoint_path_count 1 -fields {slew cap input_pins} -digits 3 > $report
}

# paths across the slice boundary
set boundary [get_pins -of_objects $slices]
foreach {check side} {setup max hold min} {
    set crossing [find_timing_paths -path_delay $side -through $boundary -group_path_count $paths_per_group -endpoint_path_count 1 -sort_by_slack]
    if {[llength $crossing]} {
        record ${check}_crossing [ns [get_property [lindex $crossing 0] slack]]
    }
    set report $out/crossing_$check.rpt
    say "  $check across slice ports ($report):"
    foreach path_end $crossing {
        say [endpoint_line $path_end]
    }

    # report_checks frees the path ends found above
    report_checks -path_delay $side -through $boundary -group_path_count $paths_per_group -endpoint_path_count 1 -fields {slew cap input_pins} -digits 3 > $report
}

record complete 1
close $result
close $summary
