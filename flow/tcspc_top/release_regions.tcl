# The regions only guide global placement.
set block [ord::get_db_block]
foreach name {allocation strip} {
    set region [$block findRegion $name]
    if {$region eq "NULL"} {
        utl::error FLW 963 "the $name region is missing after global placement"
    }
    foreach group [$region getGroups] {
        odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
}
