# per-layer wire model at nominal, resistance in kohm/um and capacitance in pF/um
# Each capacitance is the larger of the routed top's and slice's fits to sign-off extraction
# over nets longer than 200 um, with the via capacitance folded into the layers. Metal5 reads 2.6
# times the platform's capacitance, because it carries most of the long routes between the
# slices and the strip, side by side at minimum pitch. Every layer's resistance is the kit's
# own, well below the platform's, and every via cut is 20 ohm as sign-off counts it.
# The capacitance stands 5% above the fit, so that three quarters of the long nets read at
# least their extracted value from global routes.
set wire_layers {
    Metal1 7.3e-4 1.48e-4
    Metal2 4.45e-4 1.48e-4
    Metal3 4.45e-4 2.16e-4
    Metal4 4.45e-4 1.74e-4
    Metal5 4.45e-4 2.35e-4
}
set wire_vias {Via1 20e-3 Via2 20e-3 Via3 20e-3 Via4 20e-3 TopVia1 4e-3 TopVia2 2.2e-3}

# placement estimates
# Steiner trees are shorter than the routes and have no vias. Signal wires stand 10% above
# their fitted 2.03e-4 pF/um and clock wires 5% above 1.86e-4, and the resistance counts
# the three to five 20 ohm cuts that every 100 um of routed wire carries.
set wire_signal {1.05e-3 2.23e-4}
set wire_clock {1.1e-3 1.95e-4}

# corners
# Sign-off scales extracted capacitance by 1.12 at the slow corner and 0.88 at the fast one.
# A session without named corners takes the slow factor, since it times setup and slew.
set wire_scenes [sta::scenes]
foreach scene $wire_scenes {
    set scale 1.12
    if {[string match -nocase *fast* $scene]} {
        set scale 0.88
    } elseif {[string match -nocase *typ* $scene]} {
        set scale 1.0
    }
    set corner {}
    if {[llength $wire_scenes] > 1} {
        set corner [list -corner $scene]
    }
    foreach {layer resistance capacitance} $wire_layers {
        set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}] {*}$corner
    }
    foreach {via resistance} $wire_vias {
        set_layer_rc -via $via -resistance $resistance {*}$corner
    }
    set_wire_rc -signal -resistance [lindex $wire_signal 0] -capacitance [expr {[lindex $wire_signal 1] * $scale}] {*}$corner
    set_wire_rc -clock -resistance [lindex $wire_clock 0] -capacitance [expr {[lindex $wire_clock 1] * $scale}] {*}$corner
}
