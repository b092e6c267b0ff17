# Mean insertion behind a slice clock pin at a corner, midway between the clock tree path
# arcs of the slice's view, which OpenSTA reads but does not return to Tcl.
proc slice_insertion {corner pin} {
    set path [expr {$corner eq "slow" ? $::env(SLICE_SLOW_LIB) : $::env(SLICE_FAST_LIB)}]
    set channel [open $path]
    set text [read $channel]
    close $channel
    if {![regexp -indices "pin *\\( *\"?$pin\"? *\\)" $text found]} {
        error "no pin $pin in $path"
    }
    set body [string range $text [lindex $found 1] end]
    if {[regexp -indices {\m(pin|bus) *\(} [string range $body 1 end] next]} {
        set body [string range $body 0 [lindex $next 0]]
    }
    set values {}
    foreach side {min max} {
        set pattern [string map [list SIDE $side] {SIDE_clock_tree_path;.*?cell_rise[^\{]*\{[^\}]*?values *\( *"([-0-9.eE]+)"}]
        if {![regexp $pattern $body -> value]} {
            error "no $side clock tree path on $pin in $path"
        }
        lappend values $value
    }
    return [expr {([lindex $values 0] + [lindex $values 1]) / 2}]
}
