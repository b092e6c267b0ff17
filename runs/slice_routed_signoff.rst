Slice routed, first full sign-off run
=====================================

``tcspc_slice`` from global route through detailed routing, fill and GDS, with
its views written one corner a session, and then a whole
``signoff run signoff/tcspc_slice.toml`` (8 cores, about an hour, the bench,
gate-level and mutation runs most of it).

=====================================  ================  ==========================
figure                                 limit             measured
=====================================  ================  ==========================
setup, func, slow (ns)                 0 at least        +0.628
hold, func, slow / typ / fast (ns)     0 at least        +0.183 / +0.073 / +0.007
setup / hold, shift, worst (ns)        0 at least        +12.276 / +0.007
clock latency, mean (ns)               2.7 at most       1.265
clock skew (ns)                        0.6 at most       0.381
clock slew at typical (ps)             150 at most       104.7
router violations, DRC markers         0                 0, 0
LVS, antennas                          clean             clean
static IR drop                         2.0% at most      0.18% (2.2 mV)
power on the workload                                    12.7 mW
standard-cell area (um2)                                 212,278
=====================================  ================  ==========================

The checks that pass: lock, design, bench, coverage, mutants, size, placement,
macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics,
slack, clocks, sdc, constrained, exceptions. The checks that fail, and their
causes:

- gatesim. Every run fails from random starts on the assertion
  ``start_when_idle`` of ``drain_ctrl``. The bench holds the resets inactive
  for its first microsecond, a workaround for two-state simulation in which a
  reset low from time 0 has no falling edge, so the top's logic runs from a
  random state before it is ever reset. The bench must assert the resets before
  the first clock edge.
- equiv and rtl. The scan chains, stitched after placement, were not declared
  as inserted logic, so every register's next state differed. An
  ``[[inserted]]`` entry now holds ``scan_en`` and ``test_mode`` at 0.
- structure. ``test_mode`` is unread in the slice, since the top bypasses the
  resets in test mode. It is now listed with its reason.
- crossings. 197 crossings between ``hclk`` and ``tclk`` were unlisted, because
  the configuration did not state that the two clocks keep a fixed phase. It
  now has ``related_clocks``.
- electrical. Four SRAM address pins (``A_ADDR[4]`` of page unit 0) have a
  slew of 0.658 ns at the slow corner against the macro's 0.595 ns.
- record. No ``runs/signoff.csv`` row had been recorded yet.

Not run: the full top-level run, which needs the routed top.
