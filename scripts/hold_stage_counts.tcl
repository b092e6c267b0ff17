# hold buffers in one stage database (HOLD_STAGE_DATABASE), by the name that repair_timing
# gives them (holdN): one line "stage_count STAGE COUNT"
set path $::env(HOLD_STAGE_DATABASE)
read_db $path
set count 0
foreach instance [[ord::get_db_block] getInsts] {
    if {[regexp {(^|/)hold[0-9]+$} [$instance getName]]} {
        incr count
    }
}
puts "stage_count [file rootname [file tail $path]] $count"
