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

![tcspc_top routed](runs/tcspc_top_final.png)

The routed top: the four slices in a row along the north edge, the top's
logic in the strip below them (colours by module, queues and allocators in the
middle), and the keep-out for the process and temperature monitor in the
south-east corner. Run `top-routed` in `runs/`; the routed slice alone is
`runs/tcspc_slice_final.png`, and `runs/tcspc_top_congestion.png` is the top's
global-route congestion.

**Status: the slice is signed off, the top is not.** The slice's whole
`signoff` run ends in SIGNOFF PASS (29 checks, run `slice-final-signoff`).
The top is routed to GDS with its views, on the slice's views, and its whole
`signoff` run (run `top-base-signoff`) has a verdict: SIGNOFF FAIL, where the
only failed check, `drc`, failed because its pending row had nothing left
under it; that row has since been removed. LVS, antennas, the kit's main DRC
rules over the whole die, equivalence, the bench and its goals, coverage,
mutants, gate-level simulation, power and IR pass. Slack, electrical and
clocks stay open in `signoff/pending` with their figures and causes: setup and
slew on the enables of the register file's clock gates, capacitance on the
drain address to the slices, and clock slew in the register file. The kit's
extra DRC rules are not run at the top (`[decks] extra_rules = false`, printed
by every run): two of their decks ran on the whole die for nearly three hours
without ending. The slice's runs include them; the top's own logic has not been
checked against them.

A repair stage on the routed top (`make top-eco`, `runs/top_eco.rst`) sizes
drivers up on extracted wires and routes the top again. Sign-off reads its
layout at -0.161 ns of setup on 4 endpoints, hold met, no slew miss and 3
capacitance misses (run `top-eco-signoff`), but that layout lost the router's
minimum-area patches, because the stage wrote its database after its closing
extraction, and fails the routing check on 9,872 wires. The stage now writes
the database first and has not been run again, so sign-off, the views and the
project's checks read the flow's result. The project's own checks were run on both levels' routed layouts one
by one. `make signoff` rebuilds both levels and runs the sign-off command and
all of these checks, and has not been run whole from a clean checkout.

The RTL is frozen at commit 6d569fe. From there on an RTL change needs a
reason from a report, a review or a failing test, named in its commit. CI
runs the coverage check at the top with every push.

## Targets and measured results

The RTL and bench behind these figures are those of commit 30323c1 (the RTL
of 6d569fe); the layout figures come from the runs named, recorded in `runs/`.
`bench` is `signoff run signoff/tcspc_top.toml --only bench`.

| target | limit | measured | run |
|---|---|---|---|
| events per hclk cycle, spread traffic | 3.2 at least | 3.2 | bench, test=workload |
| dropped events, spread traffic | 0 | 0 | bench, test=workload |
| events per cycle aimed at one bank | 0.99 at least | 1.0 | bench, test=one_bank |
| page drain with `ro_ready` high (oclk cycles) | 2048 at most | 2048 | bench, test=drain |
| latency, TDC port to SRAM write (hclk cycles) | 14 at most | 11 | `tb/unit/latency_tb.sv` |
| slice sign-off | SIGNOFF PASS | SIGNOFF PASS | slice-final-signoff |
| slice setup, slow corner, OCV, func / shift (ns) | 0 at least | +0.743 / +12.196 | slice-final-signoff |
| slice hold, slow / typical / fast (ns) | 0 at least | +0.297 / +0.164 / +0.076 | slice-final-signoff |
| slice clock skew, hclk / tclk (ns) | 0.6 at most | 0.196 / 0.188 | slice-record, `clock_report.sh` |
| slice insertion, slow, max (ns) | 2.7 at most | 1.394 | slice-record, `clock_report.sh` |
| hclk against tclk at crossing pairs, slice (ns) | 0.5 at most | 0.152 | slice-record, `clock_report.sh` |
| slice hold buffers (share of cell area) | 8% at most | 2.58% | slice-record, `hold_buffers.sh` |
| slice static IR drop | 2.0% at most | 0.15% | slice-final-signoff |
| slice DRC, LVS, antennas, equivalence, crossings | clean | clean | slice-final-signoff |
| slice utilization | 52% | 52.0% | CI, `check_floorplan.py` |
| top sign-off | SIGNOFF PASS | not signed off: the misses below stand in `signoff/pending` | top-base-signoff |
| top setup, slow corner (ns) | 0 at least | -1.960 (listed miss) | top-base-signoff |
| top hold, fast corner (ns) | 0 at least | -0.0005 (listed miss) | top-base-signoff |
| top slew and capacitance misses, slow corner | none | 64 slew and 70 capacitance pins, and fanout (listed miss) | top-base-signoff |
| top clock slew, typical (ps) | 150 at most | 431 on 52 pins (listed miss) | top-base-signoff |
| top insertion from clock ports, slow, max (ns) | 5.1 at most | 3.659 (slice registers), 3.630 (top registers) | top-routed, `clock_report.sh` |
| top clock skew, hclk / tclk (ns) | 0.6 at most | 0.552 / 0.394 | top-routed, `clock_report.sh` |
| hclk against tclk at crossing pairs, top (ns) | 0.5 at most | 0.229 | top-routed, `clock_report.sh` |
| top hold buffers | 10% at most | 0.12% (35 buffers, scan) | top-routed, `hold_buffers.sh` |
| top static IR drop | 1.0% at most | 0.09% (VDD), 0.10% (VSS) | top-base-signoff |
| top DRC, LVS, antennas | clean | LVS, antennas and the kit's main DRC rules clean; the extra rules not run at the top | top-base-signoff |
| top utilization | 52% | 40.4% (listed miss) | top-routed |
| die aspect ratio | about 2.5:1 | 2.13:1, 3041 x 1429 um (listed miss) | top-routed |
| channels between slices (um) | 40 at most | 20.16 | top-routed |
| scan chains, shift through every chain | all | 2 of 2 (slice), 8 of 8 (top) | `scan_flush.sh`, `scan_flush_top.sh` |
| control outputs known after reset, four-state | all | 3 of 3 runs | `xcheck.sh` |
| flat timing across both levels | met | setup -1.960, and -0.559 on a scan input into a slice; hold -0.0005 (listed miss) | `flat_timing.sh`, top-base-signoff |
| mutants caught (all / control) | 26 of 30 / 14 of 20 | 29 / 19 | `signoff --only mutants` at the top |
| coverage, lines and branches | 90% | passed | `signoff --only coverage` at the top, in CI |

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
commit a77d229, run through `.ci/run` with an empty HOME and `CI_JOBS=6` on a
machine shared with a top flow run, gave 12 passed, 0 failed in 15 minutes.

| step | lane | seconds |
|---|---|---|
| `top-mutants` | function | 895 |
| `top-coverage` | function | 328 |
| `top-function` | function | 291 |
| `slice-function` | function | 290 |
| `slice-place` | flow | 298 |
| `slice-floorplan-check` | flow | 2 |
| `slice-early` | flow | 21 |
| `top-synth` | flow | 70 |
| `top-early` | flow | 36 |
| `model-tests` | test | 18 |
| `unit-benches` | test | 138 |
| `reset-xcheck` | test | 43 |
| whole run | | 895 |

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
