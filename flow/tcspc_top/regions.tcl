set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# The TDC ports run straight from the north edge of the die into the slices (Specification,
# section Levels), 3.78 um of wire with no port buffer, so their nets are left untouched
# by port buffering, repair and the diodes beside the slices.
foreach bterm [$block getBTerms] {
    if {[string match tdc_* [$bterm getName]]} {
        [$bterm getNet] setDoNotTouch 1
    }
}

# The allocation loop runs from the queue heads through the four arbiters and back to the
# queues in one hclk cycle, yet global placement alone spreads the queues towards their
# slices and the register file. The queues and allocators are therefore placed in a region
# at the middle of the strip, under slices 1 and 2. The region guides global placement
# only and is removed after it, so that repair buffers and legalization are not fenced.

# registers of the queues and allocators, the only cells that flat synthesis names by unit
set members [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match {g_channel*.u_queue.*} $name] || [string match {g_bank*.u_alloc.*} $name]} {
        dict set members $name $inst
    }
}
if {[dict size $members] == 0} {
    utl::error FLW 961 "no queue or allocator registers found"
}

# logic that feeds those registers and nothing else, traced back to other registers: a
# gate joins once every load of its output is a member
set outside [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $members [$inst getName]] || [$master isSequential] || [$master isBlock]} {
        continue
    }
    set count 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            foreach load [[$iterm getNet] getITerms] {
                incr count [$load isInputSignal]
            }
            incr count [llength [[$iterm getNet] getBTerms]]
        }
    }
    dict set outside [$inst getName] $count
}
set frontier [dict values $members]
while {[llength $frontier]} {
    set next {}
    foreach inst $frontier {
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [set net [$iterm getNet]] eq "NULL"} {
                continue
            }
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || ![dict exists $outside [set name [[$driver getInst] getName]]]} {
                continue
            }
            dict incr outside $name -1
            if {[dict get $outside $name] == 0} {
                dict unset outside $name
                dict set members $name [$driver getInst]
                lappend next [$driver getInst]
            }
        }
    }
    set frontier $next
}

# width for the members at the placement density, edges on the site grid, and the top
# ALLOCATION_CLEARANCE_ROWS rows below the slices (config.mk)
set area 0
dict for {name inst} $members {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($micron) / $micron}]
}
set strip_top [$die yMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(SLICE_MASTER)} {
        set strip_top [expr {min($strip_top, [[$inst getBBox] yMin])}]
    }
}
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set top [expr {$strip_top - $::env(ALLOCATION_CLEARANCE_ROWS) * [$site getHeight]}]
set height [expr {($top - [$core yMin]) / double($micron)}]
set width [expr {$area / $::env(PLACE_DENSITY) / $height}]
set centre [expr {([$die xMin] + [$die xMax]) / 2}]
set left [expr {[$core xMin] + int(($centre - $width * $micron / 2 - [$core xMin]) / $site_width) * $site_width}]
set right [expr {[$core xMin] + int(($centre + $width * $micron / 2 - [$core xMin]) / $site_width) * $site_width}]

set region [odb::dbRegion_create $block allocation]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $left [$core yMin] $right $top
set group [odb::dbGroup_create $region allocation]
dict for {name inst} $members {
    $group addInst $inst
}
utl::info FLW 962 "allocation region [format %.1f $width] um wide for [dict size $members] cells"
