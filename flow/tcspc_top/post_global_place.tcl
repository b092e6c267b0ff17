# after global placement: the allocation region goes, and the scan chains are stitched
source [file join [file dirname [info script]] release_regions.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
