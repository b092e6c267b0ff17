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
