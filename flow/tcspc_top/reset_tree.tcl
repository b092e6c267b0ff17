# The released resets reach every register of their domain across the whole strip and the
# four slices within one period. Left to repair_design, hrst_n became a chain of ten small
# buffers and missed recovery by 0.52 ns, so each reset net with many register loads gets a
# tree here, before repair_design: sinks are split in halves along their longer spread
# down to groups of eight, the fanout limit of this kit, with a buffer at each centroid,
# level by level up to a single root.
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

# reset nets by their register loads
set reset_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
        continue
    }
    set count 0
    foreach iterm [$net getITerms] {
        incr count [expr {[[$iterm getMTerm] getName] eq "RESET_B"}]
    }
    if {$count > $reset_sink_minimum} {
        lappend reset_nets $net
    }
}
if {![llength $reset_nets]} {
    utl::error FLW 971 "no reset net with more than $reset_sink_minimum register loads"
}

foreach net $reset_nets {
    set name [$net getName]

    # sinks as {x y iterm}
    set nodes {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set box [$iterm getBBox]
        lappend nodes [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
    }
    set sinks [llength $nodes]

    # one level of buffers a pass, each on a new net that takes over its group's pins
    set level 0
    set buffers 0
    set index [lsearch $reset_nets $net]
    while {[llength $nodes] > 1} {
        set master [[ord::get_db] findMaster [lindex $level_masters [expr {min($level, [llength $level_masters] - 1)}]]]
        set parents {}
        foreach group [reset_tree_groups $nodes $group_size] {
            set x [expr {[tcl::mathop::+ {*}[lmap node $group {lindex $node 0}]] / [llength $group]}]
            set y [expr {[tcl::mathop::+ {*}[lmap node $group {lindex $node 1}]] / [llength $group]}]
            set buffer [odb::dbInst_create $block $master "reset_tree${index}_${level}_[incr buffers]"]
            $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
            $buffer setPlacementStatus PLACED
            set branch [odb::dbNet_create $block "reset_tree${index}_${level}_$buffers"]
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
    utl::info FLW 973 "reset net $name: $sinks sinks under $buffers buffers in $level levels"
}
global_connect
