# Bad input for scripts/clock_report.sh: the slice's routed database with one register's
# clock pin behind an inverter. The report must stop on it ("sees an inverted hclk").
# Usage: INVERT_IN=6_final.odb INVERT_OUT=inverted.odb openroad -exit tests/cases/clock_report_inverted.tcl
read_db $::env(INVERT_IN)
set block [ord::get_db_block]
set target ""
foreach inst [$block getInsts] {
    if {[string match *u_event_xfer.ev_bin* [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
        set target $inst
        break
    }
}
if {$target eq ""} {
    utl::error FLW 902 "no ev_bin register to invert"
}
set pin [$target findITerm CLK]
set net [$pin getNet]
set inverter [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_inv_1] inverted_clock]
$inverter setLocation {*}[$target getLocation]
$inverter setPlacementStatus PLACED
set inverted [odb::dbNet_create $block inverted_clock_net]
$pin disconnect
[$inverter findITerm A] connect $net
[$inverter findITerm Y] connect $inverted
$pin connect $inverted
puts "inverted the clock of [$target getName]"
write_db $::env(INVERT_OUT)
