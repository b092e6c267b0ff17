# No taps on this kit. Rows stop a row short of the slices, and the channels between slices
# get none, because no signal of the top crosses them.
cut_rows -halo_width_x [expr {$::env(SLICE_CHANNEL) / 2}] -halo_width_y 3.78

# Rows that reach the keep-out end a row height short of it, since cut_rows leaves
# blockages alone.
set block [ord::get_db_block]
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
