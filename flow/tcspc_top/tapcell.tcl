# No taps on this kit. Rows stop a row short of the slices, and the channels between slices
# get none, because no signal of the top crosses them.
# The band above the slices is two rows: the TDC port buffers' row against the slices, which
# cut_rows would take as the slices' halo and which is therefore noted here and made again
# whole, and the row on the core's north edge, which goes, since pdngen joins no strap to a
# rail on that edge (config.mk).
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set band_bottom [expr {[$core yMax] - round($::env(TDC_BAND_HEIGHT) * $micron)}]
set band_rows {}
set north_rows 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $band_bottom} {
        lappend band_rows [list [$row getName] [$row getSite] {*}[$row getOrigin] [$row getOrient] \
            [$row getDirection] [expr {[$box dx] / [[$row getSite] getWidth]}] [$row getSpacing]]
    } elseif {[$box yMax] == [$core yMax]} {
        incr north_rows
    }
}
if {[llength $band_rows] != 1 || $north_rows != 1 || $::env(TDC_BAND_HEIGHT) != 7.56} {
    utl::error FLW 903 "expected one row above the slices and one on the core's north edge, found [llength $band_rows] and $north_rows (TDC_BAND_HEIGHT $::env(TDC_BAND_HEIGHT))"
}
cut_rows -halo_width_x [expr {$::env(SLICE_CHANNEL) / 2}] -halo_width_y 3.78
foreach row [$block getRows] {
    if {[[$row getBBox] yMax] > $band_bottom} {
        odb::dbRow_destroy $row
    }
}
lassign [lindex $band_rows 0] name site x y orient direction sites spacing
odb::dbRow_create $block $name $site $x $y $orient $direction $sites $spacing
utl::info FLW 904 "row $name above the slices kept whole for the TDC port buffers ($sites sites), none above it"

# Rows that reach the keep-out end a row height short of it, since cut_rows leaves
# blockages alone.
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
