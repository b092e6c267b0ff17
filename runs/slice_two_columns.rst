Slice with two SRAM columns
===========================

First placement of ``tcspc_slice`` on the full RTL, with the plan's floorplan:
two columns of two SRAMs side by side in the southern part, page unit 0 to the
west, and the front ends in the north.

Synthesis gave 14,158 cells (692 of them buffers removed at floorplan) and
1,116 flip-flops. After scan replacement and placement the slice held 15,252
standard cells of 200,827 um2. The plan's outline assumed about 23.5 um2 a
cell, and the measured average is 13.2 um2, so the outline was recomputed from
the measured area at 52%::

    placed        15,252 cells, 200,827 um2, utilization 52.1% of 385,532 um2
    die / core    945.60 x 797.58 / 936.00 x 790.02 um
    hclk          hrst_n recovery +0.47 ns, SRAM A_DOUT to p3_data +1.04 ns
    hold (fast)   -0.075 ns at the SRAM inputs (ideal clocks)

Timing was met at placement. The outline was not: the two SRAM columns and the
centre channel fix the width at 945.6 um, so four slices, three 40 um channels
and the 270 um strip give a die of about 3,900 x 1,070 um, or 3.6:1 against the
required 2.5:1. The outline takes precedence over the macro arrangement, so
the next run stacks all four SRAMs in one column on the west edge (still R0 and
MX, so that their Metal4 supply stripes stay upright) and puts the logic in a
strip east of it.

Not run: clock tree, routing, IR drop.
