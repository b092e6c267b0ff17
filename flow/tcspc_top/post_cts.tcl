source [file join [file dirname [info script]] .. common post_cts.tcl]
source [file join [file dirname [info script]] report_stage.tcl]
