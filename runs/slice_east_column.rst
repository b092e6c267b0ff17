Slice with the SRAM column on the east edge
===========================================

The slice's second outline, 775.20 x 979.02 um (758,936 um2 of die, under the
760,000 um2 allowed), with the column of four SRAMs on the east edge, the
page-unit channels narrowed from 59.95 to 37.27 um, and the logic and the
south pins in the west part (commit f637805; flow at 8 threads, sign-off at 5
cores, run of 2026-12-21 from 16:08). The RTL of the slice is unchanged.

.. image:: tcspc_slice_east_column.png

The page units spill west of the column beside their channels (light blue and
orange in the picture), and the front ends fill the west part as vertical
bands under their TDC pins. Global routing found no overflow. Its congestion
picture (``tcspc_slice_east_column_congestion.png``) is warmest at the south
pins' west corner and under the TDC pins.

=================================  ===================  ===================
figure                             first outline        east column
=================================  ===================  ===================
die (um)                           740.16 x 1,024.38    775.20 x 979.02
die area (um2)                     758,205              758,936
placed cells, utilization          202,092, 52.0%       202,131, 51.9%
setup, global route (ns)           +0.740               +0.724
setup, sign-off (ns)               +0.743               +0.721
hold, sign-off, fast (ns)          +0.076               +0.089
standard-cell area (um2)           215,260              215,540
hold buffers, share of cells       2.58%                2.60% (343)
sign-off verdict                   SIGNOFF PASS         SIGNOFF PASS
=================================  ===================  ===================

The sign-off run (``signoff run signoff/tcspc_slice.toml -j 5 --record``)
passed 29 checks in 30 minutes::

    figures: ... die_area_um2=7.5894e+05 ... setup_slack_ns=0.72106 hold_slack_ns=0.088718 ...
    SIGNOFF PASS tcspc_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its bench ran on the design at ``QUEUE_DEPTH`` 2 with the split register
file. The slice's clock trees at global route (slow corner) had 1.35 ns of
insertion at most and 0.21 ns of spread in each domain. The views were written
with the table timing model (setup and hold over the input slew, with the
derates). The floorplan check passed all seven of its checks on the placed
slice.
