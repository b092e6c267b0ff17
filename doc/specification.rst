Specification
=============

Poerava-TCSPC is the event router and histogrammer of a 32-channel spectral
FLIM detector. Photon micro-times arrive from 32 TDC channels on ``tclk``. Each
event is corrected, binned into 128 bins of the laser period, routed to one of
four histogram banks and counted in a 16-bit saturating bin of the filling
page. A pixel marker closes the page, which is then read out and cleared over a
32-bit stream on ``oclk`` while the next pixel fills the other page. The block
is built in IHP SG13G2 for a 120 MHz histogram clock. What is seen at its
ports and registers is defined in the Interface document.

Levels
------

The design has two levels. The hardened slice ``tcspc_slice`` is placed four
times (``u_slice0`` to ``u_slice3``) under the top level ``tcspc_top``. Slice n
serves channels 8n to 8n+7 and holds bank n, a quarter of each page. It
contains the eight front ends, the transfer of events into ``hclk`` and two page
units of two SRAMs each. The top contains the channel queues, the four bank
allocators with their crossbar, page control, the drain with its FIFO, the
readout and the register ring.

The slice ports are listed in the Interface document, section Slice boundary.
Every ``hclk`` signal that crosses the boundary is registered on both sides. The
TDC ports are the only ``tclk`` signals at the boundary, and they run from the
north edge of the die into the slices through one port buffer each, in a row
above the slices.

Clocks and modes
----------------

===========  =================  ==========================================  ==========
clock        period             source                                      used in
===========  =================  ==========================================  ==========
``hclk``     25/3 ns (120 MHz)  pad, module synthesizer, three times the    slice, top
                                40 MHz laser rate
``tclk``     12.5 ns (80 MHz)   pad, same synthesizer, twice the laser      slice, top
                                rate
``oclk``     10 ns (100 MHz)    pad, link clock of the module FPGA,         top
                                asynchronous
``rclk``     50 ns (20 MHz)     register ring, asynchronous                 top
===========  =================  ==========================================  ==========

The rising edges of ``hclk`` and ``tclk`` coincide every 25 ns. The two are
related clocks, timed in both directions with no exception between them. Their
closest edges are 4.17 ns apart in either direction, and hold is checked at the
common edge. The SDC gives the ``hclk`` period as ``[expr {25.0 / 3}]``. With a
rounded value such as 8.333 ns the third ``hclk`` edge would fall 1 ps before
the ``tclk`` edge at 25 ns, and the timer would check that pair of edges
against 1 ps.

======  =============  ===========  ===================================================
mode    ``test_mode``  ``scan_en``  clocks
======  =============  ===========  ===================================================
func    0              0            as in the table above
shift   1              1            every clock port carries the 25 MHz (40 ns) tester
                                    clock with one waveform
======  =============  ===========  ===================================================

Timing targets
--------------

=============================================  ==========================================
target                                         value
=============================================  ==========================================
setup                                          slow corner (1.08 V, 125 C), 5% OCV, both
                                               modes
hold                                           slow, typical and fast corners, both modes
setup uncertainty                              3% of each period (0.25 ns on ``hclk``)
hold uncertainty                               50 ps
clock skew in each domain                      0.6 ns
clock insertion inside a slice                 2.7 ns
clock insertion from a clock port of the top   5.1 ns
``hclk`` against ``tclk`` at every crossing    within 0.5 ns
register pair
hold buffers, share of standard-cell area      below 8% in the slice, 10% in the top
=============================================  ==========================================

Paths across the slice boundary are budgeted with 60% of the period outside
the slice and 40% inside. Inside, an ``hclk`` port needs only the wire from the
pin to the register beside it. Outside, the wires cross the strip from the
allocators under slices 1 and 2 to the pins of slices 0 and 3, about 1.4 mm,
and need repeaters. At ``hclk`` the split gives 5.0 ns outside and 3.3 ns
inside. The TDC ports are budgeted in the same way on ``tclk``.

Hold buffers are reported separately for cross-domain, macro and scan paths,
because the classes have different causes. The ``tclk`` and ``hclk`` transfers need
hold fixing at the fast corner, the SRAM clock pins arrive late against their
address and data registers, and the scan chains cross four domains and the
slice boundaries.

Flat and hierarchical timing
----------------------------

The top is signed off with each slice read from its timing model, the Liberty
view that the slice's views stage writes from the routed slice at each corner.
``scripts/flat_timing.sh`` times the top a second time flat, with every slice
from its own netlist and parasitics, and compares the two readings through
each port group (one port or bus) of each slice instance, for setup and hold
in both modes at every corner.

The model's clock-to-output arcs come from ``write_timing_model``. Its setup
and hold arcs are timed again by the views stage, because ``write_timing_model``
times each input from an ideal edge and without the derates. Each input is
timed at the seven slews of the cell library's own axis (0.0186 to 2.5074 ns),
with the 5% derates in place, and each check is written as a table over the
slew at the input pin. The clock pins are timed from an edge of 0.1 ns. The
top's tree delivers other slews to them (run release-1.1-seventh):

=======  =========  =========  =========
clock    slow (ns)  typ (ns)   fast (ns)
=======  =========  =========  =========
hclk     0.068      0.042      0.027
tclk     0.104      0.063      0.039
=======  =========  =========  =========

The slice's first ``hclk`` clock buffer therefore reads 0.020 ns slower in the
model than flat at the slow corner, and every ``hclk`` group differs by 0.02 to
0.04 ns at every corner (listed below).

Two readings of one path agree within 0.040 ns. The margin is the sum of two
bounds:

=================================================  ==========  ===============================================
source                                             bound       derivation
=================================================  ==========  ===============================================
interpolation of a check table between slews       0.015 ns    the first cell behind a pin interpolates its
                                                               own table on the same axis, so only the wire to
                                                               it and the later stages differ (11 ps setup and
                                                               14 ps hold on ``scan_in[0]``)
slew at a clock pin against the 0.1 ns assumed     0.018 ns    0.04 ns of slew on the first clock buffer,
                                                               0.45 ns per ns at the slow corner
=================================================  ==========  ===============================================

Transfers between ``hclk`` and ``tclk`` inside a slice cross no port, but their
clocks do. At the top each clock reaches the slice's pins through a tree of its
own, about 2.75 ns long at the slow corner and 1.1 ns at the fast one. The two
clocks share no path, so the 5% derates take the launching tree early and the
capturing one late and give nothing back. Timed flat on the second outline, the
hold of ``f2_bin[3]`` to ``ev_bin[24]`` read 0.33 ns worse than the slice's own
analysis at the slow corner and 0.12 ns worse at the fast one, -0.024 ns at
worst (runs top-second-signoff and slice-east-column). The slice therefore holds
its transfers between the two clocks with 0.40 ns of uncertainty in both
directions and in both modes, 0.35 ns beyond the clocks' own 0.05 ns. The
slice's flow then inserts 665 hold cells, 4.91% of its standard-cell area, 335
of them on these transfers, and flat timing reads a hold slack of +0.061 ns
over the whole design (run release-1.0).

The following differences exceed the margin. Each is a property of the
readings, not of a path, and the check reports them until they are removed.

- A clock-to-output arc holds one delay, the late one, for both analyses, so
  hold from a slice output reads up to 0.053 ns better in the top's reading
  (``dr_data``, ``ev_bin``).
- A port budget counts from the mean clock arrival at the registers. The top's
  sign-off counts its own registers only, and flat timing counts the slices'
  too. On ``tclk``, whose registers are nearly all in the slices, the two means
  differ unless the top's nine ``tclk`` registers arrive with the slices'. The
  tree step aims the slices' registers at the pin's arrival plus the slice's
  mean register insertion. That insertion was read, up to run
  release-1.1-fifth, with the slice constraints' driving cell on the clock
  pins, whose delay into the pin's net (0.098 ns on ``hclk`` at the slow
  corner) the top's own tree replaces in place: 1.177 ns (``hclk``) and
  1.144 ns (``tclk``) where the slice's timing model holds 1.083 and 0.988 ns.
  The top's ``tclk`` registers then stood 0.185 ns after the slices' in the
  flat reading, and every ``tdc_*`` group differed by 0.156 to 0.179 ns at the
  slow corner. The views stage now reads the insertion in the timing model's
  own session, and the tree step has a lead per clock (``hclk`` 0.064 ns, which
  keeps its aim, and ``tclk`` -0.03 ns). In run release-1.1-sixth every
  ``tdc_*`` group agrees within 0.033 ns at every corner, and the hold of the
  ``tdc_valid`` inputs at the fast corner reads +0.047 ns in the top's reading
  and +0.079 ns flat (+0.133 and +0.086 ns before).
- In shift mode the reset pins are bounded by one tester period with
  ``set_max_delay -ignore_clock_latency``. Flat, the bound leaves out the
  capturing register's whole clock latency. The model's recovery arcs at
  ``hrst_n`` and ``trst_n`` are checks against the slice's clock pin, so they
  hold the slice's own clock insertion behind the pin, which a bound at the top
  does not remove. The top's reading of these paths is therefore optimistic by
  the capturing register's insertion inside the slice: 1.062 ns on ``hrst_n``
  and 0.890 ns on ``trst_n`` at the slow corner (run release-1.1-fourth),
  against about 27 ns of slack. In the functional mode the same pins are
  driven by the top's reset synchronizers and timed as recovery checks with
  clock latency on both sides, and the readings agree. Timing the reset pins
  in shift as clocked inputs, like the scan inputs, would make the readings
  alike, but the specification gives the reset pins no port budget, and
  sign-off's constraint check then fails (``input_delay/shift``: no port limit
  gives ``input_ns`` for ``rst_n``, ``link_rst_n`` and ``ring_rst_n``). Two
  trials of that constraint on the top's databases, with the sign-off
  command's constraint and slack groups only, are recorded with run
  release-1.1-fifth. A third trial on release-1.1-eighth's databases, with
  flat timing in shift only (record of run release-1.1-tenth), brought the
  reset groups within 0.040 ns but read a removal miss of -0.012 ns at the
  fast corner on ``tclk``'s reset synchronizer, where ``rst_n`` is
  asynchronous by design. The bound stays, and these eight groups stay over
  the margin.
- ``ev_valid`` is a slice output. Its hold on ``u_slice2`` (0.053 ns better in
  the top's reading, runs release-1.1-sixth to -eighth) is the first item
  above and the clock edge below. Its setup on ``u_slice3`` in shift at the
  slow corner (0.057 ns better flat) fell to 0.040 ns with the delivered
  edges. What is left has no cause found.
- The model is timed from a 0.1 ns clock edge, against the delivered edges in
  the table above. The first ``hclk`` buffer reads 0.016 ns (slow) to
  0.028 ns (fast) slower in the model, and every ``hclk`` group differs by
  0.02 to 0.04 ns. Models re-timed with the delivered edges on
  release-1.1-seventh's databases took the groups over the margin from 14 to
  9. Built whole with those models (run release-1.1-ninth), every
  ``tdc_*`` group read 0.063 to 0.076 ns apart (34 groups over). The
  hierarchical reading counts the TDC port budgets from the top's ``tclk``
  sink nearest the mean of its nine (four flops and five lock-up latches),
  and in that build the latches' taps ended 0.13 to 0.22 ns before the
  flops, so the reference was a latch 0.050 ns before the flat reading's
  (record of run release-1.1-tenth). The edges stay at 0.1 ns until the
  latches' taps are aimed with the flops.
- ``scan_in`` (0.040 to 0.043 ns on three slices in release-1.1-eighth)
  adds to the clock edge the port budget's reference register. The top's
  sign-off sets the input delay from the mean arrival of the top's own
  registers and flat timing from that of all registers, 0.018 ns apart at
  the slow corner (4.006 and 4.024 ns). With the delivered edges the group
  read 0.010 to 0.023 ns apart on release-1.1-seventh's databases.

Data flow and latency
---------------------

The latency of an event is counted in ``hclk`` cycles from the ``tclk`` edge
that captures ``tdc_valid`` to the ``hclk`` edge at which the SRAM samples the
write of its bin. The column "at" gives the edge that loads the stage, with no
contention on the way.

=====  ================================================  =================  =====  ======  ====
stage  function                                          unit               clock  cycles  at
=====  ================================================  =================  =====  ======  ====
F0     port register                                     ``front_end``      tclk   0       0
F1     dither removal, shift, one step into the period   ``front_end``      tclk   1.5     1.5
F2     scale to 128 bins and clamp                       ``front_end``      tclk   1.5     3
X      phase-qualified capture, slice output register    ``event_xfer``     hclk   1 max.  4
Q      window check and enqueue                          ``channel_queue``  hclk   1       5
A      round-robin grant, crossbar register with page    ``bank_alloc``     hclk   1       6
       bit and map copy of the filling page
P1     bank input register                               ``page_unit``      hclk   1       7
P2     port A samples the read address                   ``page_unit``      hclk   1       8
P3     read data captured at the SRAM pins               ``page_unit``      hclk   1       9
P4     forwarded saturating increment                    ``page_unit``      hclk   1       10
W      port B samples the write                          ``page_unit``      hclk   1       11
=====  ================================================  =================  =====  ======  ====

The total of 11 cycles is held against the limit of 14 cycles. The remaining 3
cycles are kept for repeater registers on the long wires of the top, and any
stage that is added is entered in this table. X takes a full cycle when F0 was
loaded on a common edge and half a cycle otherwise.

Two loops must close in one ``hclk`` cycle. The allocation loop runs from the
queue heads through the requests, the four 32-input round-robin arbiters and the
pops back to the next heads. It is kept shallow with registered heads, a
request that is a 2-bit add and compare, a fast priority structure in the
arbiter and a crossbar built as an AND-OR of one-hot grants. The increment
loop runs from P4 through the forwarding multiplexer and the incrementer back
into P4. Its address matches are formed one cycle earlier from registered
addresses, so P4 only selects and increments.

Each bank takes one increment per ``hclk`` cycle. Traffic spread over channels
and bins uses all four banks, while traffic aimed at one bank is limited to
one event per cycle. The queues absorb short bursts. At 3.2 events per
``hclk`` cycle the losses with ``QUEUE_DEPTH`` 6 are these.

========  ===============================================  ===========  ===========================
workload  arrivals                                         bins         events lost
========  ===============================================  ===========  ===========================
rotation  4.8 per ``tclk`` cycle, channels in rotation     in rotation  none
random    4.8 per ``tclk`` cycle, channels in rotation     random       none
poisson   each channel with probability 0.15 in each       random       2.3e-4, about 1.9 in a
          ``tclk`` cycle                                                21 us pixel
========  ===============================================  ===========  ===========================

Random bins send bursts of requests to one bank while its arbiter serves
other channels, and six entries hold those bursts. Shallower queues drop
them, so 6 is the only depth of the accepted range that meets the requirement
of 3.2 events per ``hclk`` cycle spread over channels and bins without drops
(section Top units). Poisson arrivals at the same mean rate come in
longer bursts, and every depth of the accepted range loses some of them
(7.0e-4 at depth 5). Drops are counted in ``DROP_COUNT``. The figures come
from ten runs of the cycle model of 10^6 ``hclk`` cycles each, named in the
Cycle model document, and the testbench's workload run holds the random
workload to no drop over 60,000 ``hclk`` cycles.

Front end
---------

Each front end (module ``front_end``) serves one channel. It drives
``tdc_dither`` from an 8-bit LFSR register, whose sequence is given in the
Interface document, section TDC channels, and keeps the last four codes in a
shift register. The TDC latency is counted between registers of the block,
from the edge at which the ``tdc_dither`` register loads a code to the F0 edge
that captures the conversion made with it. The code that leaves the history at
an F0 edge therefore belongs to the conversion captured at that edge, and it is
registered with it.

F1 forms ``t - d + s`` as a 14-bit signed value and brings it into the period
with one conditional add or subtract of ``P``. A result that is still outside
the period marks the conversion invalid, and it goes no further. F2 multiplies
the 12-bit remainder by the 16-bit scale and keeps product bits 22 to 16. A set
product bit above bit 22 clamps the bin to 127, which happens only when the
scale written is larger than 2^23/P. F2 computes only the product bits that the
bin needs, because a full 12 by 16 multiply takes most of the ``tclk`` period at
the slow corner.

F1 and F2 take all operands from ``tclk`` registers. The module
``slice_config`` registers ``cfg_*`` on ``hclk`` at the boundary and copies
them into ``tclk`` registers with no logic between, so the 4.17 ns
``hclk`` to ``tclk`` paths carry only a wire. ``clear_done`` gets a ``tclk``
copy in the same way. A channel ignores ``tdc_valid`` while its enable is off,
while ``trst_n`` is asserted and until ``clear_done``.

The module ``event_xfer`` holds an ``hclk`` phase counter (modulo 3) and a
``tclk`` phase counter (modulo 2). Their resets release on a common edge, so
phase 0 of both marks the common edge. The X register, which drives
``ev_valid`` and ``ev_bin``, loads the F2 register at ``hclk`` phases 1 and 2,
which follow a ``tclk`` edge by 8.33 ns and 4.17 ns. At phase 0 the F2 register
changes on the same edge, and X loads valid 0. Each event therefore gives one
``ev_valid`` pulse.

Bank and memories
-----------------

Bin b of channel c lies in bank ``(b + map[c]) mod 4`` at bank address
``32c + floor(b/4)``, where ``map[c]`` is the channel's field of
``BANK_MAP``. A page of 4,096 bins gives each bank 1,024 addresses. The four
bins 4g to 4g+3 of channel c lie at address 32c+g in the four banks, so one
drain address yields two beats of the stream.

Each slice holds four ``RM_IHPSG13_2P_512x16_c2_bm_bist`` SRAMs behind the
wrapper ``sram_2p512x16``, which ties the BIST inputs to 0, ``A_DLY`` and
``B_DLY`` to 1 and the bit masks to all ones. They form two page units
(``u_page_unit0`` for page 0, ``u_page_unit1`` for page 1) of two SRAMs each.
Address bit 9 selects ``u_sram_lo`` (addresses 0 to 511) or ``u_sram_hi``
(512 to 1023). Port A reads and port B writes, both on ``hclk``.

====================  ===========================  ======================  ==============================
operation             selected by                  port A                  port B
====================  ===========================  ======================  ==============================
increment             ``bk_valid``, ``bk_page``    read at P2              write of the new count at W
drain                 ``dr_valid``, ``dr_page``    read one cycle after    write of 0 one cycle after the
                                                   the input register      read
clear after reset     release of ``hrst_n``        idle                    write of 0 at every address, all
                                                                           four SRAMs in parallel
====================  ===========================  ======================  ==============================

A page unit has no role input. It increments whatever page ``bk_page`` names
and drains whatever page ``dr_page`` names. Since the page is chosen at grant,
the two pages do not interleave at a slice, but the slice does not rely on it.
The top keeps the spacing rules of the Interface document, section Slice
boundary. They follow from the pipeline, because the first drain read of a page
must come after the write of its last increment, and the first increment after
a drain must read after the last zero has been written.

The SRAM has no collision logic, and its read data are undefined when port B
writes the address that port A reads on the same edge. The read of an event in
P3 cannot see the writes of the three events ahead of it. The event in P4 writes
at the next edge, the one in P5 was written at the edge that loaded this P3,
and the one in P6 was written on the edge of this read, which is the collision
case. P5 and P6 are delayed copies of P4 (valid, address and count). P4 takes
the newest matching count of P4, P5 and P6, in that order, or else the read
data, and saturates the increment. The valid bits shift every cycle and are
cleared only by reset. A swap does not clear them, because an entry has left P6
three cycles after its write, long before its page can be incremented again.

The drain read uses the same P3 register. The ``dr_data`` output register
selects one of the four captures by page and address bit 9. P3 has no logic in
front of it and is placed at the SRAM data pins, because the clock-to-output
time of the SRAM at the slow corner is 6.42 ns of the 8.33 ns cycle.

After ``hrst_n`` is released, port B writes 0 at all addresses of the four
SRAMs in parallel, one address per cycle. ``clear_done`` then rises from a
register and stays high until the next reset.

Top units
---------

===================  =========  ===========================================================
unit                 instances  function
===================  =========  ===========================================================
``clock_reset``      1          reset synchronizers of the four domains, common-edge release
                                of ``hclk`` and ``tclk``, link reset sequence, ``phase_ok``,
                                ``test_mode`` bypass
``ring_master``      1          ring node on ``rclk``, four-phase handshake into ``hclk``,
                                register access, CHANNEL check, write bus
``slice_registers``  4          shifts and enables of one slice, copy of ``TIMEBASE``
``queue_registers``  1          windows and ``DROP_COUNT``
``page_registers``   1          ``BANK_MAP0``, ``BANK_MAP1``, ``STATUS``, ``OVERRUN`` and
                                ``ABORT``
``channel_queue``    32         window check, FIFO of ``QUEUE_DEPTH`` 7-bit bins, drop pulse
``bank_alloc``       4          requests with the map copy of the filling page, 32-input
                                round-robin arbiter, crossbar register with the page bit
``page_ctrl``        1          marker synchronizers, swap, held marker, line flag, map copy
                                per page, overrun pulse, drain start
``drain_ctrl``       1          read-and-clear sweep, credit, reorder into beats, abort count
                                and discard after a link reset
``drain_fifo``       1          asynchronous FIFO from ``hclk`` to ``oclk``
``readout``          1          ``ro_*`` stream on ``oclk``
===================  =========  ===========================================================

An event is dropped when its queue holds ``QUEUE_DEPTH`` entries at the start
of the cycle. A pop in the same cycle does not make room. ``QUEUE_DEPTH`` is a
parameter of ``tcspc_top``. The sizing rule takes, of the depths that the
requirements accept (2 to 6), those at which traffic spread over channels and
bins drops no event at 3.2 events per ``hclk`` cycle, with random bins as well
as in rotation, and of those the one that brings the top nearest its planned
size of 15,000 cells. In the cycle model random bins drop events at every
depth below 6, so the range of ``QUEUE_DEPTH`` is 6 alone, and it is 6. The
rotation workload drops nothing at any depth and sets no bound of its own.
The flow's synthesis onto the kit's cells, with the slices as black boxes,
gives the top 27,993 cells of its own at depth 6 (run top-depth-six).

Register file
~~~~~~~~~~~~~

The registers are held in sections beside the logic that uses them, and the
ring master reaches them over a write bus and a read return. The master
(``register_file``, instance ``u_ring_master.u_registers``) synchronizes the
request of the ring node, captures it, checks CHANNEL writes and drives the
bus. It holds no register of the map other than its own copy of the
``TIMEBASE`` period.

=====================  =======================================  ==================================
section                instance                                 words
=====================  =======================================  ==================================
``slice_registers``    ``u_slice_registers0`` to                CHANNEL shift and ``ENABLE`` bit
                       ``u_slice_registers3``, beside slice n   of channels 8n to 8n+7, a copy of
                                                                ``TIMEBASE``
``queue_registers``    ``u_queue_registers``, beside the        CHANNEL windows, ``DROP_COUNT``
                       queues
``page_registers``     ``u_page_registers``, beside             ``BANK_MAP0``, ``BANK_MAP1``,
                       ``page_ctrl``                            ``STATUS``, ``OVERRUN``, ``ABORT``
=====================  =======================================  ==================================

The master registers the bus on ``hclk``. It carries a write strobe, a read
strobe, the address, the data and an accept bit, which is set when the shift
field is below the master's period copy. The copy is loaded by every
``TIMEBASE`` write. Both halves of a CHANNEL word load only with the accept
bit, so a rejected write changes neither. The master then sends a one-cycle
pulse to the page section, which sets ``STATUS.cfg_error``.

Each section registers the bus into a write enable for each of its words and a
data register. Every configuration word is clocked through its own
``clock_gate``, enabled from that write enable, and loads from the data
register, so the gate and its registers sit together in the section. The
counters take one-cycle pulses from ``page_ctrl``, ``drain_ctrl`` and the
queues. A pulse in the cycle of a clearing write is lost, because the clear
wins. On a read strobe each section registers the addressed word into its read
return, or 0 when the word is not its own. Only slice section 0 returns
``TIMEBASE``. The master ORs the six returns into the response.

An access takes a fixed schedule of ``hclk`` edges, counted from the edge at
which the request leaves its synchronizer.

====  ===============================================================
edge  step
====  ===============================================================
1     address, write bit and data captured
2     write bus, accept bit and ``cfg_error`` pulse registered
3     sections register write enables, data and read address
4     words and counters written, read returns registered
5     acknowledge raised, read value in the response
====  ===============================================================

A written word is therefore in place one cycle before the acknowledge rises,
and so before the first bit of the response.

Page swap and drain
-------------------

An event is counted in the page that is filling in the cycle its bank grants
it. At that edge the crossbar register takes the filling-page bit along with
the bin. The request that won was formed with the map copy of the filling page
(bank ``(bin[1:0] + map_fill[c]) mod 4``), and the page bit and its map copy
change on the same edge, so a request and its page always agree. The queues
hold only the bin. When a
page is closed, its last increment is therefore at most in the crossbar
register, and nothing after allocation can stall.

``mark_pixel`` and ``mark_line`` pass through ``sync_2ff`` into ``hclk`` and
through edge detectors that reset to the asserted state, so a marker held high
through reset is not an edge. A pixel marker swaps the pages when no drain is
in progress and all four slices report ``clear_done``. With no drain in
progress the swap is made at the second ``hclk`` edge after the first one that
samples ``mark_pixel`` high. The clear after reset
counts as a drain, so the first swap waits for it. A pixel marker that arrives
during a drain is held, one deep, and makes the swap when the drain ends. One
that arrives while another is held gives an overrun pulse. At each swap the map
copy of the new filling page is loaded from ``BANK_MAP``.

The line flag pairs as the Interface document, section Histogram pages,
describes. ``page_ctrl`` stores it with the held pixel marker, or with the page
that its marker has already closed. A swap delayed by a drain then takes the
flag paired with its marker and not that of the next pixel.

The drain of the closed page starts a fixed number of cycles after the swap,
counted so that its first address reaches the slices no earlier than the
spacing rule allows after the last increment that can still be in flight. An
assertion in ``page_ctrl`` checks that no increment of the draining page is
issued after that. The sweep presents ``dr_valid``, ``dr_addr`` (0 to 1,023)
and ``dr_page`` to all four slices together, one address per cycle while
credit allows. Credit is the number of free FIFO entries less the reads in
flight.

The four ``dr_data`` returns are registered in the top and reordered with the
map copy of the drained page. For address a, with channel c = a[9:5] and group
g = a[4:0], bin 4g+k lies in bank ``(k + map[c]) mod 4``. Beat 0 carries bins
4g and 4g+1, beat 1 carries bins 4g+2 and 4g+3, and both are written into one
FIFO entry ``{line, last, beat 1, beat 0}``. The readout sends beat 0 first.
The drain is busy from the swap until the sweep has presented its last address
and the spacing rule has passed. A held marker can swap from then on.

The FIFO holds 8 entries of two beats and uses 4-bit Gray pointers through
``sync_2ff`` in both directions. A pointer moves at most one step per cycle of
its clock, since the write side writes at most one entry per ``hclk`` cycle and
the read side takes two ``oclk`` cycles per entry. The credit loop runs from the
readout freeing an entry, through the read pointer synchronizer, the drain
address register and the six stages from the slice input register to the FIFO
write, and back through the write pointer synchronizer. It lasts about 100 ns,
or 10 beats at one beat per ``oclk`` cycle. The 16 beats of the FIFO cover it
with 6 beats of margin, so a page leaves at the full stream rate.

With ``ro_ready`` held high a page leaves in 2,048 ``oclk`` cycles, which is
20.48 us. A swap is followed by 12 ``hclk`` cycles up to the first FIFO write
(the first drain request 6 edges after the swap, for the spacing rule, then the
five return stages) and 3 to 4 ``oclk`` cycles up to the first valid beat (the
write pointer synchronizer and the readout register), at most 0.14 us in all.
The shortest dwell without an overrun is therefore at most 20.62 us, within the
21 us required.
When markers come that fast the held marker swaps as soon as the sweep ends,
while the last beats of the page still wait in the FIFO, so part of the 0.14 us
overlaps the previous page. The queues do not enter this figure, because events
that wait in them at a swap are counted in the new page.

Resets
------

================  ===================================  ===============================================
input             internal resets                      effect
================  ===================================  ===============================================
``rst_n``         ``hrst_n``, ``trst_n``, ``orst_n``,  asserts all resets asynchronously. ``hrst_n``
                  ``rring_n``, ``rnode_n``             and ``trst_n`` release together on a common
                                                       edge, the others through ``reset_sync``. The
                                                       slices then clear both pages.
``link_rst_n``    ``orst_n``, ``link_rst_h``           asserts ``orst_n`` asynchronously. The ``hclk``
                                                       side acts on ``link_rst_h``, a copy through
                                                       ``sync_2ff``.
``ring_rst_n``    ``rnode_n``                          clears the ring node except the address, data
                                                       and write registers of a request, which only
                                                       ``rring_n`` clears
================  ===================================  ===============================================

``hclk`` and ``tclk`` have no separate reset input. Only ``rst_n`` resets them,
because their phase counters must stay aligned. Every flip-flop has an
asynchronous reset from the reset of its domain, and the ``hclk`` and ``tclk``
resets reach the slices as ``hrst_n`` and ``trst_n`` with recovery and removal
timed across the boundary.

The release into ``hclk`` and ``tclk`` works as follows.

1. ``rst_n`` passes a two-flop synchronizer into ``hclk``.
2. ``hclk`` samples a toggle register clocked by ``tclk``, which is a timed
   path between related clocks. Two equal consecutive samples mark the common
   edge. The pattern must be seen twice, because a single match can occur
   before the toggle register runs.
3. An ``hclk`` register ``arm`` is set at the ``hclk`` edge 8.33 ns before a
   common edge. The ``hclk`` and ``tclk`` reset registers both sample it and
   release at that common edge. ``arm`` is not set one ``hclk`` edge earlier,
   because the ``tclk`` edge in between would then release ``trst_n`` half a
   laser period early.
4. After the release the sampled toggle is compared with the ``hclk`` phase
   counter on every common edge. ``STATUS.phase_ok`` is 1 while they agree and
   stays 0 after a mismatch until the next reset.

A link reset is carried out in ``hclk`` from synchronous signals only.

1. ``link_rst_n`` asserts ``orst_n`` at once. The readout drops ``ro_valid`` and
   the FIFO read side is held.
2. On ``link_rst_h``, ``drain_ctrl`` records an abort if a page is in the sweep
   or has entries in the FIFO or the readout. It then discards, reading and
   clearing to the end of that page and writing nothing into the FIFO.
3. The FIFO write side is then cleared synchronously.
4. ``orst_n`` is released through its synchronizer once ``link_rst_n`` is high
   and the write side reports cleared.

No ``hclk`` register is cleared asynchronously by ``link_rst_n``. An
asynchronous clear of registers that feed the running drain control could
leave a partly advanced address and an abort that is not counted.

``ring_rst_n`` keeps the address, data and write registers of a request,
because the ``hclk`` side may still be taking them over through the handshake.
A new request waits until the acknowledge has fallen.

In ``test_mode`` all resets come straight from ``rst_n`` through a
multiplexer in ``clock_reset``, so that the tester controls them.

Clock-domain crossings
----------------------

=========  =========  ===========================================  ===============================  ==========
from       to         signals                                      scheme                           bound
=========  =========  ===========================================  ===============================  ==========
``tclk``   ``hclk``   events (F2 to X)                             phase-qualified capture          timed
``hclk``   ``tclk``   configuration copies, ``clear_done``,        direct register                  timed
                      ``arm``
``hclk``   ``oclk``   FIFO write pointer                           Gray code, ``sync_2ff``          8.33 ns
``oclk``   ``hclk``   FIFO read pointer                            Gray code, ``sync_2ff``          8.33 ns
``hclk``   ``oclk``   FIFO entries                                 qualified by the write pointer   10 ns
``hclk``   ``oclk``   FIFO write side cleared                      held input of the ``orst_n``     10 ns
                                                                   synchronizer
``rclk``   ``hclk``   ring request, with address, data and write   four-phase handshake, data       8.33 ns
                                                                   qualified by the request
``hclk``   ``rclk``   acknowledge, with read data                  four-phase handshake, data       50 ns
                                                                   qualified by the acknowledge
pins       ``hclk``   ``mark_pixel``, ``mark_line``,               ``sync_2ff``                     8.33 ns
                      ``link_rst_n``
pins       all        ``rst_n``, ``link_rst_n``, ``ring_rst_n``    ``reset_sync``, asynchronous     release
                                                                   assertion                        timed
=========  =========  ===========================================  ===============================  ==========

Each asynchronous path carries ``set_max_delay -ignore_clock_latency`` with
``set_false_path -hold``. The bound is one period of the destination clock. On
a Gray pointer bus it is the smaller of the two periods, so that two
consecutive pointer values, launched one source period apart, cannot arrive out
of order. No clock group, blanket false path or multicycle path is used.

Floorplan
---------

The die is a rectangle of about 2.5:1. The four slices stand in a row along
the north edge, and a strip along the south edge holds the logic of the top.
The south-east corner of the strip is the keep-out for the process and
temperature monitor (Integration notes, section Keep-out). The pin sides and
orders are listed in the Integration notes, section Pins.

In a slice the SRAMs are placed unrotated, in R0 and MX, so that their upright
Metal4 supply stripes cross the horizontal Metal5 straps. All SRAM pins lie on
one long edge. Each page unit is a pair of SRAMs, the northern one in R0 and
the southern one in MX, whose pin edges face a horizontal channel that holds
part of the page unit. The two pairs are stacked in one column along the east
edge of the slice, page unit 0 to the north, and meet back to back where they
have no pins. The front ends, the event transfer, the slice configuration and
the rest of the page units fill the strip west of the column. The TDC pins lie
on the north edge over that strip in channel order, the other south pins run
from the west corner, and the clock pins stand at the centre of the south edge.

In the strip of the top the 32 queues and the four allocators sit at the
middle of the die, under slices 1 and 2, to keep the allocation loop short.
``clock_reset`` and ``ring_master`` are at the west end beside their pins.
Each register section lies beside the logic that reads it: a slice's section
below that slice's south pins, the queue section near the queues, and the page
section near ``page_ctrl``. ``drain_ctrl``, ``drain_fifo`` and ``readout`` are
west of the keep-out, beside the readout pins. The channels between the slices
hold only routing and repeaters.

=======================  ====================  ===========================================
item                     size (um)             derived from
=======================  ====================  ===========================================
SRAM                     402.61 x 219.77       kit macro
page-unit channel        37.27                 the slice height, on the row grid
slice                    775.20 x 979.02       SRAM column, 52% for the cell area, and
                                               at most 760,000 um2 of die
channel between slices   12.96                 the TopMetal1 strap pair (8.40 um) and
                                               its clearance to the slices
west channel             12.96                 a strap pair west of slice 0 for the
                                               west end of the TDC band
TDC band                 7.56                  the port buffers' row, 0.84 um above the
                                               slices, and no cells on the north edge
strip                    260.82                the keep-out, the lowest strip that holds it
die                      3,172.80 x 1,251.18   slice row, channels, band, strip and margins
=======================  ====================  ===========================================

The outline follows from 52% at both levels and the ratio of 2.5:1. The slice
height is four SRAMs, two page-unit channels, one halo and a base of two rows.
Its width sets the utilization, and the die area of a slice is held at
760,000 um2 at most, so a slice of 775.20 um by 979.02 um (758,936 um2) leaves
389,823 um2 of core beside the column for 202,131 um2 of placed cells, 51.9%.
The page-unit channels are what remains of the height, 37.27 um once the SRAM
origins are on the row grid, against 60 um in the first outline, and the page
units spill west of the column where they need room.

The die is four slices and four channels wide plus its margins, 3,172.80 um:
three channels between the slices and one west of slice 0. The channels carry
only the TopMetal1 strap pair that joins the grid over the slices to the strip,
since no signal of the top crosses them. Above the slices is a band of two row
heights. Its row holds the 672 TDC port buffers, each under its port on the
die's north edge, and stands 0.84 um above the slices, so that its Metal1 rail
keeps the wide-metal spacing of 0.60 um to the slices' Metal1 obstruction; set
against the slices, the rail reached into that obstruction, which sign-off
read as four shorts (run release-1.1-third). Above the row, on the core's
north edge, there are no cells: the power grid joins no strap to a rail on that
edge (``runs/top_tdc_band.rst``). The row's rails join the grid only in the
channels, and slice 0's buffers, at the west end of the row, were fed from the
channel 400 to 780 um east of them alone, which read 1.21% of VDD drop against
1%; the west channel feeds them from beside them
(``runs/top_west_channel.rst``). The keep-out needs a strip of 260 um at
least, and the strip is the lowest that holds it: 257.04 um of rows (68 rows)
above the core margin, 260.82 um from the die edge. The die is then
1,251.18 um tall, 2.54:1 and 3,969,744 um2, within the die area of
4,090,000 um2.

The register file lies in sections beside their users, and the slices' south
pins all stand west of the keep-out, so far fewer nets cross the middle of the
strip than in the first outline, where the strip needed 378 um for its
routing. With queues of depth 6 the top's cells at placement take 65.3% of
the core beside the slices and the keep-out (539,002 um2 over 825,868 um2,
run top-depth-six). At 52% they would need a die of about 4,180,000 um2,
over the die area of 4,090,000 um2, and the tallest strip within it (77 rows)
gave a ``hclk`` tree over the insertion and skew targets (run
top-depth-six-taller), so the strip stays at 68 rows.
The second outline had a band of five rows above the slices for the buffers of
the TDC ports and a strip of 72 rows, and its cells took 46.3% (run
release-1.0); the third had no band and channels of 20.16 um, and took 51.5%
(run top-third-outline), but left the TDC ports without port buffers. The queues and allocators are placed in a region at the middle
of the strip that stops 16 rows below the slices, so that each slice's
register section keeps the strip under that slice's pins; at full height the
region covered slice 2's pins, and global routing overflowed along its edge
(``runs/top_third_outline.rst``).

Utilization is measured as standard-cell area over core area less macros,
slices and keep-out. The target is 52% at both levels. The slice meets it,
and the top misses it at depth 6.

Power and clock structure
-------------------------

A slice has Metal1 rails, horizontal Metal5 straps and vertical TopMetal1
straps. The Metal5 straps cross the Metal4 supply pins of the SRAMs, where
``VDD!`` and ``VDDARRAY!`` join ``VDD`` and ``VSS!`` joins ``VSS``. The
TopMetal1 straps carry the supply pins of the slice. The top adds horizontal
TopMetal2 straps over the whole die outside the keep-out and joins the slices
on their TopMetal1 straps. Signals route on Metal2 to Metal5 at both levels.

The static IR drop limit of 3% per rail is shared between the levels, because
their drops add. The slice gets 2.0% and the top 1.0%. The slice grid carries
the dense current of the SRAMs and front ends on Metal5 and TopMetal1, while
the top spreads the current over the thick TopMetal2 across short distances to
the slice straps.

``hclk`` and ``tclk`` enter at the west and run side by side to the middle of
the strip. From there a balanced tree takes each of them to the clock pins of
the four slices, at the centre of their south edges. Running them together
keeps their insertion delays matched at the crossing registers. Of the 5.1 ns
insertion from a clock port, 2.7 ns are spent inside the slice, which leaves
2.4 ns for the tree of the top. The ``hclk`` registers of the top are given the
insertion delay of the slice registers, so the boundary paths see no skew
between the levels. ``oclk`` and ``rclk`` have local trees. The SRAM clock pins
are not gated and are balanced against the P1 and P3 registers.

Known risks
-----------

Each risk that the requirements name is closed by a measured figure from run
release-1.0, the sign-off run of release 1.0, and the project's checks in it.

===================================  =====================================================  ============================
risk                                 measured                                               run
===================================  =====================================================  ============================
hold at the fast corner on the       slice: hclk to tclk +0.137 ns, tclk to hclk +0.093 ns  release-1.0, slice views
tclk and hclk transfers, 4.17 ns     at extraction with 0.40 ns of uncertainty on these     report of the fast corner,
between their closest edges          transfers; clocks of the 133 and 64 crossing pairs     ``clock_report.sh``;
                                     within -0.127 to +0.073 ns; top: hold +0.050 ns at     sign-off of the top;
                                     the fast corner over every path, and the crossing      ``flat_timing.sh``
                                     pair within 0.125 ns; timed flat, hold +0.061 ns
SRAM clock pins against their        the eight SRAM clock pins of a slice lie within        release-1.0,
address and data flops               -0.006 to +0.089 ns of the arrivals at their 88        ``clock_report.sh``
                                     neighbouring flops (fast corner, bar 0.6 ns); 76
                                     hold cells on SRAM paths in the slice
scan chains across four domains      2 of 2 slice chains and 8 of 8 top chains, with 11     release-1.0,
and every slice boundary             lock-up latches, flushed on the final netlists;        ``scan_flush.sh``,
                                     shift setup +13.162 ns and hold +0.050 ns at the top   ``scan_flush_top.sh``
single-cycle increment-and-forward   slice setup +0.635 ns at the slow corner; the top's    release-1.0
loop and allocation grant            worst setup +0.240 ns (a scan input in the
                                     functional mode), the allocation loop +0.505 ns at
                                     global route
14 hclk cycles from the TDC port     11 cycles                                              ``tb/unit/latency_tb.sv``
to the bin without contention
===================================  =====================================================  ============================

Test
----

All flip-flops are scan flip-flops (``sg13g2_sdfrbpq_1``). Clock gates are
``sg13g2_slgcp_1`` cells behind the wrapper ``clock_gate``, with the test
enable on ``scan_en``, so they pass the clock during shift. Scan is inserted in
the layout, so the slice RTL ties ``scan_out`` to 0 and leaves ``scan_in``
unread, and the top RTL wires ``scan_in[2n+j]`` to ``u_slice<n>.scan_in[j]``.

A slice has two chains, chain 0 on ``hclk`` and chain 1 on ``tclk``, each
stitched by location and with one clock, so it needs no lock-up latch. The top
has eight chains. Chain ``2n+j`` enters slice ``n`` at its chain ``j``, leaves it
through a lock-up latch and runs on through a share of the top's registers to
``scan_out[2n+j]``. Its share is taken by location and sized so that the eight
chains are about equally long.

==========  ==============================================================
chain       top registers after the slice chain
==========  ==============================================================
0, 2, 4, 6  ``hclk``
1           ``tclk``, then ``oclk``, then ``hclk``
3           ``rclk``, then ``hclk``
5, 7        ``hclk``
==========  ==============================================================

A lock-up latch (``sg13g2_dllrq_1``, open while its clock is low) stands where
a chain leaves a slice and where it changes clock, clocked by the launching
side. Every chain ends on an ``hclk`` register, and none ends a segment on the
first stage of a synchronizer. The stitching lists each chain with its length.

Verification
------------

The Python reference model (``model/tcspc_model.py``) follows the Interface
document. The cycle model of the queues and allocators
(``model/cycle_model.py``) gives the losses for random-bin and Poisson traffic
at each queue depth, over at least 10^6 cycles. The losses at the chosen depth
are given in section Data flow and latency, and those of every depth in the
Cycle model document.

The page protocol and the increment pipeline are model-checked in Murphi
(``formal/page_protocol.m`` and ``formal/increment_pipeline.m``, run by
``make model``). The first checks page ownership across marker, swap, grant,
drain and the clear after reset. The second checks the pipeline cycle by
cycle, forwarding and collisions included. Their sizes, what they leave out
and their counterexamples are given in the Formal models document.

The self-checking testbench ``tcspc_tb`` exercises ``tcspc_top``. It is
written from the Interface document alone and does not depend on the RTL. Its
runs are selected by ``+test=``, and the main runs report these figures.

======================  ==================================================  ===============================
run                     traffic                                             figure and goal
======================  ==================================================  ===============================
``test=workload``       channels and bins in rotation, 3.2 events per       ``events_per_cycle`` at least
                        ``hclk`` cycle (4.8 per ``tclk`` cycle) for 20,000  3.2, ``dropped_events`` 0 over
                        ``hclk`` cycles, then random bins on the same       both parts
                        arrivals for 60,000 ``hclk`` cycles with a pixel
                        marker every 25 us, the power activity
``test=one_bank``       every event aimed at one bank                       ``one_bank_events_per_cycle`` at
                                                                            least 0.99
``test=drain``          one page read out with ``ro_ready`` high            ``page_drain_cycles`` at most
                                                                            2,048
======================  ==================================================  ===============================

The directed runs (``test=resets``, ``test=markers``, ``test=link``,
``test=ring``, ``test=config``, ``test=saturate`` and ``test=one_bank``)
cover the cases of the Design review document. Each reset is applied alone in
mid-traffic and followed by an access in the first cycle that the Interface
document allows. The unit testbench ``tb/unit/latency_tb.sv`` time-stamps
single events from ``tdc_valid`` to the SRAM write and asserts the 14-cycle
limit on each channel.

Sign-off is the installed ``signoff`` command, configured in ``signoff/`` for
``tcspc_slice`` and ``tcspc_top``. The limits of each level stand in
``signoff/tcspc_slice.limits.toml`` and ``signoff/tcspc_top.limits.toml``.
``make signoff`` rebuilds both levels from a clean checkout to GDS and runs the
command with the project's scripts. These cover a scan shift simulation
through every chain, a four-state simulation in which no control output is
unknown after reset, flat timing across the hierarchy, the floorplan check
(``scripts/check_floorplan.py``) and the targets that the command does not
measure. CI runs ``signoff run --only lock,design,bench``, the flow through
global placement and ``signoff run --early`` on each level. The design is
signed off when one ``make signoff`` run gives SIGNOFF PASS at both levels and
the project's scripts pass.
