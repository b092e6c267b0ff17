# Mean clock insertion of the slice's registers behind its clock pin at a corner, from the
# slice's views (tcspc_slice_clock_CORNER.txt, written on the views' extracted parasitics
# in the session of the corner's timing model, as its arcs hold it).
# The midpoint of the clock tree path arcs of the slice's timing view, used before, read
# 1.05 ns at the slow corner on hclk where the registers average 1.18 ns, since the early
# registers of the tree lie further from the mean than the late ones.
proc slice_insertion {corner pin} {
    set path [file join $::env(SLICE_VIEW_DIR) tcspc_slice_clock_$corner.txt]
    if {![file readable $path]} {
        error "no slice clock insertion $path"
    }
    set channel [open $path]
    set lines [split [read $channel] \n]
    close $channel
    foreach line $lines {
        if {[regexp {^insertion (\S+) registers (\d+) (\S+) (\S+) (\S+)$} $line -> clock count low mean high]
            && $clock eq $pin} {
            if {![string is double -strict $mean] || $count < 1} {
                error "unparsed insertion of $pin in $path"
            }
            return $mean
        }
    }
    error "no insertion of $pin in $path"
}
