set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_top [expr {[$die yMax] / double($micron)}]
set die_centre [expr {([$die xMin] + [$die xMax]) / 2.0 / $micron}]
set core_left [expr {[$core xMin] / double($micron)}]
set core_right [expr {[$core xMax] / double($micron)}]
global track
set track 0.48

# The logic strip ends one halo west of the SRAM column on the east edge.
set sram [[ord::get_db] findMaster $::env(SRAM_MASTER)]
set strip_left $core_left
set strip_width [expr {$core_right - [$sram getWidth] / double($micron) - $::env(SRAM_HALO) - $strip_left}]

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

# Neighbouring pins alternate between Metal2 and Metal4, so each layer keeps twice the pitch.
proc place_pin_row {names x pitch y} {
    set layers {Metal2 Metal4}
    set index 0
    foreach name $names {
        place_edge_pin $name [lindex $layers [expr {$index % 2}]] [expr {$x + $index * $pitch}] $y
        incr index
    }
}

# north edge over the strip: one group per tdc channel, channel 0 at the west
set pitch [expr {3 * $track}]
for {set channel 0} {$channel < 8} {incr channel} {
    set names [list "tdc_valid\[$channel\]"]
    lappend names {*}[bus_bits tdc_time [expr {12 * $channel + 11}] [expr {12 * $channel}]]
    lappend names {*}[bus_bits tdc_dither [expr {8 * $channel + 7}] [expr {8 * $channel}]]
    set centre [expr {$strip_left + ($channel + 0.5) * $strip_width / 8}]
    place_pin_row $names [expr {$centre - $pitch * ([llength $names] - 1) / 2.0}] $pitch $die_top
}

# south edge: clocks at the centre, where the top's tree ends, and the resets beside them
place_edge_pin hrst_n Metal4 [expr {$die_centre - 6 * $track}] 0
place_edge_pin hclk Metal4 [expr {$die_centre - 2 * $track}] 0
place_edge_pin tclk Metal4 [expr {$die_centre + 2 * $track}] 0
place_edge_pin trst_n Metal4 [expr {$die_centre + 6 * $track}] 0

# The other south pins run from the west end of the strip, away from the clocks at the
# centre. The bank and drain ports come last, nearest the column that their registers feed.
set names [list scan_en test_mode {*}[bus_bits scan_in 1 0] {*}[bus_bits scan_out 1 0]]
lappend names {*}[bus_bits cfg_shift 95 0]
lappend names {*}[bus_bits cfg_enable 7 0] {*}[bus_bits cfg_period 11 0] {*}[bus_bits cfg_scale 15 0]
lappend names {*}[bus_bits ev_valid 7 0] {*}[bus_bits ev_bin 55 0]
lappend names dr_valid {*}[bus_bits dr_addr 9 0] dr_page {*}[bus_bits dr_data 15 0] clear_done
lappend names bk_valid {*}[bus_bits bk_addr 9 0] bk_page
place_pin_row $names [expr {$strip_left + 4 * $track}] [expr {2 * $track}] 0

# every port placed
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$bterm getFirstPinPlacementStatus] ni {PLACED FIXED LOCKED FIRM COVER}} {
        utl::error FLW 941 "port [$bterm getName] has no place on the edge"
    }
}
