# antennas, with diodes alone and with margin
# The router's own repair at this stage (left out by SKIP_ANTENNA_REPAIR) mended most nets
# with jumpers, layer changes in its guides that the detailed router need not take. On the
# second outline it put 41 jumpers on 35 nets, its check then read none over the limit, even
# at 15% of it, and 17 nets came out over the ratio of 200 in the routed layout, 274 at
# worst. Here each net over 80% of the limit in the global route's estimate gets diodes,
# which hold whatever path the detailed router takes.
repair_antennas -iterations 5 -ratio_margin 20 -diode_only
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_diodes.log

source [file join [file dirname [info script]] report_stage.tcl]
