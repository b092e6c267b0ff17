Top clock balance and the third outline
=======================================

Runs of 2026-12-22 from 05:25, each the top flow from synthesis to global route
at 8 threads on the slice views of run release-1.0, in build folders of their
own. The first group changed only the clock steps of the top on the second
outline (``top-clock-trials``); the second tried the third outline
(``top-third-outline``). Both led to commit 3f90838. Figures are the flow's own
report at global route (``5_global_route_top.rpt``), slow corner for setup and
arrivals, fast corner for hold.

Clock balance on the second outline
-----------------------------------

Run release-1.0 missed the project's skew bar of 0.6 ns at the slow corner on
both domains (``signoff/pending``, top_clock_skew). Its causes, read in that
run's clock report and the flow's log:

- hclk: the flow balanced the top's registers against the midpoint of the
  slice view's clock-tree arcs, 1.05 ns behind the pin, while the slice's
  registers average 1.18 ns (its own clock report), and extraction read the
  slice pins 0.13 ns later and the top's registers 0.04 ns earlier than the
  flow's placement estimate.
- tclk: five lock-up latches hung on the first split of the tclk tree, 0.8 to
  2.2 mm from it, arrived 0.2 to 0.67 ns after the four tclk registers of the
  top, and moved the mean tclk arrival from which the TDC port budgets count:
  437 hold buffers went on the slice outputs ``tdc_dither``.

Changes, tried in this order:

======================================  =========================================  ==========================================
change                                  result at global route                     followed by
======================================  =========================================  ==========================================
slice views carry the registers' mean   slice registers 0.12 ns ahead of the top's setup -0.008 ns on the slice inputs: the lead
insertion; slices aimed 0.10 ns ahead   on hclk, 0.05 ns more than after the tree; halved to 0.05 ns
of the top's registers; tclk latches    latches within 0.05 ns of the top's tclk
on taps of the slice tree; diodes       registers; 352 hold buffers (277 on slice
restored after repair                   outputs) against 506; 3 diodes restored
lead 0.05 ns                            178 hold buffers (105 on slice outputs);   the top's own hclk spread read
                                        setup -0.060 ns; the top's hclk registers  per gate: the late ones are
                                        spread over 0.649 ns                       gated branches
late clock gates moved to earlier taps  35 of 75 gates moved; the top's hclk       kept
                                        spread 0.392 ns; setup +0.011 ns, hold
                                        +0.081 ns; 181 hold buffers
======================================  =========================================  ==========================================

The late gated branches were the window words of the queue section and some
shift words of the slice sections. The tree builder clusters the clock gates
as sinks of its own tree and hung four window gates, up to 500 um apart, on one
buffer (``delaybuf_4_hclk``), so that their registers arrived 0.45 ns after the
ungated ones. The flow's earlier gate step only delayed early gates.

The slices' registers now stand 0.05 ns ahead of the top's on the placement
estimate. On the release run's figures the domain's spread is least with the
slices' registers 0.07 ns after the top's (any offset from -0.05 to +0.19 ns
gives the same), and extraction moved them 0.17 ns later against the top's
than the placement estimate and 0.12 ns later than the global-route estimate,
so the lead of 0.05 ns should put them between 0.00 and +0.10 ns. This rests on
one run's extraction; sign-off of the next whole run judges it.

Third outline
-------------

The first outline (one SRAM column on the west edge, a strip set by routing)
and the second (strip of 72 rows, 46.3% in run release-1.0) are recorded in
``top_first_placement.rst``, ``top_global_route.rst`` and
``top_second_outline.rst``. The second missed 52% because its strip could not
go below the keep-out, and because a band of five rows above the slices held
the 672 TDC port buffers: that band and the 15 um of strip above the keep-out's
lowest height were 107,700 um2 of core for about 10,000 um2 of cells. The
specification has the TDC ports run straight from the north edge of the die
into the slices, so the third outline drops the band and the port buffers of
the TDC ports (their nets are marked untouched before global placement), and
takes the lowest strip that holds the keep-out, 68 rows (260.82 um from the
die's edge). The die is 3,181.44 x 1,243.62 um (2.56:1, 3,956,502 um2).

.. image:: top_third_outline.png

========================================  =========================================  ==========================================
run                                       result                                     followed by
========================================  =========================================  ==========================================
band dropped, strip of 68 rows,           global route stopped at the slices'        the TDC nets take no diode: 3.78 um of
allocation region full height             diodes (ODB-0373: a diode on an untouched  wire from the die's edge to the slice pin
                                          TDC net)
the same, TDC nets without diodes         51.8% at placement; global route ended     the region's cause read (below)
                                          with 12 overflows (GRT-0116), all in a
                                          column at x = 1,980 to 1,994 um
allocation region 20 and 24 rows below    global placement stopped in the resizer    16 rows
the slices                                (RSZ-2008, "wire step options empty", on
                                          the driver of the reset net
                                          ``g_bank[0].u_alloc.hrst_n``) in both
allocation region 16 rows below the       51.5% at placement (418,519 um2 over       kept; commit 3f90838
slices                                    812,713 um2); no overflow; setup +0.017    
                                          ns, hold +0.023 ns; 55 hold buffers, none
                                          on slice outputs
========================================  =========================================  ==========================================

The overflows of the full-height region lay along its east edge, which on the
lower strip fell at x = 1,987 um, the east end of slice 2's pin field (slice 2
spans 1,600.8 to 2,376.0 um and its pins lie in its west 372 um). The region
took the strip under that whole pin field, and slice 2's register section went
east of it (median x = 2,234 um against its pins at 1,601 to 1,973 um), so its
configuration wires, with the windows, event bins and drain data, crossed the
region's edge: 903 signal nets crossed x = 1,987 um at placement. The overflow
column, as the router gave it::

    violation type: Horizontal congestion
        srcs: net:_00712_ ... net:cfg_scale\[33\] net:cfg_scale\[41\] net:cfg_window_low\[160\] ...
        bbox = (1987.2000, 122.4000) - (1994.4000, 129.6000) on Layer -
    Metal5           228303         80635           35.32%             1 /  0 / 10

With the region's top 16 rows below the slices (60.5 um), each slice's
section and pin buffers keep the strip under that slice's pins, and the region
grows to the width its cells need at the placement density. The congestion map
of that run (``top_third_outline_congestion.png``) is warmest at the middle of
the region; Metal5, the hardest layer, has a mean demand of 0.06 and a 99th
percentile of 0.76 of its tracks.

.. image:: top_third_outline_congestion.png

The crash at 20 and 24 rows is a fault of the resizer during timing-driven
global placement, on the same driver in both runs; it was not traced further.
The tried values 16, 20 and 24 rows are all within the height that a slice's
section and its buffers need (40 to 90 um); 16 was the only one that ran.
