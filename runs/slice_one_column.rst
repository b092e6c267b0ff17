Slice with one SRAM column, to global route
===========================================

``tcspc_slice`` with the four SRAMs in one column on the west edge, from north
to south page unit 0 (R0, channel, MX) and page unit 1 (R0, channel, MX), each
pair facing a 60 um channel that holds its page unit. Scan chains were
stitched by location (chain 0 on hclk, chain 1 on tclk, so no chain changes
domain inside the slice), and the run went through the clock tree and global
routing at 8 threads.

==============================  ==================  ==================
figure                          two columns         one column
==============================  ==================  ==================
die (um)                        945.60 x 797.58     740.16 x 1024.38
utilization after placement     52.1%               51.9%
die of the top (estimate)       3,900 x 1,070       3,081 x 1,294
aspect ratio of the die         3.6:1               2.38:1
==============================  ==================  ==================

The report of the global-route stage (``5_global_route_slice.rpt``)::

    hclk slow    flops  539  insertion min 1.222 mean 1.330 max 1.458  spread 0.236
    tclk slow    flops  577  insertion min 1.126 mean 1.272 max 1.304  spread 0.178
    hclk to tclk slow pairs 133  largest -0.156
    slow  P1 24 from 1.250 to 1.284  P3 64 from 1.260 to 1.454  SRAM  8 from 1.398 to 1.428
    hold buffers 162, 2645 um2, 1.25% of 212223 um2 of standard cells
    hclk to hclk  slow setup +0.740  fast hold +0.026
    tclk to tclk  slow setup +1.545  fast hold +0.037
    hclk to tclk  slow setup +2.178  fast hold +0.114
    tclk to hclk  slow setup +2.619  fast hold +0.123

Global routing ended with no overflow (Metal2 at 66% of its derated capacity
with adjustments of 0.65, 0.5 and 0.15). The worst hclk path is the recovery
of ``hrst_n`` into 1,116 flops. Its 5.0 ns outside budget leaves 3.3 ns for the
reset tree, which uses 2.0 ns of it.

The tree builder first put the SRAM clock pins on a tree of their own behind
delay buffers, and they arrived 0.22 ns after the P3 registers. The pre- and
post-CTS hooks now give each page unit's SRAM clock pins one leaf buffer fed
from the branch of the unit's P3 registers, which brings them within the P3
spread.

The die ratio of 2.38:1 stays below 2.5:1, because the column of four SRAMs
and two channels sets the slice height at 1,024 um and 52% sets its width.
Lowering the slice to 49% would give 2.46:1, and was not done, since the
utilization target is the specification's and the ratio is given as about
2.5:1.

Not run: detailed routing, shift-mode timing inside the flow, the scan flush
simulation, IR drop.
