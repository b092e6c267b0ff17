source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_start.odb 5_route_start.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# The flow repaired slew and capacitance on its own estimates, which read lower than the
# extracted wires at the slow corner. The routed top is extracted at both corners, with
# the corners' 12% on capacitance, and repaired on that with margins, as the slice was.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
adjust_rc -res_factor 1.0 -cc_factor 1.12 -gndc_factor 1.12
write_spef $::env(RESULTS_DIR)/eco_slow.spef
adjust_rc -res_factor 1.0 -cc_factor [expr {0.88 / 1.12}] -gndc_factor [expr {0.88 / 1.12}]
write_spef $::env(RESULTS_DIR)/eco_fast.spef
read_spef -corner slow $::env(RESULTS_DIR)/eco_slow.spef
read_spef -corner fast $::env(RESULTS_DIR)/eco_fast.spef
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

# cells and places before the repair
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# repair
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20 -verbose
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 0.05 -verbose
detailed_placement
check_placement -verbose

# The wires of every net on a new, resized or moved cell go, and the incremental global
# route gives those nets new guides.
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
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
utl::info FLW 1001 "[dict size $touched] nets rerouted"
global_route -end_incremental
global_connect

# detailed route of the changed nets, with antenna repair as in the flow
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_route_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_route_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
        -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {![design_is_routed]} {
    utl::error FLW 1002 "nets left unrouted after the repair"
}

# fill, supplies, and the result as the routed stage of this variant
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

extract_parasitics -ext_model_file $::env(RCX_RULES)
adjust_rc -res_factor 1.0 -cc_factor 1.12 -gndc_factor 1.12
write_spef $::env(RESULTS_DIR)/eco_slow.spef
adjust_rc -res_factor 1.0 -cc_factor [expr {0.88 / 1.12}] -gndc_factor [expr {0.88 / 1.12}]
write_spef $::env(RESULTS_DIR)/eco_fast.spef
read_spef -corner slow $::env(RESULTS_DIR)/eco_slow.spef
read_spef -corner fast $::env(RESULTS_DIR)/eco_fast.spef
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc $::env(RESULTS_DIR)/5_route.sdc
