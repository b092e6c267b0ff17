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
register file's clock gates over the slew limit: routing every net again along
the flow's guides gives other wires than the flow's, and sized cells that do
not fit where they stood move in legalisation while their neighbours stay
locked. Which of the two weighs more was not measured. The stage therefore
does not close the top, and sign-off, the views and the project's checks read
the flow's result (variant ``base``). Logs of tries 4 and 5 were kept outside
the repository.

Reading of the results: OpenRCX with the corners' capacitance factors at the
end of the stage, in the stage's own session; no sign-off run was made on
variant ``eco``.
