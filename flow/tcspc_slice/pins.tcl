set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_top [expr {[$die yMax] / double($micron)}]
set core_left [expr {[$core xMin] / double($micron)}]
set core_width [expr {[$core dx] / double($micron)}]
global track
set track 0.48

proc bus_bits {name msb lsb} {
    set bits {}
    for {set bit $lsb} {$bit <= $msb} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

proc place_edge_pin {name layer x y} {
    set x [expr {round($x / $::track) * $::track}]
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size {0.20 1.00} -force_to_die_boundary
}

# north edge: one group per tdc channel, channel 0 at the west
for {set channel 0} {$channel < 8} {incr channel} {
    set names [list "tdc_valid\[$channel\]"]
    lappend names {*}[bus_bits tdc_time [expr {12 * $channel + 11}] [expr {12 * $channel}]]
    lappend names {*}[bus_bits tdc_dither [expr {8 * $channel + 7}] [expr {8 * $channel}]]
    set pitch [expr {4 * $track}]
    set centre [expr {$core_left + ($channel + 0.5) * $core_width / 8}]
    set x [expr {$centre - $pitch * ([llength $names] - 1) / 2.0}]
    foreach name $names {
        place_edge_pin $name Metal4 $x $die_top
        set x [expr {$x + $pitch}]
    }
}

# south edge: clocks at the centre, resets beside them, the rest fanning out on both sides
set centre [expr {$core_left + $core_width / 2}]
place_edge_pin hclk Metal4 [expr {$centre - 2 * $track}] 0
place_edge_pin tclk Metal4 [expr {$centre + 2 * $track}] 0

set west [list hrst_n]
lappend west {*}[bus_bits cfg_enable 7 0] {*}[bus_bits cfg_scale 15 0] {*}[bus_bits cfg_shift 95 0]
set east [list trst_n]
lappend east {*}[bus_bits cfg_period 11 0] {*}[bus_bits ev_valid 7 0] {*}[bus_bits ev_bin 55 0]
lappend east {*}[bus_bits dr_data 15 0] clear_done dr_valid {*}[bus_bits dr_addr 9 0] dr_page
lappend east bk_valid {*}[bus_bits bk_addr 9 0] bk_page
lappend east scan_en test_mode {*}[bus_bits scan_in 1 0] {*}[bus_bits scan_out 1 0]

# Neighbouring pins alternate between Metal2 and Metal4, so each layer keeps two tracks per pin.
set layers {Metal2 Metal4}
set offset 6
foreach name $west {
    place_edge_pin $name [lindex $layers [expr {$offset % 2}]] [expr {$centre - $offset * $track}] 0
    incr offset
}
set offset 6
foreach name $east {
    place_edge_pin $name [lindex $layers [expr {$offset % 2}]] [expr {$centre + $offset * $track}] 0
    incr offset
}

# every port placed
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$bterm getFirstPinPlacementStatus] ni {PLACED FIXED LOCKED FIRM COVER}} {
        utl::error FLW 941 "port [$bterm getName] has no place on the edge"
    }
}
