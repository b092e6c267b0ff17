Top with the slice's repair margins
===================================

The same top flow, rebuilt from synthesis into a work folder of its own with
``SLEW_MARGIN = 20`` and ``CAP_MARGIN = 20`` given to the flow on the command
line, the margins that the slice uses (run of 2026-12-21 from 04:05, 4 and 6
threads). It tests whether the margins alone close the electrical misses of
``top-signoff``. Only the flow's own final report was read, not a sign-off
run.

=================================  ============  ==============
flow's final report                top-routed    with margins
=================================  ============  ==============
worst setup slack (ns)             -1.14         -0.94
total negative slack (ns)          -2.27         -2.33
pins over the slew limit           27            23
pins over the capacitance limit    35            13
pins over the fanout limit         4             3
standard-cell area at GRT (um2)    485,836       486,622
=================================  ============  ==============

The margins take two thirds of the capacitance misses and little else. On the
long nets the flow's wire estimates read lower than extraction by more than
the 20% margin; the gap was not measured net by net. The next step is to calibrate the flow's wire
model against extraction, or to repair on extracted wires before detailed
routing, and to keep the register file's clock gates beside their decode.
The margins are not in the committed configuration.
