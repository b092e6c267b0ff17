Release 1.2 runs
================

release-1.2-first
-----------------

``make signoff`` from a clean clone of commit ee15527 (``QUEUE_DEPTH`` 6,
``PLACE_DENSITY`` 0.68) with an empty build folder, from 01:16 on
2026-12-26, eight threads a stage, on the machine of release-1.1-twelfth.
The slice was built again from synthesis and is that of release-1.1-thirteenth
(its flow inputs are unchanged). The top's stages up to global route repeat
run top-depth-six exactly (its tree report is the same line for line).

Its first detailed route was the one that stalled in top-depth-six, so at
01:53, in its first iteration, the run was stopped, the clone moved to
commit 67589e0, which stops the first route after 15 iterations and routes
the nets of its remaining markers again (``flow/tcspc_top/flow.mk``,
``route_antennas.tcl``), and ``make signoff`` started again. The content
stamps kept every stage up to global route.

The first route ended after its 15th iteration (4,136 s) with the four
Metal2 spacing markers of top-depth-six, each between a clock net on the
tree's double-spacing rule and a neighbour::

    violation type: Metal Spacing
        srcs: net:cfg_shift\[236\] net:clknet_0_u_slice_registers2.g_shift\[3\].u_gate.gated_clk
        bbox = (1641.9400, 231.6950) - (1641.9800, 232.4150) on Layer Metal2
    violation type: Metal Spacing
        srcs: net:_04066_ net:clknet_2_1_0_hclk_regs
        bbox = (773.6400, 145.2200) - (773.6550, 145.7700) on Layer Metal2

Routed again with their wires destroyed and the rules kept (commit 67589e0),
the four nets drew 13 markers by the fifth iteration, all against the same
two clock nets, and the round was stopped. Commit ae9615c takes the rule off
a marked clock net first, and ``make signoff`` started a third time at 03:13,
keeping the first route by its stamp::

    [INFO FLW-1046] clknet_0_u_slice_registers2.g_shift\[3\].u_gate.gated_clk loses rule CTS_NDR_18
    [INFO FLW-1046] clknet_2_1_0_hclk_regs loses rule CTS_NDR_1
    [INFO FLW-1044] marker round 1: 4 nets routed again: _04066_ cfg_shift\[236\] clknet_0_u_slice_registers2.g_shift\[3\].u_gate.gated_clk clknet_2_1_0_hclk_regs
    [INFO FLW-1045] 0 marked nets left after 1 marker rounds, after 382 s

The two antenna rounds that follow repaired 12 nets and then 1 (18 and 20
diodes), the round against tighter cumulative limits added 15 diodes, and
the route ended with no violation and no net over the antenna limit, after
2,308 s of the stage. The flow's final report read +0.14 ns of setup and no
negative slack.

Sign-off
~~~~~~~~

The slice's run in ``make signoff`` failed on ``record`` alone, since the
bench prints two new figures::

    FAIL  record       19 of 20 items passed, 0 s
            fail listed: 2 figures are not in runs/signoff.csv (--record writes them): bench_random_dropped_events, bench_random_events

``signoff run signoff/tcspc_slice.toml --record`` on the same databases, in a
second clone of the same commit whose build folder is the run's, gave
``SIGNOFF PASS tcspc_slice: 29 passed`` and wrote the slice's rows of
``runs/signoff.csv``. The slice's figures are release 1.1's: setup
+0.635 ns, hold +0.093 ns, 220,972 um2 of cells.

The top's run fails two checks::

    FAIL  slack        38 of 39 items passed, 126 s
            fail setup/func/slow_1p08V_125C: -0.032297 ns (at least 0), scan_in[6] to u_slice3/scan_in[0]; 1 of 10875 endpoints miss, by 0.0323 ns in all
    FAIL  clocks       20 of 22 items passed, 1359 s
            fail slew/func/typ_1p20V_25C: 175.58 ps (at most 150), u_page_registers.bank_map1[6]$_DFF_PN1_/CLK; 2 of 4879 pins over
            fail slew/shift/typ_1p20V_25C: 175.58 ps (at most 150), u_page_registers.bank_map1[6]$_DFF_PN1_/CLK; 2 of 4879 pins over

The setup miss is a scan input under the functional mode's 5.0 ns budget
on scan ports. The repair buffer ``wire6145`` (``sg13g2_buf_16``) at the port
drives 540 fF of wire to slice 3's pin, which the signal reaches with a
0.95 ns slew, so the slice model's setup at that pin is 0.790 ns. The slew
miss is the leaf ``clknet_3_3_1_u_page_registers.bank_map1_clk``, whose
``sg13g2_buf_8`` at x 1,020 um drives two flops of ``bank_map1`` at x 618
and 1,405 um. Both are listed in ``signoff/pending``. Neither is mended.

==========================  ======================================  ======================
check                       top                                     slice
==========================  ======================================  ======================
setup, func, slow           -0.032 ns (1 endpoint)                  +0.635 ns
setup, shift, slow          +14.237 ns                              +12.130 ns
hold, slow / typ / fast     +0.207 / +0.124 / +0.072 ns             +0.342 / +0.188 / +0.093 ns
clock slew, typ             175.6 ps (2 pins)                       106.5 ps
VDD drop                    0.45%                                   0.10%
==========================  ======================================  ======================

The top's run in ``make signoff`` ended at 05:11 with ``SIGNOFF FAIL
tcspc_top (not signed off): 26 passed; failed: lvs, slack, clocks, levels,
record``. Besides the two misses above, ``lvs`` and ``levels`` found no
passing run of the slice (``no run of its own has judged this GDS``), since
the slice's run had failed on ``record`` and its ``--record`` run was
rewriting that folder meanwhile, and ``record`` failed on the figures that
the new top moves (cell area 581,201 against 456,271 um2, 27,993 synthesized
cells against 21,856, setup, wire length, endpoints). Power reads 38.85 mW
against 79.54 mW: it is averaged over the whole workload run, whose
random-bin part adds ring writes, read-backs and waits for pages, so it is
not comparable with the rotation-only figure.

``signoff run signoff/tcspc_top.toml --record``, started at 04:53 in the
second clone after the slice's ``--record`` run had passed, found the
slice's passing run and ended at 05:23 with ``SIGNOFF FAIL tcspc_top (not
signed off): 28 passed; failed: clocks; open: slack``: ``lvs``, ``drc``,
``levels`` and ``mutants`` (90% and 90%) pass, and it wrote the top's rows of
``runs/signoff.csv``. The ``clocks`` row was added to ``signoff/pending``
after it started.

``make signoff`` ended at 05:44 with ``13 passed, 4 failed`` (rc 2):

==========================  ========  ==================================================
step                        verdict   reading
==========================  ========  ==================================================
signoff-slice               FAIL      record alone (two new bench figures)
signoff-top                 FAIL      slack, clocks, lvs, levels, record (above)
floorplan-slice             PASS      51.9%
floorplan-top               FAIL      utilization 65.3% against 52 +- 1
clocks, hold buffers        PASS      top hclk skew 0.477 ns, insertion 3.996 ns, 0.20%
strict-antenna, both        PASS      no marker (top 1,007 s)
hold-fix-summary, tables    PASS      written again
flat-timing                 FAIL      setup -0.063 ns (func, slow), 36 of 168 groups
                                      over 0.040 ns
scan-slice, scan-top        PASS      2 of 2 and 8 of 8 chains
reset-xcheck                PASS      3 of 3
handoff-constraints         PASS      loads to its end, ``scan_en`` at 0
==========================  ========  ==================================================
