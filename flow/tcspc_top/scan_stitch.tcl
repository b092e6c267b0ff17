# Top-level scan chains, stitched by location after global placement.
#
# Chain i enters at scan_in[i], runs through chain i % 2 of slice i / 2 (hclk for even i,
# tclk for odd i) as the RTL already wires it, and then through a share of the top's own
# registers to scan_out[i]. The slice comes first, so that the slices' scan inputs stay
# wired as in the RTL and only the top's scan outputs are rewired.
#
#   even i: slice hclk chain, lock-up, top hclk registers
#   odd i:  slice tclk chain, lock-up, [top tclk registers, lock-up,]
#           [top oclk or rclk registers, lock-up,] top hclk registers
#
# Every chain ends on an hclk register, so that each scan output has one clock in both
# modes. A lock-up latch (sg13g2_dllrq_1, open while its clock is low, reset tied off)
# stands wherever a chain leaves a slice or changes clock; it is clocked by the launching
# side's clock, which gives the next register half a tester period of hold margin. No
# segment ends on a synchronizer's first stage.
set block [ord::get_db_block]
set db [ord::get_db]
set latch_master [$db findMaster sg13g2_dllrq_1]
set tie_master [$db findMaster sg13g2_tiehi]
set buffer_master [$db findMaster sg13g2_buf_1]
foreach {name master} [list sg13g2_dllrq_1 $latch_master sg13g2_tiehi $tie_master sg13g2_buf_1 $buffer_master] {
    if {$master eq "NULL"} {
        utl::error FLW 980 "no $name cell"
    }
}
set slice_master $::env(SLICE_MASTER)

proc ::scan_centre {object} {
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# clock port that a net comes from, through clock gates and buffers
proc ::scan_clock_root {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        if {$net eq "NULL"} {
            return ""
        }
        set ports [$net getBTerms]
        if {[llength $ports]} {
            return [[lindex $ports 0] getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_slgcp_* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_clkbuf_* $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# the top's scan flops by clock port
set flops [dict create hclk {} tclk {} oclk {} rclk {}]
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]} {
        continue
    }
    set clock [scan_clock_root [[$inst findITerm CLK] getNet]]
    if {![dict exists $flops $clock]} {
        utl::error FLW 981 "[$inst getName] is clocked by no clock port ($clock)"
    }
    dict lappend flops $clock $inst
}

# slices from west to east
set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $slice_master} {
        lappend slices [list [lindex [scan_centre $inst] 0] $inst]
    }
}
set slices [lmap entry [lsort -integer -index 0 $slices] {lindex $entry 1}]
if {[llength $slices] != 4} {
    utl::error FLW 982 "[llength $slices] slices found instead of 4"
}

# Slice chain lengths come from the slice's own chain listing, and the top's registers are
# shared out so that all eight chains come out about equally long.
set listing [open $::env(SLICE_SCAN_CHAINS) r]
set slice_length [dict create]
while {[gets $listing line] >= 0} {
    if {[lindex $line 0] eq "chain"} {
        dict set slice_length [lindex $line 1] [lindex $line 3]
    }
}
close $listing
if {![dict exists $slice_length 0] || ![dict exists $slice_length 1]} {
    utl::error FLW 983 "no chain lengths in $::env(SLICE_SCAN_CHAINS)"
}

# the other clocks' registers go to the tclk chains of the two western slices: tclk and oclk
# to chain 1, rclk to chain 3
set extra [dict create 1 {tclk oclk} 3 {rclk} 5 {} 7 {}]
set total [llength [dict get $flops hclk]]
foreach clock {tclk oclk rclk} {
    incr total [llength [dict get $flops $clock]]
}
incr total [expr {4 * ([dict get $slice_length 0] + [dict get $slice_length 1])}]
set target [expr {int(ceil($total / 8.0))}]
set quota [dict create]
for {set index 0} {$index < 8} {incr index} {
    set used [dict get $slice_length [expr {$index % 2}]]
    if {$index % 2} {
        foreach clock [dict get $extra $index] {
            incr used [llength [dict get $flops $clock]]
        }
    }
    dict set quota $index [expr {max(0, $target - $used)}]
}

# hclk registers from west to east, each chain taking its quota in turn
set hclk_sorted {}
foreach inst [dict get $flops hclk] {
    lappend hclk_sorted [list {*}[scan_centre $inst] $inst]
}
set hclk_sorted [lsort -integer -index 0 $hclk_sorted]
set hclk_share [dict create]
set start 0
for {set index 0} {$index < 8} {incr index} {
    set count [expr {$index == 7 ? [llength $hclk_sorted] - $start : [dict get $quota $index]}]
    dict set hclk_share $index [lmap entry [lrange $hclk_sorted $start [expr {$start + $count - 1}]] {lindex $entry 2}]
    incr start $count
}

# nearest unlinked register next, from a starting point; a synchronizer's first stage is
# moved away from the segment's end
proc ::scan_order {insts x y} {
    set remaining {}
    foreach inst $insts {
        lappend remaining [list {*}[scan_centre $inst] $inst]
    }
    set order {}
    while {[llength $remaining]} {
        set best 0
        set best_distance inf
        set position 0
        foreach entry $remaining {
            set distance [expr {abs([lindex $entry 0] - $x) + abs([lindex $entry 1] - $y)}]
            if {$distance < $best_distance} {
                set best $position
                set best_distance $distance
            }
            incr position
        }
        lassign [lindex $remaining $best] x y inst
        lappend order $inst
        set remaining [lreplace $remaining $best $best]
    }
    set last [expr {[llength $order] - 1}]
    for {set position $last} {$position >= 0} {incr position -1} {
        if {![string match *sync_first* [[lindex $order $position] getName]]} {
            break
        }
    }
    if {$position < 0} {
        utl::error FLW 984 "a scan segment holds synchronizer first stages only"
    }
    if {$position != $last} {
        set inst [lindex $order $position]
        set order [lreplace $order $position $position]
        lappend order $inst
    }
    return $order
}

# Output side of the old wiring: the port's buffer is kept and the repeaters between it and
# the slice's scan output go.
proc ::scan_free_output {block port slice_iterm} {
    set port_net [$port getNet]
    set driver [$port_net getFirstOutput]
    if {$driver eq "NULL"} {
        utl::error FLW 985 "[$port getName] has no driver"
    }
    set port_buffer [$driver getInst]
    if {![string match sg13g2_buf_* [[$port_buffer getMaster] getName]]} {
        utl::error FLW 986 "[$port getName] is driven by [$port_buffer getName], not by a buffer"
    }
    set net [[$port_buffer findITerm A] getNet]
    set repeaters {}
    while {$net ne [$slice_iterm getNet]} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
            utl::error FLW 987 "[$port getName] is not buffered from [[$slice_iterm getInst] getName]"
        }
        if {[llength [$net getITerms]] != 2} {
            utl::error FLW 988 "net [$net getName] between [$port getName] and its slice has other loads"
        }
        lappend repeaters [$driver getInst] $net
        set net [[[$driver getInst] findITerm A] getNet]
    }
    [$port_buffer findITerm A] disconnect
    foreach {repeater repeater_net} $repeaters {
        odb::dbInst_destroy $repeater
        odb::dbNet_destroy $repeater_net
    }
    # the slice's scan output now drives nothing, and the chain goes on from it
    if {[llength [[$slice_iterm getNet] getITerms]] != 1} {
        utl::error FLW 989 "[[$slice_iterm getInst] getName] scan output still drives a load"
    }
    return $port_buffer
}

set latches 0
proc ::scan_lockup {block latch_master tie_master name data clock_net location} {
    lassign $location x y
    set latch [odb::dbInst_create $block $latch_master $name]
    $latch setLocation $x $y
    $latch setPlacementStatus PLACED
    set tie [odb::dbInst_create $block $tie_master "${name}_tie"]
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    set tie_net [odb::dbNet_create $block "${name}_reset_off"]
    [$tie findITerm L_HI] connect $tie_net
    [$latch findITerm RESET_B] connect $tie_net
    [$latch findITerm D] connect $data
    [$latch findITerm GATE_N] connect $clock_net
    set out [odb::dbNet_create $block "${name}_q"]
    [$latch findITerm Q] connect $out
    return $out
}

set summary {}
set expected [dict create]
for {set index 0} {$index < 8} {incr index} {
    set slice [lindex $slices [expr {$index / 2}]]
    set slice_chain [expr {$index % 2}]
    set slice_clock [expr {$slice_chain ? "tclk" : "hclk"}]
    set slice_iterm [$slice findITerm "scan_out\[$slice_chain\]"]
    set port [$block findBTerm "scan_out\[$index\]"]
    if {$slice_iterm eq "NULL" || $port eq "NULL" || [$slice_iterm getNet] eq "NULL"} {
        utl::error FLW 990 "no scan_out\[$index\] port or slice scan output for chain $index"
    }
    set port_buffer [scan_free_output $block $port $slice_iterm]

    # segments after the slice, in order
    set segments {}
    if {$slice_chain} {
        foreach clock [dict get $extra $index] {
            if {[llength [dict get $flops $clock]]} {
                lappend segments $clock [dict get $flops $clock]
            }
        }
    }
    lappend segments hclk [dict get $hclk_share $index]

    set net [$slice_iterm getNet]
    set location [scan_centre $slice_iterm]
    set launch $slice_clock
    set segment_index 0
    set description "scan_in\[$index\] [$slice getName] chain $slice_chain ([dict get $slice_length $slice_chain] $slice_clock)"
    set length [dict get $slice_length $slice_chain]
    foreach {clock insts} $segments {
        if {![llength $insts]} {
            continue
        }
        # lock-up latch on the launching clock, where the chain leaves the slice or a clock
        set clock_net [[$block findBTerm $launch] getNet]
        set net [scan_lockup $block $latch_master $tie_master "scan_lockup${index}_${segment_index}_${launch}_$clock" \
            $net $clock_net $location]
        incr latches
        append description ", lock-up ($launch)"
        set order [scan_order $insts {*}$location]
        foreach inst $order {
            [$inst findITerm SCD] connect $net
            set net [[$inst findITerm Q] getNet]
        }
        set location [scan_centre [lindex $order end]]
        append description ", [llength $order] $clock"
        incr length [llength $order]
        set launch $clock
        incr segment_index
    }
    if {$launch ne "hclk"} {
        utl::error FLW 991 "chain $index ends on $launch"
    }
    [$port_buffer findITerm A] connect $net
    append description " to scan_out\[$index\]"
    dict set expected $index $length
    lappend summary "chain $index $length $description"
    utl::info FLW 992 "chain $index: $length registers: $description"
}
global_connect

# Each chain is traced back from its port, and must hold every register once. The listing
# gives each chain's length and its registers in shift order, the slice's chain as one line.
set listing [open $::env(REPORTS_DIR)/scan_chains.txt w]
set seen [dict create]
for {set index 0} {$index < 8} {incr index} {
    set net [[[[$block findBTerm "scan_out\[$index\]"] getNet] getFirstOutput] getInst]
    set net [[$net findITerm A] getNet]
    set chain {}
    set length 0
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            utl::error FLW 993 "chain $index breaks at net [$net getName]"
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {$master eq $slice_master} {
            set slice_chain [string index [[$driver getMTerm] getName] end-1]
            set chain [linsert $chain 0 "[$inst getName] chain $slice_chain"]
            incr length [dict get $slice_length $slice_chain]
            break
        } elseif {[string match sg13g2_sdfrbpq_* $master]} {
            if {[dict exists $seen [$inst getName]]} {
                utl::error FLW 994 "[$inst getName] is on two chains"
            }
            dict set seen [$inst getName] $index
            set chain [linsert $chain 0 [$inst getName]]
            incr length
            set net [[$inst findITerm SCD] getNet]
        } elseif {$master eq "sg13g2_dllrq_1"} {
            set chain [linsert $chain 0 "[$inst getName] lock-up"]
            set net [[$inst findITerm D] getNet]
        } else {
            utl::error FLW 995 "chain $index passes [$inst getName] ($master)"
        }
    }
    if {$length != [dict get $expected $index]} {
        utl::error FLW 996 "chain $index traces $length registers, not [dict get $expected $index]"
    }
    puts $listing "chain $index $length scan_in\[$index\] scan_out\[$index\]"
    puts $listing [join $chain \n]
}
close $listing
set top_flops 0
dict for {clock insts} $flops {
    incr top_flops [llength $insts]
}
if {[dict size $seen] != $top_flops} {
    utl::error FLW 997 "[dict size $seen] of the top's $top_flops registers are on a chain"
}
odb::dbIntProperty_create $block scan_lockups $latches

# The constraints bound the lock-up latches that change clock, which exist only from here on.
source $::env(CONSTRAINTS_SDC)
utl::info FLW 998 "$top_flops top registers and $latches lock-up latches in 8 chains, listed in scan_chains.txt"
