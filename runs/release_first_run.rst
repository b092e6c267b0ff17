First whole run of make signoff on the closed top
==================================================

``make signoff`` in a fresh clone of commit 30bc32a with an empty build folder,
started at 00:17 on 2026-12-22 (run ``release-first``). The slice went to its
views in 12 minutes and the top in about 80, 59 of them in detailed routing, which
ended with 0 violations after 22 iterations. The sign-off runs and the
project's checks took 34 minutes more.

::

    SIGNOFF PASS tcspc_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF FAIL tcspc_top (not signed off): 28 passed; failed: antenna, clocks, record; not applicable: frozen, rebuilt, faults
    failed steps: signoff-top floorplan-top clocks-top flat-timing

.. image:: tcspc_top_release_first.png

The routed top of this run, coloured by module, with the slices in a row
along the north edge and the keep-out empty in the south-east corner.

The slice's line is that of ``signoff run signoff/tcspc_slice.toml --release``
on the same databases, which passed its release bars. The top passed slack,
electrical, LVS, routing, the kit's main DRC rules, crossings, equivalence,
the bench, coverage, mutants, gate-level simulation, power, IR, levels and the
die-area goals. Its worst slacks were +0.283 ns of setup and +0.055 ns of hold.
The electrical and clock misses of the second outline's sign-off are gone,
except one pin.

Antennas
--------

The diodes that the flow places at global route rest on the global router's
estimate. The detailed router took other layers and lengths, and 11 nets that
the estimate had read under 80% of the ratio came out over it::

    FAIL  antenna      0 of 1 items passed, 27 s
            fail nets: 11 nets break an antenna rule: _00874_ on Metal3 at _27548_/A1 (ratio 262.28, at most 200.00), net7811 on Metal3 at g_bank[1].u_alloc.bk_valid$_DFF_PN0_/D (ratio 208.39, at most 200.00), g_bank[0].u_alloc.head_group[63] on Metal4 at _23654_/B (ratio 210.35, at most 200.00) and 8 more

The worst ratio was 345 (Metal3, ``net9353`` into a clock gate of the slice
registers). On a copy of this routed database, the router's own repair on the
routed wires put 16 diodes at the gates over the limit and the router routed
again from the routed state, in a session of its own on eight threads. Its
first iteration reopened 1,291 violations, the twenty-sixth ended at 0, and
the antenna check then read no net over the limit, 25 minutes in all. A short
between ``cfg_shift[292]`` and a gated clock net of the slice registers stayed
from the eighth iteration to the twenty-fifth. This is now the flow's route
stage (``flow/tcspc_top/route_antennas.tcl``). The router's repair in the same
session as the first route, which stalled on the second outline, is still left
out.

Clock slew
----------

::

    fail slew/func/typ_1p20V_25C: 266.78 ps (at most 150), scan_lockup5_0_tclk_hclk/GATE_N; 1 of 3855 pins over

The latch stood 136 um from the driver of its net, so the flow gave it no
buffer of its own, but the net ran on to the buffers of three other tclk
latches, 0.8 to 1.6 mm away, and carried 1.7 mm of wire. The flow now judges
the reach of the whole net from its driver.

The project's checks
--------------------

``clock_report.sh`` failed on skew at the slow corner on sign-off's
parasitics. Five of the nine tclk sinks of the top are lock-up latches, whose
arrivals ran from 3.82 to 5.08 ns against 4.2 ns at the four tclk flops, and
the hclk registers of the top began 0.64 ns ahead of the latest slice
registers (bar 0.6)::

    skew         hclk         domain       0.640        1.594        -1.630       0.600        FAIL
    skew         tclk         registers    0.824        1.619        -2.331       0.600        FAIL
    balance      tclk         4.164        2            -0.636       0.147        0.600        FAIL         u_slice1/tclk

``flat_timing.sh`` met setup (+0.193 ns) and hold (+0.055 ns) flat. The hold
miss inside every slice on the tclk to hclk transfer is gone with the slice's
transfer margin, but 43 of 168 slice port groups still differ by more than
0.040 ns between flat and hierarchical timing, up to 0.94 ns on ``trst_n`` in
shift. The floorplan check read a top utilization of 46.3% (target 52%).
``hold_buffers.sh`` read 578 hold buffers at the top, 2.01% of its cell area,
506 of them on the slices' ``tdc_dither`` outputs, and 4.91% in the slice.
Both scan flushes and the four-state reset check passed.

``record`` failed on the top's cell area (470,170 um2 against the 458,760 um2
of the second outline's record) and on the count of excepted endpoints (8,215
against 8,211), since the lock-up latch buffers and the repairs of commit
fcd0be4 came after that record.
