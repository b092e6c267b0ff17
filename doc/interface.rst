Interface
=========

Poerava-TCSPC takes photon micro-times from 32 TDC channels, corrects and bins
each event into one of 128 bins of the laser period, and counts it in a 16-bit
saturating bin of the page that is filling. A page holds 32 channels of 128
bins. On each pixel marker the filled page is closed and sent, bin by bin, over
a 32-bit valid/ready stream, and every bin is cleared as it is read. This
document gives what is seen at the ports and through the registers of
`tcspc_top`, and the boundary of the hardened block `tcspc_slice`.

Ports of tcspc_top
------------------

=================  =====  =======  ==========  ==========================================
port               dir    width    clock       function
=================  =====  =======  ==========  ==========================================
``hclk``           in     1                    histogram clock, 120 MHz (25/3 ns)
``tclk``           in     1                    TDC clock, 80 MHz, rising edges coincide
                                               with ``hclk`` every 25 ns
``oclk``           in     1                    readout clock, 100 MHz, asynchronous
``rclk``           in     1                    register ring clock, 20 MHz, asynchronous
``rst_n``          in     1        async       reset of every domain, active low
``link_rst_n``     in     1        async       readout link reset, active low
``ring_rst_n``     in     1        async       register ring reset, active low
``tdc_valid``      in     32       ``tclk``    conversion valid, bit c for channel c
``tdc_time``       in     384      ``tclk``    micro-time, channel c at bits 12c+11:12c
``tdc_dither``     out    256      ``tclk``    dither code to the TDC, channel c at
                                               bits 8c+7:8c
``ro_data``        out    32       ``oclk``    two bins of one channel
``ro_valid``       out    1        ``oclk``    beat valid
``ro_ready``       in     1        ``oclk``    beat accepted
``ro_last``        out    1        ``oclk``    last beat of a page
``ro_line``        out    1        ``oclk``    the page ends a line (with ``ro_last``)
``mark_pixel``     in     1        async       pixel marker, closes the filling page
``mark_line``      in     1        async       line marker
``ring_in``        in     1        ``rclk``    register ring serial input
``ring_out``       out    1        ``rclk``    register ring serial output
``scan_en``        in     1                    scan shift enable, 0 in functional mode
``test_mode``      in     1                    test mode, 0 in functional mode
``scan_in``        in     8                    scan chain inputs
``scan_out``       out    8                    scan chain outputs
=================  =====  =======  ==========  ==========================================

Every input is sampled and every output is launched on the rising edge of its
clock. Markers must be high for at least three ``hclk`` cycles and then low for
at least three ``hclk`` cycles. In functional mode ``scan_en``, ``test_mode``
and ``scan_in`` are held at 0.

TDC channels
------------

Each channel sends its TDC a new dither code on ``tdc_dither`` at every
``tclk`` edge. The codes of a channel follow the 8-bit maximal-length sequence
of the Fibonacci LFSR with taps 8, 6, 5 and 4 (next bit = b7 ^ b5 ^ b4 ^ b3,
shifted into bit 0). The code of channel c is ``(c mod 8) + 1`` while the
``tclk`` domain is in reset and advances at every ``tclk`` edge after the
release, so it is never 0. The four slices are identical, so channels c,
c + 8, c + 16 and c + 24 send the same sequence. The code runs whether the
channel is enabled or not.

The TDC latency is 4 ``tclk`` cycles: the conversion made with the code that
``tdc_dither`` shows after edge k is sampled on ``tdc_valid`` and ``tdc_time``
at edge k + 4. The TDC adds the code to its measurement, so ``tdc_time`` is
the micro-time plus the code. The TDC reports no conversion whose sum would
exceed 4,095, so ``tdc_time`` never wraps.

An accepted conversion with time ``t``, code ``d``, shift ``s``, period ``P``
and scale ``S`` gives the bin as follows.

1. ``r = t - d + s``, a signed value.
2. If ``r < 0`` then ``m = r + P``. If ``r >= P`` then ``m = r - P``. Otherwise
   ``m = r``.
3. If ``m`` is still outside ``0 <= m < P``, the conversion is invalid and is
   discarded without being counted anywhere.
4. ``bin = min(127, (m * S) >> 16)``.

``S`` is written by software as ``floor(2^23 / P)``, so that every bin is
reached. A channel ignores ``tdc_valid`` while it is disabled, while ``rst_n``
holds it in reset, and until the clear of both pages after reset has finished
(``STATUS.clear_done``).

An event whose bin lies outside the channel's window
(``WINDOW_LO <= bin <= WINDOW_HI``) is discarded without being counted. An
event that finds its channel queue full is dropped and counted in the
channel's ``DROP_COUNT``. Every other event is counted exactly once, in the
page that is filling when the event is granted to its bank.

Histogram pages
---------------

Bin b of channel c is counted in a 16-bit bin that saturates at 65,535. Hits
on one bin in consecutive cycles are all counted. There are two pages. One
fills while the other drains. After ``rst_n`` both pages are cleared and page
0 fills.

A rising edge of ``mark_pixel`` closes the filling page. The pages swap when
the previous page has been fully read and cleared. A marker that arrives while
the previous drain is still in progress is held, one deep, and the swap is
made as soon as the drain has read and cleared its last bin. A marker that
arrives while another is held is counted in ``OVERRUN`` and otherwise
ignored. A marker that is high at the first ``hclk`` edge after ``rst_n`` rises
is not an edge.

A rising edge of ``mark_line`` pairs with a pixel marker. It pairs with the
pixel marker whose edge was detected in the same or one of the four preceding
``hclk`` cycles, or else with the next pixel marker. The page closed by that
pixel marker ends with ``ro_line`` high. Both markers in one cycle therefore
make one page with ``ro_line``. A line marker paired with an overrun pixel
marker is given to the held one.

An event is counted in the page that fills in the cycle it is granted. The
events that wait in the queues at a swap are therefore counted in the new
page. The grant order between channels is free, and the histograms do not
depend on it.

The bank map (``BANK_MAP``) sets which of the four banks holds a bin: bin b
of channel c is in bank ``(b + map[c]) mod 4``. The map changes the
throughput of concentrated traffic and nothing else that can be seen. A
write to it takes effect for the page that starts filling at the next swap.

Readout stream
--------------

A closed page leaves as 2,048 beats in channel-major order. Beat n carries
channel ``n / 64``, bin ``2 (n mod 64)`` in ``ro_data[15:0]`` and bin
``2 (n mod 64) + 1`` in ``ro_data[31:16]``. ``ro_last`` is high on beat 2,047
alone, and ``ro_line`` is high on that beat when a line marker was paired with
the page. Both are 0 on every other beat.

A beat is transferred at a rising ``oclk`` edge where ``ro_valid`` and
``ro_ready`` are both high. ``ro_valid`` and the beat stay unchanged until the
transfer, and ``ro_valid`` never depends on ``ro_ready`` in the same cycle.
With ``ro_ready`` held high a page leaves in 2,048 consecutive ``oclk``
cycles once its first beat is valid. The shortest pixel dwell without an
overrun is therefore 20.48 us plus a few ``hclk`` cycles of pipeline.

Register ring
-------------

The ring is a daisy chain on ``rclk``. The line idles at 0. A frame is 48
bits, sent most significant bit first, one bit per ``rclk`` cycle.

=========  ===========  =====================================================
bits       field        meaning
=========  ===========  =====================================================
47         start        always 1
46:44      hop          number of nodes still to pass
43         write        1 for a write, 0 for a read
42         done         0 in a request, 1 in a response
41:32      address      register word address
31:0       data         write data, or in a response the data of the request
                        (write) or the register's value (read)
=========  ===========  =====================================================

The node samples ``ring_in`` at every ``rclk`` edge and drives ``ring_out``
from a register. A frame with ``hop`` not 0, or with ``done`` set, is sent on
with ``hop`` reduced by one (or unchanged when 0) starting at the edge after
its last bit is sampled. A request with ``hop`` = 0 is executed. The node then
sends the response, with ``done`` = 1, the same address and write bit, and for
a read the register's value. A write's response carries the data of the
request. A response leaves the node with hop 0. The response starts
within 8 ``rclk`` cycles of the request's last bit. The controller must leave
at least 16 idle cycles between the last bit of a frame and the start bit of
the next one. A read of an unused address returns 0, and a write to it or to a
read-only register has no effect. The response is sent in either case.

Registers
---------

Registers are 32 bits wide. Reserved bits read as 0.

=============  ==========  ===============================================  =================  ======
address        name        fields                                           reset              access
=============  ==========  ===============================================  =================  ======
0x000+c        CHANNEL     [11:0] shift, unsigned, [22:16] window low,      shift 0, low 0,    RW
(c = 0..31)                [30:24] window high                              high 127
0x020          ENABLE      bit c enables channel c                          0                  RW
0x021          BANK_MAP0   [2c+1:2c] map of channel c, c = 0..15            0xE4E4E4E4         RW
0x022          BANK_MAP1   [2c-31:2c-32] map of channel c, c = 16..31       0xE4E4E4E4         RW
0x023          TIMEBASE    [11:0] period P, [31:16] scale S                 P 4000, S 2097     RW
0x024          STATUS      [0] phase_ok, [1] clear_done, [2] cfg_error,     0                  R, W1C
                           [3] filling page, [4] drain busy                                    bit 2
0x025          OVERRUN     [15:0] overrun count, saturating                 0                  R, W clears
0x026          ABORT       [15:0] aborted pages, saturating                 0                  R, W clears
0x040+c        DROP_COUNT  [15:0] events dropped on channel c, saturating   0                  R, W clears
(c = 0..31)
=============  ==========  ===============================================  =================  ======

A write to CHANNEL whose shift is not below the current period is ignored and
sets ``STATUS.cfg_error``. A period later written below a channel's shift
leaves the shift, and that channel's conversions that still fall outside the
period after one correction are discarded as invalid. Period and scale are one
register, so they change together. Configuration written over the ring is in
effect for every conversion sampled at ``tdc_valid`` after the first bit of
the write's response. ``phase_ok`` is set when the check after reset release
has found ``hclk`` and ``tclk`` in the expected phase. ``drain busy`` is high
from a swap until the closed page's last bin is cleared, and 0 during the clear
after reset.

Resets
------

==============  ============================================================
reset           effect
==============  ============================================================
``rst_n``       Every domain. Registers return to their reset values, both
                pages are cleared (512 ``hclk`` cycles) and page 0 fills.
                ``tdc_valid`` is ignored until the clear has finished, at
                most 600 ``hclk`` cycles after ``rst_n`` rises, and every
                conversion sampled after that is accepted. ``ro_valid`` is 0
                while the reset is held. A ring frame may start at the fifth
                ``rclk`` edge after ``rst_n`` rises (its start bit sampled at
                that edge).
``link_rst_n``  The readout alone. ``ro_valid`` falls at once and stays 0
                while the reset is held. The beats not yet sent are lost.
                The page being drained is still read and cleared, and is
                counted in ``ABORT`` if any of its beats was lost. Every page
                swapped while the reset is held is also read and cleared
                without being sent and is counted in ``ABORT``, and so is a
                page swapped within 9 ``hclk`` cycles after the release,
                depending on the ``oclk`` phase. The stream starts again with
                the first beat of the next page swapped after that. ``ro_ready`` may be high from the first
                ``oclk`` edge after the release. Histograms, registers and the
                ring are not affected.
``ring_rst_n``  The ring node alone. A frame in progress is lost, and
                ``ring_out`` is 0 while the reset is held. A register write
                in progress completes or is not made at all. Registers keep
                their contents. A frame may start at the fifth ``rclk`` edge
                after the release (its start bit sampled at that edge).
==============  ============================================================

Where requests meet
-------------------

==================================================  =========================================
case                                                outcome
==================================================  =========================================
several hits on one bin in consecutive cycles       every hit counted, up to 65,535
events of several channels for one bank             granted one per cycle in round-robin
                                                    order, the order is free
a queue full when an event arrives                  event dropped, ``DROP_COUNT`` + 1
pixel marker while a page drains                    held and swapped when the drain ends
pixel marker while another is held                  ``OVERRUN`` + 1, no other effect
pixel marker in the cycle in which a held marker     ``OVERRUN`` + 1, a line marker paired with
swaps                                               it goes to the page that the swap closes
pixel and line markers together or within four      one page, closed with ``ro_line``
cycles
bank map written during traffic                     takes effect at the next swap, no bin
                                                    is split or moved
TIMEBASE or CHANNEL written during traffic          each event binned with the old or the
                                                    new period, scale and shift together; a
                                                    new window applies to events enqueued
                                                    after the write
``link_rst_n`` during a drain                       page counted in ``ABORT``, bins still
                                                    cleared; so is every page swapped while
                                                    the reset is held, and one swapped
                                                    within 9 ``hclk`` cycles after the
                                                    release, depending on the ``oclk``
                                                    phase; the next page swapped after that
                                                    sent whole
``ring_rst_n`` during a frame                       frame lost, registers kept
a counter write in the cycle of an increment        the write clears, the increment is lost
pixel marker in the first cycle after ``rst_n``     held until the clear has finished,
                                                    page 0 then closed and sent
==================================================  =========================================

Slice boundary
--------------

`tcspc_slice` n serves channels 8n to 8n+7 and holds bank n. Its ports carry
the same TDC signals as the top for its channels (bits of channel 8n+i at
slice index i). The other ports are on ``hclk`` and are registered on both
sides.

==============  =====  =====  ===================================================
port            dir    width  function
==============  =====  =====  ===================================================
``hrst_n``      in     1      ``hclk`` domain reset, released on a common edge
``trst_n``      in     1      ``tclk`` domain reset, released on the same edge
``ev_valid``    out    8      one-cycle event pulse per channel, at most two in
                              any three cycles
``ev_bin``      out    56     bin of channel i at bits 7i+6:7i
``cfg_enable``  in     8      channel enables
``cfg_shift``   in     96     shift of channel i at bits 12i+11:12i
``cfg_period``  in     12     period P
``cfg_scale``   in     16     scale S
``bk_valid``    in     1      increment request for this bank
``bk_addr``     in     10     bank address 32c + b/4, c the channel in 0..31
``bk_page``     in     1      page to increment
``dr_valid``    in     1      read-and-clear request
``dr_addr``     in     10     drain address
``dr_page``     in     1      page to drain
``dr_data``     out    16     bin read by the drain
``clear_done``  out    1      both pages cleared after ``hrst_n``
``scan_in``     in     2      scan chain inputs
``scan_out``    out    2      scan chain outputs
==============  =====  =====  ===================================================

A read-and-clear presented on ``dr_valid``,
``dr_addr`` and ``dr_page`` in cycle k returns the bin on ``dr_data`` in cycle
k + 4 and writes 0 to it. An increment presented in cycle k is written at the
edge that ends cycle k + 4. Cycle k is the cycle that ends at the edge where
the slice samples the request. A drain of a page must not start until 4 cycles
after its last increment was presented, and an increment of a page must not be
presented until the drain of that page has presented its last address and 2
cycles have passed. The slice treats ``bk_page`` and ``dr_page`` as given. It
increments whichever page ``bk_page`` names and drains whichever page
``dr_page`` names.
