Top, repair stage on the routed layout
=====================================

``make top-eco`` runs ``flow/tcspc_top/eco.tcl`` on the routed top of run
``top-routed`` (flow variant ``base``) and writes flow variant ``eco``: the
flow's final report and GDS steps follow it. Eight threads, 2026-12-21.
Slack below is OpenRCX's extraction with the corners' 12% on capacitance,
which read the same -1.960 ns as the sign-off run on the routed top.

The attempts, in order, each with what decided the next:

=====  ======================================  ==============================================
try    repair and routing                      result
=====  ======================================  ==============================================
1      repair_design and repair_timing on      the router stops (DRT-1010) on 15 nets whose
       extracted wires, changed nets routed    own wires at the ports and the slices' north
       again                                   pins it cannot read back from the database
2      as 1, with the 1,409 nets on ports and  DRT-1010 on 10 more nets at the slices' south
       north pins routed again                 pins, 123,365 violations in the first pass
3      as 1, every signal net routed again     routed clean (0 violations, antennas repaired)
       along its guides                        but setup -1.839, hold -0.605, TNS -184.6: the
                                               buffers that repair_design put on extracted
                                               wires drive nets that have no parasitics
                                               (EST-0027), such as a buf_1 driving 1.9 mm of
                                               the drain address (slew 7.55 ns); a clock
                                               buffer at a lock-up latch moved the mean tclk
                                               arrival, from which the port budgets count, by
                                               0.54 ns (hold -0.29 on ``tdc_dither``)
4      drivers sized up on extracted wires setup -2.226, hold -0.839, TNS -123.8: the
       (76 of 95 over a limit), setup by      sized state read +0.066 and -0.0013 before
       repair_timing on them, then            routing, but repair_design on estimates and
       repair_design on placement estimates   259 hold buffers placed on estimates left
       to 1.6 ns, hold on estimates, clock    slews of 8 ns into the slices; a buffer at far
       buffers at far register-file           registers of a gated clock read 3.2 ns at its
       registers, every net routed again      own input
5      as 4 on extracted wires only: sizing,  before routing +0.066 setup, +0.0575 hold, no
       setup, a buf_16 at the 19 drivers      slew or capacitance miss; after routing every
       still over a limit, hold; no clock     net again: setup -1.400, hold +0.038, TNS
       change; every net routed again         -130.8, the clock-gate enables at 3.1 ns
=====  ======================================  ==============================================

Placement estimates alone cannot judge this top: on the routed layout they read
a worst setup slack of +0.04 ns where extraction reads -1.960 ns, and slews
about a quarter lower.

Try 5 is the stage as it stands (``flow/tcspc_top/eco.tcl``). It takes the
worst setup slack from -1.960 to -1.400 ns and clears the hold miss, but it
spreads the setup misses (TNS -6.8 to -130.8 ns) and leaves the enables of the
register file's clock gates over the slew limit. Placement is not the cause:
against variant ``base``, legalisation moved 20 cells, by 16 um at most
(median 1.2 um), and the total wire length fell by 0.6% (2.964 to 2.945 m).
Routing every net again along the flow's guides gives other wires than the
flow's, and the sized state's +0.066 ns before routing was read on the old
wires. Which nets changed most was not traced. The stage therefore
does not close the top, and sign-off, the views and the project's checks read
the flow's result (variant ``base``). Logs of tries 4 and 5 were kept outside
the repository.

Reading of the results in the table: OpenRCX with the corners' capacitance
factors at the end of the stage, in the stage's own session.

Sign-off's reading of try 5
---------------------------

``signoff run signoff/tcspc_top.toml -D variant=eco -j 6 --out
build/signoff/tcspc_top_eco`` (not recorded, started 12:58) reads the same
layout far better than the stage's own session did, and finds a defect that
the stage made:

=====================================  ===================  ===================
check (slow corner unless named)       variant base         variant eco, try 5
=====================================  ===================  ===================
setup, func (ns)                       -1.960, 18 endpoints -0.161, 4 endpoints
total negative setup slack (ns)        -6.79                -0.49
hold, fast corner (ns)                 -0.000458            met
pins over the slew limit               64                   0
pins over the capacitance limit        70                   3
pins over the fanout limit             4                    1 (shift mode)
clock slew, typical (ps)               431 on 52 pins       422 on 52 pins
routing                                pass                 FAIL: Min_Area on
                                                            8,222 Metal2,
                                                            1,215 Metal3 and
                                                            435 Metal4 wires
LVS, antennas, main DRC rules          pass                 pass
=====================================  ===================  ===================

The worst setup path of try 5 runs from ``g_channel[3].u_queue.head_request[2]``
to ``g_channel[29].u_queue.bin_above[18]``. The routing failure is the stage's:
it wrote its database after its closing extraction, and extract_parasitics
drops the router's minimum-area patches from the wires. The stage now writes
the database first; it has not been run again since that change, so variant
``eco`` as built lacks the patches and is not used. Why the stage's own
closing session read -1.400 ns where sign-off reads -0.161 ns on the same
wires was not traced.
