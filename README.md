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

![tcspc_top at global route](runs/tcspc_top_second_outline.png)

The top on its second outline at global route: the four slices in a row along
the north edge, the top's logic in the strip below them (colours by module,
queues and allocators in the middle), and the keep-out for the process and
temperature monitor in the south-east corner. Run `top-second-outline` in
`runs/`; the routed slice alone is `runs/tcspc_slice_east_column.png`, and
`runs/tcspc_top_second_outline_congestion.png` is the top's global-route
congestion.

**Status: the slice is signed off, the top is not.** The slice of the second
outline (775.20 x 979.02 um, its SRAM column on the east edge) ends its whole
`signoff` run in SIGNOFF PASS (29 checks, run `slice-east-column`), with
`QUEUE_DEPTH` 2 and the register file in sections in its bench. The top on
the second outline (3,181.44 x 1,277.64 um, 2.49:1, 4,064,735 um2) is routed
to GDS with no routing violation. It read +0.016 ns of setup and +0.022 ns of
hold at global route on a wire model fitted to sign-off extraction, and +0.63
ns of setup in the flow's final report on nominal extraction (run
`top-second-outline`); 17 nets stay over the router's antenna ratio, since the
router's pass after its own antenna repair stalled and is left out. Its
sign-off run (run `top-second-signoff`) meets setup (+0.304 ns) and hold
(+0.044 ns) in both modes at every corner and the die-area goal, and passes
LVS, routing, the kit's main DRC rules, crossings, equivalence, the bench,
coverage, mutants, gate-level simulation, power and IR; it misses on 11 slew
pins of one reset-bypass net, on 4 lock-up latch clock pins over the
clock-slew limit, and on 17 antenna nets.
The open items
stand in `signoff/pending` with their figures and causes. The kit's extra DRC
rules are not run at the top (`[decks] extra_rules = false`, printed by every
run): two of their decks ran on the whole die for nearly three hours without
ending. The slice's runs include them; the top's own logic has not been
checked against them.

The second outline changed the top's structure where the first one failed.
The register file lies in six sections beside the logic that uses them,
reached over a registered write bus, so that each clock gate sits with its
registers. `QUEUE_DEPTH` is 2, the value that the specification's sizing rule
gives; it loses 1.9e-4 of events with random bins and 3.0e-2 with Poisson
arrivals at 3.2 events per hclk cycle, and none in the rotation workload
(Specification, section Data flow and latency), a known weakness of the
chosen depth. The flow estimates wires with a model fitted to sign-off's
extraction (`runs/wire_rc_calibration.rst`) and repairs with the slice's
margins. The repair stage on the routed top (`make top-eco`,
`runs/top_eco.rst`) now reads the same slack as sign-off on the same wires; it
has not been run on the second outline.

`make signoff` rebuilds both levels and runs the sign-off command and the
project's checks. A clean checkout of it was started on this outline and
stopped in the top's detailed routing, at the stalled router pass; it has not
given a result.

The RTL is frozen at commit 6d569fe. From there on an RTL change needs a
reason from a report, a review or a failing test, named in its commit: the
depth and the register-file split name theirs. CI runs the coverage check at
the top with every push.

## Targets and measured results

The slice's figures come from its sign-off run on the second outline (run
`slice-east-column`, RTL and bench of commit 5a7e314), and the function figures
from the bench in that run and from CI (commit a77d229). The top's figures are
those of the second outline at global route where it has them, read on the
flow's wire model fitted to extraction, and otherwise the last sign-off of the
first outline (`top-base-signoff`), marked as such. Every run is recorded in
`runs/`.

| target | limit | measured | run |
|---|---|---|---|
| events per hclk cycle, spread traffic | 3.2 at least | 3.2 | bench, test=workload |
| dropped events, spread traffic | 0 | 0 | bench, test=workload |
| events per cycle aimed at one bank | 0.99 at least | 1.0 | bench, test=one_bank |
| page drain with `ro_ready` high (oclk cycles) | 2048 at most | 2048 | bench, test=drain |
| losses at `QUEUE_DEPTH` 2, random bins / Poisson (known weakness) | stated | 1.9e-4 / 3.0e-2 | cycle model, ten runs of 10^6 cycles |
| latency, TDC port to SRAM write (hclk cycles) | 14 at most | 11 | `tb/unit/latency_tb.sv` |
| slice sign-off | SIGNOFF PASS | SIGNOFF PASS | slice-east-column |
| slice setup, slow corner, OCV, func / shift (ns) | 0 at least | +0.721 / +13.047 | slice-east-column |
| slice hold, slow / typical / fast (ns) | 0 at least | +0.313 / +0.176 / +0.089 | slice-east-column |
| slice clock skew, hclk / tclk, slow (ns) | 0.6 at most | 0.229 / 0.234 | slice-east-column, `clock_report.sh` |
| slice insertion, slow, max (ns) | 2.7 at most | 1.313 | slice-east-column, `clock_report.sh` |
| hclk against tclk at crossing pairs, slice (ns) | 0.5 at most | 0.050 | slice-east-column, `clock_report.sh` |
| slice hold buffers (share of cell area) | 8% at most | 2.60% (343) | slice-east-column, `hold_buffers.sh` |
| slice static IR drop | 2.0% at most | 0.10% | slice-east-column |
| slice DRC, LVS, antennas, equivalence, crossings | clean | clean | slice-east-column |
| slice utilization at placement | 52% | 51.9% | CI, `check_floorplan.py` |
| slice die area (um2) | 760,000 at most | 758,936 | slice-east-column |
| top sign-off | SIGNOFF PASS | not signed off: the misses below stand in `signoff/pending` | top-second-signoff |
| top setup / hold, both modes, every corner (ns) | 0 at least | +0.304 / +0.044 (first outline: -1.960 / -0.0005) | top-second-signoff |
| top slew and capacitance misses | none | 11 slew pins and 1 capacitance pin (shift), all on one reset-bypass net (listed miss) | top-second-signoff |
| top clock slew, typical (ps) | 150 at most | 546 on 4 lock-up latch clock pins of 3,855 (listed miss) | top-second-signoff |
| top insertion from clock ports, slow, max (ns) | 5.1 at most | 4.243 (top registers, hclk) | top-second-signoff, `clock_report.sh` |
| top clock skew, hclk / tclk, slow (ns) | 0.6 at most | 0.553 / 0.311 | top-second-signoff, `clock_report.sh` |
| hclk against tclk at crossing pairs, top (ns) | 0.5 at most | 0.067 | top-second-signoff, `clock_report.sh` |
| top hold buffers | 10% at most | 0.22% (63 buffers) at global route; `hold_buffers.sh` fails on its log count (listed) | top-second-outline |
| top static IR drop | 1.0% at most | 0.12% (VDD), 0.10% (VSS) | top-second-signoff |
| top LVS, routing, DRC, antennas | clean | LVS, routing and the kit's main DRC rules clean, the extra rules not run at the top; 17 antenna nets (listed miss) | top-second-signoff |
| top utilization at placement | 52% | 46.2% (listed miss) | top-second-outline |
| die aspect ratio | about 2.5:1 | 2.49:1, 3,181.44 x 1,277.64 um | top-second-outline |
| top die area (um2) | 4,090,000 at most | 4,064,735 | top-second-signoff |
| channels between slices (um) | 40 at most | 20.16 | top-second-outline |
| nets across the middle of the die | recorded | 676 (1,109 on the first outline) | top-second-outline, `middle_crossings.py` |
| scan chains, shift through every chain | all | 2 of 2 (slice); 8 of 8 (top) | `scan_flush.sh`, `scan_flush_top.sh` |
| control outputs known after reset, four-state | all | 3 of 3 runs | `xcheck.sh`, CI |
| flat timing across both levels | met, and within 0.040 ns of each level | setup +0.304; hold -0.024 on the tclk to hclk transfer inside every slice; 48 of 168 slice port groups over the margin (listed miss) | top-second-signoff, `flat_timing.sh` |
| mutants caught (all / control) | 85% / 70% | 28 of 30 / 18 of 20 | CI, `signoff --only mutants` at the top |
| coverage, lines and branches | 90% | 99.3% / 99.3% | CI, `signoff --only coverage` at the top |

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
commit 30bc32a, run through `.ci/run` with an empty HOME and `CI_JOBS=6` on a
machine shared with the slice's flow run of `make signoff`, gave 12 passed, 0
failed in 7 min 48 s.

| step | lane | seconds |
|---|---|---|
| `top-mutants` | function | 461 |
| `top-coverage` | function | 159 |
| `top-function` | function | 141 |
| `slice-function` | function | 140 |
| `slice-place` | flow | 123 |
| `slice-floorplan-check` | flow | 1 |
| `slice-early` | flow | 10 |
| `top-synth` | flow | 39 |
| `top-early` | flow | 16 |
| `model-tests` | test | 6 |
| `unit-benches` | test | 61 |
| `reset-xcheck` | test | 13 |
| whole run | | 468 |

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
