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
current bench was started afterwards. The record check fails until a clean
run is recorded in ``runs/signoff.csv``.
