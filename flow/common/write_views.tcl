source $::env(SCRIPTS_DIR)/util.tcl

# one corner a session
# With several corners loaded, every timing model got the slow corner's clock-to-output,
# which would hide hold misses at the next level up.
set corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)
file mkdir $views
set libraries [dict create slow $::env(SLOW_LIB_FILES) typ $::env(TYP_LIB_FILES) fast $::env(FAST_LIB_FILES)]
foreach library [dict get $libraries $corner] {
    read_liberty $library
}
read_db $::env(VIEW_DATABASE)

# parasitics of the corner
# The flow's extraction rules are nominal only. The corners scale their capacitance by 12%,
# as the sign-off corners do, since the kit's own minimum and maximum rule sets give two to
# three times the nominal capacitance.
set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
adjust_rc -res_factor 1.0 -cc_factor $scale -gndc_factor $scale
write_spef $views/$::env(DESIGN_NAME)_$corner.spef
read_spef $views/$::env(DESIGN_NAME)_$corner.spef

# constraints without port drivers, with the parasitics read again after them
# The port budgets count from the mean clock arrival, which needs the parasitics first, and
# a port load set after the parasitics is timed wrongly until they are read again.
# write_timing_model counts the clock port's driving cell into every arc, so the top would
# read hold from the slice about 25 ps better than flat timing does.
set ::clock_tree_built 1
rename ::set_driving_cell ::port_driving_cell
proc ::set_driving_cell {args} {}
source $::env(CONSTRAINTS_SDC)
rename ::set_driving_cell {}
rename ::port_driving_cell ::set_driving_cell
set_propagated_clock [all_clocks]
read_spef $views/$::env(DESIGN_NAME)_$corner.spef

# timing model
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $views/$::env(DESIGN_NAME)_$corner.lib
utl::info FLW 990 "timing model and parasitics of the $corner corner in $views"

# abstract and netlist, once
if {$corner eq "typ"} {
    write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
    write_verilog -remove_cells [find_physical_only_masters] $views/$::env(DESIGN_NAME).v
    utl::info FLW 991 "abstract and netlist in $views"
}
