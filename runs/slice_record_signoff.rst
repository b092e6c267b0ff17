Slice, recorded sign-off run
============================

The whole ``signoff run signoff/tcspc_slice.toml --record`` on the unchanged
routed slice of the second run, with the current bench (report of 02:05 on
2026-12-21, 102 minutes at six cores). It wrote the slice's 18 main figures to
``runs/signoff.csv``.

All 28 checks that apply passed, gate-level simulation among them (20 of 20
runs on the synthesized and the final netlist). The verdict was FAIL on one
item only: the pending row for the record check no longer covered a failure,
and a row under which nothing fails must go. The row was removed and the whole
run repeated (``slice-final-signoff``).

=====================================  ==================
figure                                 value
=====================================  ==================
setup, func, slow (ns)                 +0.743
hold, worst corner (ns)                +0.076
power, bench workload (mW)             12.78
standard-cell area (um2)               215,260
synthesized cells                      14,154
wire length (um)                       619,227
timed endpoints                        7,294
=====================================  ==================

The project's own checks on the same database and its sign-off parasitics
(``scripts/clock_report.sh``, ``scripts/hold_buffers.sh``): hclk registers
1.075 / 1.189 / 1.394 ns (min / mean / max) at the slow corner, SRAM clock pins
1.106 / 1.212 / 1.324 ns, tclk registers 0.952 / 1.150 / 1.250 ns, skew 0.196
(hclk) and 0.188 ns (tclk), SRAM pins against their neighbouring registers
-0.068 to +0.112 ns, and hclk against tclk at the 197 crossing register pairs
-0.152 to +0.054 ns. Hold buffers 340, 5,552 um2, 2.58% of the cell area; at
the slow corner 10 serve cross-domain paths, 77 macro paths, 2 scan paths and
251 others, 245 of them at ports.
