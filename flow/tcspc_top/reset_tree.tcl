# The released resets reach registers along the whole strip and in all four slices within
# one period. The buffers that placement strings on them fail recovery, so each reset net
# with many register loads gets a tree before repair_design: its sinks are halved along
# their longer spread down to groups of eight, the fanout limit of this kit, with a buffer
# at each centroid, level by level up to a single root.
set block [ord::get_db_block]
set reset_sink_minimum 64
set group_size 8
set level_masters {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

proc reset_tree_groups {nodes size} {
    if {[llength $nodes] <= $size} {
        return [list $nodes]
    }
    set xs [lmap node $nodes {lindex $node 0}]
    set ys [lmap node $nodes {lindex $node 1}]
    set x_spread [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set y_spread [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$x_spread >= $y_spread ? 0 : 1}] $nodes]
    set half [expr {[llength $sorted] / 2}]
    return [concat [reset_tree_groups [lrange $sorted 0 [expr {$half - 1}]] $size] \
        [reset_tree_groups [lrange $sorted $half end] $size]]
}

# Reset nets by their register loads, traced through the buffers that timing-driven global
# placement put in. Those buffers go, and their sinks return to the net.
set reset_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    set sinks {}
    set buffers {}
    set count 0
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                lappend buffers $inst
                lappend pending [[$inst findITerm X] getNet]
                continue
            }
            lappend sinks $iterm
            incr count [expr {[[$iterm getMTerm] getName] eq "RESET_B"}]
        }
    }
    if {$count > $reset_sink_minimum} {
        lappend reset_nets [list $net $sinks $buffers]
    }
}
if {![llength $reset_nets]} {
    utl::error FLW 971 "no reset net with more than $reset_sink_minimum register loads"
}

set index 0
foreach entry $reset_nets {
    lassign $entry net sinks removed
    set name [$net getName]
    foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $net
    }
    foreach buffer $removed {
        set output [[$buffer findITerm X] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
    }

    # sinks as {x y iterm}
    set nodes {}
    foreach iterm $sinks {
        set box [$iterm getBBox]
        lappend nodes [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
    }

    # one level of buffers a pass, each on a new net that takes over its group's pins
    set level 0
    set buffers 0
    incr index
    while {[llength $nodes] > 1} {
        set master [[ord::get_db] findMaster [lindex $level_masters [expr {min($level, [llength $level_masters] - 1)}]]]
        set parents {}
        foreach group [reset_tree_groups $nodes $group_size] {
            set x [expr {[tcl::mathop::+ {*}[lmap node $group {lindex $node 0}]] / [llength $group]}]
            set y [expr {[tcl::mathop::+ {*}[lmap node $group {lindex $node 1}]] / [llength $group]}]
            set buffer [odb::dbInst_create $block $master "reset_tree${index}_${level}_[incr buffers]"]
            $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
            $buffer setPlacementStatus PLACED
            set branch [odb::dbNet_create $block "reset_tree${index}_${level}_${buffers}_out"]
            [$buffer findITerm X] connect $branch
            foreach node $group {
                set iterm [lindex $node 2]
                $iterm disconnect
                $iterm connect $branch
            }
            lappend parents [list $x $y [$buffer findITerm A]]
        }
        set nodes $parents
        incr level
    }
    [lindex $nodes 0 2] connect $net
    utl::info FLW 973 "reset net $name: [llength $sinks] sinks, [llength $removed] placement buffers replaced by $buffers in $level levels"
}
global_connect
