# wires longer than MAX_WIRE_LENGTH_UM get repeaters, with the same margins as the stock repair
repair_design -max_wire_length $::env(MAX_WIRE_LENGTH_UM) -slew_margin $::env(SLEW_MARGIN) \
    -cap_margin $::env(CAP_MARGIN) -verbose

# the test-mode nets
# The flow's constraints hold test_mode at 0, as the functional mode does, so the timer takes
# every net behind it for a constant and repair leaves it alone: the reset bypass's nets kept
# 2 mm of wire and a fanout of 10 into the shift mode's sign-off. Repair runs once more with
# test_mode free, and the functional setting is put back after it.
set test_mode [get_ports test_mode]
if {[llength $test_mode] != 1} {
    utl::error FLW 969 "no test_mode port"
}
unset_case_analysis $test_mode
repair_design -max_wire_length $::env(MAX_WIRE_LENGTH_UM) -slew_margin $::env(SLEW_MARGIN) \
    -cap_margin $::env(CAP_MARGIN) -verbose
set_case_analysis 0 $test_mode
