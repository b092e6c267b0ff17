# Chain i runs from scan_in[i] through every flop of the i-th clock in SCAN_CHAIN_CLOCKS to
# scan_out[i]. With one clock to a chain no chain changes domain inside the slice, so it
# needs no lock-up latch. The top puts one where its chains enter and leave the slice.
set block [ord::get_db_block]
set clocks $::env(SCAN_CHAIN_CLOCKS)
set buffer_master [[ord::get_db] findMaster sg13g2_buf_1]

proc centre {object} {
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_buffer {block master name location} {
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    return $buffer
}

# scan flops by the clock port that their clock net comes from
set flops [dict create]
foreach clock $clocks {
    dict set flops $clock {}
}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm CLK] getNet]
    set port [expr {$net eq "NULL" ? "" : [lindex [$net getBTerms] 0]}]
    if {$port eq "" || [$port getName] ni $clocks} {
        utl::error FLW 961 "[$inst getName] is clocked by no port of SCAN_CHAIN_CLOCKS"
    }
    dict lappend flops [$port getName] $inst
}

set index 0
foreach clock $clocks {
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        utl::error FLW 962 "no scan_in\[$index\] or scan_out\[$index\] for chain $index"
    }

    # order by location: the nearest unlinked flop next, from the scan_in pin onwards
    set remaining {}
    foreach inst [dict get $flops $clock] {
        lappend remaining [list {*}[centre $inst] $inst]
    }
    lassign [centre $scan_in] x y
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
    if {[string match *sync_first* [[lindex $order end] getName]]} {
        utl::error FLW 963 "chain $index would end on the synchronizer stage [[lindex $order end] getName]"
    }

    # scan_in port, input buffer, then each flop's scan data from the previous flop's output
    set port_net [$scan_in getNet]
    if {$port_net eq "NULL" || [llength [$port_net getITerms]]} {
        utl::error FLW 964 "scan_in\[$index\] has no net or already drives a load"
    }
    set buffer [port_buffer $block $buffer_master "scan_input$index" [centre $scan_in]]
    [$buffer findITerm A] connect $port_net
    set net [odb::dbNet_create $block "scan_chain${index}_in"]
    [$buffer findITerm X] connect $net
    foreach inst $order {
        [$inst findITerm SCD] connect $net
        set net [[$inst findITerm Q] getNet]
    }

    # The RTL ties scan_out low. The tie cell goes, and an output buffer takes its place.
    set port_net [$scan_out getNet]
    foreach iterm [$port_net getITerms] {
        set driver [$iterm getInst]
        if {![string match sg13g2_tie* [[$driver getMaster] getName]]} {
            utl::error FLW 965 "scan_out\[$index\] is driven by [$driver getName], not by a tie cell"
        }
        odb::dbInst_destroy $driver
    }
    set buffer [port_buffer $block $buffer_master "scan_output$index" [centre $scan_out]]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $port_net

    utl::info FLW 966 "chain $index: scan_in\[$index\] through [llength $order] $clock flops to scan_out\[$index\]"
    incr index
}
global_connect

# each chain traced back from its scan_out port
set listing [open $::env(REPORTS_DIR)/scan_chains.txt w]
set index 0
set linked 0
foreach clock $clocks {
    set net [[[$block findInst "scan_output$index"] findITerm A] getNet]
    set chain {}
    while {1} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set inst [$iterm getInst]
            }
        }
        if {[$inst getName] eq "scan_input$index"} {
            break
        }
        set clock_port [lindex [[[$inst findITerm CLK] getNet] getBTerms] 0]
        if {[$clock_port getName] ne $clock} {
            utl::error FLW 967 "chain $index passes [$inst getName] on [$clock_port getName]"
        }
        set chain [linsert $chain 0 [$inst getName]]
        set net [[$inst findITerm SCD] getNet]
    }
    if {[llength $chain] != [llength [dict get $flops $clock]]} {
        utl::error FLW 968 "chain $index links [llength $chain] of [llength [dict get $flops $clock]] $clock flops"
    }
    puts $listing "chain $index $clock [llength $chain] scan_in\[$index\] scan_out\[$index\]"
    puts $listing [join $chain \n]
    incr linked [llength $chain]
    incr index
}
close $listing
utl::info FLW 969 "$linked flops in $index chains, listed in scan_chains.txt"
