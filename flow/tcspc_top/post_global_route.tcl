# Diodes at the slices' edges, again after repair
# global_route.tcl puts a diode beside each slice input pin and beside each gate on a slice
# output before global routing, and the repair that follows it may split such a net: in
# run release-1.0 a capacitance buffer took u_slice3/scan_en onto a new net and left its
# diode on the old one, 411 um away. Counted by the kit's antenna deck with a diode
# protecting only through the metals that join it, that pin's gate read a ratio of 633
# against 200. Every slice pin without a diode on its net within 60 um, and every gate on a
# slice output net without one, gets one here, under incremental global routing.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diode_reach [expr {60 * $micron}]
proc has_diode_near {net box reach} {
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
            continue
        }
        set diode [$iterm getBBox]
        if {abs([$diode xCenter] - [$box xCenter]) + abs([$diode yCenter] - [$box yCenter]) <= $reach} {
            return 1
        }
    }
    return 0
}
set diode_places {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(SLICE_MASTER)} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [string match tdc_* [[$iterm getMTerm] getName]]} {
            continue
        }
        if {[$iterm isInputSignal]} {
            set box [$iterm getBBox]
            if {![has_diode_near $net $box $diode_reach]} {
                lappend diode_places [list $net [$box xCenter] [$box yCenter]]
            }
            continue
        }
        foreach load [$net getITerms] {
            if {![$load isInputSignal] || [[[$load getInst] getMaster] isBlock]
                || [[[$load getInst] getMaster] getName] eq "sg13g2_antennanp"} {
                continue
            }
            set box [$load getBBox]
            if {![has_diode_near $net $box $diode_reach]} {
                lappend diode_places [list $net [$box xCenter] [$box yCenter]]
            }
        }
    }
}
if {[llength $diode_places]} {
    global_route -start_incremental
    set count 0
    foreach place $diode_places {
        lassign $place net x y
        set antenna [odb::dbInst_create $block $diode_master "slice_diode_repaired[incr count]"]
        $antenna setLocation [expr {int($x)}] [expr {int($y)}]
        $antenna setPlacementStatus PLACED
        [$antenna findITerm A] connect $net
        utl::info FLW 958 "diode [$antenna getName] on [$net getName], which repair took from its diode"
    }
    global_connect
    detailed_placement
    global_route -end_incremental
}
utl::info FLW 959 "[llength $diode_places] slice pins and gates given their diode again after repair"

# antennas, with diodes alone and with margin
# The router's own repair at this stage (left out by SKIP_ANTENNA_REPAIR) mended most nets
# with jumpers, layer changes in its guides that the detailed router need not take. On the
# second outline it put 41 jumpers on 35 nets, its check then read none over the limit, even
# at 15% of it, and 17 nets came out over the ratio of 200 in the routed layout, 274 at
# worst. Here each net over 80% of the limit in the global route's estimate gets diodes,
# which hold whatever path the detailed router takes.
repair_antennas -iterations 5 -ratio_margin 20 -diode_only
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_diodes.log

source [file join [file dirname [info script]] report_stage.tcl]
