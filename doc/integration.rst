Integration notes
=================

Poerava-TCSPC is handed to chip integration as the hardened level
``tcspc_top``, which contains four instances of the hardened level
``tcspc_slice``. Both levels are built from this repository by ``make``, and
their views are delivered together. The ports and their behaviour are given in
the Interface document, and the design in the Specification.

Views
-----

``make views`` writes the views of each level under ``build/views/LEVEL/``,
where LEVEL is ``tcspc_slice`` or ``tcspc_top``. They are built from the
checkout and are not committed.

=====================  ===============================  =================================================
view                   file                             contents
=====================  ===============================  =================================================
layout                 ``LEVEL.gds``                    full layout with the SRAM layouts of the kit.
                                                        The top includes the slice layout.
abstract               ``LEVEL.lef``                    outline, pins, supply straps and obstructions
timing model           ``LEVEL_CORNER.lib``             one Liberty file for each corner
                                                        (CORNER is ``slow``, ``typ`` or ``fast``:
                                                        1.08 V 125 C, 1.20 V 25 C, 1.32 V -40 C)
netlist                ``LEVEL.v``                      final netlist. The top instantiates
                                                        ``tcspc_slice`` as a module.
parasitics             ``LEVEL_CORNER.spef``            one SPEF file for each corner. The top file holds
                                                        the nets of the top, and a slice file is read once
                                                        for each instance.
constraints            ``LEVEL.sdc``,                   functional and scan shift modes
                       ``LEVEL_shift.sdc``
hold-fix summary       ``LEVEL_hold.rpt``               hold buffers for each corner, by path class
                                                        (cross-domain, macro, scan, other), written by
                                                        ``scripts/hold_buffers.sh`` in ``make signoff``
=====================  ===============================  =================================================

Each Liberty file is written from the routed database in a session with one
corner loaded, and from constraints with no driving cell on the clock ports, so
that its arcs hold only the delays of the block. The netlists instantiate the
SRAM macros of the kit by name, and their models come from the kit.

Pins
----

The pins of ``tcspc_top`` lie on three edges. The external delays are given
against the rising edge of the clock at the pin. Each port is timed with a
``sg13g2_buf_4`` driver and a 10 fF load.

=====  ========================================================  ============  =================
edge   pins                                                      clock         external delay
=====  ========================================================  ============  =================
north  ``tdc_valid``, ``tdc_time`` in, ``tdc_dither`` out,       ``tclk``      5.0 ns in and out
       in channel order from channel 0 at the west, the pins
       of a channel together, eight channels above each slice
south  ``ro_data``, ``ro_valid``, ``ro_last``, ``ro_line`` out,  ``oclk``      5.0 ns out
       west of the keep-out
south  ``ro_ready`` in, beside the other readout pins            ``oclk``      4.5 ns in
south  ``mark_pixel``, ``mark_line``, ``link_rst_n``             asynchronous
west   ``hclk``, ``tclk``, ``oclk``, ``rclk``
west   ``rst_n``, ``ring_rst_n``                                 asynchronous
west   ``ring_in`` in, ``ring_out`` out                          ``rclk``      22 ns in and out
west   ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``     shift mode
=====  ========================================================  ============  =================

A slice has its TDC pins on the north edge in the same channel order and all
other pins on the south edge. Its ``hclk`` and ``tclk`` pins are at the centre of
the south edge with the resets beside them. The order of pins within a group
is set by the pin placement script and can be read from the LEF abstract.

Clocks
------

``hclk`` and ``tclk`` must come from one synthesizer with their rising edges
together at the pins every 25 ns. The constraints define both with no offset
at the ports. An offset between them at the pins moves each transfer between
the two domains by that amount, against setup in one direction and hold in the
other, and it adds to the matching between the two clocks that the
Specification sets in section Timing targets. ``oclk`` and ``rclk`` may have
any phase and may drift against the others. In shift mode all four clock
ports carry the tester clock with one waveform.

Reset sequencing
----------------

1. All four clocks must run when ``rst_n`` rises. All registers are cleared
   asynchronously while ``rst_n`` is low, so the clocks may be stopped
   during the reset.
2. ``rst_n`` may rise at any ``hclk`` phase. The block aligns the release of
   ``hclk`` and ``tclk`` itself and reports the result in
   ``STATUS.phase_ok``.
3. The first accesses after the release wait as the Interface document,
   section Resets, states. TDC conversions are ignored until the pages are
   clear, and ring frames start no earlier than the edge given there.
4. ``link_rst_n`` and ``ring_rst_n`` may be applied alone at any time, with
   the effects given in the same section.

In ``test_mode`` all internal resets follow ``rst_n`` directly.

Keep-out
--------

The south-east corner of ``tcspc_top`` holds a keep-out of 250 x 250 um for
the process and temperature monitor whose readings the TDC calibration uses.
The keep-out contains no cell, pin, wire or supply strap of the block, so the
monitor can be placed there at chip level and reached from the south and east
edges.

Power
-----

The supply nets are ``VDD`` and ``VSS``. The slice brings them out on vertical
TopMetal1 straps, where the top joins them. The top brings them out on
horizontal TopMetal2 straps across the die, outside the keep-out, and these
are the supply pins of the hand-off. The SRAM supplies ``VDD!`` and
``VDDARRAY!`` are joined to ``VDD`` inside the slice.

The static IR drop limit per rail is counted from the TopMetal2 pins of the
top and is shared between the two levels as the Specification sets out in
section Power and clock structure. The drop of the chip grid up to those pins
lies outside this limit. The power figure of
sign-off uses the activity of the workload run.

Sign-off status
---------------

The sign-off figures of both levels, with each target that is not yet met and
its cause, are kept in the README and in ``runs/``.
