Release 1.1 attempts
====================

Runs of 2026-12-22 on the third outline (``top_third_outline.rst``). None of
them gave SIGNOFF PASS at the top, and the top stays at the outline of commit
3f90838.

release-1.1-first
-----------------

``make signoff`` in a fresh clone of commit 3f90838 with an empty build
folder. The slice passed (``SIGNOFF PASS tcspc_slice``, 30 checks), and its
strict antenna reading (``scripts/strict_antenna.sh``) passed. The top failed
sign-off on three checks, with 28 passed:

- antenna: two scan-data nets over the limit after one round of repair
  (``net9680`` at 252.44 and ``net10180`` at 449.55 on Metal3). Commit
  31f1a8a repeats repair and routing up to three rounds; on this run's routed
  database two rounds left no net over the limit and no routing violation.
- electrical, fanout: 11 loads on ``delaybuf_25_hclk/X`` against 8, a clock
  buffer to which the flow had moved late clock gates. Commit ff12c46 moves a
  gate only to a tap with fewer than 8 loads.
- electrical, port buffers: sign-off wants a buffer or pad at each port that
  switches, and the 672 TDC ports of the third outline had none (their nets
  run straight from the die's edge into the slices).
- record: area, die, wire length and excepted endpoints (8,211 against 8,215)
  moved by more than the record's tolerance from release 1.0, as the new
  outline must.

Setup +0.136 ns, hold +0.025 ns, cell area 452,560 um2, power 79.4 mW. The
project's own checks of this run were stopped before they ended and were not
read.

One row for the TDC port buffers (release-1.1-second)
-----------------------------------------------------

Commit ff12c46 added one row (3.78 um) between the die's north edge and the
slices for the TDC port buffers, which one row holds (672 buffers, about
1,290 um of the 3,161 um row), at an expected 51.3% for the top. ``make
signoff`` in a fresh clone of that commit built the slice again and the top
to global route, which ended with 187,686 overflows (Metal2 at 249% of its
tracks) and 5.26 m of wire. Detailed placement had moved cells up to 1,014 um
and added 80% to the wire length: the floorplan's ``cut_rows``, with the
slices' halo of 3.78 um above and below, had removed the one row, so the port
buffers were legalized into the strip below the slices and every TDC net ran
down and back across a slice.

Commit cb7cb7e made that row again whole after ``cut_rows``. The power grid
then stopped (``PDN-0179``, unable to repair a channel on TopMetal1 from
(10.08, 1243.12) to (3171.36, 1243.84) for ``VSS``): the row's rail on the
core's north edge meets no TopMetal1 strap. Trials on that floorplan, each
``pdngen`` alone in a scratch session: ``-extend_to_boundary`` on the
TopMetal1 straps, on the Metal1 rails, or on both, and ``-skip_trim``, gave
the same channel; the row flipped gave it for ``VDD``; two rows kept whole
(7.56 um) gave it for both nets over both rows. The outlines of release 1.0,
with five rows above the slices, built their grid, since pdngen could put
repair straps in a band of four rows.

The flow went back to the third outline without the row (commit 9418db4),
keeping the fanout guard and the antenna rounds, so that it builds to the end.
Its top then fails sign-off on the TDC port buffers, as in release-1.1-first,
and is listed in ``signoff/pending``. The ways left are a grid of its own for
the band (straps that pdngen can repair into, or rails joined to the channel
straps by a script after pdngen) or a band of more rows with a lower strip
elsewhere; neither was tried.

release-1.1-third
-----------------

``make signoff`` in a fresh clone of commit b662f06 (the band of TDC port
buffers, ``top_tdc_band.rst``) with an empty build folder, from 19:52. The
slice and the top were built again from synthesis at 8 threads. The top's
global route gave no overflow; detailed routing took 5,690 s and ended with
no violation; one round of antenna repair left no net over the limit. The
flow's final report gives setup +0.35 ns and TNS 0 on its own parasitics.

While ``make signoff`` ran its checks, ``signoff run signoff/tcspc_top.toml
--record`` ran on the same databases with an output folder of its own, to
write the record of the new outline (``runs/signoff.csv``).

The slice passed (``SIGNOFF PASS tcspc_slice``, 30 checks). The top's
``--record`` run, read while it was still running at 23:24, had passed lock,
design, size, structure, placement, grid, equivalence, antenna, crossings,
macros, slack (39 items) and corners (12 items). Its electrical check passed
all 20 items of the design, the port buffers included, and failed only
because ``signoff/pending`` still listed the TDC port buffers (the row is
removed since). Its routing check failed on 4 shorts, one at each slice::

    fail shorts: 4 shorts: VDD to the obstruction of u_slice0 on Metal1 at 395.447 1239.730 um, ...

The port buffers' row lies against the slices' north edge, the only place
where the power grid served it (``top_tdc_band.rst``), and its Metal1 VDD
rail, 0.44 um wide on the row's edge, reaches 0.22 um into each slice's
outline. The slice's abstract is written with ``-bloat_occupied_layers`` and
declares the slice's whole area an obstruction on Metal1, while the slice's
own Metal1 ends about 3.3 um inside its edge (its core margin). The drawn
shapes keep their spacing; the abstract, which integration reads, shows the
overlap. The miss is listed in ``signoff/pending`` with this cause. The ways
left are an abstract whose Metal1 obstruction stops short of the slice's
edge, or a rail drawn short of the slice; neither was tried, since each needs
another whole run.

``make signoff``'s own run of the top (``build/signoff/tcspc_top``), read at
23:50 before it ended, failed three more checks, besides the pending row of
the port buffers that had still been listed in that checkout:

- routing: the same 4 shorts.
- clocks: clock-pin slew 266 ps at the typical corner against 150, in both
  modes, on ``u_page_registers.bank_map1[30]$_DFF_PN1_/CLK``; 7 of 3,855 clock
  pins over. release-1.1-first passed this check; the gated clock of that word
  was not traced.
- ir: static drop on VDD 1.2121% (14.5 mV) against 1%, at the port buffer
  ``input23`` (13.41, 1,240.01 um). The buffers' VDD rail joins the grid only
  at the TopMetal1 straps of the three channels between slices, so the
  buffers at the die's west and east ends hang on up to 775 um of Metal1 rail.

It passed lock, design, size, placement, structure, antenna, grid, crossings,
equivalence, macros, parasitics, corners, slack (39 items), constrained,
exceptions, sdc, LVS, bench, power, coverage, DRC (the main rules), gate-level
simulation and rtl. All three misses stand in ``signoff/pending``. The band
solved the port buffers and brought two misses of its own (the shorts and
the drop); the next run needs straps for the band and a rail or an abstract
that keeps clear of the slices.

The project's checks in the same ``make signoff``: the floorplan checks of
both levels pass (the top at 52.4%, 2.525:1), the clock reports of both
levels pass at all three corners (top skew 0.420 ns on hclk and 0.430 ns on
tclk with the slices' registers, bar 0.6; insertion at most 4.527 ns), the
hold buffers are 4.91% of the slice and 0.28% of the top, and the slice's
strict antenna reading passes. The pending rows top_utilization and
top_clock_skew, which held release 1.0's figures, are therefore removed.

The ``--record`` run ended with the same misses as ``make signoff``'s run and
two more, LVS and levels, because it had started before the slice's own
sign-off run existed ("nothing shows that this macro is clean"); in the same
way it counted no power for the slices (28.5 mW). Its figures went into
``runs/signoff.csv``, and the power figure was written again by ``signoff run
--only power --record`` once the slice's run existed (79.886 mW, as in
``make signoff``'s run). Against the old record, ``make signoff``'s run had
failed the record on the new outline's figures (excepted endpoints 8,223
against 8,215, wire length 1.994e6 against 2.154e6 um, and others). The
strict antenna reading of the top passed in this run, so the pending row
top_strict_antenna, which held release 1.0's finding, is removed.

The routed top of release-1.1-third (``make top-picture``'s script on its
final database): the slices along the north edge with the band of port
buffers above them, the top's logic in the strip, the keep-out in the
south-east corner. Its congestion map at global route is that of run
top-tdc-band (``top_tdc_band_congestion.png``), which it equals.

.. image:: tcspc_top_release_1_1_third.png

``make signoff`` ended after 5,856 s of checks with 14 steps passed and 2
failed: the top's sign-off (SIGNOFF FAIL on routing, ir, clocks, the stale
electrical row and record; 26 passed) and flat timing. The slice's sign-off,
both floorplan checks, both clock reports, both hold-buffer counts, both
strict antenna readings, the hold-fix summary, the integration tables, the
scan shifts of both levels and the reset check passed. Sign-off's figures for
the top: setup +0.175 ns, hold +0.043 ns, cell area 458,874 um2, wire length
1.994 m, power 79.9 mW.

release-1.1-fourth
------------------

``make signoff`` in a fresh clone of commit 68c421c (the west channel and the
buffer row 0.84 um above the slices, ``top_west_channel.rst``) with an empty
build folder, from 02:14 on 2026-12-23. The slice and the top were built again
from synthesis at 8 threads. The top's global route gave no overflow, as in
run top-west-channel in the work tree, whose logs it repeated line for line up
to there. Detailed routing took 6,657 s and ended with no violation; the
first antenna round left 22 nets over the limit, the second none (its
detailed route 1,194 s). The flow's final report gives setup +0.32 ns and TNS
0 on its own parasitics.

Once the top's databases and views were written, ``signoff run
signoff/tcspc_top.toml --only routing,ir,clocks -j 3`` ran on them with an
output folder of its own, while ``make signoff`` began its checks with the
slice. Routing passed its 6 items of the design (no short, no open, no rule
violation). Ir passed on both nets: 0.454% (5.45 mV) on VDD at ``output648``
(2,749.41, 1,240.85 um), a port buffer of slice 3 at the east end of the
buffer row, as the placement-stage estimate had predicted, and 0.094% on VSS.
Clocks passed its 22 items of the design: clock-pin slew 135.7 ps at most at
the typical corner in both modes (``u_slice_registers3.read_return[8]``, 0 of
3,855 pins over), port skew and tree. Each check failed only on the pending
row that still listed its miss::

    fail pending/shorts: nothing fails under the pending row tcspc_top:routing:shorts: remove the row
    fail pending/drop/VDD: nothing fails under the pending row tcspc_top:ir:drop/VDD: remove the row
    fail pending/slew/*: nothing fails under the pending row tcspc_top:clocks:slew/*: remove the row

The three rows were removed (commit 5f86e47), and the clone was moved to that
commit before ``make signoff`` reached the top's sign-off; the commit changes
``signoff/pending``, the specification and run records only, none of which
the build reads, so the built databases are those of commit 68c421c.

The project's clock report (``scripts/clock_report.sh tcspc_top``), run by
hand on the parasitics of that early run, with the slice's clock report of
release-1.1-third (the same slice), fails at the slow corner: hclk spreads
over 0.781 ns among the top's registers against 0.6 ns (typical 0.463 ns,
fast 0.282 ns, both passing). The earliest register is
``u_queue_registers.drop_count[224]`` at 3.630 ns; the latest are the scan
lock-up latches ``scan_lockup4_0_hclk_hclk`` (4.411 ns) and
``scan_lockup6_0_hclk_hclk`` (4.299 ns), each on a clock buffer of its own
(``post_cts.tcl``), then the registers of leaf ``clkbuf_leaf_123_hclk_regs``
at 4.203 ns. The match, balance and crossing items pass. The miss stands in
``signoff/pending``.

``make signoff``'s sign-off steps, read as they ended:

- The slice passed (``SIGNOFF PASS tcspc_slice``, 30 checks, 1,651 s).
- The top failed on ``record`` alone (1,860 s): 30 checks passed, among them
  routing, ir, clocks, electrical, slack, corners, DRC (the main rules), LVS,
  antenna, gate-level simulation, power, levels and goals. The record's one
  miss is ``excepted_endpoints``, reported as "8219, recorded as 8223
  (within 0.02)", against release-1.1-third's figures in ``runs/signoff.csv``. The
  top's figures: setup +0.201 ns and hold +0.047 ns over both modes and all
  corners, 455,932 um2 of cells, die 3,969,744 um2, 79.5 mW, VDD drop
  0.454%, clock slew 135.7 ps.
- The project's floorplan checks passed at both levels (the top at 51.3%,
  2.536:1); the clock report passed at the slice and failed at the top on the
  hclk spread above (2 items over their bars); the hold-buffer counts passed
  (slice 4.91%, top 0.16% of the standard-cell area).

``signoff run signoff/tcspc_top.toml --record`` then ran on the same
databases with an output folder of its own, to write the record of this
outline.

The routed top of release-1.1-fourth (``make top-picture``'s layout script on
its final database): ``tcspc_top_release_1_1_fourth.png``.

The ``--record`` run passed: ``SIGNOFF PASS tcspc_top: 30 passed``, with 19
figures written to ``runs/signoff.csv`` (not compared, as a record run).
The rest of ``make signoff``'s steps: the stricter antenna reading passed at
both levels, the hold-fix summary and the integration tables were written
(``doc/hold_fix.rst``, ``doc/integration_tables.rst``), the scan flushes and
the reset X-check passed, and flat timing failed: it meets setup (+0.161 ns)
and hold (+0.047 ns) in both modes at every corner, but 42 of 168 slice port
groups differ by more than 0.040 ns from the hierarchical reading, up to
1.062 ns on ``hrst_n`` and 0.890 ns on ``trst_n`` in shift and 0.17 ns on the
TDC ports at the slow corner (0.25 ns in release-1.1-third). ``make signoff``
ended at 07:27 after 6,344 s of checks: 13 steps passed, 3 failed
(signoff-top on the record, clocks-top, flat-timing).

release-1.1-fifth
-----------------

Commit 94ddd8d changes the top's clock tree step (``post_cts.tcl``) and
nothing else that the build reads:

- An hclk scan lock-up latch whose clock net reaches more than 250 um gets a
  tap of its own, a buffer beside the nearest ungated register leaf on that
  leaf's input, and delay buffers at the tap until it arrives with the
  registers' mean. In release-1.1-fourth the latches ``scan_lockup4_0`` and
  ``scan_lockup6_0`` stood behind buffers of their own at the far end of long
  leaf nets and set the hclk spread at 0.781 ns.
- A leaf whose sinks span more than 500 um across is split at their median
  into two buffers on the same input. In release-1.1-fourth
  ``clkbuf_leaf_123_hclk_regs`` drove seven registers over 810 um, the
  domain's latest (4.203 ns at the slow corner).

In the work tree the tree step alone read, on its own estimate at the slow
corner, a flop spread of 0.396 ns against 0.450 ns before, with the three
tapped latches at 3.97 to 4.14 ns inside the flops' 3.75 to 4.14 ns (the
fourth latch's net, on a split leaf, no longer reached 250 um). Four leaves
were split (two hclk register leaves, one leaf of four queue-word clock
gates, and one ``tclk`` leaf over 2,375 um).

The run: a fresh clone of commit 94ddd8d, with the build folder of
release-1.1-fourth copied in, from 08:08 on 2026-12-23. The stages are
redone by the content of their inputs, so ``make top-views`` began at the
top's tree stage, and the slice, its views and its sign-off run are those of
release-1.1-fourth. Each stage ran at 8 threads.

- Tree stage 472 s. Global route: no overflow on any layer, setup +0.038 ns
  at the slow corner and hold +0.083 ns at the fast one on the flow's
  estimate; 48 hold cells (0.17% of the cell area).
- Detailed route 2,348 s to 0 violations; one antenna round mended the 13
  nets over the limit and left none.
- The flow's final report: worst setup +0.29 ns, TNS 0.

The layout (``tcspc_top_release_1_1_fifth.png``) and the global-route
congestion (``tcspc_top_release_1_1_fifth_congestion.png``) are drawn by
``make top-picture`` on its databases.

``signoff run signoff/tcspc_top.toml --record`` on these databases, with the
slice's sign-off run of release-1.1-fourth in place::

    SIGNOFF PASS tcspc_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Its figures: setup +0.196 ns (func, slow) and hold +0.058 ns (fast) over both
modes and every corner, 456,064 um2 of cells, die 3,969,744 um2, 79.57 mW,
VDD drop 0.454%, clock slew 84.8 ps at most (135.7 ps in release-1.1-fourth),
port skew 0.071 ns. Against release-1.1-fourth's record the figures moved by
less than 0.1% (cell area +132 um2) and the exceptions cover the same 8,219
endpoints; the record was written to ``runs/signoff.csv``.

``signoff run signoff/tcspc_top.toml --release`` then ran on the same
databases with an output folder of its own and compared the record::

    SIGNOFF PASS tcspc_top: 31 passed; not applicable: frozen, rebuilt, faults

``signoff run signoff/tcspc_slice.toml --release`` on the slice's databases
in the same clone (those of release-1.1-fourth) passed as well::

    SIGNOFF PASS tcspc_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults

The project's checks, each run by hand on these databases and the sign-off
parasitics:

==================================  =======  ===========================================================
step                                verdict  reading
==================================  =======  ===========================================================
``check_floorplan_top.py``          PASS     6 items, 51.3%, 2.536:1
``clock_report.sh tcspc_top``       PASS     3 corners; hclk spread at slow 0.487 ns over the registers
                                             (0.781 in release-1.1-fourth), 0.501 ns over the domain;
                                             tclk 0.235 / 0.460 ns; crossing pairs 0.277 ns
``clock_report.sh tcspc_slice``     PASS     3 corners
``hold_buffers.sh``, both levels    PASS     slice 4.91%, top 0.17%
``strict_antenna.sh tcspc_top``     PASS     no marker
``scan_flush.sh``, ``_top.sh``      PASS     2 of 2 and 8 of 8 chains
``xcheck.sh``                       PASS     3 of 3
``hold_fix.py``, tables             written  ``doc/hold_fix.rst``, ``doc/integration_tables.rst``
``flat_timing.sh``                  FAIL     44 of 168 groups over 0.040 ns; flat setup +0.151 ns,
                                             hold +0.055 ns
==================================  =======  ===========================================================

The stricter antenna reading of the slice was not run again, since its GDS is
release-1.1-fourth's, where it passed.

Flat timing's misses, by group: ``hrst_n`` (1.068 ns) and ``trst_n``
(0.896 ns) in shift on every slice; the ``tdc_*`` groups at the slow corner,
0.156 to 0.179 ns, where the hierarchical reading counts the budgets from the
top's ``tclk`` registers (3.845 ns in the flat reading against 4.030 ns in
sign-off's); and ``scan_in`` and ``ev_valid``, 0.041 to 0.067 ns. Their
causes are in the specification, section Flat and hierarchical timing.

This is not a whole ``make signoff``: the slice's sign-off and the slice's
stricter antenna reading were not run in it, and the clone began with the
earlier run's build folder.

Causes of the flat-timing differences
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Probes on the databases of release-1.1-fourth, each a script of its own:

- A flat session at the slow corner (the top's sign-off SDC, both netlists and
  the sign-off parasitics) read the mean ``tclk`` arrival of the top's nine
  registers at 4.085 ns and of each slice's 577 at 3.79 to 3.93 ns (3.852 ns
  over all), and the slices' hclk registers at 3.86 to 3.93 ns against the
  top's 3.846 ns. With the slice pins at 2.839 ns (hclk) and 2.883 ns (tclk)
  in the project's clock report, the slices' registers stand 1.06 and 0.97 ns
  behind their pins in place, where the slice's views put them 1.177 and
  1.144 ns behind.
- The slice alone, timed as ``report_corner.tcl`` times it (its own SDC, the
  views' parasitics, slow corner), gives the clock port ``hclk`` a delay of
  0.098 ns from the SDC's driving cell into the port net before the tree's
  first buffer. The views' insertion counts it, and the top's tree delay
  replaces it in place.
- The shift-mode paths from ``rst_n`` are bounded by
  ``set_max_delay -ignore_clock_latency`` at 40 ns. Flat, the bound ignores
  the capturing register's clock latency; through the model, the slice's own
  insertion stays in the recovery arc, and the differences (1.062 ns on
  ``hrst_n``, 0.890 ns on ``trst_n``) match the capturing registers'
  insertion in the slice.
- Two trials of the reset pins in shift as clocked inputs (input delays of
  half the tester period on their own clocks, no bound), each in a scratch
  copy of the constraints with ``signoff run --only
  sdc,constrained,exceptions,slack``. The first, on release-1.1-fourth's
  databases and with no hold waiver, failed ``slack`` on removal into the
  ``tclk`` reset synchronizer::

      FAIL  slack        39 of 42 items passed, 67 s
          fail removal/shift/slow_1p08V_125C: -0.091416 ns (at least 0), rst_n to u_clock_reset.u_tclk_early.sync_first$_DFF_PN0_/RESET_B; 2 of 3796 endpoints miss, by 0.1813 ns in all
          fail removal/shift/typ_1p20V_25C: -0.092861 ns (at least 0), rst_n to u_clock_reset.u_tclk_early.sync_first$_DFF_PN0_/RESET_B; 2 of 3796 endpoints miss, by 0.1843 ns in all
          fail removal/shift/fast_1p32V_m40C: -0.1035 ns (at least 0), rst_n to u_clock_reset.u_tclk_early.sync_first$_DFF_PN0_/RESET_B; 2 of 3796 endpoints miss, by 0.2056 ns in all

  The second, on release-1.1-fifth's databases, waived the removal check into
  that synchronizer's two flops (whose output test mode bypasses) and passed
  ``slack`` (42 items, hold +0.013 ns), but both failed ``sdc``::

      FAIL  sdc          22 of 23 items passed, 264 s
          fail input_delay/shift: link_rst_n, ring_rst_n, rst_n: no [[timing.port]] gives input_ns (the SDC has [0, 20] ns against the mean clock arrival at slow_1p08V_125C)

  The specification gives the reset pins no port budget, so the bound with
  ``-ignore_clock_latency`` stays and the constraint was not changed.

release-1.1-whole
-----------------

The whole ``make signoff`` from a clean clone of commit f11bc64 (the commit
of release-1.1-fifth's records, whose build inputs are those of 94ddd8d),
with an empty build folder, every flow stage at 8 threads and
``SIGNOFF_CORES=6``, from 15:01 to 18:57 on 2026-12-23 (3 h 56 min). It ran
beside release-1.1-sixth, which shared the machine from 15:31 on.

Flow: the slice from synthesis to its views in 23 minutes (views at 15:24);
the top's synthesis at 15:25, placement 15:32, tree 15:41, global route
15:47, detailed route with its antenna round 16:35, final 16:40, views
17:08. The slice's timing models and the top's placed and globally routed
databases are identical byte for byte with those of release-1.1-fifth (the
slice's GDS differs only in the time stamps of its cells: KLayout's layout
compare reads the two identical), and so are every sign-off figure and
the flat-timing table below: the flow repeats exactly at 8 threads.

``scripts/signoff_all.sh``, the last step of ``make signoff``:

==========================  ========  =======  =============================================
step                        verdict   time     reading
==========================  ========  =======  =============================================
signoff-slice               PASS      1,370 s  SIGNOFF PASS tcspc_slice: 30 passed
signoff-top                 PASS      1,914 s  SIGNOFF PASS tcspc_top: 31 passed (record
                                               compared); setup +0.196 ns, hold +0.058 ns
floorplan-slice, -top       PASS      2 s
clocks-slice, -top          PASS      136 s    3 corners at each level
hold-buffers-slice, -top    PASS      156 s    slice 4.91%, top 0.17%
strict-antenna-slice        PASS      392 s    no marker
strict-antenna-top          PASS      1,658 s  no marker
hold-fix-summary, tables    PASS      3 s
flat-timing                 FAIL      471 s    44 of 168 groups over 0.040 ns; flat setup
                                               +0.151 ns, hold +0.055 ns
scan-slice, scan-top        PASS      401 s    2 of 2 and 8 of 8 chains
reset-xcheck                PASS      36 s     3 of 3
==========================  ========  =======  =============================================

15 steps passed and one failed (flat timing, ``signoff/pending`` row
``flat_timing``); ``make signoff`` therefore ended with status 2. Both levels
are signed off from one clean checkout, die-area goals included; the
project's flat-timing check is the one miss.

release-1.1-sixth
-----------------

Commits 325d05d, b6bf04c and 1edf783 change how the top's tree is aimed at
the slices, and nothing else that the build reads:

- The slices' clock insertion that the tree step aims with
  (``tcspc_slice_clock_CORNER.txt``) is read by ``write_views.tcl`` in the
  session of each corner's timing model: no driving cell on the clock pins, a
  0.1 ns edge, read after the model is written. ``report_corner.tcl`` read it
  with the slice constraints whole, whose driving cell put its own delay into
  the pin's net. At the slow corner the insertion falls from 1.177 to
  1.083 ns (``hclk``) and from 1.144 to 0.988 ns (``tclk``), at the fast one
  from 0.487 to 0.478 and from 0.473 to 0.447 ns. Read before
  ``write_timing_model`` in a first version, the reading changed the model
  (every input pin 0.01 pF more); read after it, the slice's models, abstract
  and netlist are identical byte for byte with release-1.1-fifth's.
- The lead is set per clock in ``post_cts.tcl``: ``hclk`` 0.064 ns, which
  keeps the aim that the -0.03 ns lead gave with the old insertion, and
  ``tclk`` -0.03 ns as before. ``config.mk`` is left unchanged, since it is an
  input of every stage of the top.
- ``make top-views`` makes the slice's views first. Started alone on the
  first attempt, it ran the tree stage with the old insertion file; that
  attempt was stopped within a minute.

The run: a fresh clone of commit b6bf04c with release-1.1-fifth's build
folder copied in, from 15:31 on 2026-12-23, each stage at 8 threads beside
release-1.1-whole. The slice's views stage ran again (new insertion files,
models unchanged), and the top began at its tree stage.

- Tree stage: on its placement estimate at the slow corner the slices'
  registers stand where they stood (``hclk`` pins 2.766 ns, as before), and
  the top's ``tclk`` registers take 16 delay buffers in place of 18 and
  arrive at 3.713 ns against 3.902 ns, 0.063 ns ahead of the slices'
  registers. 44 hold cells after the tree (40 before).
- Global route: no overflow on any layer; setup +0.033 ns, hold +0.080 ns on
  the flow's estimate; 64 hold cells (0.23% of the cell area), 11 of them on
  slice inputs.
- Detailed route 4,563 s to 0 violations (two runs shared the machine); the
  antenna session needed two rounds (19 nets, then 1) and left none.
- The flow's final report: worst setup +0.30 ns, TNS 0.

The layout (``tcspc_top_release_1_1_sixth.png``) and the global-route
congestion (``tcspc_top_release_1_1_sixth_congestion.png``) are drawn by
``make top-picture`` on its databases.

``signoff run signoff/tcspc_top.toml --record`` on these databases, with the
slice's sign-off run of release-1.1-fifth in place::

    SIGNOFF PASS tcspc_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Its figures: setup +0.201 ns and hold +0.047 ns over both modes and every
corner, 456,271 um2 of cells, die 3,969,744 um2, 79.54 mW, VDD drop 0.458%,
clock slew 82.2 ps at most, port skew 0.068 ns. The worst hold is now a
``tdc_valid`` input at the fast corner (+0.058 ns in release-1.1-fifth): the
top's reading of the TDC inputs lost the 0.03 to 0.05 ns by which it was more
optimistic than the flat one.

``signoff run signoff/tcspc_top.toml --release`` then ran on the same
databases with an output folder of its own and compared the record::

    SIGNOFF PASS tcspc_top: 31 passed; not applicable: frozen, rebuilt, faults

The project's checks, each run by hand on these databases:

==================================  =======  ===========================================================
step                                verdict  reading
==================================  =======  ===========================================================
``clock_report.sh tcspc_top``       PASS     3 corners; at slow hclk spread 0.468 ns over the registers
                                             and 0.476 ns over the domain, tclk 0.205 / 0.358 ns, crossing
                                             pairs 0.068 ns (0.277 ns in release-1.1-fifth)
``hold_buffers.sh tcspc_top``       PASS     0.23%
``check_floorplan_top.py``          PASS     placement unchanged from release-1.1-whole
``scan_flush_top.sh``               PASS     8 of 8 chains
``strict_antenna.sh tcspc_top``     FAIL     10 markers, all on one input of the clock gate
                                             ``u_slice_registers1.g_shift[0].u_gate.u_gate`` at
                                             (781.54, 217) um: a sum over Metal1 to Metal3 of 200.4
                                             against 200 (Metal3 alone 197.3), with no diode joined
``hold_fix.py``, tables             written  ``doc/hold_fix.rst``, ``doc/integration_tables.rst``
``flat_timing.sh``                  FAIL     14 of 168 groups over 0.040 ns (44 before); flat setup
                                             +0.166 ns, hold +0.066 ns
==================================  =======  ===========================================================

The slice's checks and the reset X-check were not run again: the slice, its
models and the RTL are those of release-1.1-whole, where they passed. The
sign-off command's own antenna check passes on this layout; the stricter
reading's one net over the limit came with the second antenna round of this
route (release-1.1-whole had none) and is not repaired (``signoff/pending``
row ``strict_antenna_top``).

Flat timing by group: every ``tdc_*`` group now agrees within 0.033 ns at
every corner (0.156 to 0.179 ns before). Left over: ``hrst_n`` (1.058 ns)
and ``trst_n`` (0.886 ns) in shift on every slice, ``ev_valid`` on two
slices (0.053 and 0.057 ns) and ``scan_in`` on three (0.040 to 0.043 ns).
The project clock report's slice figures come from the slice's own clock
report, with the slice constraints' driving cell, so its ``match`` rows
(slices 0.16 ns after the top at slow) keep the bias that the tree step no
longer has.

release-1.1-seventh
-------------------

The whole ``make signoff`` from a clean clone of commit da9e6c6 with an empty
build folder, from 20:30 to 22:47 on 2026-12-23 (2 h 17 min), on a
replacement machine (Debian 13, OpenROAD 26Q2, Yosys 0.69, KLayout 0.30.8)
that held no build folder. Commit da9e6c6 adds one repair round to the top's
antenna stage with ``repair_antennas -ratio_margin 10``. That round found no
net: the tool applies the margin to partial ratios only, and the kit's metal
layers have cumulative limits alone (the round's route then changed
nothing). Every other build input is that of release-1.1-sixth.

Flow: the slice to its views in 13 minutes, the top's synthesis at 20:43,
tree 20:52, global route 20:55 (no overflow), detailed route and its antenna
session to 21:45 (two rounds, 19 nets with 30 diodes, then 1, as in
release-1.1-sixth), views at about 22:00. The top's sign-off figures repeat
release-1.1-sixth's exactly: setup +0.201 ns, hold +0.047 ns, 456,271 um2,
79.54 mW, VDD drop 0.458%, clock slew 82.2 ps. The flow repeats on the new
machine.

==========================  ========  =======  =============================================
step                        verdict   time     reading
==========================  ========  =======  =============================================
signoff-slice               PASS      713 s    SIGNOFF PASS tcspc_slice: 29 passed
signoff-top                 PASS      869 s    SIGNOFF PASS tcspc_top: 30 passed (record
                                               compared)
floorplan, clocks, hold     PASS      134 s    hold buffers: slice 4.91%, top 0.23%
strict-antenna-slice        PASS      163 s    no marker
strict-antenna-top          FAIL      618 s    the 10 markers of release-1.1-sixth, on the
                                               same clock-gate input (200.4 against 200)
hold-fix-summary, tables    PASS      1 s
flat-timing                 FAIL      178 s    14 of 168 groups over 0.040 ns, as in
                                               release-1.1-sixth
scan-slice, scan-top        PASS      117 s    2 of 2 and 8 of 8 chains
reset-xcheck                PASS      12 s     3 of 3
==========================  ========  =======  =============================================

The lock check read N/A at both levels: the clone's parent folder held no
locked files. ``signoff lock`` in the clone, with them in place, passed.

Two causes were read on these databases:

- The antenna net. The router's check reads the clock gate's input at a
  cumulative ratio of 199.16 on Metal3 (``check_antennas -net -verbose``),
  where the kit's deck counts 200.4 with the cell's Metal1 pin included.
  With each layer's cumulative limit set 10% lower for one repair, the tool
  puts 11 diodes on 8 nets, this one among them. Commit 70dda10 makes that
  the antenna stage's last round.
- The uniform offset of flat timing. The slice's timing model timed its clock
  pins from a 0.1 ns edge, but the top's tree brings ``hclk`` to the slice
  pins at 0.068 ns (slow), 0.042 ns (typical) and 0.027 ns (fast), and
  ``tclk`` at 0.104, 0.063 and 0.039 ns. The slice's first clock buffer read
  0.1421 ns in the model's session and 0.1220 ns flat at slow. Per stage on
  ``u_slice2/scan_in[0]``, slow, setup (hold): the clock edge 0.016 ns
  (0.017 ns), the top's driver into the model's lumped 0.059 pF clock pin
  0.004 ns (0.004 ns), an ideal ramp against the driver's waveform 0.003 ns
  (0.003 ns), and the input's port budget counted from another reference
  register in each reading 0.018 ns (0.016 ns). CRPR and the derates are the
  same in both readings. Models re-timed with the delivered edges, on these
  databases, took the groups over the margin from 14 to 9: the eight reset
  groups in shift and ``ev_valid`` setup in shift on ``u_slice3`` at
  0.040 ns. Commit fc967d2 makes the delivered edges the model's.

release-1.1-eighth
------------------

The whole ``make signoff`` from a clean clone of commit 70dda10 with an empty
build folder, from 21:52 on 2026-12-23 to 00:27 (2 h 35 min), beside
release-1.1-seventh's checks and the next run. Commit 70dda10 replaces
seventh's margin round: the antenna stage's last repair runs with every
layer's cumulative limit at 90% of the kit's, set back before the route.

The slice and the top up to the first detailed route repeat
release-1.1-seventh (global route without overflow). The antenna session::

    round 1: 19 nets over the limit, repair_antennas returned 30 after 6 s
    round 2: 1 nets over the limit, repair_antennas returned 31 after 1087 s
    [INFO FLW-1040] 11 diodes against cumulative limits 10% under the kit's, after 1262 s
    antenna rounds: 2 and one against tighter limits, nets over the limit at the end: 0

==========================  ========  =======  =============================================
step                        verdict   time     reading
==========================  ========  =======  =============================================
signoff-slice               PASS      697 s    SIGNOFF PASS tcspc_slice: 30 passed
signoff-top                 PASS      894 s    SIGNOFF PASS tcspc_top: 31 passed (lock and
                                               record compared)
floorplan, clocks, hold     PASS      116 s    hold buffers: slice 4.91%, top 0.23%; top
                                               hclk spread 0.466 ns at slow, crossing
                                               pairs 0.061 ns
strict-antenna-slice        PASS      164 s    no marker
strict-antenna-top          PASS      520 s    no marker
hold-fix-summary, tables    PASS      0 s
flat-timing                 FAIL      151 s    14 of 168 groups over 0.040 ns
scan-slice, scan-top        PASS      95 s     2 of 2 and 8 of 8 chains
reset-xcheck                PASS      12 s     3 of 3
==========================  ========  =======  =============================================

The top's figures: setup +0.085 ns (+0.201 ns in seventh), hold +0.047 ns,
456,331 um2, 79.54 mW, VDD drop 0.458%, clock slew 82.3 ps. The worst setup
path runs from ``u_page_registers.read_address[1]`` to
``u_queue_registers.read_return[29]`` (+0.213 ns in seventh). The route after
the 11 new diodes took the output net of ``nor2_1`` cell ``_25506_`` from
86.6 to 97.0 fF, which carries no diode. Its slew rose from 1.11 to 1.24 ns,
and the path lost 0.13 ns. The stricter
antenna reading passes, so ``strict_antenna_top`` leaves ``signoff/pending``.
15 of 16 project steps pass. Flat timing fails as in seventh, with the same
classes of group (the model is still timed from a 0.1 ns clock edge here).

The layout (``tcspc_top_release_1_1_eighth.png``) and the global-route
congestion (``tcspc_top_release_1_1_eighth_congestion.png``, 10 cells of
Metal4 and 5 of Metal5 above capacity, no overflow) are drawn by ``make
top-picture`` on its databases.

release-1.1-ninth
-----------------

The whole ``make signoff`` from a clean clone of commit fc967d2 with an empty
build folder, from 22:55 on 2026-12-23 to about 01:45, beside
release-1.1-eighth. Commit fc967d2 times the slice's model from the clock
slews that the top delivers (table in the specification, section Flat and
hierarchical timing) and sets the tree's ``hclk`` lead to 0.081 ns. The
slice's ``hclk`` insertion at slow fell from 1.0827 to 1.0661 ns.

The top was built anew on the new models. Its antenna session ran two
rounds (18 nets, then 1), then the tighter repair (36 diodes). That route
stood still in one iteration from 00:11 to 00:35 and then ended clean, but it
left one net over the kit's limit, 248.6 against 200 on Metal3::

    antenna rounds: 2 and one against tighter limits, nets over the limit at the end: 1

==========================  ========  =======  =============================================
step                        verdict   time     reading
==========================  ========  =======  =============================================
signoff-slice               PASS      814 s    SIGNOFF PASS tcspc_slice: 30 passed
signoff-top                 FAIL      1,078 s  29 passed; failed antenna (the net above)
                                               and record (excepted endpoints 8,221 against
                                               8,219)
floorplan, clocks, hold     PASS      158 s
strict-antenna-slice        PASS      176 s
strict-antenna-top          FAIL      639 s    10 markers on the same net (249.8)
flat-timing                 FAIL      181 s    34 of 168 groups over 0.040 ns
scan-slice, scan-top        PASS      106 s
reset-xcheck                PASS      12 s
==========================  ========  =======  =============================================

The top's figures: setup +0.221 ns, hold +0.040 ns, 456,801 um2, 79.48 mW.
In flat timing the ``hclk`` groups now agree within the margin, except
``scan_in`` on ``u_slice0`` (0.068 ns) and ``ev_valid`` on ``u_slice3``
(0.040 ns). But every ``tdc_*`` group reads 0.063 to 0.076 ns apart at slow.
The tree step aims both clocks at one shared pin target, which ``hclk``
sets. With the lower insertion it moved the top's nine ``tclk`` registers
away from the slices' registers, from which the TDC port budgets count.

Two commits follow. 19c9902 repeats the rounds at the kit's limits after the
tighter repair. On ninth's routed top one round mends the net (1 diode,
435 s at 4 threads, run by hand in a scratch folder). The second commit
reverts fc967d2's two flow changes. The current flow's inputs are therefore
eighth's, except the antenna stage. Its added rounds run only when the
tighter repair leaves a net, and in eighth it left none. That the stage
repeats eighth's database was reasoned from its log, not run. The delivered edges stay out until the ``tclk`` aim is
derived for them. No whole run has been made of the final commit's own
sources.

release-1.1-tenth
-----------------

The whole ``make signoff`` from a clean clone of commit a9f383c with an empty
build folder, from 02:18 on 2026-12-24 to 04:45 (2 h 28 min), alone on the
machine apart from the extra DRC run below. Its flow inputs are eighth's
(70dda10) apart from the antenna stage, which since 19c9902 repeats the
rounds at the kit's limits when the tighter repair leaves a net. Here it
left none, as in eighth::

    round 1: 19 nets over the limit, repair_antennas returned 30 after 7 s
    round 2: 1 nets over the limit, repair_antennas returned 31 after 1026 s
    [INFO FLW-1040] 11 diodes against cumulative limits 10% under the kit's, after 1210 s
    antenna rounds: 2 at the kit's limits and one against tighter limits, nets over the limit at the end: 0

The top's placed, clock-tree, routed and final databases and its final
netlist are byte for byte eighth's (``3_place.odb``, ``4_cts.odb``,
``5_2_route.odb``, ``5_route.odb``, ``6_final.odb``, ``6_final.v``, compared
by checksum). The two ``6_final.gds`` files differ only in the date fields of
their library and structure headers: hashed record by record with the
dates of those 244 header records left out, the 5,803,153 records of each
file give the same digest. ``5_1_grt.odb`` differs by
checksum and was not looked into further. Of the top sign-off report's 116 figures only the RTL
simulation time differs from eighth's.

==========================  ========  =======  =============================================
step                        verdict   time     reading
==========================  ========  =======  =============================================
signoff-slice               PASS      694 s    SIGNOFF PASS tcspc_slice: 30 passed (lock and
                                               record compared)
signoff-top                 PASS      880 s    SIGNOFF PASS tcspc_top: 31 passed (lock and
                                               record compared)
floorplan, clocks, hold     PASS      124 s    hold buffers: slice 4.91%, top 0.23%
strict-antenna-slice        PASS      157 s    no marker
strict-antenna-top          PASS      597 s    no marker
hold-fix-summary, tables    PASS      0 s
flat-timing                 FAIL      195 s    14 of 168 groups over 0.040 ns
scan-slice, scan-top        PASS      148 s    2 of 2 and 8 of 8 chains
reset-xcheck                PASS      21 s     3 of 3
==========================  ========  =======  =============================================

The top's figures are eighth's: setup +0.085 ns, hold +0.047 ns,
456,331 um2, 79.54 mW, die 3,969,744 um2. Flat timing fails with eighth's
14 groups (setup 0.085 ns, hold 0.067 ns flat). The layout picture and the
congestion picture are eighth's, since the databases are the same.

Extra DRC rules on this layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off command's DRC check with the kit's extra rules switched on
(the variant configuration that ``make top-extra-drc`` writes, run by hand
in a scratch checkout whose build folder linked to eighth's databases, at
four cores, from 02:26 to 03:06) passed: 862 KLayout rules, no marker,
2,409 s. Eighth's ``6_final.odb`` is tenth's, so the reading holds for both.
Unlike the run on seventh's layout (6,853 s), the command found the slice's
own sign-off report beside the GDS and took the slices as black boxes
("black boxes, not checked inside: tcspc_slice"). The slice's own sign-off
runs the same 862 rules over the slice and passed on that GDS. Density was
not checked, as in every DRC run of the command.

Trial: the resets in shift timed as clocked inputs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Eight of flat timing's 14 groups are the slices' reset pins in shift, which
the top bounds with ``set_max_delay -ignore_clock_latency`` while the slice
model's recovery arcs hold the slice's insertion. In a scratch checkout on
eighth's databases, the shift constraints were changed to time ``rst_n``,
``link_rst_n`` and ``ring_rst_n`` as ``hclk`` inputs (input delay 0, no
bound, no hold waiver), and ``scripts/flat_timing.sh`` was run in shift at
the slow and fast corners (4 sessions side by side, about 5 min). The reset
groups then agreed within 0.036 to 0.040 ns, but the fast corner gained a
removal miss of -0.012 ns from ``rst_n`` to the ``tclk`` reset synchronizer
``u_clock_reset.u_tclk_early`` (the port's buffer alone, 0.108 ns, against
the ``tclk`` tree's 1.632 ns). That flop is where ``rst_n`` is asynchronous
by design, so the bound that the sign-off command prescribes for
asynchronous inputs stays, as the specification already says after the
trials of release-1.1-fifth. The constraint file was set back; nothing of
the trial was committed to the flow.

Clock report: the slice registers timed from the pin
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The project's clock report placed each slice's registers at the slice's clock
pin plus the insertion from the slice's own clock report, which is timed with
the driving cell of the slice's constraints at the clock port: 1.177 ns
(``hclk``) and 1.144 ns (``tclk``) at the slow corner, where the slice's timing
model and the top's tree step hold 1.083 and 0.987 ns. The slice's report now
adds ``from_pin`` rows from a second session per corner, timed from a 0.1 ns
edge at the clock pins without the driving cell (the views stage's way), and
the top's report places the slice registers by them. The rows' means equal the
views stage's insertion files to the last digit (1.083/0.987, 0.695/0.642,
0.478/0.447 ns at slow/typ/fast). Run on tenth's databases (both levels pass,
slice 12 s, top 32 s), the top's report changes only where the slice
registers count::

    slow corner             before                  from the pin
    match hclk              top 3.817, slices 3.977  top 3.817, slices 3.883 (-0.065)
    match tclk              top 3.842, slices 3.987  top 3.842, slices 3.830 (+0.012)
    skew hclk domain        0.473                    0.466
    skew tclk domain        0.358                    0.353

The ``tclk`` match, the top's registers within 0.012 ns of the slices', is
what the ``tdc_*`` groups of flat timing read (within 0.033 ns). The
integration tables' register arrivals follow (``tclk`` at slow 3.433 to
4.165 ns, was 3.573 to 4.325). The flow and the layout are untouched; the
rest of tenth's steps do not read the clock report, apart from the
integration tables, which were written again from the new report.

Flat timing: where the ``tdc_*`` groups' offset comes from
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both readings of ``scripts/flat_timing.sh`` now name the register that their
port budgets count from (commit 39fdb02). Run on tenth's and ninth's
databases in the functional mode at the slow corner (2 sessions each, about
3 min), with a probe copy of the script, not committed, that also listed the
hierarchical reading's ``tclk`` sinks and their active-edge arrivals as the
sign-off command's port budgets count them::

    run     flat reference (slice register)   hier reference                      hier mean
    tenth   f1_time[8] of u_slice3, 3.811     u_tclk_early.sync_second, 3.818    3.792
    ninth   f0_code[0] of u_slice2, 3.564     scan_lockup3_0_tclk_rclk, 3.514    3.519

    hier tclk sinks   4 flops of u_clock_reset     5 lock-up latches (GATE_N, opening edge)
    tenth             3.818                        3.688 3.724 3.783 3.798 3.867
    ninth             3.618                        3.400 3.423 3.445 3.445 3.489

The hierarchical reading takes the mean over the top's nine ``tclk`` sinks and
counts from the one nearest it at every corner. The four flops arrive
together, but the five lock-up latches lie 0.13 to 0.22 ns before them in
ninth and 0.13 ns before to 0.05 ns after them in tenth. In ninth the
reference was a latch 0.050 ns before the flat reference, which is the
offset of ninth's ``tdc_*`` groups (0.063 to 0.076 ns over the corners); in
tenth it was a flop within 0.007 ns of it. Ninth's record put the offset on
the tree's ``hclk`` aim; the aim moved the whole top, but what set the groups
apart is where the latches' taps ended and which sink fell nearest the mean.
A fix would aim each latch's tap by its opening edge at the flops' arrival
and the flops at the slices' registers, so that every sink of the small
population stands near the slices' mean. It is not made or run here.
