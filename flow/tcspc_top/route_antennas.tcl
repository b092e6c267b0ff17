# Antennas on the routed top, in a session of its own after the first detailed route.
#
# The diodes of post_global_route.tcl are placed on the global router's estimate of each
# net's wires, and the detailed router takes other layers and lengths: on the routed top of
# the release run, 11 nets without a diode came out over the ratio of 200 (cumulative area),
# up to 345, where the estimate had read every net under 160. Here the router's own check
# reads the routed wires, repair_antennas puts a diode at each gate still over the limit,
# and the router routes again from the routed state, until no net is over the limit. The
# stage runs in its own session, loaded from the first route's database, so that it
# repeats exactly at the flow's thread count. The counts of DRC and antenna violations that are left are printed, and sign-off's
# routing and antenna checks judge them.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_first.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
# Up to three rounds: in run release-1.1-first one round mended 29 nets with 69 diodes and left
# two scan-data nets over the limit on Metal3 (252 and 450), routed anew in that round.
set args [list -output_drc $::env(REPORTS_DIR)/5_route_antennas_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/maze.log -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1 \
    -drc_report_iter_step 5]
set t0 [clock seconds]

# markers left by the first route
# The first route stops after ROUTE_ITERATIONS iterations (flow.mk), and a few spacing
# markers can be left where the router stalled. The nets of each marker lose their wires and
# are routed again along their guides, up to three rounds. A marked clock net also loses the
# tree's double-spacing rule: in release-1.2-first each stalled marker lay between such a net
# and a neighbour, and routed again with the rule the same two clock nets drew 13 markers.
proc marked_nets {report} {
    if {![file exists $report]} {
        utl::error FLW 1042 "no DRC report $report"
    }
    set stream [open $report]
    set names {}
    while {[gets $stream line] >= 0} {
        if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
            foreach source [regexp -all -inline {\S+} $sources] {
                if {[string match net:* $source]} {
                    lappend names [string range $source 4 end]
                }
            }
        }
    }
    close $stream
    return [lsort -unique $names]
}

proc reroute_marked {report round} {
    global args
    set block [ord::get_db_block]
    set nets [marked_nets $report]
    foreach name $nets {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            set net [$block findNet [string map {\\ {}} $name]]
        }
        if {$net eq "NULL"} {
            utl::error FLW 1043 "marked net $name not found"
        }
        if {[$net getNonDefaultRule] ne "NULL"} {
            utl::info FLW 1046 "[$net getName] loses rule [[$net getNonDefaultRule] getName]"
            $net setNonDefaultRule NULL
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    utl::info FLW 1044 "marker round $round: [llength $nets] nets routed again: [join $nets { }]"
    set round_args $args
    lset round_args 1 $::env(REPORTS_DIR)/5_route_markers_round$round.rpt
    detailed_route {*}$round_args
}

set report $::env(REPORTS_DIR)/5_route_first_drc.rpt
set marker_round 0
while {[llength [marked_nets $report]] > 0 && $marker_round < 3} {
    incr marker_round
    reroute_marked $report $marker_round
    set report $::env(REPORTS_DIR)/5_route_markers_round$marker_round.rpt
}
utl::info FLW 1045 "[llength [marked_nets $report]] marked nets left after $marker_round marker rounds, after [expr [clock seconds]-$t0] s"
set round 0
proc repair_rounds {violations last} {
    global args round t0
    while {$violations && $round < $last} {
        incr round
        set inserted [repair_antennas]
        puts "round $round: $violations nets over the limit, repair_antennas returned $inserted after [expr [clock seconds]-$t0] s"
        detailed_route {*}$args
        puts "round $round: detailed_route done after [expr [clock seconds]-$t0] s"
        set violations [check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas_round$round.log]
    }
    return $violations
}
set violations [repair_rounds [check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas_first.log] 3]
# One more round against limits 10% tighter. The router's check reads each net from its LEF
# shapes, and the kit's antenna deck from the drawn polygons, the cell's Metal1 pin included:
# in run release-1.1-sixth the router read a clock-gate input at a cumulative ratio of 199.16
# on Metal3 after the second round, where the project's stricter reading of the deck found
# 200.4 (Metal1 to Metal3, no diffusion joined below Metal4). repair_antennas takes its
# -ratio_margin off the partial ratios only, and the metal layers of the kit have cumulative
# limits alone, so the cumulative limit of each layer is set to 90% of the kit's for this
# one repair and set back before the router routes again. On the routed top of run
# release-1.1-seventh, after its two rounds, this repair put 11 diodes on 8 nets, that
# clock-gate input's among them.
set kit_limits [dict create]
foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer hasDefaultAntennaRule]} {
        set rule [$layer getDefaultAntennaRule]
        dict set kit_limits [$layer getName] [$rule getCAR]
        $rule setCAR [expr {0.9 * [$rule getCAR]}]
    }
}
set cells_before [llength [[ord::get_db_block] getInsts]]
repair_antennas -diode_only
set tighter_diodes [expr {[llength [[ord::get_db_block] getInsts]] - $cells_before}]
foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[dict exists $kit_limits [$layer getName]]} {
        set rule [$layer getDefaultAntennaRule]
        $rule setCAR [dict get $kit_limits [$layer getName]]
        if {[$rule getCAR] != [dict get $kit_limits [$layer getName]]} {
            utl::error FLW 1039 "cumulative antenna limit of [$layer getName] not set back"
        }
    }
}
utl::info FLW 1040 "$tighter_diodes diodes against cumulative limits 10% under the kit's, after [expr [clock seconds]-$t0] s"
# The route after the tighter repair can leave a net over the kit's limit (248.6 against
# 200 on Metal3 in run release-1.1-ninth), so the rounds at the kit's limits follow it.
if {$tighter_diodes > 0} {
    detailed_route {*}$args
    puts "tighter round: detailed_route done after [expr [clock seconds]-$t0] s"
    set violations [check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas_tighter.log]
    set violations [repair_rounds $violations [expr {$round + 2}]]
}
set violations [check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log]
puts "antenna rounds: $round at the kit's limits and one against tighter limits, nets over the limit at the end: $violations"
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
