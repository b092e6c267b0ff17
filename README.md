# Poerava-TCSPC

Poerava-TCSPC is the 32-channel TCSPC event router and histogrammer of a
spectral FLIM detector, built in IHP SG13G2 for a 120 MHz histogram clock.
Each TDC channel's micro-times are corrected for the dither code, shifted by
the channel's IRF offset, binned into 128 bins of the 25 ns laser period and
counted in 16-bit saturating bins. Two pages of 32 x 128 bins alternate: one
fills while the other is read out and cleared over a 32-bit valid/ready
stream. The design has two levels, four hardened slices (`tcspc_slice`, eight
front ends and a bank of four 512x16 two-port SRAMs each) under the top
(`tcspc_top`, queues, crossbar, page swap, drain, readout and register ring).

![tcspc_top, routed](runs/tcspc_top_release_1_2_first.png)

The routed top: the four slices in a row along the north edge, the top's
logic in the strip below them (colours by module, queues and allocators in
the middle), and the keep-out for the process and temperature monitor in the
south-east corner (run `release-1.2-first` in `runs/`).

## Status

`QUEUE_DEPTH` is 6, the only depth of the accepted range at which traffic
spread over channels and bins drops no event at 3.2 events per `hclk` cycle
with random bins as well as in rotation (Specification, section Top units).
The top is laid out for it on the outline of release 1.1, and the slice is
unchanged.

The latest whole run is release-1.2-first (`runs/release_1_2.rst`):
`make signoff` from a clean clone with an empty build folder, started on
commit ee15527 at 01:16 on 2026-12-26. It was stopped and started again
twice in the top's detailed routing, on commits 67589e0 and ae9615c, which
change only the routing stage, so the content stamps kept every stage before
it. The top is routed clean, with its GDS and hand-off views. The last
signed-off layout is that of release-1.1-thirteenth (commit d22ecc2), at
`QUEUE_DEPTH` 2.

| level | `signoff run` | verdict |
|---|---|---|
| `tcspc_slice` | whole run in `make signoff` | SIGNOFF FAIL on `record` alone: the bench's two new figures (`bench_random_events`, `bench_random_dropped_events`) were not yet in `runs/signoff.csv` |
| `tcspc_slice` | `--record` on the same databases | SIGNOFF PASS, 29 passed, record written |
| `tcspc_top` | whole run in `make signoff` | SIGNOFF FAIL, 26 passed: `slack` and `clocks` (below); `lvs` and `levels`, which found no passing run of the slice while the slice's run failed on `record` and its `--record` run rewrote that folder; `record`, whose figures moved with the new top |
| `tcspc_top` | `--record` on the same databases, after the slice's `--record` run | SIGNOFF FAIL, 28 passed: `clocks` fails, `slack` open (listed); `lvs`, `drc`, `levels` and `mutants` pass; record written. With the `clocks` row now in `signoff/pending` the same result reads SIGNOFF OPEN |

Its top, on sign-off's extraction: setup -0.032 ns at the slow corner in the
functional mode on one of 10,875 endpoints (+14.237 ns in shift), hold
+0.072 ns at the fast corner in both modes, static VDD drop 0.45%,
581,201 um2 of cells, 27,993 cells from synthesis. The flow's own final
report read +0.14 ns of setup. Power reads 38.85 mW, averaged over the whole
workload run, which now holds the random-bin part with its ring writes and
read-backs and the waits for its pages; release 1.1's 79.54 mW was averaged
over the rotation part alone, so the figure is low and is not comparable.
A power window on the rotation part (`traffic_start_ns` to `traffic_end_ns`)
is not yet set. The slice is that of
release 1.1: setup +0.635 ns, hold +0.093 ns, clock slew 106.5 ps, VDD drop
0.10%, 220,972 um2 of cells, 12.81 mW.

The top is not signed off. Two checks of the sign-off command fail, each in
`signoff/pending` with its cause and mend:

- `slack`: `scan_in[6]` to `u_slice3/scan_in[0]` misses the functional
  mode's 5.0 ns budget on scan ports by 0.032 ns. The repair buffer at the
  port drives 540 fF of wire to slice 3's pin, which the signal reaches with
  a 0.95 ns slew.
- `clocks`: two sinks of one leaf of the gated `bank_map1` clock, about
  790 um apart, see a clock slew of 175.6 ps at the typical corner against
  150 ps.

Both need a repeater or a split leaf, by a scripted ECO on the routed
database or in the flow; neither is made yet. Of the project's own checks,
the clock reports and hold-buffer counts pass at both levels (top: `hclk`
skew 0.477 ns, insertion at most 3.996 ns, hold buffers 0.20%), and the
top's floorplan check fails on utilization alone. The stricter antenna reading finds no marker at either level. The scan flush (2 of 2 and 8 of 8 chains), the four-state reset check and the hand-off constraints check pass. Flat timing fails: flat setup -0.063 ns at the slow corner in the functional mode, hold +0.072 ns, and 36 of 168 slice port groups differ from the hierarchical reading by more than 0.040 ns. `make signoff` ended with 13 of 17 steps passing (both sign-off runs, the top's floorplan and flat timing failing) at 05:44.

**Open.** These stand in `signoff/pending` with their figures and causes:

- Top utilization at placement is 65.3% against 52% (539,002 um2 of cells
  over 825,868 um2 of core beside the slices and the keep-out). At 52% the
  depth-6 top needs a die of about 4,180,000 um2, over the die-area limit of
  4,090,000 um2, which was set for the top at depth 2. The tallest strip
  that the limit allows gave 58.6% and a `hclk` tree over the insertion and
  skew targets (`runs/top_depth_six.rst`).
- Flat timing on the depth-6 top: setup -0.063 ns at the slow corner, and 36
  of 168 slice port groups differ from the hierarchical reading by more than
  0.040 ns, against 14 on the depth-2 top of release-1.1-thirteenth. The new
  groups (such as `u_slice3/tdc_time` and `tdc_dither`, 0.05 to 0.06 ns)
  were not yet analysed.

**Known weaknesses.**

- Poisson arrivals at 3.2 events per `hclk` cycle lose 2.3e-4 of events at
  depth 6, and some at every depth of the accepted range (cycle model, ten
  runs of 10^6 cycles).
- In the cycle model's random runs a queue of depth 6 held six events, so
  the depth has no entry to spare, although no event met a full queue.
- The mutation check leaves five survivors at the top: four that no test of
  the specified behaviour can see, and one in queue entry 4 that writes only
  the bin of an empty entry (`runs/bench_mutants.rst`).
- The kit's extra DRC rules are not run at the top in sign-off
  (`[decks] extra_rules = false`, printed by every run), since two of their
  decks ran on the whole die for nearly three hours without ending. The
  slice's runs include them.

The RTL is frozen at commit 6d569fe. From there on an RTL change names its
reason in its commit: the register-file split a report, the queue depth the
failing random-bin workload.

**ECO scripts.** `flow/tcspc_top/eco.tcl` (`make top-eco`, flow variant
`eco`) is the repair stage written for the routed top of run top-routed on
the first outline (`runs/top_eco.rst`). The current layout does not need it.
It stays outside `make signoff` and CI, and it runs at commit 4b7fb70.

Release 1.0 is tagged `v1.0`: `make signoff` on a fresh clone of commit
da103a3 (run release-1.0, `runs/release_1_0.rst`), on the second outline
at `QUEUE_DEPTH` 2, which drops events in spread traffic with random bins.

## Targets and measured results

Every figure below comes from run release-1.2-first (sign-off, the project's
checks and the hold-fix summary), except the losses, which come from the
cycle model, and the latency, from its unit bench. Every run is recorded in
`runs/`.

| target | limit | measured | source |
|---|---|---|---|
| events per hclk cycle, spread traffic | 3.2 at least | 3.2 | bench, test=workload |
| dropped events, spread traffic, rotation and random bins | 0 | 0 of 192,000 random-bin events, 0 in rotation | bench, test=workload |
| losses at `QUEUE_DEPTH` 6, random bins / Poisson | stated | 0 / 2.3e-4 | cycle model, ten runs of 10^6 cycles |
| events per cycle aimed at one bank | 0.99 at least | 1.0 | bench, test=one_bank |
| page drain with `ro_ready` high (oclk cycles) | 2048 at most | 2048 | bench, test=drain |
| latency, TDC port to SRAM write (hclk cycles) | 14 at most | 11 | `tb/unit/latency_tb.sv` |
| sign-off, slice / top | SIGNOFF PASS | PASS (`--record`) / not signed off, `slack` and `clocks` fail (listed misses) | `signoff run` |
| setup slack, slow corner, OCV, func, slice / top (ns) | 0 at least | +0.635 / -0.032 on 1 of 10,875 endpoints (listed miss) | sign-off |
| setup slack, shift, slice / top (ns) | 0 at least | +12.130 / +14.237 | sign-off |
| hold slack, slow / typical / fast, slice (ns) | 0 at least | +0.342 / +0.188 / +0.093 | sign-off |
| hold slack, slow / typical / fast, top (ns) | 0 at least | +0.207 / +0.124 / +0.072 | sign-off |
| clock slew, typical corner, slice / top (ps) | 150 at most | 106.5 / 175.6 on 2 of 4,879 clock pins (listed miss) | sign-off |
| static IR drop, slice / top | 2.0% / 1.0% at most | 0.10% / 0.45% | sign-off |
| DRC, LVS, antennas, routing, equivalence, crossings | clean | clean at both levels (extra DRC rules at the slice only; the top's LVS and DRC from its `--record` run) | sign-off |
| utilization at placement, slice / top | 52% | 51.9% (CI) / 65.3% (listed miss, run top-depth-six) | `check_floorplan.py`, `check_floorplan_top.py` |
| die area, slice / top (um2) | 760,000 / 4,090,000 at most | 758,936 / 3,969,744 | sign-off goals (slice), `check_floorplan_top.py` (top-depth-six) |
| die aspect ratio | about 2.5:1 | 2.54:1, 3,172.80 x 1,251.18 um | `check_floorplan_top.py` (top-depth-six) |
| channels between slices (um) | 40 at most | 12.96 | `check_floorplan_top.py` (top-depth-six) |
| mutants caught (all / control), top | 85% / 70% | 90% / 90% | sign-off |
| coverage, lines and branches, top | 90% | 99.33% / 99.29% | sign-off `--only` on the bench of commit 8032935 |
| power, workload, slice / top (mW) | reported | 12.81 / 38.85 (the top's over the whole workload run, see above) | sign-off |
| clock skew, hclk / tclk, slow, slice / top (ns) | 0.6 at most | 0.224 / 0.238, 0.477 / 0.482 | `clock_report.sh` |
| insertion, slow, max: slice / top from its ports (ns) | 2.7 / 5.1 at most | 1.315 / 3.996 | `clock_report.sh` |
| hclk against tclk at crossing pairs, slice / top (ns) | 0.5 at most | 0.127 / 0.094 | `clock_report.sh` |
| hold buffers, slice / top (share of cell area) | 8% / 10% at most | 4.91% (665) / 0.20% (72) | `hold_buffers.sh` |
| scan chains, shift through every chain | all | 2 of 2 (slice); 8 of 8 (top) | `scan_flush.sh`, `scan_flush_top.sh` |
| control outputs known after reset, four-state | all | 3 of 3 runs | `xcheck.sh` |
| flat timing across both levels | met, and within 0.040 ns of each level | setup -0.063, hold +0.072; 36 of 168 slice port groups over the margin (listed miss) | `flat_timing.sh` | `scan_flush*.sh`, `xcheck.sh`, `flat_timing.sh` |

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `tb/` | the self-checking top-level testbench; `tb/unit/` unit benches |
| `model/` | Python reference model, allocator cycle model, front-end case generator |
| `formal/` | Murphi models of the page protocol and the increment pipeline |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | OpenROAD-flow-scripts configuration and hook scripts by level |
| `scripts/` | floorplan checks, CI steps, unit-bench runner |
| `signoff/` | sign-off configuration of each level; the `*.limits.toml` files are the specification's and are not edited |
| `designs/` | the design description of each level for `signoff` |
| `doc/` | specification, interface, design review, integration notes, model notes |
| `runs/` | table of runs and a record of each run that decided something |
| `tests/` | model tests (`tests/model`), test inputs written by the project (`tests/cases`) |

## Tools

The build needs OpenROAD-flow-scripts (`$FLOW_HOME`), the IHP SG13G2 kit
(`$PDK_ROOT`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout,
Python 3 with numpy and pytest, and the machine's `signoff` command, which is
the project's sign-off. `make model` also needs rumur (Debian package).

## Use

The test command is `make ci`, which `.ci/run` calls after installing whatever
it lacks of make, pytest and numpy. Its steps run in three lanes side by side,
each step with its own log in `build/ci/`. The function lane holds four
`signoff run` calls of their own: `lock,design,bench` at the top, `coverage`
and `mutants` at the top, and `lock,design,bench` at the slice. The flow lane
takes the slice through placement, then runs its floorplan check and
`signoff run --early` on it, the top's synthesis on the placed slice's views
and `signoff run --early` on the top's netlist. The test lane runs the model
tests, the unit benches and the four-state reset check. Every step runs even
after another has failed, and a step that never ends counts as failed.
`CI_JOBS` (15 by default) gives the cores that the function checks share, and
the flow adds its own eight threads during placement. Each function check
compiles its own Verilator build of the top's bench. The bench keeps the
variables of its forked marker loop at module level, so that Verilator inlines
it. With them local to their task, one C++ file of the bench took about 25
minutes to compile in every build and CI took 34 minutes. A fresh clone of
commit c73c387, run through `.ci/run` with an empty HOME and `CI_JOBS=6` on a
machine shared with the top's detailed routing in run `release-1.0`, gave 12
passed, 0 failed in 8 min 24 s. The same on commit ff12c46 with `CI_JOBS=5`,
beside the slice flow of run release-1.1-second, gave 12 passed, 0 failed in
21 min 17 s, and on commit de0af6c with `CI_JOBS=4`, on a replacement machine
(Debian 13) beside the flow of run release-1.1-seventh, 12 passed, 0 failed
in 21 min 38 s. Commit 91d60f3, from a fresh clone with an empty HOME and
`CI_JOBS=6` beside the flow of run release-1.1-eleventh, gave 12 passed,
0 failed in 9 min 7 s, and commit 31f17de, in the same way beside the flow of
run release-1.1-twelfth, 12 passed, 0 failed in 8 min 12 s. Commit 0fbea7d,
whose bench adds 60,000 `hclk` cycles of random bins to the workload run,
gave 12 passed, 0 failed in 13 min 5 s in the same way beside the top's
detailed routing in run release-1.2-first. The step times below are those of
commits c73c387 and 91d60f3.

| step | lane | seconds, c73c387 | seconds, 91d60f3 |
|---|---|---|---|
| `top-mutants` | function | 503 | 546 |
| `top-coverage` | function | 176 | 193 |
| `top-function` | function | 161 | 169 |
| `slice-function` | function | 163 | 171 |
| `slice-place` | flow | 127 | 155 |
| `slice-floorplan-check` | flow | 2 | 2 |
| `slice-early` | flow | 12 | 13 |
| `top-synth` | flow | 44 | 47 |
| `top-early` | flow | 19 | 18 |
| `model-tests` | test | 10 | 7 |
| `unit-benches` | test | 67 | 72 |
| `reset-xcheck` | test | 14 | 18 |
| whole run | | 504 | 546 |

| target | does |
|---|---|
| `make slice-synth`, `slice-floorplan`, `slice-place`, `slice-cts`, `slice-grt` | slice flow stages, each from the saved database of the one before |
| `make slice-route`, `slice-fill`, `slice-final`, `slice-views`, `slice-scan`, `slice-picture` | slice routing, GDS, hand-off views, scan flush, pictures |
| `make top-synth`, `top-floorplan`, `top-place`, `top-cts`, `top-grt` | top flow stages; scan is stitched in placement |
| `make top-route`, `top-fill`, `top-final`, `top-views`, `top-picture` | top routing, GDS, hand-off views, pictures |
| `make top-eco` | the repair stage on the routed top, as flow variant `eco` (not used by sign-off; `runs/top_eco.rst`) |
| `make views` | the hand-off views of both levels under `build/views/` |
| `make signoff` | both levels from a clean checkout, then `signoff run` at each level and the project's own checks (`scripts/signoff_all.sh`) |
| `make top-floorplan-check`, `top-early` | the top's floorplan check and early sign-off run |
| `make function`, `make unit`, `make xcheck` | `signoff` function checks at both levels, unit benches, four-state reset check |
| `make model` | Murphi models (outside CI) |

A stage is redone when the content of its inputs changes, not their dates.
`build/` may be a link to a cache folder.

## The project's own checks

`make signoff` runs these after the sign-off command, on each level's routed
database and its sign-off parasitics. Each was seen to fail on a bad input
(`runs/checks_seen_to_fail.rst`).

| script | judges |
|---|---|
| `scripts/check_floorplan.py`, `check_floorplan_top.py` | floorplan, macros, pins, utilization |
| `scripts/clock_report.sh LEVEL` | insertion and skew per domain and corner, hclk against tclk at every crossing register pair, SRAM and slice clock pins against their neighbours |
| `scripts/hold_buffers.sh LEVEL` | hold-buffer area per corner, split into cross-domain, macro, scan and other paths |
| `scripts/flat_timing.sh` | the top timed flat with every slice from its own netlist and parasitics, against each level's report |
| `scripts/scan_flush.sh`, `scan_flush_top.sh` | a random pattern shifted through every chain of the final netlists |
| `scripts/xcheck.sh` | a four-state Icarus simulation of both levels in which no control output is unknown after reset |
| `scripts/handoff_constraints.sh` | the top's delivered `tcspc_top.sdc`, read with the delivered netlist in OpenSTA alone and an empty environment, loads to its end and holds `scan_en` at 0 |
