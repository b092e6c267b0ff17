Queues of depth 6
=================

Runs top-depth-six and top-depth-six-taller, 2026-12-26, on the slice views
of this machine's ``make slice-views`` (the slice unchanged since
release-1.1-thirteenth), at eight threads each, side by side.

Random bins at 3.2 events per ``hclk`` cycle lose events at every queue depth
below 6 (cycle model, ten runs of 10^6 cycles: 5,955 at depth 2, 6 at depth
5, none at depth 6), and the testbench's workload run with 60,000 ``hclk``
cycles of random bins dropped 60 events at depth 2. ``QUEUE_DEPTH`` goes to
6. The flow's synthesis report gives 27,993 cells besides the four slices,
against 21,856 at depth 2 from the same flow on this machine.
The two runs tried the deeper queues on the current outline and on a strip
nine rows taller, which is as tall as the die-area limit of 4,090,000 um2
allows. Both ran from synthesis to global route.

==========================  =====================  =====================
figure                      top-depth-six          top-depth-six-taller
==========================  =====================  =====================
strip (rows)                68                     77
die (um)                    3,172.80 x 1,251.18    3,172.80 x 1,285.20
die area (um2)              3,969,744              4,077,683
``PLACE_DENSITY``           0.68                   0.60
utilization at placement    65.3%                  58.6%
cell area after grt (um2)   581,011                591,727
global route overflow       0                      0
hclk insertion, slow, max   3.920 ns               5.142 ns
hclk spread, slow           0.501 ns               0.609 ns
setup at grt, slow          -0.062 ns (3 ends)     +0.013 ns
hold at grt, fast           met                    met
hold buffers at grt         72                     140
==========================  =====================  =====================

The utilization check reads::

    FAIL utilization: 65.3% (539002 um2 of cells over 825868 um2 of core less slices and keep-out, target 52 +- 1)
    FAIL utilization: 58.6% (546606 um2 of cells over 933121 um2 of core less slices and keep-out, target 52 +- 1)

Neither outline reaches 52%. At 52% the cells placed in top-depth-six would
need about 1,037,000 um2 of core, a die of about 4,180,000 um2, over the
die-area limit, which was set for the 486,110 um2 of top cells at depth 2.

The taller strip's ``hclk`` tree came out about 1 ns slower before balancing
(4.528 ns against 3.492 ns at the slow corner on the flow's estimate), and at
global route its slowest register stood at 5.142 ns from the clock port and
the spread was 0.609 ns, over the specification's 5.1 ns and 0.6 ns. The
current outline keeps 1.2 ns of insertion margin and 0.1 ns of spread margin.
Its three setup misses at global route are the register read return
(``u_page_registers.read_address[1]`` to ``u_queue_registers.read_return[24]``),
through a ``nor3_1`` with a 1.8 ns slew, on the flow's global-route estimate,
which read +0.032 ns on the depth-2 outline that signed off at +0.085 ns.

Top-depth-six went on to detailed routing, and the flow keeps the current
outline with ``PLACE_DENSITY`` 0.68. The utilization miss stands in
``signoff/pending``.
