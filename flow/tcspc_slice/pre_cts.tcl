# The SRAM clock pins leave their clock net here and join the register tree once it is built,
# so that each memory is clocked like the registers beside it. Left on the net, they got a
# tree of their own behind a chain of delay buffers, which with routed wires clocked them
# 0.2 ns after the P1 and P3 registers.
set block [ord::get_db_block]
set moved {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(SRAM_MASTER)} {
        continue
    }
    foreach name {A_CLK B_CLK} {
        set iterm [$inst findITerm $name]
        lappend moved [list [$inst getName] $name [[$iterm getNet] getName]]
        $iterm disconnect
    }
}
odb::dbStringProperty_create $block sram_clock_pins $moved
