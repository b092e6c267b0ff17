Project checks seen to fail
===========================

Each check that the project writes was run once on a bad input, and failed.
The bad inputs were temporary copies and are not kept, except where a case
file is named.

========================================  =================================================  ===================================================
check                                     bad input                                          what it printed
========================================  =================================================  ===================================================
``scripts/check_floorplan.py``            ``tests/cases/check_floorplan_layers.mk`` (flow    ``FAIL routing layers: flow routes Metal2 to
                                          routes to TopMetal1)                               TopMetal1``, exit 1
``scripts/check_floorplan.py``            the database before macro placement                ``FAIL macros``, ``FAIL sram supplies``
``scripts/check_floorplan.py``            ``2_floorplan.odb``, chains not yet stitched       ``FAIL scan chains: ... 1116 scan flops in no chain``
``scripts/check_floorplan.py``            a missing database                                 ``FAIL input``, exit 1
``scripts/check_floorplan_top.py``        a cell moved into the keep-out, ``u_slice1``       three checks failed, exit 1; a missing file, exit 1
                                          mirrored, ``tdc_valid[3]`` moved to the south
``scripts/check_floorplan_top.py``        the placed top of the first outline (run           ``FAIL aspect: ... 2.128:1``, ``FAIL slice pins:
                                          top-routed), aspect and slice-pin checks           278 slice pins above the keep-out``, ``FAIL
                                                                                             utilization: 37.4%``, exit 1
flow, constraint check at floorplan       a misspelt port in either SDC of the slice         the floorplan stage stopped (FLW-0901)
flow, grid check                          the Metal4 to Metal5 connection removed            stopped on PSM-0069
flow, supply-pin check                    a clock gate left off ``global_connect``           stopped (FLW-0911); found during development
``scripts/run_unit_tests.sh``             the ring master bench built under Verilator,       ``FAIL ring_master_tb``, ``4 passed, 2 failed``,
                                          where its gated registers are never reset          exit 1
unit benches                              7 broken page units, 6 broken ring masters,        every broken copy failed its bench
                                          7 broken reset blocks, 18 broken allocator, FIFO
                                          and top copies
``tb/unit/latency_tb.sv``                 ``+limit_cycles=10``                               64 errors, exit 1
top-level bench                           a TDC model one dither code late, and six wrong    BENCH FAIL in the affected runs
                                          expectations of its own (correction limit,
                                          clamp, reset value, drop count, drop bound,
                                          STATUS mask)
``formal/run_models.sh``                  a P6 forward removed, a drain one cycle early and  a counterexample from rumur for each, exit 1
                                          nine more planted faults
model tests                               13 planted faults in copies of the model           12 caught; the drain's bank-map copy is not
                                                                                             modelled and is left to the bench
``scripts/xcheck.sh``                     a copy of ``readout.sv`` with the reset of         ``unknown ro_valid at 8.300 ns, while rst_n is
                                          ``ro_valid`` removed                               held``, ``1 passed, 2 failed``, exit 1
``scripts/xcheck.sh``                     a copy of ``page_unit.sv`` with the reset of the   ``unknown clear_done at 230.833 ns``, ``0 passed, 3
                                          clear address removed                              failed``; a missing tool, file, build error or
                                                                                             time-out, exit 1
``scripts/clock_report.sh``               the routed slice with ``--skew 0.15``; the placed  ``2 items over their bars``; ``17 items over their
                                          slice with no tree; a SPEF with half its nets      bars``; ``drives a net without parasitics``, exit 1
                                          removed                                            each
``scripts/hold_buffers.sh``               the routed slice with ``--bar 2.0``; another       ``2.58% ... FAIL``; ``340 hold buffers in the
                                          run's flow logs; a slack replaced by text; the     database against 1 in the flow logs``; ``unparsed
                                          top with a second log folder that does not exist   line``; ``no flow logs in /nonexistent``, exit 1
                                                                                             each
``scripts/flat_timing.sh``                the slice's SPEF cut to 90% of its nets; a         ``7207 loaded nets without parasitics``; ``1 inputs
                                          missing SPEF; a top netlist with a syntax error    missing``; ``did not finish``, FAIL each
``scripts/scan_flush_top.sh``             chain lengths 3 and 5 listed one off; the scan     ``6 passed, 2 failed`` each, exit 1; a missing
                                          data of one flop each in chains 0 and 2 swapped    netlist, ``0 passed, 8 failed``
``scripts/hold_fix.py``                   the slice's records with the flow logs of a later  ``340 hold cells in the database against 343 in
                                          run; the top's report with its database digest     the flow logs``; ``has changed since the records
                                          changed; a slack replaced by text; the top alone;  ... were taken``; ``unparsed line``; ``no records
                                          a report without a digest                          of tcspc_slice``; ``gives no digest``, exit 1 each,
                                                                                             nothing written
``scripts/integration_tables.py``         the top's views less ``tcspc_top_fast.lib``;       ``no ...tcspc_top_fast.lib``; ``unparsed line``;
                                          a clock report with a figure replaced by text;     ``chain 3 ... ends on rclk, not on hclk``; ``no
                                          chain 3's second lock-up latch removed from the    max_clock_tree_path rise on hclk``, exit 1 each,
                                          listing; a timing model without its maximum clock  nothing written
                                          tree paths
``+test=config`` of ``tb/tcspc_tb.sv``    a copy of ``queue_registers.sv`` whose windows     ``rejected write of 5a1e0fa0 to CHANNEL 12
                                          ignore the accept bit, so a refused CHANNEL        changed the windows from 9..101 to 30..90``,
                                          write still takes its windows                      26 errors, BENCH FAIL
``tb/unit/ring_master_tb.sv``             a copy of ``ring_node.sv`` in which a ring reset   ``FAIL CHANNEL 0 outputs after a ring reset in
                                          clears the request's address and data              phase 2: 00000000, expected 630504d2``, exit 1
``scripts/flat_timing.sh``                a timing model of the same routed slice with the   ``126 of 168 slice port groups differ by more
                                          scalar checks of ``write_timing_model``, as the    than 0.040 ns``; ``u_slice2/scan_in`` setup -0.556
                                          views stage wrote it before (``--models``)         ns flat, -0.007 ns hierarchical; FAIL
``scripts/clock_report.sh``               the routed slice with one ev_bin register's clock  ``ev_bin[0]$_DFF_PN0_/CLK sees an inverted hclk``,
                                          pin behind an inverter                             ``1 corners not measured``, exit 1
                                          (tests/cases/clock_report_inverted.tcl), at the
                                          fast corner
``scripts/clock_report.sh``               the routed top of run release-1.1-tenth with the   ``the slice report holds no hclk register
                                          slice's clock report written before the            insertion from the pin at slow_1p08V_125C``,
                                          ``from_pin`` rows (``--slice-report``)             ``FAIL clock_report tcspc_top: ... 3 corners not
                                                                                             measured``
``scripts/hold_buffers.py``               the top's records with a stage count line cut      ``unparsed line``; ``no stage counts``; ``ended on
                                          short; with a stage count file that does not       RSZ-0064 without a count``, exit 1 each
                                          exist; with no count of the stage database whose
                                          hold repair ended on RSZ-0064
``scripts/strict_antenna.sh``             the top's GDS of run release-1.0, whose            ``FAIL strict_antenna tcspc_top: 10 markers``
                                          ``u_slice3/scan_en`` net had lost its diode        (Ant.b_Metal3 to Ant.b_TopMetal2 at x = 2,402.54
                                          to a repair buffer                                 um, cumulative ratio 737.4), exit 1; with a
                                                                                             report path that klayout could not write,
                                                                                             ``FAIL ... no report``, exit 1
``scripts/handoff_constraints.sh``        ``tcspc_top.sdc`` of commit f218874, whose         ``FAIL handoff_constraints: read_sdc stopped:
                                          default branch finds the lock-up latches in the    Error: tcspc_top_old.sdc, 61 invalid command
                                          OpenROAD database, with release-1.1-twelfth's      name "ord::get_db_block"``, exit 1
                                          netlist
``scripts/handoff_constraints.sh``        the delivered ``tcspc_top.sdc`` of                 ``scan_en logic value X``, ``FAIL
                                          release-1.1-twelfth with its ``set_case_analysis   handoff_constraints: scan_en is not held at 0``,
                                          0`` on ``scan_en`` removed                         exit 1
========================================  =================================================  ===================================================
