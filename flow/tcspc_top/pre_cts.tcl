# The slices' hclk and tclk pins leave their nets here, so that the tree builder balances
# the top's own registers alone. Once that tree is built, both clocks get a trunk of their
# own to the middle of the strip and a balanced tree from there to the slices.
set block [ord::get_db_block]
set moved {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(SLICE_MASTER)} {
        continue
    }
    foreach name {hclk tclk} {
        set iterm [$inst findITerm $name]
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]] != 1 || [[lindex [$net getBTerms] 0] getName] ne $name} {
            utl::error FLW 974 "[$inst getName]/$name is not on the $name port's net"
        }
        $iterm disconnect
        lappend moved [list [$inst getName] $name]
    }
}
if {[llength $moved] != 8} {
    utl::error FLW 975 "[llength $moved] slice clock pins found instead of 8"
}
odb::dbStringProperty_create $block slice_clock_pins $moved
