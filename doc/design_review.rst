Design review
=============

The plan was reviewed against the requirements before design work began, by
working concrete cases through it and recomputing its budgets. Rows 1 to 20
come from that review and rows 21 to 24 from a second review of the plan.
Row 25 is a change of the floorplan that the first placement forced. It was
found by a run, not by a review. The revision that followed the first full
pass moved the SRAM column again, split the register file, set the queue depth
and changed the repair of the drain address. It had one independent review
before its RTL was written, and rows 26 to 29 are its findings. The fixes are
part of the Specification. A bench run is named by its plusarg.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - #
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 1
     - A drain FIFO of 8 beats is shorter than the credit round trip of about
       10 beats. A page took 2,558 to 3,323 ``oclk`` cycles in a cycle model
       instead of 2,048, so at the shortest dwell every marker overran.
     - serious
     - 8 entries of two beats, sized from the round trip. The Gray pointers
       move one step per cycle at most.
     - ``test=drain`` (``page_drain_cycles``)
   * - 2
     - ``mark_pixel`` just after ``rst_n`` swapped the pages while the clear
       after reset was still writing, and the drain read undefined bins.
     - serious
     - The clear counts as a drain. The first swap waits for ``clear_done`` of
       all four slices.
     - ``test=resets`` (marker in the first cycle after ``rst_n``),
       ``formal/page_protocol.m``
   * - 3
     - Pixel and line markers at the end of a line both swapped the pages,
       which gave an extra page per line.
     - serious
     - Only ``mark_pixel`` swaps. ``mark_line`` marks the page closed by a
       nearby pixel marker.
     - ``test=markers``
   * - 4
     - A bank map written while a page drains rotates the groups of four bins
       in the stream. Written while a page fills, it splits the hits of a bin
       over two banks.
     - serious
     - One map copy per page, loaded at the swap. Allocation uses the copy of
       the filling page and the drain that of the drained page.
     - ``test=config``
   * - 5
     - ``ring_rst_n`` between the two flops of the ``hclk`` synchronizer let
       the ``hclk`` side write the cleared address and data, which zeroed
       register 0.
     - serious
     - ``ring_rst_n`` keeps the address, data and write registers of a
       request. A new request waits for the acknowledge to fall.
     - ``test=ring``
   * - 6
     - ``hclk`` configuration registers in the slice fed F1 and F2 on
       ``tclk`` within 4.17 ns and failed setup by about 1.4 ns (F1) and
       2.9 ns (F2) at the slow corner.
     - serious
     - ``cfg_*`` are copied into ``tclk`` registers with no logic between. F1
       and F2 take only ``tclk`` operands.
     - ``slice-place`` timing at the slow corner, sign-off timing
   * - 7
     - SRAMs turned by 90 degrees put their Metal4 supply stripes parallel to
       the Metal5 straps, which then missed ``VDD!``, ``VDDARRAY!`` and
       ``VSS!``.
     - serious
     - SRAMs in R0 and MX only. Each page unit is a column of two SRAMs facing
       a horizontal channel.
     - ``scripts/check_floorplan.py`` (orientation, supply pins), sign-off
       grid check
   * - 8
     - A slice outline sized for 10,000 cells would run at 78% with the
       estimated 15,000, and the front ends would not fit.
     - serious
     - Outline sized for 15,000 cells at 52%, recomputed at the first
       synthesis.
     - first synthesis, ``scripts/check_floorplan.py`` (utilization)
   * - 9
     - With random bins at depth 4, a run of 20,000 cycles dropped events in
       16 of 300 seeds, so ``dropped_events`` would be a flaky figure.
     - serious
     - The depth is chosen from a cycle model over at least 10^6 cycles, in
       which random bins drop nothing at depth 6 (row 28). The workload run
       then adds random bins to its rotation and holds both to no drop.
     - ``test=workload`` (``dropped_events`` over the rotation and 60,000
       ``hclk`` cycles of random bins), ``model/cycle_model.py``
   * - 10
     - With a 2.5:1 die and a strip tall enough for the keep-out, the cells
       of the top fill only 30 to 37% of the strip for any slice shape. A
       deeper queue adds 3 to 4 points.
     - serious
     - None. The outline, the keep-out and the slice row take precedence. The
       strip was made as low as the keep-out allows, and the queues of depth
       6 (row 28) then fill 65.3% of its core, which the die-area limit
       leaves no room to bring down to 52%. The miss is listed with its
       figure.
     - ``scripts/check_floorplan.py`` at every floorplan
   * - 11
     - Period and scale in separate registers bin all events above the old
       period wrongly between the two writes.
     - minor
     - One register (``TIMEBASE``) holds both.
     - ``test=config``
   * - 12
     - A shift of 3,500 with a period of 3,000 stays outside the period after
       one correction and was clamped into bin 127.
     - minor
     - A shift that is not below the period is refused with ``cfg_error``.
       Results outside the period are discarded.
     - ``test=config``
   * - 13
     - Forwarding valid bits that loaded only on writes forwarded a stale
       count to the first hit on an old address after a drain.
     - minor
     - The valid bits shift every cycle, so an entry leaves within three
       cycles.
     - ``formal/increment_pipeline.m``, ``test=saturate``
   * - 14
     - ``link_rst_n`` after the sweep, with the last beats still in the
       FIFO, lost them without counting an abort.
     - minor
     - A page that loses beats in the sweep or in the FIFO is counted, from a
       copy of the reset synchronized into ``hclk``.
     - ``test=link``
   * - 15
     - A phase detector released before the ``tclk`` toggle runs finds a false
       common edge in about two cases of three. The events of one ``tclk``
       phase are then lost or doubled until the next reset.
     - minor
     - The pattern must be seen twice before release. A check after release
       sets ``STATUS.phase_ok``.
     - ``test=resets`` (release at each ``hclk`` phase),
       ``tb/unit/clock_reset_tb.sv``
   * - 16
     - An edge detector reset to 0 took a marker held through reset for an
       edge and swapped. A marker narrower than the synchronizer can be lost.
     - minor
     - Edge detectors reset to the asserted state. Markers have a minimum
       width.
     - ``test=resets`` (marker held through reset)
   * - 17
     - A bound of one destination period (10 ns) on the ``hclk`` to ``oclk``
       Gray pointer exceeds the 8.33 ns source period, so two steps can
       arrive out of order.
     - minor
     - The bound on a Gray pointer is the smaller of the two periods.
     - constraints of ``tcspc_top``, sign-off constraint and exception checks
   * - 18
     - A scale of 2^16/P gives 17 for P = 3,750, and bins 125 to 127 are never
       reached.
     - minor
     - The scale is 2^23/P, which is 128/P with 16 fractional bits.
     - ``test=config`` (every bin at the extreme periods)
   * - 19
     - A history of four dither codes counted from the dither register to F1
       used codes six or seven cycles old and smeared all events.
     - minor
     - The TDC latency is counted from the load of the dither register to the
       F0 capture.
     - all bench runs (TDC model with the stated latency)
   * - 20
     - Under one-bank traffic up to 32 x ``QUEUE_DEPTH`` old events retire
       before the drain starts, so a 21 us dwell slips by about 0.7 us a pixel
       and overruns after about 30 pixels.
     - minor
     - First answered by stating a longer shortest dwell. Replaced by the fix
       of row 21.
     - ``test=one_bank``
   * - 21
     - The required 21 us dwell still loses pixels under one-bank traffic when
       the page is tagged at enqueue, because the drain waits for the old
       events in the queues.
     - serious
     - The page and its map copy are taken at grant. The drain waits only for
       the fixed depth after allocation, and the shortest dwell no longer
       depends on the queues.
     - ``test=one_bank`` (about ten pixels at 21 us under one-bank traffic,
       ``OVERRUN`` stays 0), ``formal/page_protocol.m``
   * - 22
     - ``link_rst_n`` cleared ``hclk`` registers asynchronously while they fed
       the running drain control, which could leave a partly advanced
       address and an abort that is not counted.
     - serious
     - ``link_rst_n`` acts asynchronously on the ``oclk`` side only. The
       ``hclk`` side acts on a synchronized copy, records the abort, discards
       to the end of the page and then clears the FIFO write side.
     - ``test=link`` (during a sweep stalled for credit, and after the
       sweep with beats still queued), sign-off crossing check
   * - 23
     - After a swap both page units must increment, because old events still
       leave the queues, yet the plan gave the two units opposite roles.
     - serious
     - No role input. A page unit is selected by ``bk_page`` for increments
       and by ``dr_page`` for the drain, and a swap does not clear the
       forwarding valid bits. Since row 21 the pages no longer interleave at
       a slice, but the rule stands.
     - ``test=saturate`` across swaps, ``formal/increment_pipeline.m``
   * - 24
     - A swap delayed by a drain took the line flag of the next pixel.
     - minor
     - The line flag is stored with the held pixel marker, or with the page
       that its marker has already closed.
     - ``test=markers`` (delayed swap with ``ro_ready`` throttled)
   * - 25
     - The plan's two SRAM columns side by side fix the slice width at 946 um.
       At the measured cell area the slice is 946 x 798 um at 52%, and the die
       would be about 3,900 x 1,070 um, or 3.6:1 against about 2.5:1.
     - serious
     - The four SRAMs stand in one column on the west edge of the slice, still
       in R0 and MX, with the logic east of it. The die was then 2.31:1. On
       the second outline (row 26) the column stands on the east edge and
       the die is 2.49:1 (run release-1.0).
     - ``scripts/check_floorplan.py`` (orientation, utilization, pin sides),
       runs ``slice_two_columns`` and ``slice_one_column``
   * - 26
     - At a strip of about 270 um, slice 3 starts 535 um west of the
       keep-out's west edge, so 117 of its south pins (``cfg_shift``,
       ``cfg_scale`` and scan) stand over the keep-out. Their wires can only
       turn west through the 22 um band above it, which holds about 80 tracks.
     - serious
     - The SRAM column is placed on the east edge of the slice, with the logic
       and the south pins in its west part. The pins of slice 3 then end about
       300 um west of the keep-out.
     - ``scripts/check_floorplan_top.py`` (fails when a slice pin lies above
       the keep-out), top global route at the derived strip with no overflow
   * - 27
     - With the CHANNEL word split between the section beside the slice
       (shift) and the section beside the queues (windows), a write of shift
       4,000 at period 4,000 is refused by the first and taken by the second.
       A read then returns the new windows with the old shift, and
       ``cfg_error`` is never set.
     - serious
     - The ring master checks the shift once, against its own copy of the
       period, and sends the accept bit with the write to both halves of the
       word. A refused write sets ``STATUS.cfg_error`` by a pulse to the
       section that holds it.
     - ``test=config`` (refused CHANNEL writes read back whole, ``cfg_error``
       set and cleared)
   * - 28
     - The rotation workload drops nothing at any depth, so the rule that the
       depth must not fall below a loss-free workload never bounds it. In the
       cycle model random bins lose 2.1e-4 of events at depth 2 (about 1.7
       events in a 21 us pixel) and 2.5e-6 at depth 4, and Poisson arrivals
       lose 3.0e-2 and 2.2e-3.
     - serious
     - The sizing rule takes the smallest depth of the accepted range 2 to 6
       at which random bins drop nothing, which is 6. The Poisson losses at
       that depth are given with the throughput figures.
     - ``test=workload`` (random bins), loss table of
       ``model/cycle_model.py``
   * - 29
     - A register per slice on the drain address leaves the 2.3 mm net from
       ``drain_ctrl`` to slice 0 in place with its 800 fF. The extra stage
       also pairs the valid of each FIFO entry with the data of the previous
       address.
     - serious
     - The drain address, valid and page keep one source, and the top is
       repaired with the slice's slew and capacitance margins and a maximum
       wire length. A register per slice is added only if timing needs it,
       and the drain pipeline is then recounted.
     - top sign-off electrical checks, ``test=drain``
