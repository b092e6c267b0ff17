source $::env(SCRIPTS_DIR)/util.tcl

# estimated views of the placed slice, one corner a session
# They let the top be synthesized and checked before the slice is routed, so their
# arcs rest on placement parasitics and ideal clocks.
set corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)
file mkdir $views
set libraries [dict create slow $::env(SLOW_LIB_FILES) fast $::env(FAST_LIB_FILES)]
foreach library [dict get $libraries $corner] {
    read_liberty $library
}
read_db $::env(VIEW_DATABASE)

rename ::set_driving_cell ::port_driving_cell
proc ::set_driving_cell {args} {}
source $::env(CONSTRAINTS_SDC)
rename ::set_driving_cell {}
rename ::port_driving_cell ::set_driving_cell
estimate_parasitics -placement

write_timing_model -library_name tcspc_slice_$corner $views/tcspc_slice_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/tcspc_slice.lef
}
utl::info FLW 992 "estimated $corner view of the placed slice in $views"
