Top, scan chains to GDS
=======================

``tcspc_top`` from synthesis to GDS on the routed slice's views, 8 threads,
with the scan chains stitched after global placement (commits 1799c24 to
7630dc4 for the flow, run of 2026-12-21 from 01:00). Stage times: synthesis
0:41, floorplan 0:48, placement 6:40, clock tree 5:22, global route 7:32,
detailed route 45:30, finishing and GDS 4:13 (minutes:seconds).

Scan
----

Each of the eight chains runs from its ``scan_in`` port through one slice
chain, a lock-up latch and a share of the top's 4,061 registers, 1,063 to
1,066 registers in all, with 11 lock-up latches. The stitching's listing::

    chain 0: 1066 registers: scan_in[0] u_slice0 chain 0 (539 hclk), lock-up (hclk), 527 hclk to scan_out[0]
    chain 1: 1066 registers: scan_in[1] u_slice0 chain 1 (577 tclk), lock-up (tclk), 4 tclk, lock-up (tclk), 60 oclk, lock-up (oclk), 425 hclk to scan_out[1]
    chain 3: 1066 registers: scan_in[3] u_slice1 chain 1 (577 tclk), lock-up (tclk), 147 rclk, lock-up (rclk), 342 hclk to scan_out[3]
    chain 7: 1063 registers: scan_in[7] u_slice3 chain 1 (577 tclk), lock-up (tclk), 486 hclk to scan_out[7]

``scripts/scan_flush_top.sh`` on the final netlist with the slice's final
netlist in all four slices returned every pattern after exactly the listed
length (``8 passed, 0 failed``, 200 bits compared a chain).

Routing
-------

Global routing ended with no overflow (Metal2 52%, Metal3 53%, Metal4 18%,
Metal5 38% of the resources). Detailed routing reached no violation in the
fifth pass (13,264, 3,332, 3,122, 57, 0). Antenna repair after global routing
took 98 violations to none, and two rounds after detailed routing took 20 to
3 and then to none. Wire length 2,949 mm, 232,980 vias.

The congestion picture ``tcspc_top_congestion.png`` is drawn from the global
router's guides by ``scripts/congestion_picture.py``: each routing layer's
wire guides over its tracks in cells of 7.2 um, worst layer shown, white empty
to red full and dark red above. It counts a guide over the whole cell, and so
reads higher than the router, whose own count had no overflow: Metal3 peaks
at 1.28 of its tracks in 430 cells along the strip's middle, the other layers
stay below 1.0.

Clock trees, from ``scripts/clock_report.sh`` on the sign-off parasitics,
slow corner: the top's hclk registers 2.760 / 3.189 / 3.630 ns (min / mean /
max from the port), the slices' hclk registers 3.117 / 3.341 / 3.659 ns (pin
arrival plus the slice's own insertion), tclk 3.000 / 3.323 / 3.544 ns in the
slices, oclk 1.19 and rclk 0.78 ns mean. Skew 0.552 ns on hclk, 0.394 on tclk.
hclk against tclk at the four crossing register pairs of ``clock_reset``:
-0.229 to +0.229 ns. ``scripts/hold_buffers.sh``: 35 hold buffers, 571.5 um2,
0.12% of the standard-cell area, all on scan paths, at every corner.

First sign-off reading
----------------------

A whole ``signoff run`` of this layout (from 02:21) was stopped in its last
check, DRC, once its other results were in, to run again with two
constraint fixes. What it found:

- ``slack``: the lock-up latches that change clock were timed into the next
  register's scan data in the functional mode, where only the flow's reading
  of the constraints bounded them (-3.66 ns setup, -1.12 ns hold). Both
  readings now bound them.
- ``slack`` and ``electrical``: slews to 4.8 ns and setup to -1.96 ns on the
  enables of the register file's clock gates, 64 slew and 70 capacitance
  misses in all. The flow repaired on its own wire estimates, without the 20%
  margins that the slice uses, and extraction reads higher.
- ``clocks``: 431 ps of clock slew at the typical corner on 52 register-file
  pins, where one leaf buffer of a gated clock drives up to 0.48 pF.
- ``lvs`` could not judge the slices inside, since the slice's own run was
  being repeated at the time and no signed-off slice report existed.

A repair stage on the routed top was tried: extraction at both corners, then
``repair_design`` with 20% margins, ``repair_timing`` for setup and hold
(118 buffers on 154 nets, 9 hold buffers, 540 nets to reroute) and an
incremental detailed route. The router stopped on its own earlier pin-access
wires at the ports and slice pins (DRT-1010, 15 nets), and with all 2,049
nets on ports and slice pins rerouted from their guides it reached 390,000
violations in its first pass. The stage was withdrawn. A rebuild of the top
with the slice's repair margins is the next step.
