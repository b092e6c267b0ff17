# supply pins on their nets
set block [ord::get_db_block]
set loose {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ne "POWER" && $type ne "GROUND"} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $loose]} {
    utl::error FLW 911 "[llength $loose] supply pins off the grid nets, first [lindex $loose 0]"
}

# grid continuity down to every cell and macro
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        check_power_grid -net [$net getName] -floorplanning
    }
}
