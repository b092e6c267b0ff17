Top, repair stage on the routed layout
======================================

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
4      drivers sized up on extracted           setup -2.226, hold -0.839, TNS -123.8: the
       wires (76 of 95 over a limit), setup    sized state read +0.066 and -0.0013 before
       by repair_timing on them, then          routing, but repair_design on estimates and
       repair_design on placement estimates    259 hold buffers placed on estimates left
       to 1.6 ns, hold on estimates, clock     slews of 8 ns into the slices; a buffer at far
       buffers at far register-file            registers of a gated clock read 3.2 ns at its
       registers, every net routed again       own input
5      as 4 on extracted wires only: sizing,   before routing +0.066 setup, +0.0575 hold, no
       setup, a buf_16 at the 19 drivers       slew or capacitance miss; after routing every
       still over a limit, hold; no clock      net again: setup -1.400, hold +0.038, TNS
       change; every net routed again          -130.8, the clock-gate enables at 3.1 ns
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

=====================================  =====================  ===================
check (slow corner unless named)       variant base           variant eco, try 5
=====================================  =====================  ===================
setup, func (ns)                       -1.960, 18 endpoints   -0.161, 4 endpoints
total negative setup slack (ns)        -6.79                  -0.49
hold, fast corner (ns)                 -0.000458              met
pins over the slew limit               64                     0
pins over the capacitance limit        70                     3
pins over the fanout limit             4                      1 (shift mode)
clock slew, typical (ps)               431 on 52 pins         422 on 52 pins
routing                                pass                   FAIL: Min_Area on
                                                              8,222 Metal2,
                                                              1,215 Metal3 and
                                                              435 Metal4 wires
LVS, antennas, main DRC rules          pass                   pass
=====================================  =====================  ===================

The worst setup path of try 5 runs from ``g_channel[3].u_queue.head_request[2]``
to ``g_channel[29].u_queue.bin_above[18]``. The routing failure is the stage's:
it wrote its database after its closing extraction, and extract_parasitics
drops the router's minimum-area patches from the wires. The stage now writes
the database first; it has not been run again since that change, so variant
``eco`` as built lacks the patches and is not used. Why the stage's own
closing session read -1.400 ns where sign-off reads -0.161 ns on the same
wires was not traced.

Closing reading against sign-off
--------------------------------

The stage's closing reading of try 5 (-1.400 ns, TNS -130.8 ns) and sign-off's
reading of the same layout (-0.161 ns on 4 endpoints, TNS -0.49 ns) differ
because the stage's closing SPEF carries 1.12 / 0.88 = 1.273 times sign-off's
capacitance at the slow corner. The layout, the endpoints and the way the
constraints are read do not account for the setup figures.

OpenRCX's ``adjust_rc`` takes each factor against the extraction, not against
its previous call. It keeps the last factor, scales the wires by the new factor
over the kept one, and keeps that factor through the next
``extract_parasitics``. ``eco_extract`` gave 1.12 for the slow corner and then
0.88 / 1.12 for the fast one, as if the factors multiplied. The opening
extraction was therefore right at the slow corner, which is why it matched
sign-off's -1.960 ns, and low at the fast corner (0.786 instead of 0.88). At the
closing extraction the kept factor was 0.786, so the slow corner got
1.12 / 0.786 = 1.425 times the extracted capacitance and the fast corner 1.0.

The stage's closing slow SPEF and sign-off's hold the same 28,904 nets with the
same resistance on every net (5,978,576 ohm in all). Every net above 1 fF has
1.2727 times sign-off's capacitance, 812,710 fF in all against 638,558 fF. On
the worst path the NOR4 that drives the ``bin_above`` enables of channel 29
shows it (cap in pF, slew, delay, time):

.. code-block:: text

   sign-off's SPEF
      0.1460    1.9505    1.8732    8.8028 ^ _29562_/Y (sg13g2_nor4_2)
                                   11.0383   data arrival time
                                   -0.1605   slack (VIOLATED)
   stage's closing SPEF
      0.1818    2.4088    2.2884    9.9846 ^ _29562_/Y (sg13g2_nor4_2)
                                   12.4983   data arrival time
                                   -1.3997   slack (VIOLATED)

The readings below are openroad sessions on the kept layout of try 5
(``6_final.odb``, which is byte for byte ``6_1_fill.odb``) at the slow corner,
with the slice's timing views of that run. Sign-off's order is SPEF, SDC with
``SIGNOFF_MODE`` set to ``func``, SPEF again, on one corner.

======================================  ============================  ========  =========  =========
session                                 SPEF                          WNS (ns)  TNS (ns)   endpoints
                                                                                           below 0
======================================  ============================  ========  =========  =========
sign-off's order                        sign-off's                    -0.161    -0.491     4
sign-off's order                        stage's closing               -1.400    -130.772   295
stage's own (two corners, SDC before    stage's closing               -1.400    -130.776   295
SPEF, ``scan_en`` free)
sign-off's order                        stage's closing, ``C_UNIT``   -0.161    -0.491     4
                                        0.785714 (0.88 / 1.12)
======================================  ============================  ========  =========  =========

The capacitance alone moves -1.400 ns to -0.161 ns. Both readings have the same
worst endpoint, ``g_channel[29].u_queue.bin_above[18]`` from
``g_channel[3].u_queue.head_request[2]``, and 15 of their worst 20 endpoints in
common, the rest being queue and clock-gate enable endpoints that change places. Reading the SDC before the
parasitics, the free ``scan_en`` and the second corner change TNS by 4 ps.

The order of the SDC has one smaller effect of its own. Sourced before any
parasitics, ``at_mean_arrival`` picks its reference registers from arrivals
without wires (for tclk ``scan_lockup1_0_tclk_tclk`` where sign-off takes
``scan_lockup7_0_tclk_hclk``). On the corrected SPEFs this raises the worst hold
slack at the fast corner from sign-off's 0.0309 ns (``tdc_time[94]`` into
``u_slice1``) to 0.0571 ns, and moves the worst setup slack from an input port
from 0.648 ns to 0.638 ns. The free ``scan_en`` adds 4,119 setup endpoints on the scan enable
tree, bounded at 40 ns with at least 26.6 ns of slack, and changes no other
slack.

``eco_extract`` now gives each corner its whole factor (1.12, then 0.88) and
returns the factor to 1 before it ends. It then sources the constraints again
on the extracted wires and reads both SPEFs once more, as sign-off does. To
check it, ``eco_extract`` and ``eco_report`` were called twice in one session on
the kept layout, with the stage's two corners and its reading of the SDC, as at
the opening and the closing of the stage:

=============================  ==============  ========  =========================
reading on the kept layout     setup WNS (ns)  TNS (ns)  hold, worse corner (ns)
=============================  ==============  ========  =========================
try 5's proc, first call       -0.161          -0.491    0.0588
try 5's proc, second call      -1.400          -130.776  0.0380
fixed proc, first call         -0.161          -0.491    0.0309
fixed proc, second call        -0.161          -0.491    0.0309
sign-off                       -0.161          -0.491    0.0309 (fast)
=============================  ==============  ========  =========================

Both SPEFs of the fixed proc equal sign-off's net for net (638,558 fF at the
slow corner, 501,724 fF at the fast one). On every one of the 13,581 setup
endpoints and 13,535 hold endpoints that sign-off times, the fixed closing
reading is within 1 ps of sign-off's slack (setup at the slow corner, hold at
the worse of slow and fast), well inside a margin of 50 ps.

The opening fast corner of try 5, on which its hold repair worked, had 0.786
times the extracted capacitance and port references from arrivals without
wires, and on the kept layout it reads 0.0588 ns of hold slack where sign-off
reads 0.0309 ns. Sign-off finds hold met on try 5 all the same.

The stage has not been run again with this change, so the fix has been seen
only through these two calls on the kept layout and not through the repair and
routing in between. The typical corner and sign-off's shift mode were not
compared, and the stage still reads the SDC with ``scan_en`` free, as the flow
does. In a session with two corners ``at_mean_arrival`` takes the register
nearest the mean at both, which for hclk is another register than sign-off's
one-corner choice; the slacks above agree regardless.
