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

![tcspc_slice routed](runs/tcspc_slice_final.png)

The routed slice: the four SRAMs in one column on the west edge with their
page units in the two channels, the eight front ends and the rest of the
logic east of it (colours by module). Run `slice-routed` in `runs/`.

**Status: not signed off.** The slice is routed to GDS, and its first full
`signoff` run passes timing in both modes at every corner, DRC, LVS,
antennas, IR drop, clocks, coverage and mutants; gatesim, equivalence,
crossings, structure, electrical and record failed on causes that are listed
in `signoff/pending` with their fixes, which have not been rerun. The top is
placed and taken through its clock tree on estimated slice views, and is not
routed.

## Targets and measured results

The RTL and bench behind these figures are those of commit 30323c1; the layout figures come from the runs named. Each names the run that gave it:
`runs/` holds the record of each layout run, `bench` is
`signoff run signoff/tcspc_top.toml --only bench`.

| target | limit | measured | run |
|---|---|---|---|
| events per hclk cycle, spread traffic | 3.2 at least | 3.2 | bench, test=workload |
| dropped events, spread traffic | 0 | 0 | bench, test=workload |
| events per cycle aimed at one bank | 0.99 at least | 1.0 | bench, test=one_bank |
| page drain with `ro_ready` high (oclk cycles) | 2048 at most | 2048 | bench, test=drain |
| latency, TDC port to SRAM write (hclk cycles) | 14 at most | 11 | `tb/unit/latency_tb.sv` |
| slice setup, slow corner, OCV, func / shift (ns) | 0 at least | +0.628 / +12.276 | slice-routed (signoff) |
| slice hold, slow / typical / fast (ns) | 0 at least | +0.183 / +0.073 / +0.007 | slice-routed (signoff) |
| slice clock skew (ns) | 0.6 at most | 0.381 | slice-routed (signoff) |
| slice insertion, mean at slow (ns) | 2.7 at most | 1.265 | slice-routed (signoff) |
| hclk against tclk at crossing pairs, slice (ns) | 0.5 at most | 0.156 | slice-one-column (global route) |
| slice hold buffers (share of cell area) | 8% at most | 1.25% | slice-one-column (global route) |
| slice static IR drop | 2.0% at most | 0.18% | slice-routed (signoff) |
| slice DRC, LVS, antennas | clean | clean | slice-routed (signoff) |
| slice utilization | 52% | 51.9% | slice-one-column (placement) |
| top utilization | 52% | 51.5% (estimate, stand-in slice view) | top placement, first round |
| top setup, slow corner (ns) | 0 at least | -0.615 before repair (estimate) | top placement, first round |
| channels between slices (um) | 40 at most | 20.16 | top placement, first round |
| die aspect ratio | about 2.5:1 | 2.31:1 (3041 x 1315 um) | top placement, first round |
| top insertion from clock ports (ns) | 5.1 at most | not built | |
| top hold buffers | 10% at most | not built | |
| top static IR drop | 1.0% at most | not run | |
| top DRC, LVS, antennas | clean | not run | |
| mutants caught (all / control) | 26 of 30 / 14 of 20 | 29 / 19 | `signoff --only mutants` at the top |
| coverage, lines and branches | 90% | passed | `signoff --only coverage` at the top |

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

The test command is `make ci`, which `.ci/run` calls after installing what it
needs. It runs the model tests, the unit benches, `signoff run --only
lock,design,bench,mutants` at the top and `lock,design,bench` at the slice, the
slice flow through placement with its floorplan check and `signoff run
--early`, and the top's synthesis with `signoff run --early`.

| target | does |
|---|---|
| `make slice-synth`, `slice-floorplan`, `slice-place`, `slice-cts`, `slice-grt` | slice flow stages, each from the saved database of the one before |
| `make top-synth`, `top-floorplan`, `top-place` | top flow stages |
| `make function` | `signoff` function checks at both levels |
| `make unit` | unit benches |
| `make model` | Murphi models (outside CI) |

A stage is redone when the content of its inputs changes, not their dates.
`build/` may be a link to a cache folder.
