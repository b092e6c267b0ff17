set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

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

# The west edge, which the most nets of the region cross, goes midway between two pairs of
# TopMetal1 straps, whose stacked vias down to the rails narrow the horizontal tracks of
# Metal3 and Metal5 in the gcells around them. Centred on the die of 3,159.84 um, the edge
# lay 10 um east of a pair, and global route overflowed (17) in that pair's column.
set pairs {}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [[$wire getTechLayer] getName] eq "TopMetal1" && [$wire yMin] < $top} {
                lappend pairs [$wire xMin] [$wire xMax]
            }
        }
    }
}
set edges [lsort -integer -unique $pairs]
if {[llength $edges] < 8} {
    utl::error FLW 1021 "TopMetal1 straps in the strip not found"
}
# gaps between straps wider than a pair's own spacing are the spaces between pairs
set best {}
for {set index 1} {$index < [llength $edges] - 1} {incr index} {
    set east_of [lindex $edges $index]
    set west_of [lindex $edges [expr {$index + 1}]]
    if {$west_of - $east_of > round(20 * $micron)} {
        set middle [expr {($east_of + $west_of) / 2}]
        if {$best eq {} || abs($middle - $left) < abs($best - $left)} {
            set best $middle
        }
    }
}
set shift [expr {int(($best - $left) / $site_width) * $site_width}]
set left [expr {$left + $shift}]
set right [expr {$right + $shift}]
utl::info FLW 1020 "allocation region moved [format %.2f [expr {$shift / double($micron)}]] um, its west edge midway between TopMetal1 pairs at [format %.2f [expr {$left / double($micron)}]] um"

set region [odb::dbRegion_create $block allocation]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $left [$core yMin] $right $top
set group [odb::dbGroup_create $region allocation]
dict for {name inst} $members {
    $group addInst $inst
}
utl::info FLW 962 "allocation region [format %.1f $width] um wide for [dict size $members] cells"

# The reset nets and the scan enable, some 3,600 register loads each, are held from the
# repair that timing-driven global placement runs. On this die it stopped on them with the
# region moved (FLW-1020): RSZ-2008, "wire step options empty", on the 3,612 loads of
# g_bank[0].u_alloc.hrst_n, and with that net held, on the input buffer of scan_en; on the
# third outline it stopped so with the region 20 or 24 rows below the slices. The reset nets
# get their tree after global placement (reset_tree.tcl) and the scan enable its buffers in
# repair_design, so the hold leaves out no repair that stays. release_regions.tcl frees them.
set held {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
        continue
    }
    set resets 0
    set enables 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set pin [[$iterm getMTerm] getName]
            incr resets [expr {$pin eq "RESET_B"}]
            incr enables [expr {$pin eq "SCE"}]
        }
    }
    if {$resets > 64 || $enables > 64} {
        $net setDoNotTouch 1
        lappend ::placement_held_nets [$net getName]
        lappend held [$net getName]
    }
}
if {[llength $held] == 0} {
    utl::error FLW 1022 "no reset or scan enable net with more than 64 register loads to hold"
}
utl::info FLW 1023 "[llength $held] nets held from repair during global placement: [join $held {, }]"
