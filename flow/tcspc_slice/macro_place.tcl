set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($micron)}]
set core_right [expr {[$core xMax] / double($micron)}]
set core_bottom [expr {[$core yMin] / double($micron)}]
set site [[lindex [$block getRows] 0] getSite]
set row_height [expr {[$site getHeight] / double($micron)}]

proc row_above {y base pitch} {
    return [expr {$base + ceil(($y - $base) / $pitch - 1e-6) * $pitch}]
}

# memories of each page unit, found by master
set units [dict create 0 {} 1 {}]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ne $::env(SRAM_MASTER)} {
        continue
    }
    if {![regexp {u_page_unit([01])\M} [$inst getName] -> unit]} {
        utl::error FLW 951 "[$inst getName] lies in no page unit"
    }
    dict lappend units $unit [$inst getName]
    set sram_height [expr {[$master getHeight] / double($micron)}]
    set sram_width [expr {[$master getWidth] / double($micron)}]
}
dict for {unit names} $units {
    if {[llength $names] != 2} {
        utl::error FLW 952 "page unit $unit has [llength $names] memories instead of 2"
    }
}

# One column along the east edge, page unit 1 at the bottom and page unit 0 above it. In each
# pair the southern memory is mirrored (MX) and the northern one upright (R0), so that both
# pin edges face the page unit's channel. The pairs meet back to back, one halo apart.
# Origins lie on the row grid, which is a multiple of the track pitch, and on the site grid.
set site_width [expr {[$site getWidth] / double($micron)}]
set x [expr {$core_left + floor(($core_right - $sram_width - $core_left) / $site_width + 1e-6) * $site_width}]
set channel $::env(SRAM_CHANNEL_HEIGHT)
set halo $::env(SRAM_HALO)
set y [expr {$core_bottom + $::env(SRAM_COLUMN_BASE)}]
foreach unit {1 0} {
    lassign [lsort [dict get $units $unit]] southern northern
    place_macro -macro_name $southern -location [list $x $y] -orientation MX -exact
    set y [row_above [expr {$y + $sram_height + $channel}] $core_bottom $row_height]
    place_macro -macro_name $northern -location [list $x $y] -orientation R0 -exact
    set y [row_above [expr {$y + $sram_height + $halo}] $core_bottom $row_height]
}

# placed as planned
foreach name [concat {*}[dict values $units]] {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
        utl::error FLW 953 "$name lies outside the core"
    }
    utl::info FLW 954 "$name [$inst getOrient] at [expr {[$box xMin] / double($micron)}] [expr {[$box yMin] / double($micron)}]"
}
