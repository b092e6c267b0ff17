# Metal2 carries most pin access, so it keeps the most spare capacity. Settings from here on
# are the router's alone, after placement has used the floorplan's.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# The slice's abstract has no antenna values, so the top's router cannot protect the gates
# behind the slice's input pins. Each input gets a diode beside every cell that it drives.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set count 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
        set inst [odb::dbInst_create $block $diode "port_diode[incr count]"]
        $inst setLocation {*}[[$iterm getInst] getLocation]
        $inst setPlacementStatus PLACED
        [$inst findITerm A] connect [$bterm getNet]
    }
}
global_connect
detailed_placement
check_placement -verbose
utl::info FLW 985 "$count antenna diodes beside the cells that the input ports drive"
