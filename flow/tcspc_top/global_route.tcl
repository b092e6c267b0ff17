# Metal2 carries most pin access, so it keeps the most spare capacity. Metal3 and Metal5
# carry the long nets along the strip and keep less. Settings from here on are the
# router's alone, after placement has used the floorplan's. On the strip of 272 um, Metal3
# at 0.2 left 33 overflows at the edges of the allocation region, where the horizontal
# nets to the queues and slice 2 cross it.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3-Metal5 0.1

# The slice's abstract has no antenna values, so the router protects neither the gates
# behind a slice's inputs nor the top's gates that a slice drives. A diode goes beside each
# slice input pin and beside each gate on a slice output.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(SLICE_MASTER)} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        # A TDC pin's net runs a few um to its port buffer in the row above the slice.
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [string match tdc_* [[$iterm getMTerm] getName]]} {
            continue
        }
        set places {}
        if {[$iterm isInputSignal]} {
            set box [$iterm getBBox]
            lappend places [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        } else {
            foreach load [$net getITerms] {
                if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
                    lappend places [[$load getInst] getLocation]
                }
            }
        }
        foreach place $places {
            set antenna [odb::dbInst_create $block $diode "slice_diode[incr count]"]
            $antenna setLocation {*}$place
            $antenna setPlacementStatus PLACED
            [$antenna findITerm A] connect $net
        }
    }
}
global_connect
detailed_placement
check_placement -verbose
utl::info FLW 986 "$count antenna diodes beside the slices' inputs and the gates that the slices drive"
