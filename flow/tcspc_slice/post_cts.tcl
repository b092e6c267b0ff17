# Each page unit's four SRAM clock pins get a leaf buffer of their own at their centre, fed
# from the branch that feeds the leaf of the unit's P3 registers, so that the memories are
# clocked with the registers that capture their read data.
set block [ord::get_db_block]
set property [odb::dbStringProperty_find $block sram_clock_pins]
if {$property eq "NULL"} {
    utl::error FLW 981 "no SRAM clock pins were taken off before the tree"
}
set units [dict create]
foreach entry [$property getValue] {
    lassign $entry name pin
    if {![regexp {u_page_unit(\d+)/} $name -> unit]} {
        utl::error FLW 982 "$name lies in no page unit"
    }
    dict lappend units $unit [[$block findInst $name] findITerm $pin]
}
odb::dbProperty_destroy $property

dict for {unit iterms} $units {
    set counts [dict create]
    foreach inst [$block getInsts] {
        if {[string match "u_page_unit$unit/p3_data_*" [$inst getName]]} {
            dict incr counts [[$inst findITerm CLK] getNet]
        }
    }
    if {![dict size $counts]} {
        utl::error FLW 983 "page unit $unit has no P3 registers"
    }
    set leaf [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
    set leaf_buffer [[$leaf getFirstOutput] getInst]
    set branch [[$leaf_buffer findITerm A] getNet]

    set x 0
    set y 0
    foreach iterm $iterms {
        set box [$iterm getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2 / [llength $iterms]}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2 / [llength $iterms]}]
    }
    set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] "clkbuf_sram_page_unit$unit"]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block "clknet_sram_page_unit$unit"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $branch
    [$buffer findITerm X] connect $net
    foreach iterm $iterms {
        $iterm connect $net
    }
    utl::info FLW 984 "page unit $unit: [llength $iterms] SRAM clock pins on [$net getName] from [$branch getName]"
}
global_connect

source [file join [file dirname [info script]] .. common post_cts.tcl]
source [file join [file dirname [info script]] report_stage.tcl]
