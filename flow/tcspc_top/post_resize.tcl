# wires longer than MAX_WIRE_LENGTH_UM get repeaters, with the same margins as the stock repair
repair_design -max_wire_length $::env(MAX_WIRE_LENGTH_UM) -slew_margin $::env(SLEW_MARGIN) \
    -cap_margin $::env(CAP_MARGIN) -verbose
