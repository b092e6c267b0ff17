Top, whole sign-off run on the routed flow result
================================================

``signoff run signoff/tcspc_top.toml -j 6 --record`` on the routed top of run
``top-routed`` (flow variant ``base``), started 09:29 on 2026-12-21, with
``[decks] extra_rules = false`` (see below). It is the top's first whole run
with a verdict; its figures are the ``tcspc_top`` rows of ``runs/signoff.csv``.

The verdict lines, in the order the checks ended::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 9 s
    PASS  structure    7 of 7 items passed, 56 s
    PASS  crossings    11 of 11 items passed, 90 s
    PASS  equiv        6 of 6 items passed, 90 s
    PASS  placement    3 of 3 items passed, 1549 s
    PASS  lvs          10 of 10 items passed, 2058 s
    PASS  antenna      1 of 1 items passed, 2140 s
    FAIL  drc          3 of 4 items passed, 3654 s
    PASS  parasitics   3 of 3 items passed, 3723 s
    OPEN  electrical   6 of 19 items passed, 3723 s
    OPEN  slack        36 of 39 items passed, 3725 s
    PASS  corners      12 of 12 items passed, 3725 s
    PASS  routing      6 of 6 items passed, 3746 s
    PASS  bench        16 of 16 items passed, 3766 s
    PASS  rtl          6 of 6 items passed, 3779 s
    PASS  grid         7 of 7 items passed, 3824 s
    PASS  coverage     3 of 3 items passed, 3836 s
    PASS  macros       7 of 7 items passed, 5341 s
    PASS  exceptions   3 of 3 items passed, 5551 s
    OPEN  clocks       20 of 22 items passed, 5551 s
    PASS  constrained  19 of 19 items passed, 5551 s
    PASS  sdc          23 of 23 items passed, 5554 s
    PASS  power        6 of 6 items passed, 5634 s
    PASS  gatesim      20 of 20 items passed, 5661 s
    PASS  ir           2 of 2 items passed, 5741 s
    PASS  mutants      2 of 2 items passed, 6035 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL tcspc_top (not signed off): 26 passed; failed: drc; open: slack, clocks, electrical

``drc`` failed on its pending row alone: the kit's main rules found nothing
on the whole die, so the row for the Metal3 sliver of run ``top-signoff`` had
nothing left under it ("remove the row"), and it was removed after this run.
That sliver lies inside the slice's own layout (the drain-data pin
``dr_data[12]`` of ``u_slice3``, a router patch with its Via2 and Via3); a
KLayout clip of both GDS files measured the merged Metal3 polygon at
0.1459 um2 in each, over the 0.144 um2 of M3.d, and the slice's own run,
which includes the extra rules, passes M3.d.

The kit's extra rules were not run at the top (``decks.extra_rules = false``,
which sign-off prints on every run, as its release bars do for a design of
over 10,000 cells): in run ``top-signoff`` two of their decks, the front-end
rules and the latch-up distances LU.c and LU.c1, ran flat on the whole die for
over 2 h 48 min without ending. The slice's own runs include them. The top's
logic outside the slices has not been checked against the extra rules.

Open, each in ``signoff/pending``:

- ``slack``: setup -1.960 ns at the slow corner on the enable of channel 10's
  clock gate in the register file (18 of 9,220 endpoints, -6.79 ns in all);
  hold -0.000458 ns on ``tclk_toggle`` to ``toggle_sample`` at the fast
  corner, in both modes.
- ``electrical``: 64 pins over the slew limit and 70 over the capacitance
  limit at the slow corner (worst: the channel 10 gate enable at 4.774 ns;
  ``u_drain_ctrl.dr_addr[8]`` driving 799.5 fF for 600).
- ``clocks``: 431 ps of clock slew at the typical corner on 52 of 4,072
  register-file clock pins, for 150.

Figures: 24,876 synthesized cells, 486,110 um2 of cell area, 2.95 m of wire,
80.6 mW, IR drop and the bench's goals as in run ``top-signoff``.
