Top on the routed slice's views, to global route
================================================

``tcspc_top`` from synthesis through the clock tree and global routing on the
views written from the routed slice (one corner a session), 8 threads. The
first attempt on the previous floorplan (strip 264.6 um, placement density
0.60) overflowed in global routing: about 1,100 nets cross the middle of the
strip between the slices' south edges, the queues and the register file, and
Metal3 and Metal5 give about 3.6 horizontal tracks per micron of strip height
after the router's reserve. The strip was raised to 378 um and the placement
density lowered to 0.45, so that the cells spread over the strip instead of
crowding its middle.

==================  ==========  ===============  ===========  ============  ===========
stage               cells       cell area (um2)  utilization  setup, slow   hold, fast
==================  ==========  ===============  ===========  ============  ===========
synthesis           24,876      375,761          n/a          n/a           n/a
placement           26,761      448,605          37.3%        -0.179        n/a
clock tree          27,835      472,145          39.3%        -0.079        met
global route        29,979      483,859          40.3%        0 (met)       +0.056
==================  ==========  ===============  ===========  ============  ===========

Global routing ended with no overflow (Metal3 at 53%, Metal5 at 38%). The
report of the stage (``5_global_route_top.rpt``)::

    hclk slow    flops 3850  insertion min 2.912 mean 3.112 max 3.318  spread 0.406
    tclk slow    flops    4  insertion min 2.923 mean 2.924 max 2.925  spread 0.002
    slow u_slice0/hclk  pin 2.000  registers 3.027
    slow u_slice3/hclk  pin 2.026  registers 3.053
    hclk to tclk slow pairs   1  largest -0.190
    hold buffers 1, 16 um2, 0.00% of 483859 um2 of standard cells

The worst setup paths per group at global route were +0.743 ns into the
slices, +0.746 out of them, +0.799 on the allocation loop and +1.405 on the
reset recovery. The reset had been at -0.519 ns after the first placement,
where timing-driven placement strung ten small buffers on ``hrst_n``. A hook
before repair now removes them and builds a balanced tree in groups of eight.

The clock tree is built in two parts. The slices' clock pins are taken off
the stock tree, which balances only the top's own registers, and a trunk from
the west pins to the middle of the die then splits into two equal branches
with a leaf under every slice's clock pins. Delay buffers on the early side
match the slices' registers (pin arrival plus the view's insertion, 3.02 to
3.06 ns) to the top's (mean 3.11 ns).

The strip of 378 um makes the die 3041.28 x 1428.84 um, 2.13:1, and the top's
utilization 40.3%. Both stand in ``signoff/pending``.

Not run: scan stitching at the top (4,061 scan inputs undriven), detailed
routing, the full sign-off run. In an earlier placement with the same settings
the hclk spread was 0.93 ns, from the register file's gated branches, so the
skew is not yet stable between placements.
