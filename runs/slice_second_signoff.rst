Slice, second full sign-off run
===============================

``tcspc_slice`` rebuilt from placement with repair keeping a 20% margin below
the slew and capacitance limits and a hold margin of 0.10 ns, then the whole
``signoff run signoff/tcspc_slice.toml`` (report of 22:35), with the
configuration's new ``[[inserted]]``, ``[[allow]]`` and ``related_clocks``
entries.

=====================================  =================  ==================
figure                                 first run          second run
=====================================  =================  ==================
setup, func, slow (ns)                 +0.628             +0.743
hold, func, slow / typ / fast (ns)     +0.183 / +0.073    +0.297 / +0.164
                                       / +0.007           / +0.076
clock latency, mean (ns)               1.265              1.189
clock skew (ns)                        0.381              0.196
clock slew at typical (ps)             104.7              58.6
SRAM address slew over its limit       4 pins             none
static IR drop                         0.18%              0.15%
standard-cell area (um2)               212,278            215,260
checks failing                         gatesim, equiv,    gatesim, record
                                       rtl, structure,
                                       crossings,
                                       electrical,
                                       record
=====================================  =================  ==================

Equivalence with the synthesized netlist and the RTL, structure, crossings and
the electrical limits now pass. Gate-level simulation still failed on the
assertion ``start_when_idle`` from random starts: this run used the bench from
before its power-up reset was moved to 1 ns. A run of gatesim alone on the
current bench afterwards passed all 20 runs (ten runs on the synthesized and
ten on the final netlist). The scan flush of the final netlist returned the
pattern after exactly 539 and 577 shifts (``2 passed, 0 failed``), and failed
as it should with lengths of 538 and 578. The record check fails until a whole
run is recorded in ``runs/signoff.csv``.

Hold buffers: 340 cells, 5,552 um2, 2.58% of the standard-cell area (241 at
input ports, 77 at SRAM inputs, 10 between hclk and tclk, 5 within hclk, 4 at
output ports, 3 on scan data). The hold margin of 0.10 ns nearly doubled them
from 189, mostly at the input ports, after 55 ps of hold at the SRAM address
pins was lost between global and detailed routing.
