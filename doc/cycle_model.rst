Queue and allocator cycle model
===============================

The cycle model steps the 32 channel queues and the four bank allocators of
`tcspc_top` one ``hclk`` cycle at a time. It is written in Python with numpy
(``model/cycle_model.py``) and runs every queue depth from 2 to 6 side by
side on the same arrivals.

Each cycle is evaluated in the order of the hardware. The requests are formed
from the queue heads as they stand at the start of the cycle, with bank
``(bin[1:0] + map[c]) mod 4`` and the reset bank map (``map[c] = c mod 4``).
Each bank then grants one request in round-robin order, starting with the
channel after the one it granted last, and the granted heads are popped. An
arriving event is dropped when its queue held ``QUEUE_DEPTH`` entries at the
start of the cycle, even if the queue is popped in the same cycle. An event
that is accepted becomes a request in the next cycle at the earliest.

Arrivals follow the transfer from ``tclk`` into ``hclk``. A channel delivers
at most one event per ``tclk`` cycle. Counted from the common edge, the
events of the two ``tclk`` cycles of each 25 ns period arrive in ``hclk``
phases 1 and 2, and phase 0 carries none.

Workloads
---------

Every workload offers 4.8 events per ``tclk`` cycle, which is 3.2 events per
``hclk`` cycle.

==========  ====================================================  ==========================
workload    arrivals                                              bins
==========  ====================================================  ==========================
rotation    event e in ``tclk`` cycle k when                      ``floor(e / 32) mod 128``
            ``floor(24k / 5) <= e < floor(24(k + 1) / 5)``,
            on channel ``e mod 32``
random      as rotation                                           uniform, 0 to 127
poisson     each channel independently with probability 0.15 in   uniform, 0 to 127
            each ``tclk`` cycle
==========  ====================================================  ==========================

The rotation workload is the sustained workload of the top-level testbench.
It sends each channel's bins in order, and with the reset bank map event e
goes to bank ``(e + floor(e / 32)) mod 4``, so the banks are loaded evenly.
The Poisson workload is a Bernoulli process per channel and ``tclk`` cycle,
which is the nearest that the TDC port allows, since a channel cannot
deliver two events in one ``tclk`` cycle.

Losses
------

The table was made by ``python3 model/cycle_model.py`` with its defaults:
1,000,000 ``hclk`` cycles in one run for each workload and depth, seed 1. It
took about two minutes on one core. Each run offered about 3,200,000 events
(3,199,996 in the rotation and random runs, 3,199,178 in the Poisson run at
depth 2). The loss is the fraction of offered events that were dropped.

=====  ==============  ===========  ===============  ============  ================
depth  random dropped  random loss  poisson dropped  poisson loss  rotation dropped
=====  ==============  ===========  ===============  ============  ================
2      670             2.1e-04      95,805           3.0e-02       0
3      60              1.9e-05      25,171           7.9e-03       0
4      8               2.5e-06      7,004            2.2e-03       0
5      1               3.1e-07      2,218            6.9e-04       0
6      0               0            737              2.3e-04       0
=====  ==============  ===========  ===============  ============  ================

The rotation workload drops nothing at any depth, and no queue ever holds
more than one of its events, so it does not bound ``QUEUE_DEPTH`` from below.
The script exits with status 1 if the rotation workload drops an event.
Figures below about ten drops rest on a single seed and give only the order of
magnitude.

The sizing rule reads the losses of random bins, so they were measured again
over ten times as many cycles by ``python3 model/cycle_model.py --replicas 10
--seed 2``. It runs ten independent copies of every workload and depth for
1,000,000 ``hclk`` cycles each, all drawn from seed 2, and took 11 minutes on
one core. Each workload offered about 32,000,000 events (31,999,960 in the
rotation and random runs, 31,995,064 in the Poisson run at depth 2).

=====  ==============  ===========  ===============  ============  ================
depth  random dropped  random loss  poisson dropped  poisson loss  rotation dropped
=====  ==============  ===========  ===============  ============  ================
2      5,955           1.9e-04      964,434          3.0e-02       0
3      559             1.7e-05      253,464          7.9e-03       0
4      55              1.7e-06      73,404           2.3e-03       0
5      6               1.9e-07      22,492           7.0e-04       0
6      0               0            7,488            2.3e-04       0
=====  ==============  ===========  ===============  ============  ================

Random bins lose events at every depth up to 5 and none at 6, which is
therefore the depth of ``tcspc_top`` (Specification, section Top units). At
depth 6 some queue of the random runs held six events, so the depth has no
entry to spare, although no event arrived at a full queue. The
Specification gives the losses at depth 6 from this run. The drops come in
bursts, when several channels hit one bank together, so a single run of 10^6
cycles varies by more than its count of drops alone would suggest. Poisson
arrivals lose events at every depth.

What the model leaves out
-------------------------

The model starts at the queue input, with every event already binned and
inside its window, so the front end, invalid conversions and the window are
not modelled. The fixed latency from the slice's transfer register to the
queue delays every arrival equally and is left out.

Page swaps are not modelled. Events take their page when they are granted,
so a swap neither stalls nor empties the queues. The bank pipeline after the
crossbar register never stalls and is not modelled either. The drain, the
readout, resets and the saturation of ``DROP_COUNT`` are outside the model.

Only the reset bank map is used. It has no effect on random bins, but a
different map would change how evenly the rotation workload loads the
banks. The allocator grants in plain round-robin order with every pointer
starting at channel 31. The order of grants is free in the specification,
and another fair order gives similar but not identical figures.
