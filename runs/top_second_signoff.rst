Top sign-off on the second outline
==================================

``signoff run signoff/tcspc_top.toml -j 8 --record`` on the routed top of run
top-second-outline (commit 8ce4b95 and its results, from 21:38 on
2026-12-21), with the views of the slice of run slice-east-column.

The run ended in 30 minutes::

    figures: ... die_area_um2=4.0647e+06 ... cell_area_um2=4.5876e+05 ... power_mw=78.687 period_ns=8.3333 setup_slack_ns=0.30434 hold_slack_ns=0.04388 ...
    SIGNOFF FAIL tcspc_top (not signed off): 25 passed; failed: antenna, slack, goals; open: clocks, electrical; not applicable: frozen, rebuilt, faults, record

The timing misses of the first outline are gone. Setup and hold pass in both
modes at every corner, and the check asks for the pending row of the slack to
be removed::

    FAIL  slack        39 of 40 items passed, 160 s
            fail pending/*: nothing fails under the pending row tcspc_top:slack: remove the row

The goals check asks the same of the die-area row: the die of 4,064,735 um2 is
within the 4,090,000 um2 allowed. Both rows are removed, so ``slack`` and
``goals`` fail in this run only for the rows.

=====================================  ===================  ===================
check                                  first outline        second outline
=====================================  ===================  ===================
setup and hold, both modes, all        setup -1.960 ns,     met
corners                                hold -0.0005 ns
pins over the slew limit (slow)        64                   11, on one net
pins over the capacitance limit        70                   1 (shift), same net
clock slew at the typical corner       431 ps on 52         546 ps on 4 lock-up
                                       register-file pins   latch clock pins
antennas                               pass                 17 nets over 200
worst setup / hold slack (ns)          -1.960 / -0.0005     +0.304 / +0.044
die area (um2)                         4,345,589            4,064,735
LVS, routing, main DRC rules,          pass                 pass
crossings, equivalence, bench,
coverage, mutants, gate-level
simulation, power, IR
=====================================  ===================  ===================

The slew misses are all on ``_09048_``, the output of ``_28404_`` (a nand2 of
the test-mode reset bypass, one input on ``test_mode``). The driver stands at
x = 2,244 um and seven of its ten loads at x = 204 to 398 um, and repair left
the net unbuffered::

    fail slew/func/slow_1p08V_125C: 11 pins over; worst _28420_/A 5.353 ns (at most 2.507)

The antenna misses are the 17 nets that the router's own check found after its
first pass; the pass that repairs them stalled (``top_second_outline.rst``)
and is left out. The clock-slew misses are the clock pins of lock-up latches,
worst ``scan_lockup1_1_tclk_oclk/GATE_N`` at 546 ps, and the register file's
gated clocks are within the limit.

The project's checks on this layout: the scan flush of all eight chains of the
top's final netlist passed (8 of 8, ``scan_flush_top.sh``); the floorplan
check passed all but utilization (46.2%); ``clock_report.sh`` did not measure
the slow corner (its tracing reads an inverted hclk at a queue-section
register) and ``hold_buffers.sh`` found 63 hold buffers against 47 in the flow
logs it reads; both fail and stand in ``signoff/pending``.
