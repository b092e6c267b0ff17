# Antennas on the routed top, in a session of its own after the first detailed route.
#
# The diodes of post_global_route.tcl are placed on the global router's estimate of each
# net's wires, and the detailed router takes other layers and lengths: on the routed top of
# the release run, 11 nets without a diode came out over the ratio of 200 (cumulative area),
# up to 345, where the estimate had read every net under 160. Here the router's own check
# reads the routed wires, repair_antennas puts a diode at each gate still over the limit,
# and the router routes again from the routed state. The stage runs in its own session,
# loaded from the first route's database, so that it repeats exactly at the flow's thread
# count. The counts of DRC and antenna violations that are left are printed, and sign-off's
# routing and antenna checks judge them.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_first.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas_first.log
set t0 [clock seconds]
set inserted [repair_antennas]
puts "repair_antennas returned $inserted after [expr [clock seconds]-$t0] s"
set args [list -output_drc $::env(REPORTS_DIR)/5_route_antennas_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/maze.log -droute_end_iter 64 -verbose 1 \
    -drc_report_iter_step 5]
detailed_route {*}$args
puts "detailed_route done after [expr [clock seconds]-$t0] s"
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
