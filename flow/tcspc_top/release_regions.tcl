# The allocation region only guides global placement.
set block [ord::get_db_block]
set region [$block findRegion allocation]
if {$region eq "NULL"} {
    utl::error FLW 963 "the allocation region is missing after global placement"
}
foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
}
odb::dbRegion_destroy $region

# The reset and scan enable nets held from repair during global placement (regions.tcl)
if {![info exists ::placement_held_nets]} {
    utl::error FLW 1024 "no record of the nets held during global placement"
}
foreach name $::placement_held_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        utl::error FLW 1025 "held net $name is gone"
    }
    $net setDoNotTouch 0
}
utl::info FLW 1026 "[llength $::placement_held_nets] nets released"
