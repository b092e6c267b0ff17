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

![tcspc_top after global routing](runs/tcspc_top_grt.png)

The top after global routing: the four slices in a row along the north edge,
the top's logic in the strip below them (colours by module, queues and
allocators in the middle), and the keep-out for the process and temperature
monitor in the south-east corner. Run `top-global-route` in `runs/`; the
routed slice alone is `runs/tcspc_slice_final.png`.

**Status: not signed off.** The slice is routed to GDS. Its second full
`signoff` run passes every check but two: timing in both modes at every
corner, DRC, LVS, antennas, IR drop, clocks, electrical limits, equivalence
with the netlist and the RTL, crossings, coverage and mutants. Gate-level
simulation failed there on a bench fault, and passed all 20 runs when run
alone on the fixed bench. The record check waits for a whole run with
`--record`, and stands in `signoff/pending`. The top is
through its clock tree and global routing on the routed slice's views, with
setup and hold met there; its scan chains are not stitched, it is not routed
in detail, and it has had no full `signoff` run.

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
| slice setup, slow corner, OCV, func / shift (ns) | 0 at least | +0.743 / +12.196 | slice-second-signoff |
| slice hold, slow / typical / fast (ns) | 0 at least | +0.297 / +0.164 / +0.076 | slice-second-signoff |
| slice clock skew (ns) | 0.6 at most | 0.196 | slice-second-signoff |
| slice insertion, mean at slow (ns) | 2.7 at most | 1.189 | slice-second-signoff |
| hclk against tclk at crossing pairs, slice (ns) | 0.5 at most | 0.156 | slice-one-column (global route) |
| slice hold buffers (share of cell area) | 8% at most | 2.58% | slice-second-signoff |
| slice static IR drop | 2.0% at most | 0.15% | slice-second-signoff |
| slice DRC, LVS, antennas, equivalence, crossings | clean | clean | slice-second-signoff |
| slice utilization | 52% | 51.9% | slice-one-column (placement) |
| top utilization | 52% | 40.3% (listed miss) | top-global-route |
| top setup, slow corner (ns) | 0 at least | 0 (met, global route) | top-global-route |
| top hold, fast corner (ns) | 0 at least | +0.056 (global route) | top-global-route |
| top clock skew, hclk (ns) | 0.6 at most | 0.406 (global route) | top-global-route |
| channels between slices (um) | 40 at most | 20.16 | top-global-route |
| die aspect ratio | about 2.5:1 | 2.13:1, 3041 x 1429 um (listed miss) | top-global-route |
| top insertion from clock ports (ns) | 5.1 at most | 3.32 at the top's flops, slices' registers 3.06 | top-global-route |
| hclk against tclk at crossing pairs, top (ns) | 0.5 at most | 0.190 | top-global-route |
| top hold buffers | 10% at most | 0.00% (1 buffer, global route) | top-global-route |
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
| `make slice-route`, `slice-fill`, `slice-final`, `slice-views`, `slice-scan`, `slice-picture` | slice routing, GDS, hand-off views, scan flush, picture |
| `make top-synth`, `top-floorplan`, `top-place`, `top-cts`, `top-grt` | top flow stages |
| `make top-floorplan-check`, `top-early`, `top-picture` | the top's floorplan check, early sign-off run and picture |
| `make function` | `signoff` function checks at both levels |
| `make unit` | unit benches |
| `make model` | Murphi models (outside CI) |

A stage is redone when the content of its inputs changes, not their dates.
`build/` may be a link to a cache folder.
