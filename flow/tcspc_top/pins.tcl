set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_top [expr {[$die yMax] / double($micron)}]
set die_right [expr {[$die xMax] / double($micron)}]

# north edge: each TDC port straight above the slice pin it feeds, on the same layer, so
# that the channels keep the order and grouping of the slices' own pins
set north 0
set strip_top $die_top
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(SLICE_MASTER)} {
        continue
    }
    set strip_top [expr {min($strip_top, [[$inst getBBox] yMin] / double($micron))}]
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![string match tdc_* $pin]} {
            continue
        }
        set net [$iterm getNet]
        set bterms [expr {$net eq "NULL" ? {} : [$net getBTerms]}]
        if {[llength $bterms] != 1} {
            utl::error FLW 941 "[$inst getName]/$pin is not wired straight to a port"
        }
        set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
        place_pin -pin_name [[lindex $bterms 0] getName] -layer [$layer getName] -location [list $x $die_top] \
            -pin_size {0.20 1.00} -force_to_die_boundary
        incr north
    }
}
if {$north != 672} {
    utl::error FLW 942 "$north TDC ports placed instead of 672"
}

proc bus_bits {name msb lsb} {
    set bits {}
    for {set bit $lsb} {$bit <= $msb} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# west edge: test, ring, resets and clocks from south to north, centred on the strip
set west [concat [bus_bits scan_out 7 0] [bus_bits scan_in 7 0] {test_mode scan_en ring_out ring_in ring_rst_n rst_n rclk oclk tclk hclk}]
set pitch [expr {4 * 0.42}]
set y [expr {round(($strip_top / 2 - $pitch * [llength $west] / 2) / 0.42) * 0.42}]
foreach name $west {
    place_pin -pin_name $name -layer Metal3 -location [list 0 $y] -pin_size {1.00 0.20} -force_to_die_boundary
    set y [expr {$y + $pitch}]
}

# south edge: markers, link reset and the readout stream, ending short of the keep-out
set south [concat {link_rst_n mark_pixel mark_line ro_ready ro_valid ro_last ro_line} [bus_bits ro_data 31 0]]
set pitch [expr {4 * 0.48}]
set east_end [expr {$die_right - $::env(KEEPOUT_SIZE) - 20.0}]
set x [expr {round(($east_end - $pitch * [llength $south]) / 0.48) * 0.48}]
foreach name $south {
    place_pin -pin_name $name -layer Metal2 -location [list $x 0] -pin_size {0.20 1.00} -force_to_die_boundary
    set x [expr {$x + $pitch}]
}

# every port placed
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$bterm getFirstPinPlacementStatus] ni {PLACED FIXED LOCKED FIRM COVER}} {
        utl::error FLW 943 "port [$bterm getName] has no place on the edge"
    }
}
