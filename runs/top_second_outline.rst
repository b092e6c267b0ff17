Top on the second outline
=========================

The top on the east-column slice, with ``QUEUE_DEPTH`` 2 and the register file
in sections beside its users, on a die of 3,181.44 x 1,277.64 um (2.49:1,
4,064,735 um2) with a strip of 272.16 um of rows (commits 9091bdc to
3ea9be5, 8 threads, runs of 2026-12-21 from 16:50). The flow's
estimates use the wire model fitted to sign-off extraction
(``wire_rc_calibration.rst``), repair keeps the slice's 20% margins and puts
repeaters on wires over 800 um, and the hold margin is 0.08 ns.

.. image:: tcspc_top_second_outline.png

Four placements and global routes decided the settings:

=====================================  ==========================================  ====================================
run                                    result                                      change that followed
=====================================  ==========================================  ====================================
trial, density 0.45                    684 cells in the band of TDC port buffers   the top's cells held in the strip
                                       above the slices, 66 of them queue-section
                                       registers; 47.2% at placement
strip region for every other cell      global placement did not converge: the      region dropped, density 0.55, above
                                       2,201 timing-driven repair buffers and the  the strip's utilization
                                       port buffers stayed outside the regions,
                                       in the band, at a target density of 0.97
density 0.55, Metal3 adjustment 0.2    no cell in the band; 46.2% at placement;    Metal3 to Metal5 adjusted by 0.1
                                       global route ended with 33 overflows on
                                       Metal3 and Metal5 (GRT-0116), all at the
                                       two edges of the allocation region
density 0.55, Metal3 to Metal5 at 0.1  no overflow; setup +0.016 ns and hold       detailed routing
                                       +0.022 ns at global route on the fitted
                                       wire model
=====================================  ==========================================  ====================================

The overflows of the third run lay in two columns of gcells at x = 1,188 and
1,980 um, the west and east edges of the allocation region, on the horizontal
nets of the windows, the event bins, ``cfg_shift`` of slice 2 and the drain
data that cross it::

    violation type: Horizontal congestion
        srcs: net:_00835_ net:_03184_ net:cfg_window_low\[136\] net:dr_data\[35\] net:hclk_slice2_1_out
        comment: capacity:3 usage:5 overflow:2
        bbox = (1980.0000, 273.6000) - (1987.2000, 280.8000) on Layer -

With the split register file and every slice pin west of the keep-out, 676
signal nets cross the middle of the die against 1,109 on the first outline
(``scripts/middle_crossings.py`` on the global-routed databases), 20 of them
to a slice pin against 143. The congestion map of the last global route
(``tcspc_top_second_outline_congestion.png``) is warmest at the middle of the
strip, around the allocation region, and no gcell is over capacity after the
router's own reserve.

The top's placed cells take 46.2% of the core beside the slices and the
keep-out. The strip that would give 52% is about 250 um, lower than the 260 um
the keep-out needs, and the lowest strip that holds the keep-out gives 48.7%.
No layout was run at that strip, since it cannot reach the target.

Detailed routing
----------------

Detailed routing started at 18:10 on 8 threads, beside a sign-off run and a
second build of the same design. Its first pass reached 0 violations in ten
iterations (14,719 after the first, 36 from the sixth to the eighth, then 1
and 0) in about 75 minutes. Antenna checking then found 17 violations, the
router repaired them and routed again: 1,165, 119 and 82 violations in the
first three iterations. In the fourth, one worker stayed in its maze search
(``drt::FlexDRWorker::routeNet`` in a stack taken with gdb) for more than 45
minutes at 90% of the iteration, on one thread, while the others were idle::

    [INFO DRT-0195] Start 3rd guides tiles iteration.
        Completing 90% with 32 violations.
        elapsed time = 00:00:52, memory = 2930.71 (MB).

That run was stopped, and the route stage now leaves out the router's pass
after its own antenna repair (commit 8ce4b95). Routed again alone from the same
global route, the first pass repeated its violation counts exactly and ended
with 0 violations in 51 minutes, and the top went on to GDS (run of 20:43).
The router's antenna check leaves 17 nets over the ratio of 200 (cumulative
area), for sign-off's antenna check to judge. The flow's own final report, on
nominal extraction, reads a worst setup slack of +0.63 ns and no negative
slack. The picture above is the routed top.
