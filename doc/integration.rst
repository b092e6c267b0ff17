Integration notes
=================

Poerava-TCSPC is handed to chip integration as the hardened level
``tcspc_top``, which contains four instances of the hardened level
``tcspc_slice``. Both levels are built from this repository by ``make``, and
their views are delivered together. The ports and their behaviour are given in
the Interface document, and the design in the Specification.

The figures that come from the layout are held in ``integration_tables.rst``,
which ``scripts/integration_tables.py`` writes from the hand-off views, the
top's final DEF, the scan chain listings and the clock report. That file names
each input with its checksum and is written again whenever the layout changes.

Outline and keep-out
--------------------

.. include:: integration_tables.rst
   :start-after: .. begin outline
   :end-before: .. end outline

The four slices stand in a row along the north edge, and the top's own logic
fills the strip below them. The south-east corner holds the keep-out for the
process and temperature monitor whose readings the TDC calibration uses. In
the layout the keep-out is blocked for placement and on every routing layer,
and it contains no cell, pin, wire or supply strap of the block. The monitor
is placed there at chip level and reached from the south and east edges.

Pins
----

.. include:: integration_tables.rst
   :start-after: .. begin pins
   :end-before: .. end pins

The TDC pins lie on the north edge in channel order from channel 0 at the
west. The 21 pins of a channel (``tdc_valid``, 12 bits of ``tdc_time`` and 8
bits of ``tdc_dither``) stand together, and the eight channels of each slice
lie above that slice. The span of each channel follows.

.. include:: integration_tables.rst
   :start-after: .. begin channels
   :end-before: .. end channels

The order of pins within a group is set by the pin placement script and is
given exactly by the LEF abstract.

Each TDC pin has one port buffer in the row above the slices, under the pin,
between the pin and the slice pin below it: the TDC's drivers see one buffer
input per pin, and the slice's ``tdc_dither`` outputs reach the chip's wires
through a buffer. Their timing is that of the slice's port budgets on ``tclk``
with the buffer's delay added.

Power
-----

.. include:: integration_tables.rst
   :start-after: .. begin power
   :end-before: .. end power

The supply nets are ``VDD`` and ``VSS``. The supply pins of the hand-off are
the horizontal TopMetal2 stripes of ``tcspc_top``. The stripes beside the
keep-out stop at its west edge. TopMetal2 is the top metal of the kit, so no
chip strap can cross the block above it. The chip grid must join every stripe
of both nets on TopMetal2 at its ends, with straps or a ring along the west and
east edges of the block, and the stripes that stop at the keep-out from the
west. Inside the block the top joins the slices on their vertical TopMetal1
straps, and each slice joins the SRAM supplies ``VDD!`` and ``VDDARRAY!`` to
``VDD``.

The static IR drop limit of 3% per rail is counted from the TopMetal2 pins
and is shared between the levels, 2.0% in the slice and 1.0% at the top. The
drop of the chip grid up to those pins lies outside this limit. The power
figure of sign-off uses the activity of the workload run.

Clocks
------

.. include:: integration_tables.rst
   :start-after: .. begin clocks
   :end-before: .. end clocks

Every clock enters on the west edge. ``hclk`` and ``tclk`` must come from one
synthesizer with their rising edges together at the pins every 25 ns. The
constraints define both with no offset at the ports. An offset between them
at the pins moves each transfer between the two domains by that amount,
against setup in one direction and hold in the other, and it adds to the
0.5 ns matching between the two clocks that the specification sets inside the
block. ``oclk`` and ``rclk`` may have any phase and may drift against the
others, each up to 1,000 ppm from its nominal frequency. In shift mode all four clock ports carry the tester clock with one
waveform.

The insertion delay from each clock pin is given twice. The model figures are
the minimum and maximum clock tree paths of the timing model of each corner,
which a chip timer reads. The register figures are the earliest and latest
arrival at any register of the top or of a slice, from the clock report on the
sign-off parasitics. A slice's registers stand there at the slice's clock pin
plus the slice's insertion timed from that pin with a 0.1 ns edge and without
the driving cell of the slice's own constraints, as the slice's timing model
holds it (the ``from_pin`` rows of the slice's clock report). The chip's clock tree must bring its own registers on
each interface to the block's arrival of that clock, since the port budgets
below count from the mean arrival of the clock at the block's registers.

Reset sequencing
----------------

1. All four clocks must run when ``rst_n`` rises. All registers are cleared
   asynchronously while ``rst_n`` is low, so the clocks may be stopped
   during the reset.
2. ``rst_n`` may rise at any ``hclk`` phase. The block aligns the release of
   ``hclk`` and ``tclk`` on a common edge itself and reports the result in
   ``STATUS.phase_ok``.
3. The first accesses after the release wait as the Interface document,
   section Resets, states. TDC conversions are ignored until the pages are
   clear, and ring frames start no earlier than the edge given there.
4. ``link_rst_n`` and ``ring_rst_n`` may be applied alone at any time, with
   the effects given in the same section.
5. A marker that is high when ``rst_n`` rises is not taken as an edge.

In ``test_mode`` all internal resets follow ``rst_n`` directly.

Port budgets
------------

.. include:: integration_tables.rst
   :start-after: .. begin budgets
   :end-before: .. end budgets

The budgets are those of the delivered constraints, ``tcspc_top.sdc`` for the
functional mode and ``tcspc_top_shift.sdc`` for scan shift. Read as it stands,
in OpenSTA alone or in any session, ``tcspc_top.sdc`` gives the functional mode
that is signed off, with ``scan_en`` and ``test_mode`` held at 0. Only the
layout flow sets ``SCAN_ENABLE_FREE``, under which the file leaves ``scan_en``
free so that timing repair also sees the shift paths. A maximum is the
time that the chip may spend outside the block on that path, counted from the
clock edge at the block's registers. Asynchronous inputs pass two-flop
synchronizers or reset synchronizers inside the block, so the chip need not
time them. Their bound is that of the path inside the block from the pin to
the synchronizer, one period of the clock that samples it. In the functional
mode the scan ports carry no data and get the partition budget of the clock
of their chain.

Scan
----

.. include:: integration_tables.rst
   :start-after: .. begin scan
   :end-before: .. end scan

Every flip-flop is a scan flip-flop. The eight chains of the top each enter
one slice chain (chain 0 of a slice on ``hclk``, chain 1 on ``tclk``), leave
it through a lock-up latch and run on through a share of the top's own
registers, changing clock only through a further lock-up latch. A lock-up
latch (``sg13g2_dllrq_1``) is open while its clock is low and is clocked by
the launching side. A lock-up latch on a clock net that reaches more than
250 um from its driver gets a clock buffer of its own beside it, so that its
clock pin keeps within the clock slew limit. Every chain ends on an ``hclk`` register. Shift runs with
``scan_en`` and ``test_mode`` at 1 and the 40 ns tester clock on all four
clock ports, and the tester holds ``rst_n`` high during shift, because every
reset follows it in ``test_mode``.

Views and corners
-----------------

``make views`` writes the views of each level under ``build/views/LEVEL/``,
where LEVEL is ``tcspc_slice`` or ``tcspc_top``. They are built from the
checkout and are not committed.

=====================  ===============================  =================================================
view                   file                             contents
=====================  ===============================  =================================================
layout                 ``LEVEL.gds``                    full layout with the SRAM layouts of the kit.
                                                        The top includes the slice layout.
abstract               ``LEVEL.lef``                    outline, pins, supply straps and obstructions
timing model           ``LEVEL_CORNER.lib``,            one Liberty file for each corner in the
                       ``LEVEL_shift_CORNER.lib``       functional mode and one in scan shift
netlist                ``LEVEL.v``                      final netlist. The top instantiates
                                                        ``tcspc_slice`` as a module.
parasitics             ``LEVEL_CORNER.spef``            one SPEF file for each corner. The top file holds
                                                        the nets of the top, and a slice file is read once
                                                        for each instance.
constraints            ``LEVEL.sdc``,                   functional and scan shift modes
                       ``LEVEL_shift.sdc``
scan chains            ``tcspc_slice_scan_chains.txt``  the slice's two chains in shift order
hold-fix summary       ``doc/hold_fix.rst``             hold buffers of each level, corner and mode by
                                                        path class, written by ``scripts/hold_fix.py``
                                                        from the records of ``scripts/hold_buffers.sh``
=====================  ===============================  =================================================

.. include:: integration_tables.rst
   :start-after: .. begin corners
   :end-before: .. end corners

Each Liberty file is written from the routed database in a session with one
corner and one mode loaded, so that its arcs hold the delays of that corner
alone. The top's functional models are written from ``tcspc_top.sdc`` as it
stands, with ``scan_en`` held at 0. The slice's functional models are written
with ``scan_en`` free, as the layout flow reads the slice's constraints, because
the top's flow and sign-off read one slice model a corner in both of their
modes: they hold the slice's scan arcs beside its functional ones. Setup and hold of the inputs are tables over the slew at the input
pin, timed with the on-chip variation in place. The slice's clock pins are
timed from a 0.1 ns edge, while the top's tree delivers hclk at 0.068, 0.042
and 0.027 ns and tclk at 0.104, 0.063 and 0.039 ns (slow, typical, fast), so
the model reads the slice's hclk insertion about 0.02 ns later than flat
timing does. The
netlists instantiate the SRAM macros of the kit by name, and their models come
from the kit. The kit's only fast SRAM model is characterised at -55 C,
against -40 C for the standard cells, and the fast corner of the slice uses
it.

What was not checked
--------------------

Both levels pass the sign-off command in the whole ``make signoff`` of run
release-1.1-thirteenth (commit d22ecc2), and the views are built from the
databases that it judged. Its top databases are those of runs
release-1.1-eighth, -tenth and -twelfth byte for byte, which passed alike. One of the
project's own checks fails there and stands in
``signoff/pending``: flat and hierarchical timing agree within 0.040 ns on
154 of 168 slice port groups. The eight reset groups in shift differ by the
slice's clock insertion (about 1 ns), since the reset bound ignores clock
latency and the model's recovery arcs hold it. The others differ by 0.040 to
0.057 ns. Flat timing itself meets setup and hold at every corner in both
modes.

The top's antennas are judged by the sign-off command, which reads no antenna
values for the slice's inputs, so every slice input and every gate that a
slice drives carries a diode of its own. A stricter reading of the kit's
antenna deck, which leaves diode protection out of its count, runs in every
``make signoff``. The top's antenna stage ends with one repair against
cumulative limits 10% under the kit's, since the router's check reads a net
from its LEF shapes and the deck from the drawn polygons. In run
release-1.1-eighth it put 11 diodes on 8 nets, and the stricter reading found
no marker at either level.

The kit's extra DRC rules are left out of the sign-off runs at the top.
``make top-extra-drc`` runs them over the whole die with the sign-off command.
On release-1.1-seventh's top they passed in 1 h 54 min at three cores, and
on eighth's top (tenth's, the same layout) in 40 min at four cores, with the
slices taken as black boxes since their own sign-off, which runs the same
rules, passed on that GDS. The slice's sign-off runs include them and pass.

The top's abstract leaves the keep-out free. Its obstructions on every layer
are cut back to an L shape around the keep-out, and the same L shape stands on
the OVERLAP layer as the block's outline, so the monitor can be placed in the
corner. The view step stops when a cell, a strap, a wire or a pin of the top
lies in the keep-out.

The chip grid, the monitor and the wiring from the chip to the pins are
outside the block, and their timing, drop and checks belong to the chip.
