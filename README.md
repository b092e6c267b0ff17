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

![tcspc_top, routed](runs/tcspc_top_release_1_1_eighth.png)

The routed top: the four slices in a row along the north edge, the top's
logic in the strip below them (colours by module, queues and allocators in
the middle), and the keep-out for the process and temperature monitor in the
south-east corner (run `release-1.1-eighth` in `runs/`, whose databases run
`release-1.1-tenth` built again byte for byte).

## Release 1.0

Release 1.0 is tagged `v1.0`. Its layout, views and figures all come from run
`release-1.0`: `make signoff` on a fresh clone of commit da103a3 with an empty
build folder (`runs/release_1_0.rst`). The commits after da103a3 change only
the bench, the documents and the record, and `make views` on the release
commit in that clone rebuilt no stage.

| level | `signoff run` | verdict |
|---|---|---|
| `tcspc_slice` | whole run in `make signoff` | SIGNOFF PASS, 30 passed |
| `tcspc_slice` | `--release` | SIGNOFF PASS, 30 passed |
| `tcspc_top` | whole run in `make signoff` | SIGNOFF FAIL on `record` alone, which held the second outline's figures |
| `tcspc_top` | `--record` on the same databases | SIGNOFF PASS, 30 passed, record written |
| `tcspc_top` | `--release` | SIGNOFF PASS, 31 passed (record compared) |

**Closed.** Both levels pass every check of the sign-off command, with the
die-area goals and the record: timing in both modes at every corner, slew,
capacitance and fanout, clock slew and port skew, antennas, LVS, routing, the
kit's DRC rules (the main rules only at the top), crossings, equivalence, the
bench, coverage, mutants, gate-level simulation, power and IR. The hand-off
views are built by make (below), the hold-fix summary is in `doc/hold_fix.rst`
and the integration notes in `doc/integration.rst`.

**Open since release 1.0.** The flow builds the top on the third outline: a
band of two row heights above the slices holds the 672 TDC port buffers in a
row 0.84 um above them, and a channel west of slice 0 carries one more
TopMetal1 pair (commit 68c421c, `runs/top_west_channel.rst`). The die is
3,172.80 x 1,251.18 um (2.54:1, 3,969,744 um2) and the top's utilization at
placement 51.3%. Commit 94ddd8d gives the top's hclk scan lock-up latches
taps of their own and splits clock leaves whose sinks span over 500 um.
Commits 325d05d and b6bf04c read the slices' clock insertion, which the top's
tree is aimed with, as the slice's timing model holds it, and give the tree a
lead per clock.

Commit 70dda10 gives the top's antenna stage a last repair against
cumulative limits 10% under the kit's, and commit 19c9902 repeats the rounds
at the kit's limits after it. Commit fc967d2 timed the slice's model from the
clock slews that the top delivers. Built whole in run release-1.1-ninth it
left 34 flat-timing groups over the margin, so it is reverted. The
`tdc_*` groups there hinged on a lock-up latch whose tap ended 0.05 ns
before the flat reading's reference (record of release-1.1-tenth). Commit
91d60f3 has the project's clock report place the slice registers by their
insertion from the clock pin, as the slice's timing model holds it, and
commit 39fdb02 has both flat-timing readings name their reference
registers.

Commit a5d9d50 makes `tcspc_top.sdc`, read as it stands, the functional mode
that is signed off (`scan_en` held at 0); only the layout flow sets
`SCAN_ENABLE_FREE` and leaves `scan_en` free. The top's functional models are
written in that mode; the slice's keep `scan_en` free, since the top's flow
and sign-off read one slice model a corner in both modes (Integration notes,
section Views and corners).

The latest whole run is release-1.1-thirteenth (`runs/release_1_1.rst`):
`make signoff` from a clean clone of commit d22ecc2 with an empty build
folder, from 20:43 on 2026-12-24, 2 h 29 min, after release-1.1-twelfth
(commit a5d9d50, the first on this machine). The commits after d22ecc2
change only the records. The top's final database is that of
release-1.1-eleventh (commit 91d60f3), tenth and eighth byte for byte, and
every figure below is the same in those runs; the top's functional models
and its delivered constraints are new since twelfth.

| level | `signoff run` | verdict |
|---|---|---|
| `tcspc_slice` | whole run in release-1.1-thirteenth's `make signoff` | SIGNOFF PASS, 30 passed (lock and record compared) |
| `tcspc_top` | whole run in release-1.1-thirteenth's `make signoff` | SIGNOFF PASS, 31 passed (lock and record compared) |

Its top: setup +0.085 ns and hold +0.047 ns over both modes and every
corner, clock slew 82.3 ps, VDD drop 0.458%, 456,331 um2 of cells,
79.54 mW. 16 of the 17 project steps pass, the stricter antenna reading
(no marker) and the hand-off constraints check among them. Flat timing
fails. It meets setup and hold, but
14 of 168 slice port groups differ from the hierarchical reading by more
than 0.040 ns. Eight are the slices' resets in shift (1.06 ns), where the
reset bound ignores clock latency while the slice model's recovery arcs hold
the slice's own insertion. The specification gives the resets no port
budget to time them otherwise. The rest came from the model's 0.1 ns clock
edge (up to 0.026 ns on every `hclk` group) and from the port budgets'
reference registers (0.018 ns on `scan_in`). Models re-timed with the
delivered edges on release-1.1-seventh's databases left 9 groups over the
margin, the eight resets and `ev_valid` at 0.040 ns, but not with the tree
built on them (release-1.1-ninth) (specification, section
Flat and hierarchical timing; `signoff/pending`).

The kit's extra DRC rules, which the sign-off runs leave out at the top, ran
over release-1.1-seventh's top by `make top-extra-drc` and passed (1 h 54 min
at three cores). They ran again, with the same variant configuration, over
eighth's top, which is tenth's, and passed (40 min at four cores, the slices
taken as black boxes since their own sign-off runs the same rules and passed
on that GDS).

The list of release 1.0's misses below is release 1.0's. The earlier attempts on the third outline are in the same
record. Release 1.0's figures below are of the second outline (commit
da103a3), not of what the current flow builds.

**Open.** Three of the project's own bars at the top are missed and stand in
`signoff/pending` with their figures and causes, with one antenna finding
below:

- Top utilization is 46.3% against 52%. The keep-out needs a strip of 260 um,
  and the top's cells fill 52% of a strip of about 250 um, so the target
  cannot be met at this depth and register-file split (two outlines tried).
- The top's clock skew is 0.666 ns on `tclk` and 0.654 ns on `hclk` at the
  slow corner (bar 0.6, `scripts/clock_report.sh`). Five lock-up latches
  0.8 to 2.2 mm apart share one net of the `tclk` tree. On `hclk` the flow
  balanced the top's registers against the midpoint of the slice model's
  clock-tree arcs (1.05 ns behind the pin), while the slice's registers
  average 1.18 ns, and the slice pins arrive 0.13 ns later on extracted wires
  than on the flow's estimate.
- Flat and hierarchical timing differ by more than 0.040 ns on 42 of 168
  slice port groups, up to 0.95 ns on `trst_n` in shift. Flat timing itself
  meets setup (+0.132 ns) and hold (+0.061 ns).

A stricter reading of the kit's antenna deck, which leaves diode protection
out of its count, was run once on the top's GDS and found one net over the
limit (`scan_en` of `u_slice3`, a ratio of 633 against 200 on the hold cell at
that slice pin), listed in `signoff/pending` and not yet repaired. The sign-off
command's own antenna check passes.

The kit's extra DRC rules are not run at the top (`[decks] extra_rules =
false`, printed by every run): two of their decks ran on the whole die for
nearly three hours without ending. The slice's runs include them; the top's
own logic has not been checked against them.

`QUEUE_DEPTH` is 2, the value that the specification's sizing rule gives; it
loses 1.9e-4 of events with random bins and 3.0e-2 with Poisson arrivals at
3.2 events per hclk cycle, and none in the rotation workload (Specification,
section Data flow and latency), a known weakness of the chosen depth, which
misses the requirement of no drops in spread traffic. The
mutation check leaves four survivors that no test of the specified behaviour
can see (`runs/bench_mutants.rst`).

The RTL is frozen at commit 6d569fe. From there on an RTL change needs a
reason from a report, a review or a failing test, named in its commit: the
depth and the register-file split name theirs.

## Targets and measured results

Every figure below comes from run `release-1.0` (sign-off, the project's
checks and the hold-fix summary), except the function figures, which come
from the bench in that run and from CI on commit c73c387, and the latency,
from its unit bench. Every run is recorded in `runs/`.

| target | limit | measured | source |
|---|---|---|---|
| events per hclk cycle, spread traffic | 3.2 at least | 3.2 | bench, test=workload |
| dropped events, spread traffic (rotation workload) | 0 | 0 | bench, test=workload |
| events per cycle aimed at one bank | 0.99 at least | 1.0 | bench, test=one_bank |
| page drain with `ro_ready` high (oclk cycles) | 2048 at most | 2048 | bench, test=drain |
| losses at `QUEUE_DEPTH` 2, random bins / Poisson (known weakness) | stated | 1.9e-4 / 3.0e-2 | cycle model, ten runs of 10^6 cycles |
| latency, TDC port to SRAM write (hclk cycles) | 14 at most | 11 | `tb/unit/latency_tb.sv` |
| sign-off, slice / top | SIGNOFF PASS | PASS / PASS (`--record`), release bars in the table above | `signoff run` |
| setup slack, slow corner, OCV, func, slice / top (ns) | 0 at least | +0.635 / +0.240 | sign-off |
| setup slack, shift, slice / top (ns) | 0 at least | +12.130 / +13.162 | sign-off |
| hold slack, slow / typical / fast, slice (ns) | 0 at least | +0.342 / +0.188 / +0.093 | sign-off |
| hold slack, slow / typical / fast, top (ns) | 0 at least | +0.176 / +0.118 / +0.050 | sign-off |
| clock slew, typical corner, slice / top (ps) | 150 at most | 106 / 117 | sign-off |
| slice clock skew, hclk / tclk, slow (ns) | 0.6 at most | 0.224 / 0.238 | `clock_report.sh` |
| top clock skew, hclk / tclk, slow (ns) | 0.6 at most | 0.654 / 0.666 (listed miss) | `clock_report.sh` |
| insertion, slow, max: slice / top from its ports (ns) | 2.7 / 5.1 at most | 1.315 / 4.880 | `clock_report.sh` |
| hclk against tclk at crossing pairs, slice / top (ns) | 0.5 at most | 0.127 / 0.125 | `clock_report.sh` |
| hold buffers, slice / top (share of cell area) | 8% / 10% at most | 4.91% (665) / 1.76% (506) | `hold_buffers.sh`, `doc/hold_fix.rst` |
| static IR drop, slice / top | 2.0% / 1.0% at most | 0.10% / 0.10% | sign-off |
| DRC, LVS, antennas, routing, equivalence, crossings | clean | clean at both levels (extra DRC rules at the slice only) | sign-off |
| utilization at placement, slice / top | 52% | 51.9% / 46.3% (listed miss) | `check_floorplan.py`, `check_floorplan_top.py` |
| die area, slice / top (um2) | 760,000 / 4,090,000 at most | 758,936 / 4,064,735 | sign-off goals |
| die aspect ratio | about 2.5:1 | 2.49:1, 3,181.44 x 1,277.64 um | `check_floorplan_top.py` |
| channels between slices (um) | 40 at most | 20.16 | `check_floorplan_top.py` |
| scan chains, shift through every chain | all | 2 of 2 (slice); 8 of 8 (top) | `scan_flush.sh`, `scan_flush_top.sh` |
| control outputs known after reset, four-state | all | 3 of 3 runs | `xcheck.sh` |
| flat timing across both levels | met, and within 0.040 ns of each level | setup +0.132, hold +0.061; 42 of 168 slice port groups over the margin (listed miss) | `flat_timing.sh` |
| power, workload, slice / top (mW) | reported | 12.85 / 80.00 | sign-off |
| mutants caught (all / control), top | 85% / 70% | 28 of 30 / 18 of 20 | sign-off |
| coverage, lines and branches, top | 90% | 99.3% / 99.3% | sign-off |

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
run release-1.1-twelfth, 12 passed, 0 failed in 8 min 12 s. The step times below are those of commits c73c387
and 91d60f3.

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
