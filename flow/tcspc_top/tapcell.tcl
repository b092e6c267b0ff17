# No taps on this kit. Rows stop a row short of the slices, and the channels between slices
# get none, because no signal of the top crosses them.
# The top row, between the slices and the die's north edge, holds the TDC port buffers.
# cut_rows would take it as the slices' halo, so it is noted here and made again whole.
set block [ord::get_db_block]
set core [$block getCoreArea]
set band_rows {}
foreach row [$block getRows] {
    if {[[$row getBBox] yMax] == [$core yMax]} {
        lappend band_rows [list [$row getName] [$row getSite] {*}[$row getOrigin] [$row getOrient] \
            [$row getDirection] [expr {[[$row getBBox] dx] / [[$row getSite] getWidth]}] [$row getSpacing]]
    }
}
if {[llength $band_rows] != 1 || $::env(TDC_BAND_HEIGHT) != 3.78} {
    utl::error FLW 903 "expected one row of 3.78 um above the slices, found [llength $band_rows] (TDC_BAND_HEIGHT $::env(TDC_BAND_HEIGHT))"
}
cut_rows -halo_width_x [expr {$::env(SLICE_CHANNEL) / 2}] -halo_width_y 3.78
foreach row [$block getRows] {
    if {[[$row getBBox] yMax] == [$core yMax]} {
        odb::dbRow_destroy $row
    }
}
lassign [lindex $band_rows 0] name site x y orient direction sites spacing
odb::dbRow_create $block $name $site $x $y $orient $direction $sites $spacing
utl::info FLW 904 "row $name above the slices kept whole for the TDC port buffers ($sites sites)"

# Rows that reach the keep-out end a row height short of it, since cut_rows leaves
# blockages alone.
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set halo [expr {round(3.78 * $micron)}]
set keepout [expr {round($::env(KEEPOUT_SIZE) * $micron)}]
set limit [expr {[$die xMax] - $keepout - $halo}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= [$die yMin] + $keepout + $halo || [$box xMax] <= $limit} {
        continue
    }
    set site [$row getSite]
    lassign [$row getOrigin] x y
    set sites [expr {($limit - $x) / [$site getWidth]}]
    set name [$row getName]
    set orient [$row getOrient]
    set direction [$row getDirection]
    set spacing [$row getSpacing]
    odb::dbRow_destroy $row
    if {$sites > 0} {
        odb::dbRow_create $block $name $site $x $y $orient $direction $sites $spacing
    }
}
