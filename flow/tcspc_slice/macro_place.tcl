set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($micron)}]
set core_right [expr {[$core xMax] / double($micron)}]
set core_bottom [expr {[$core yMin] / double($micron)}]
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {[$site getWidth] / double($micron)}]
set row_height [expr {[$site getHeight] / double($micron)}]

# memories of each page unit, found by master
set columns [dict create 0 {} 1 {}]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ne $::env(SRAM_MASTER)} {
        continue
    }
    if {![regexp {u_page_unit([01])\M} [$inst getName] -> unit]} {
        utl::error FLW 951 "[$inst getName] lies in no page unit"
    }
    dict lappend columns $unit [$inst getName]
    set sram_width [expr {[$master getWidth] / double($micron)}]
    set sram_height [expr {[$master getHeight] / double($micron)}]
}
dict for {unit names} $columns {
    if {[llength $names] != 2} {
        utl::error FLW 952 "page unit $unit has [llength $names] memories instead of 2"
    }
}

# Each page unit is a column of two memories whose pin edges face the channel between
# them. Column 0 is flush with the west edge of the core and column 1 with the east edge,
# with origins on the site and row grid.
set west [expr {$core_left}]
set east [expr {$core_left + floor(($core_right - $sram_width - $core_left) / $site_width) * $site_width}]
set south $core_bottom
set north [expr {$core_bottom + ceil(($sram_height + $::env(SRAM_CHANNEL_HEIGHT)) / $row_height) * $row_height}]
foreach unit {0 1} x [list $west $east] {
    lassign [lsort [dict get $columns $unit]] lower upper
    place_macro -macro_name $lower -location [list $x $south] -orientation MX -exact
    place_macro -macro_name $upper -location [list $x $north] -orientation R0 -exact
}

# placed as planned
foreach name [concat {*}[dict values $columns]] {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
        utl::error FLW 953 "$name lies outside the core"
    }
    utl::info FLW 954 "$name [$inst getOrient] at [expr {[$box xMin] / double($micron)}] [expr {[$box yMin] / double($micron)}]"
}
