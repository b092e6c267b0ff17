Slice, final sign-off run
=========================

The whole ``signoff run signoff/tcspc_slice.toml`` on the routed slice of the
second run, after the recorded run, with the record check's pending row
removed (report of 03:43 on 2026-12-21, 97 minutes at six cores). The verdict
is SIGNOFF PASS: 29 checks passed and five did not apply. The record check
compared the run's figures with ``runs/signoff.csv`` and found them within 2%.

The verdict lines of the run::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 5 s
    PASS  structure    7 of 7 items passed, 17 s
    PASS  antenna      1 of 1 items passed, 33 s
    PASS  placement    3 of 3 items passed, 42 s
    PASS  equiv        6 of 6 items passed, 49 s
    PASS  grid         7 of 7 items passed, 58 s
    PASS  crossings    2 of 2 items passed, 85 s
    PASS  routing      6 of 6 items passed, 2060 s
    PASS  macros       7 of 7 items passed, 2060 s
    PASS  lvs          10 of 10 items passed, 3293 s
    PASS  parasitics   3 of 3 items passed, 4818 s
    PASS  electrical   19 of 19 items passed, 4818 s
    PASS  corners      12 of 12 items passed, 4819 s
    PASS  slack        42 of 42 items passed, 4819 s
    PASS  coverage     3 of 3 items passed, 4835 s
    PASS  exceptions   3 of 3 items passed, 4987 s
    PASS  clocks       16 of 16 items passed, 4987 s
    PASS  constrained  19 of 19 items passed, 4987 s
    PASS  sdc          21 of 21 items passed, 4988 s
    PASS  bench        14 of 14 items passed, 4988 s
    PASS  rtl          6 of 6 items passed, 4999 s
    PASS  power        4 of 4 items passed, 5021 s
    PASS  ir           2 of 2 items passed, 5094 s
    PASS  drc          3 of 3 items passed, 5493 s
    PASS  gatesim      20 of 20 items passed, 5541 s
    PASS  mutants      2 of 2 items passed, 5814 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS tcspc_slice: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
