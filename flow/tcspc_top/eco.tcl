# Repair stage on the routed top (flow variant eco), run by 'make top-eco'.
#
# The flow repaired slew, capacitance and setup on its own wire estimates, which read
# lower than the extracted wires on the long nets of the strip. This stage extracts the
# routed top at both corners and repairs on the extracted wires by sizing drivers up, so
# that no net loses its extracted parasitics, buffers the few nets that sizing cannot
# mend at their drivers, repairs setup and hold, and routes the top again along its
# guides. It writes 6_1_fill.odb of its variant; the flow's final report and GDS steps
# follow it. Its results, and those of its earlier versions, are in runs/top_eco.rst: it
# does not close the top yet.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco_start.odb 6_0_eco_start.sdc
# the constraints as they stand, read as after the tree (flow/common/post_cts.tcl)
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set ::eco_block $block

# OpenRCX at both corners, with the corners' 12% on capacitance: on the routed top of run
# top-routed this read -1.960 ns, the sign-off run's own worst setup slack.
# adjust_rc takes each factor against the extraction and keeps it past the next
# extract_parasitics, which scales that call by the new factor over the kept one. So each
# corner gives its whole factor and the factor goes back to 1 at the end, or the closing
# extraction reads 1.12 / 0.88 times the slow capacitance.
# The constraints are read again on the extracted wires, as sign-off reads them, so that
# the port budgets count from the register nearest the extracted mean clock arrival. The
# parasitics follow once more, because the timer reaches a load set after an arrival has
# been computed only when they are read again.
proc eco_extract {tag} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    adjust_rc -res_factor 1.0 -cc_factor 1.12 -gndc_factor 1.12
    write_spef $::env(RESULTS_DIR)/eco_${tag}_slow.spef
    adjust_rc -res_factor 1.0 -cc_factor 0.88 -gndc_factor 0.88
    write_spef $::env(RESULTS_DIR)/eco_${tag}_fast.spef
    adjust_rc -res_factor 1.0 -cc_factor 1.0 -gndc_factor 1.0
    read_spef -corner slow $::env(RESULTS_DIR)/eco_${tag}_slow.spef
    read_spef -corner fast $::env(RESULTS_DIR)/eco_${tag}_fast.spef
    source $::env(CONSTRAINTS_SDC)
    set_propagated_clock [all_clocks]
    read_spef -corner slow $::env(RESULTS_DIR)/eco_${tag}_slow.spef
    read_spef -corner fast $::env(RESULTS_DIR)/eco_${tag}_fast.spef
}

proc eco_report {tag} {
    puts "ECO $tag:"
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 4
    report_tns -digits 3
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    report_checks -path_delay max -group_path_count 3 -format end
    report_checks -path_delay min -group_path_count 3 -format end
}

eco_extract before
eco_report before

# cells, masters and places before the repair
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# The register file's gated-clock leaves are left as the tree builder made them: a buffer
# put at a group of far registers (a first version of this stage) still hangs at the end
# of the long leaf wire, and read a slew of 3.2 ns at its own input once extracted.

# Slew and capacitance. repair_design buffers long nets, and its new nets have no
# extracted parasitics: a first attempt of this stage left buf_1 repeaters driving 1.9 mm
# of the drain address, unseen (EST-0027), with slews of 7 ns once extracted. So the
# drivers of the nets over a limit are sized up instead, a step at a time, on the
# extracted wires, with the slew limit 20% under the library's 2.51 ns for the repair.
set_max_transition 2.0 [current_design]
proc eco_violating_pins {} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text "\n"] {
        if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
            lappend pins $name
        }
    }
    return [lsort -unique $pins]
}
proc eco_next_size {master_name} {
    if {![regexp {^(.*)_([0-9]+)$} $master_name -> base size]} {
        return ""
    }
    set best ""
    foreach cell [get_lib_cells -quiet */${base}_*] {
        set name [get_name $cell]
        if {[regexp "^${base}_(\[0-9\]+)\$" $name -> other] && $other > $size
            && ($best eq "" || $other < [lindex $best 1])} {
            set best [list $name $other]
        }
    }
    return [lindex $best 0]
}
for {set round 0} {$round < 6} {incr round} {
    set drivers [dict create]
    foreach name [eco_violating_pins] {
        set pin [sta::find_pin $name]
        if {$pin eq "NULL"} {
            continue
        }
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            continue
        }
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
            set iterm [sta::sta_to_db_pin $driver]
            if {$iterm ne "NULL" && [[$iterm getNet] getSigType] ne "CLOCK"} {
                dict set drivers [[$iterm getInst] getName] [$iterm getInst]
            }
        }
    }
    set resized 0
    dict for {name inst} $drivers {
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set bigger [eco_next_size $master]
        if {$bigger ne ""} {
            replace_cell $name $bigger
            incr resized
        }
    }
    utl::info FLW 1012 "sizing round $round: [dict size $drivers] drivers over a limit, $resized sized up"
    if {!$resized} {
        break
    }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
set_max_transition 2.51 [current_design]

# Setup on the extracted wires. Gate cloning is left out: in the flow it copied a register
# file's clock gate to the far edge of the die.
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_gate_cloning -verbose
eco_report sized

# What sizing cannot mend, the drain address's flops driving all four slices across the
# die, gets a buf_16 beside the driver for the whole net. Buffers from repair_design on
# placement estimates (a second version of this stage) and hold buffers placed on those
# estimates left 259 hold buffers and slews of 8 ns once extracted, so hold is repaired
# on the extracted wires too.
set drive_buffers 0
foreach name [eco_violating_pins] {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
        continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
        set iterm [sta::sta_to_db_pin $driver]
        if {$iterm eq "NULL" || [[$iterm getNet] getSigType] eq "CLOCK" || [[[$iterm getInst] getMaster] isBlock]} {
            continue
        }
        set net [$iterm getNet]
        if {[info exists driven([$net getName])]} {
            continue
        }
        set driven([$net getName]) 1
        set dbu [$block getDbUnitsPerMicron]
        lassign [[$iterm getInst] getLocation] x y
        insert_buffer -buffer_cell sg13g2_buf_16 -net [get_nets -of_objects $driver] \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name eco_drive_$drive_buffers
        incr drive_buffers
    }
}
utl::info FLW 1013 "$drive_buffers nets over a limit after sizing get a buf_16 at their driver"
report_check_types -max_slew -max_capacitance -max_fanout -violators
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_gate_cloning -verbose
repair_timing -hold -hold_margin 0.05 -verbose
eco_report repaired

# Only new and resized cells move in legalisation.
set moved_status {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend moved_status $inst
    }
}
detailed_placement
foreach inst $moved_status {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# nets on new, resized or moved cells
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
# The wires of every net on a new, resized or moved cell go, and the incremental global
# route gives those nets new guides.
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
utl::info FLW 1001 "[dict size $touched] nets with new guides"
global_route -end_incremental
global_connect

# Read back from the database, the router's own wires at the die's ports and at the slices'
# pins come out as segments that are not orthogonal (DRT-1010: 15 nets at the ports and the
# slices' north pins on a first attempt of this stage, 10 more at their south pins once
# those were routed again), and the router stops. So no wire is read back: every signal
# net is routed again along its guides, which the unchanged nets keep from the flow's
# global route.
set routed_again 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr routed_again
    }
}
utl::info FLW 1003 "$routed_again signal nets routed again along their guides"

set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_route_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/maze.log -verbose 1]
proc eco_route {route_args} {
    detailed_route {*}$route_args
}
eco_route $route_args

# antenna repair as in the flow
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas
    eco_route $route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {![design_is_routed]} {
    utl::error FLW 1002 "nets left unrouted after the repair"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# The database is written before the extraction, which drops the router's minimum-area
# patches from the wires: written after it, the result broke Min_Area on 9,872 wires
# (sign-off's routing check on try 5 of runs/top_eco.rst).
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb

eco_extract after
eco_report after
