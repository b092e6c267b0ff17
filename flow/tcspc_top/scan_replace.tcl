# Scan flops go in before the power grid, where scan_replace still runs on this kit.
scan_replace

# Shift enable joins every scan flop now and the chains are stitched after placement, so
# placement and repair see the enable's full fanout from the start.
set block [ord::get_db_block]
set enable [$block findNet scan_en]
if {$enable eq "NULL"} {
    utl::error FLW 932 "no scan_en net to join the scan flops to"
}

# every register of the top a scan flop on the shift enable, the slices aside
set plain {}
set gates 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock]} {
        continue
    }
    set name [$master getName]
    if {$name eq "sg13g2_slgcp_1"} {
        incr gates
        continue
    }
    if {[string match sg13g2_sdfrbpq_* $name]} {
        [$inst findITerm SCE] connect $enable
        continue
    }
    lappend plain "[$inst getName] ($name)"
}
if {[llength $plain]} {
    utl::error FLW 931 "[llength $plain] registers are not scan flops, first [lindex $plain 0]"
}

# The register file's clock gates are sg13g2_slgcp_1, which the platform bars from the
# resizer. Their count is kept in the database, so that the placement check can tell that
# none was lost.
odb::dbIntProperty_create $block clock_gates $gates

# scan_replace builds new instances, so the exceptions that name registers lose their
# endpoints and widen to whole clocks. They are removed by their clocks and ports and the
# constraints are read again, strictly, on the new registers.
foreach clock [all_clocks] {
    unset_path_exceptions -from $clock
    unset_path_exceptions -to $clock
}
unset_path_exceptions -from [all_inputs]
source [file join [file dirname [info script]] .. common check_constraints.tcl]
