source [file join [file dirname [info script]] level_session.tcl]

# fixed columns, with a long name last
proc format_row {fields} {
    set line ""
    foreach field [lrange $fields 0 end-1] {
        append line [format "%-12s " $field]
    }
    append line [lindex $fields end]
    return [string trimright $line]
}

proc ns {value} {
    format %.3f $value
}

proc verdict {value bar} {
    expr {$value <= $bar + 1e-9 ? "PASS" : "FAIL"}
}

proc mean {values} {
    expr {[tcl::mathfunc::double [tcl::mathop::+ {*}$values]] / [llength $values]}
}

proc is_macro {pin} {
    [[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock
}

# clock buffers between the clock port and a sink, by the clock input of each driver
proc tree_levels {pin} {
    set levels 0
    set net [[sta::sta_to_db_pin $pin] getNet]
    while {1} {
        if {$net eq "NULL"} {
            return -1
        }
        if {[llength [$net getBTerms]]} {
            return $levels
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [incr levels] > 64} {
            return -1
        }
        set instance [$driver getInst]
        set net NULL
        foreach iterm [$instance getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            set input [get_pins "[$instance getName]/[[$iterm getMTerm] getName]"]
            if {[llength [get_property $input clocks]]} {
                set net [$iterm getNet]
                break
            }
        }
    }
}

set level [parameter CLOCK_LEVEL]
set corner [parameter CLOCK_CORNER]
set domains [parameter CLOCK_DOMAINS]
set insertion_bar [parameter CLOCK_INSERTION_BAR]
set skew_bar [parameter CLOCK_SKEW_BAR]
set crossing_bar [parameter CLOCK_CROSSING_BAR]
set spef [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]
set section [open [parameter CLOCK_SECTION] w]
set details [open [parameter CLOCK_DETAILS] w]
set failures 0

# session
foreach library [parameter CLOCK_LIBS] {
    read_liberty $library
}
read_db [parameter CLOCK_ODB]
if {$spef eq ""} {
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
}
load_parasitics $spef
set ::clock_tree_built 1
# The top's tree brings a clock edge to the slice's clock pins, with no driving cell before
# them. With CLOCK_FROM_PIN set, the slice is timed that way: its constraints without their
# driving cells, and a 0.1 ns edge at each clock port, as the slice's timing model is timed
# (flow/common/write_views.tcl). The driving cell of the slice's constraints puts 0.09 ns
# (hclk) and 0.16 ns (tclk) on every register's insertion at the slow corner, which the
# top's tree does not have.
set from_pin [expr {[info exists ::env(CLOCK_FROM_PIN)] && $::env(CLOCK_FROM_PIN)}]
if {$from_pin} {
    rename ::set_driving_cell ::kept_set_driving_cell
    proc ::set_driving_cell {args} {}
}
source [parameter CLOCK_SDC]
if {$from_pin} {
    rename ::set_driving_cell {}
    rename ::kept_set_driving_cell ::set_driving_cell
    set clock_ports [all_inputs]
    foreach port [all_inputs -no_clocks] {
        set clock_ports [lsearch -all -inline -not -exact $clock_ports $port]
    }
    if {![llength $clock_ports]} {
        error "no clock port"
    }
    set_input_transition 0.1 $clock_ports
}
set_propagated_clock [all_clocks]
# Port loads set by the constraints are timed wrongly until the parasitics are read again.
set parasitics [load_parasitics $spef]

puts $section "corner $corner"
puts $section "parasitics $parasitics"

# slice insertion from the slice's own report, timed from the clock pin (from_pin rows)
set slice_insertion [dict create]
if {$level eq "tcspc_top"} {
    set channel [open [parameter CLOCK_SLICE_REPORT]]
    set in_corner 0
    while {[gets $channel line] >= 0} {
        if {[regexp {^corner (\S+)$} $line -> name]} {
            set in_corner [expr {$name eq $corner}]
        } elseif {$in_corner && [regexp {^from_pin +(\S+) +registers +(\d+) +(\S+) +(\S+) +(\S+) +(\S+) +(\S+) } $line -> clock count low mean high mid_low mid_high]} {
            dict set slice_insertion $clock [dict create low $low mean $mean high $high mid_low $mid_low mid_high $mid_high]
        }
    }
    close $channel
    foreach clock {hclk tclk} {
        if {![dict exists $slice_insertion $clock]} {
            error "the slice report holds no $clock register insertion from the pin at $corner"
        }
        foreach key {low mean high mid_low mid_high} {
            if {![string is double -strict [dict get $slice_insertion $clock $key]]} {
                error "unparsed $clock insertion in the slice report at $corner"
            }
        }
    }
}

# clock edges, rise or fall at the source, behind the rising arrivals at a pin
proc clock_edges {pin} {
    set edges {}
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ \S+ \S+ \S+ ([\^v]) \(clock} [$path tag] -> edge]} {
            lappend edges $edge
        }
    }
    $paths finish
    return [lsort -unique $edges]
}

# sinks and their arrivals
set macro_kind [expr {$level eq "tcspc_top" ? "slice_pins" : "macros"}]
set sinks [dict create]
set candidates [all_registers -clock_pins]
foreach instance [get_cells -hierarchical *] {
    if {[[[sta::sta_to_db_inst $instance] getMaster] isBlock]} {
        foreach pin [get_pins -of_objects $instance -filter "direction == input"] {
            lappend candidates $pin
        }
    }
}
set unclocked 0
foreach pin $candidates {
    set name [get_full_name $pin]
    if {[dict exists $sinks $name]} {
        continue
    }
    set clocks [lmap clock [get_property $pin clocks] {get_full_name $clock}]
    if {![llength $clocks]} {
        if {![is_macro $pin]} {
            incr unclocked
        }
        continue
    }
    if {[llength $clocks] > 1} {
        error "$name is clocked by [join $clocks {, }]"
    }
    set clock [lindex $clocks 0]
    if {$clock ni $domains} {
        error "$name is clocked by $clock, which is no domain of $level"
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
        error "no clock arrival at $name"
    }
    # An arrival later than half the period is no sign of inversion at the top, whose slow
    # insertion passes 4.17 ns, so the edge is read from the tags of the rising arrival.
    if {"^" ni [clock_edges $pin]} {
        error "$name sees an inverted $clock"
    }
    set kind [expr {[is_macro $pin] ? $macro_kind : "registers"}]
    dict set sinks $name [dict create pin $pin clock $clock kind $kind early $early late $late \
        mid [expr {($early + $late) / 2}] levels [tree_levels $pin] instance [get_full_name [$pin instance]]]
}
if {![dict size $sinks]} {
    error "no clocked register"
}

# The top sees a slice's registers at the slice's clock pin plus the slice's own insertion.
set slice_registers [dict create]
if {$level eq "tcspc_top"} {
    dict for {name sink} $sinks {
        if {[dict get $sink kind] ne $macro_kind} {
            continue
        }
        set clock [dict get $sink clock]
        set inside [dict get $slice_insertion $clock]
        dict set slice_registers $name [dict create clock $clock \
            early [expr {[dict get $sink early] + [dict get $inside low]}] \
            late [expr {[dict get $sink late] + [dict get $inside high]}] \
            mid [expr {[dict get $sink mid] + [dict get $inside mean]}] \
            mid_low [expr {[dict get $sink mid] + [dict get $inside mid_low]}] \
            mid_high [expr {[dict get $sink mid] + [dict get $inside mid_high]}]]
    }
}

# the clock arrival that a path sees at an instance: a register's own, a slice's registers'
set arrivals [dict create]
dict for {name sink} $sinks {
    set arrival [expr {[dict exists $slice_registers $name] ? [dict get $slice_registers $name mid] : [dict get $sink mid]}]
    dict set arrivals [dict get $sink instance] [dict get $sink clock] $arrival
}

proc instance_arrival {instance clock} {
    global arrivals
    if {[dict exists $arrivals $instance $clock]} {
        return [dict get $arrivals $instance $clock]
    }
    return ""
}

# tree depth
puts $section ""
puts $section [format_row {tree domain sinks unbuffered min_levels max_levels verdict}]
foreach clock $domains {
    set levels {}
    foreach sink [dict values $sinks] {
        if {[dict get $sink clock] eq $clock} {
            lappend levels [dict get $sink levels]
        }
    }
    if {![llength $levels]} {
        error "no sink on $clock"
    }
    set unbuffered [llength [lsearch -all -exact -integer $levels 0]]
    set broken [llength [lsearch -all -exact -integer $levels -1]]
    set result [expr {$unbuffered || $broken ? "FAIL" : "PASS"}]
    if {$broken} {
        puts $details "tree $clock: $broken sinks not traced back to the port"
    }
    incr failures [expr {$result eq "FAIL"}]
    puts $section [format_row [list tree $clock [llength $levels] [expr {$unbuffered + $broken}] \
        [tcl::mathfunc::min {*}$levels] [tcl::mathfunc::max {*}$levels] $result]]
}
# A register that no clock reaches would escape every check below.
if {$unclocked} {
    incr failures
    puts $section [format_row [list tree unclocked $unclocked - - - FAIL]]
}

# insertion
puts $section ""
puts $section [format_row {insertion domain sinks count min mean max mid_low mid_high bar verdict}]
set groups {}
foreach clock $domains {
    foreach kind [list registers $macro_kind] {
        lappend groups [list $clock $kind $sinks]
    }
    if {[dict size $slice_registers]} {
        lappend groups [list $clock in_slices $slice_registers]
    }
}
set register_mids [dict create]
foreach group $groups {
    lassign $group clock kind table
    set early {}
    set late {}
    set mids {}
    set mid_lows {}
    set mid_highs {}
    dict for {name sink} $table {
        if {[dict get $sink clock] ne $clock || ([dict exists $sink kind] && [dict get $sink kind] ne $kind)} {
            continue
        }
        lappend early [dict get $sink early]
        lappend late [dict get $sink late]
        lappend mids [dict get $sink mid]
        lappend mid_lows [expr {[dict exists $sink mid_low] ? [dict get $sink mid_low] : [dict get $sink mid]}]
        lappend mid_highs [expr {[dict exists $sink mid_high] ? [dict get $sink mid_high] : [dict get $sink mid]}]
    }
    if {![llength $mids]} {
        if {$kind eq "registers"} {
            error "no register on $clock"
        }
        continue
    }
    set high [tcl::mathfunc::max {*}$late]
    # A slice pin is no register, so its arrival is shown and only the slice registers behind it are judged.
    set judged [expr {$kind ne "slice_pins"}]
    set result [expr {$judged ? [verdict $high $insertion_bar] : "-"}]
    incr failures [expr {$result eq "FAIL"}]
    set mid_low [tcl::mathfunc::min {*}$mid_lows]
    set mid_high [tcl::mathfunc::max {*}$mid_highs]
    dict set register_mids $clock $kind [list $mid_low [mean $mids] $mid_high]
    puts $section [format_row [list insertion $clock $kind [llength $mids] [ns [tcl::mathfunc::min {*}$early]] \
        [ns [mean $mids]] [ns $high] [ns $mid_low] [ns $mid_high] [ns $insertion_bar] $result]]
}

# skew
# report_clock_skew -clocks fails in this OpenSTA, so every clock is reported at once and split here.
set tool_skew [dict create]
foreach check {setup hold} {
    sta::with_output_to_variable text "report_clock_skew -$check -digits 4"
    set clock ""
    foreach line [split $text \n] {
        if {[regexp {^Clock (\S+)$} $line -> clock]} {
            continue
        }
        if {[regexp "^ *(-?\[0-9.\]+) $check skew$" $line -> value]} {
            if {$clock eq "" || [dict exists $tool_skew $clock $check]} {
                error "unparsed report_clock_skew -$check:\n$text"
            }
            dict set tool_skew $clock $check [ns $value]
        }
    }
}
puts $section ""
puts $section [format_row {skew domain sinks spread setup_tool hold_tool bar verdict}]
foreach clock $domains {
    set tool {}
    foreach check {setup hold} {
        if {![dict exists $tool_skew $clock $check]} {
            error "report_clock_skew -$check gives no skew for $clock"
        }
        lappend tool [dict get $tool_skew $clock $check]
    }
    set kinds [list registers]
    if {[dict exists $register_mids $clock in_slices]} {
        lappend kinds domain
    } elseif {[dict exists $register_mids $clock macros]} {
        lappend kinds with_macros
    }
    foreach kind $kinds {
        set ranges [list [dict get $register_mids $clock registers]]
        if {$kind eq "domain"} {
            lappend ranges [dict get $register_mids $clock in_slices]
        } elseif {$kind eq "with_macros"} {
            lappend ranges [dict get $register_mids $clock macros]
        }
        set low [tcl::mathfunc::min {*}[lmap range $ranges {lindex $range 0}]]
        set high [tcl::mathfunc::max {*}[lmap range $ranges {lindex $range 2}]]
        set spread [expr {$high - $low}]
        # The memories are judged against their own neighbours below, not against the whole domain.
        set result [expr {$kind eq "with_macros" ? "-" : [verdict $spread $skew_bar]}]
        incr failures [expr {$result eq "FAIL"}]
        puts $section [format_row [list skew $clock $kind [ns $spread] {*}$tool [ns $skew_bar] $result]]
    }
}

# top registers against slice registers
if {[dict size $slice_registers]} {
    puts $section ""
    puts $section [format_row {match domain top_mean slice_mean difference bar verdict}]
    foreach clock {hclk tclk} {
        set top_mean [lindex [dict get $register_mids $clock registers] 1]
        set slice_mean [lindex [dict get $register_mids $clock in_slices] 1]
        set difference [expr {$top_mean - $slice_mean}]
        set result [verdict [expr {abs($difference)}] $skew_bar]
        incr failures [expr {$result eq "FAIL"}]
        puts $section [format_row [list match $clock [ns $top_mean] [ns $slice_mean] [ns $difference] [ns $skew_bar] $result]]
    }
}

# macro clock pins against the registers that feed them and capture from them
puts $section ""
puts $section [format_row {balance domain arrival neighbours min_offset max_offset bar verdict pin}]
set balanced 0
dict for {name sink} $sinks {
    if {[dict get $sink kind] ne $macro_kind} {
        continue
    }
    set clock [dict get $sink clock]
    set instance [[dict get $sink pin] instance]
    set arrival [expr {[dict exists $slice_registers $name] ? [dict get $slice_registers $name mid] : [dict get $sink mid]}]
    set inputs [get_pins -of_objects $instance -filter "direction == input"]
    set outputs [get_pins -of_objects $instance -filter "direction == output"]
    set neighbours {}
    foreach start [get_fanin -to $inputs -startpoints_only -flat -trace_arcs timing] {
        set start_name [get_full_name $start]
        if {[dict exists $sinks $start_name] && [dict get $sinks $start_name kind] eq "registers"
            && [dict get $sinks $start_name clock] eq $clock} {
            dict set neighbours $start_name [dict get $sinks $start_name mid]
        }
    }
    if {[llength $outputs]} {
        foreach end [get_fanout -from $outputs -endpoints_only -flat -trace_arcs timing] {
            if {[$end is_top_level_port] || [is_macro $end]} {
                continue
            }
            set end_instance [get_full_name [$end instance]]
            set end_arrival [instance_arrival $end_instance $clock]
            if {$end_arrival ne ""} {
                dict set neighbours $end_instance $end_arrival
            }
        }
    }
    if {![dict size $neighbours]} {
        puts $section [format_row [list balance $clock [ns $arrival] 0 - - [ns $skew_bar] - $name]]
        continue
    }
    set offsets [lmap value [dict values $neighbours] {expr {$arrival - $value}}]
    set low [tcl::mathfunc::min {*}$offsets]
    set high [tcl::mathfunc::max {*}$offsets]
    set result [verdict [expr {max(abs($low), abs($high))}] $skew_bar]
    incr failures [expr {$result eq "FAIL"}]
    incr balanced
    puts $section [format_row [list balance $clock [ns $arrival] [dict size $neighbours] [ns $low] [ns $high] \
        [ns $skew_bar] $result $name]]
}
if {!$balanced} {
    error "no macro clock pin with neighbouring registers"
}

# hclk and tclk crossings, capture arrival less launch arrival
puts $section ""
puts $section [format_row {crossing launch capture pairs min max bar verdict worst_pair}]
foreach {launch capture} {hclk tclk tclk hclk} {
    set ends [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay min \
        -group_path_count 1000000 -endpoint_path_count 1]
    # A later search frees these path ends, so only their pins are kept.
    set end_pins [lmap end $ends {get_property $end endpoint}]
    set pairs {}
    set ports 0
    foreach end_pin $end_pins {
        if {[$end_pin is_top_level_port]} {
            incr ports
            continue
        }
        set end_instance [get_full_name [$end_pin instance]]
        set capture_arrival [instance_arrival $end_instance $capture]
        if {$capture_arrival eq ""} {
            error "[get_full_name $end_pin] is captured by no $capture sink"
        }
        foreach start [get_fanin -to $end_pin -startpoints_only -flat -trace_arcs timing] {
            set start_name [get_full_name $start]
            if {![dict exists $sinks $start_name] || [dict get $sinks $start_name clock] ne $launch} {
                continue
            }
            set timed [find_timing_paths -from $start -to $end_pin -path_delay min -group_path_count 1 -endpoint_path_count 1]
            if {![llength $timed]} {
                continue
            }
            set launch_arrival [instance_arrival [dict get $sinks $start_name instance] $launch]
            set difference [expr {$capture_arrival - $launch_arrival}]
            lappend pairs [list $difference $start_name [get_full_name $end_pin]]
            puts $details [format "pair %s %s %s -> %s %s" $launch $capture $start_name [get_full_name $end_pin] [ns $difference]]
        }
    }
    if {![llength $pairs]} {
        error "no $launch to $capture register pair"
    }
    set differences [lmap pair $pairs {lindex $pair 0}]
    set worst [lindex $pairs 0]
    foreach pair $pairs {
        if {abs([lindex $pair 0]) > abs([lindex $worst 0])} {
            set worst $pair
        }
    }
    set result [verdict [expr {abs([lindex $worst 0])}] $crossing_bar]
    incr failures [expr {$result eq "FAIL"}]
    puts $section [format_row [list crossing $launch $capture [llength $pairs] [ns [tcl::mathfunc::min {*}$differences]] \
        [ns [tcl::mathfunc::max {*}$differences]] [ns $crossing_bar] $result "[lindex $worst 1] [lindex $worst 2]"]]
    if {$ports} {
        puts $details "$launch to $capture: $ports paths end at ports and pair no registers"
    }
}

puts $section ""
puts $section "end $corner [expr {$failures ? "FAIL" : "PASS"}] $failures"
close $section
close $details
