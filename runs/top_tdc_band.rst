Band of TDC port buffers on the third outline
=============================================

Runs of 2026-12-22 from 18:05. Sign-off wants a buffer or pad at every port
that switches, and the third outline (``top_third_outline.rst``) left its 672
TDC ports without one (run release-1.1-first, ``release_1_1.rst``); one row
above the slices for their buffers stopped in the power grid (PDN-0179). These
runs find a band that the power grid serves, give back its core area, and take
the top to global route. They led to commit b662f06.

Power grid trials
-----------------

Each trial is ``pdngen`` alone in a scratch session on a floorplan of the four
slices only (the slice abstract written from the slice's global-route database
of that day's release run), with the top's ``pdn.tcl`` unchanged unless named.
A trial takes seconds. The band is counted from the slices' north edge.

=========================================================  =======================================================
band and channels                                          pdngen
=========================================================  =======================================================
none, channels 20.16 um (the third outline)                grid built
one row against the slices, on the core's north edge       PDN-0179: channel (10.08, 1243.12) - (3171.36, 1243.84)
                                                           on TopMetal1 for VSS (as in release-1.1-second, where
                                                           the row flipped gave it for VDD)
the same, TopMetal2 pair moved to 5, 6 or 8 um below       the same channel
the core's edge (``pair_centre``)
the same, TopMetal1 straps ``-extend_to_boundary``         the same channel
one row against the slices, core 0.5 to 3.36 um higher     the same channel for VSS (for VDD and VSS at 3.36 um)
one row against the slices and an empty row above it       grid built; both rails of the row reach the TopMetal1
(core 7.56 um over the slices)                             straps of the channels (15 vias on VDD and 234 on VSS
                                                           within 12 um of the core's north edge)
an empty row against the slices, the row above it, on      PDN-0179 for VDD and VSS
the core's north edge
an empty row, the row, and an empty row on the edge        PDN-0179 for VDD and VSS, either orientation
(11.34 um)
row against the slices and an empty row, channels 15.36,   grid built each time
12.96 and 10.56 um
=========================================================  =======================================================

Only a row against the slices with an empty row above it was served; the
trials did not show why pdngen leaves a rail on the core's north edge, or one
more than a row from the slices, without a strap. The band of two rows adds
7.56 um of core across the die, 23,900 um2, which at the third outline's
channels would have put the top at about 50.6%, under the 51% that the
floorplan check allows. The channels between slices hold only the TopMetal1
strap pair (8.40 um), since no signal of the top crosses them, so they were
narrowed from 20.16 to 12.96 um (27 sites, with 2.28 um from the pair to each
slice and 7.08 um to the slice's own TopMetal1), which takes 21.6 um off the
die's width and 26,900 um2 off the core. The die is 3,159.84 x 1,251.18 um (2.53:1,
3,953,529 um2).

Flow runs
---------

Each run is the top flow in the work tree's build folder at 8 threads, on the
slice views of that day's release run of commit f8e5117 (the same slice as at
commit b662f06).

========================================  =========================================  ==========================================
run                                       result                                     followed by
========================================  =========================================  ==========================================
band of two rows, channels 12.96 um,      52.2% at placement; the 672 port buffers   the allocation region's west edge moved
region centred on the die as before       (``sg13g2_buf_1``) in the band; global     midway between two TopMetal1 pairs
                                          route ended with 17 overflows (Metal5 15,
                                          Metal3 2), all in one column at x =
                                          1,022.4 to 1,029.6 um over the strip's
                                          whole height
region moved 30.72 um east (west edge     timing-driven global placement stopped     the reset nets held from its repair
at 1,066.08 um)                           in the resizer (RSZ-2008, "wire step
                                          options empty") on the driver of
                                          ``g_bank[0].u_alloc.hrst_n``, 3,612 loads
the reset nets held                       RSZ-2008 again, on the input buffer that   the scan enable held as well
                                          the same repair had put on ``scan_en``
                                          (3,923 loads)
reset nets and scan enable held           52.4% at placement (424,203 um2 over       kept; commit b662f06
(top-tdc-band)                            809,751 um2); no overflow; setup +0.07
                                          ns, TNS 0; hold +0.083 ns; 78 hold
                                          buffers
========================================  =========================================  ==========================================

The overflow column of the first run lay on a pair of TopMetal1 straps (VSS at
1,022.92 to 1,025.12 um, VDD at 1,029.12 to 1,031.32 um), whose stacked vias
down to the Metal1 rails take Metal3 and Metal5 tracks at every row, 4 um west
of the region's west edge (1,035.7 um), where the nets between the region and
the sections west of it cross. The router's sources for that column were
configuration words, windows, drop counters, event bins and drain data. With
the edge midway between two pairs, the same cells routed with no overflow; the
run shows that the move cleared it, not that the via stacks were the whole
cause. The rule is in ``regions.tcl`` and the region keeps its width.

The resizer's stop is the fault recorded on the third outline (region 20 or
24 rows below the slices), on the same reset driver. The held nets are the
reset nets with more than 64 register loads and the scan enable; the reset
nets get their tree after global placement (``reset_tree.tcl``), which
removed what placement had buffered on them before, and the scan enable gets
its buffers in ``repair_design``, so no repair that stayed before is left out.
They are freed right after global placement (``release_regions.tcl``).

Global route of top-tdc-band
----------------------------

Cell area 458,684 um2 (56.6% of the core less the slices, with the band);
Metal2 56.9%, Metal3 52.8%, Metal4 13.2%, Metal5 31.7% of their tracks. The
band holds the 672 TDC port buffers and no other cell; the largest offset
between a TDC port and its buffer's pin is 20.6 um. Worst slack by group at
global route, the flow's own reading::

    into the slices    slow setup  +0.065  fast hold  +0.154
    hclk to hclk       slow setup  +0.065  fast hold  +0.083
    allocation loop    slow setup  +0.419  fast hold  +0.111
    tclk to tclk       slow setup  +1.105  fast hold  +0.098
    hclk to tclk pairs, slow: largest +0.144 ns (u_clock_reset.arm to tclk_release)

.. image:: top_tdc_band.png

.. image:: top_tdc_band_congestion.png

The whole run on this commit from a clean checkout is recorded in
``release_1_1.rst`` (release-1.1-third).
