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

![tcspc_slice after global routing](runs/tcspc_slice_grt.png)

The slice after global routing (SRAMs grey on the west edge, page units
orange, front ends blue, slice configuration green). Run
`slice-one-column` in `runs/`.

**Status: not signed off.** Both levels are placed at full size. The slice is
through the clock tree and global routing; the top is placed on a stand-in
view of the slice. No level has been routed in detail, and no full `signoff`
run has been made at either level.

## Targets and measured results

Figures from commit 639857e and earlier. Each names the run that gave it:
`runs/` holds the record of each layout run, `bench` is
`signoff run signoff/tcspc_top.toml --only bench`.

| target | limit | measured | run |
|---|---|---|---|
| events per hclk cycle, spread traffic | 3.2 at least | 3.2 | bench, test=workload |
| dropped events, spread traffic | 0 | 0 | bench, test=workload |
| events per cycle aimed at one bank | 0.99 at least | 1.0 | bench, test=one_bank |
| page drain with `ro_ready` high (oclk cycles) | 2048 at most | 2048 | bench, test=drain |
| latency, TDC port to SRAM write (hclk cycles) | 14 at most | 11 | `tb/unit/latency_tb.sv` |
| slice setup, slow corner, OCV (ns) | 0 at least | +0.740 | slice-one-column (global route) |
| slice hold, fast corner (ns) | 0 at least | +0.026 | slice-one-column (global route) |
| slice clock skew hclk / tclk (ns) | 0.6 at most | 0.236 / 0.178 | slice-one-column |
| slice insertion (ns) | 2.7 at most | 1.458 | slice-one-column |
| hclk against tclk at crossing pairs, slice (ns) | 0.5 at most | 0.156 | slice-one-column |
| slice hold buffers (share of cell area) | 8% at most | 1.25% | slice-one-column |
| slice utilization | 52% | 51.9% | slice-one-column (placement) |
| top utilization | 52% | 51.5% (estimate, stand-in slice view) | top placement, first round |
| top setup, slow corner (ns) | 0 at least | -0.615 before repair (estimate) | top placement, first round |
| channels between slices (um) | 40 at most | 20.16 | top placement, first round |
| die aspect ratio | about 2.5:1 | 2.31:1 (3041 x 1315 um) | top placement, first round |
| top insertion from clock ports (ns) | 5.1 at most | not built | |
| top hold buffers | 10% at most | not built | |
| static IR drop, slice / top | 2.0% / 1.0% | not run | |
| DRC, LVS, antennas | clean | not run | |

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
