Top, sign-off run
=================

The whole ``signoff run signoff/tcspc_top.toml --record`` on the routed top of
run ``top-routed``, read with the current constraints, where the lock-up
latches that change clock keep their bound in both readings (started 04:04 on
2026-12-21, twelve cores). The slice's own run had passed before it, so the
slices' layouts count as signed off in LVS and in the levels check.

The verdict lines, in the order the checks ended::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 9 s
    PASS  structure    7 of 7 items passed, 56 s
    PASS  antenna      1 of 1 items passed, 73 s
    PASS  equiv        6 of 6 items passed, 76 s
    PASS  crossings    11 of 11 items passed, 76 s
    PASS  placement    3 of 3 items passed, 111 s
    PASS  lvs          10 of 10 items passed, 2033 s
    PASS  parasitics   3 of 3 items passed, 2095 s
    OPEN  electrical   6 of 19 items passed, 2095 s
    OPEN  slack        36 of 39 items passed, 2096 s
    PASS  corners      12 of 12 items passed, 2097 s
    PASS  grid         7 of 7 items passed, 2121 s
    PASS  routing      6 of 6 items passed, 2494 s
    PASS  coverage     3 of 3 items passed, 2749 s
    OPEN  clocks       20 of 22 items passed, 3031 s
    PASS  exceptions   3 of 3 items passed, 3032 s
    PASS  constrained  19 of 19 items passed, 3032 s
    PASS  sdc          23 of 23 items passed, 3035 s
    PASS  macros       7 of 7 items passed, 3265 s
    PASS  bench        16 of 16 items passed, 3265 s
    PASS  rtl          6 of 6 items passed, 3319 s
    PASS  power        6 of 6 items passed, 3383 s
    PASS  ir           2 of 2 items passed, 3577 s
    PASS  mutants      2 of 2 items passed, 3968 s
    PASS  gatesim      20 of 20 items passed, 4866 s

Open, each in ``signoff/pending`` with its figure:

- ``slack``: setup -1.960 ns at the slow corner on the enable of the clock
  gate of register-file channel 10 (18 of 9,220 endpoints, -6.79 ns in all),
  and -0.0005 ns of hold on ``tclk_toggle`` to ``toggle_sample`` at the fast
  corner in both modes.
- ``electrical``: 64 pins over the slew limit and 70 over the capacitance
  limit at the slow corner, the drain address to the four slices worst at
  799.5 fF for 600.
- ``clocks``: 431 ps of clock slew at the typical corner on 52 register-file
  pins, for 150 ps.
- ``drc``: a Metal3 minimum-area sliver where a top wire ends on a pin of
  ``u_slice3``, found by the deck that finished first.

LVS, antennas, equivalence with the synthesized netlist and the RTL,
structure, crossings, the bench with its four goals, coverage, mutants,
gate-level simulation (20 runs), power and IR drop (0.09% on VDD, 0.10% on
VSS) pass.

The project's checks on the same layout and its sign-off parasitics:

- ``scripts/flat_timing.sh``: FAIL. Flat, the top's own miss of -1.960 ns
  stays, and ``scan_in[4]`` into the first scan flop of ``u_slice2`` misses by
  0.559 ns in the functional mode, a path that the top passes when it reads
  the slice's timing model. Hold at the slices' endpoints is up to 0.139 ns
  worse flat than in the slice's own run, and stays positive (+0.024 ns at
  the fast corner).
- ``scripts/clock_report.sh tcspc_top`` and ``hold_buffers.sh tcspc_top``:
  PASS (figures in ``top_routed.rst``).
- ``scripts/scan_flush_top.sh``: 8 passed, 0 failed.

The worst setup path at the slow corner, functional mode, from the run's
report (clock tree and nets left out)::

    Startpoint: u_ring_master.u_registers.word_select[10]$_DFFE_PN0P_
                (rising edge-triggered flip-flop clocked by hclk)
    Endpoint: u_ring_master.u_registers.g_channel[10].u_gate.u_gate
              (rising clock gating-check end-point clocked by hclk)
    Path Group: hclk
    Path Type: max
                        0.0851    0.0033    3.4284 ^ u_ring_master.u_registers.word_select[10]$_DFFE_PN0P_/CLK (sg
         8  233.8528    1.4580    1.3889    4.8174 ^ u_ring_master.u_registers.word_select[10]$_DFFE_PN0P_/Q (sg13
         8  201.3016    1.2495    1.6891    6.5065 v _32045_/Y (sg13g2_inv_1)
         6  115.3623    0.5977    0.8438    7.3503 v place10154/X (sg13g2_buf_1)
         1  249.2047    4.7710    3.8599   11.2102 ^ _32047_/Y (sg13g2_nor3_1)
                        4.7744    0.1112   11.3214 ^ u_ring_master.u_registers.g_channel[10].u_gate.u_gate/GATE (s
                                           11.3214   data arrival time
                                 -0.2500   10.1492   clock uncertainty
                                 -0.9063    9.3615   library setup time
                                            9.3615   data required time
                                            9.3615   data required time
                                          -11.3214   data arrival time
                                           -1.9599   slack (VIOLATED)

A word-select flop drives 234 fF, and the NOR that makes channel 10's clock
enable drives 249 fF to the gate beside its registers, with a slew of 4.8 ns.

The run had no verdict when the work stopped: two of the kit's DRC decks on the
whole die (``extra0`` and ``extra4``) were still running after 2 h 48 min, so
the run wrote no ``report.json`` and no row of ``runs/signoff.csv``. The top's
DRC result above is that of the decks that had finished. ``scripts/flat_timing.sh``
therefore also reported the missing top report among its problems.
