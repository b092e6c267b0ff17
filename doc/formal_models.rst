Formal models
=============

Page ownership between the fill and the drain, and the increment pipeline
with its forwarding, are checked by two Murphi models. Both are cycle models
on ``hclk`` at the smallest size at which requests meet on one address, one
page unit and one port. They are checked
with rumur, whose generated verifier is compiled with ``-O2 -mcx16`` and runs
on two threads.

``formal/run_models.sh`` builds and runs both models in ``build/formal/`` and
prints one line per model. It fails when rumur or the compiler is missing,
when a verifier reports an error, a deadlock or a liveness violation, and
when a model runs longer than 300 s. The target ``make model`` calls it. It
is not part of CI.

========================  ====================  =========  ==========  ========  ======
model                     size                  states     rules       run time  result
========================  ====================  =========  ==========  ========  ======
``page_protocol``         2 pages, 2 bins       1,133,527  9,541,908   135 s     pass
``increment_pipeline``    1 page unit, 2 bins   23,952     287,424     4 s       pass
========================  ====================  =========  ==========  ========  ======

Idle fields (an invalid stage's address and data, a timer that is not
counting) are undefined in both models, so that they do not multiply the
states.

Page protocol
-------------

The model holds one bank of one slice with its two page units, and
``page_ctrl`` and ``drain_ctrl`` of the top. One bank stands for all four
because the slices run the clear after reset and the sweep in lock step. Each
``hclk`` edge takes three inputs: a grant into the crossbar register for one
of two bank addresses or none, a pixel marker edge and a line marker edge.

An event is tagged with the filling page when the crossbar register loads it
(stage A) and then passes P1, P2, P3 and P4 to its write, five edges after
the grant. The drain request register, D1 and D2 carry a sweep request to its
read and, one edge later, its clear. The pixel marker swaps the pages when the
drain is idle, is held one deep while it is busy, and is an overrun while
another is held. The clear after reset holds off the first swap, as a drain
in progress does, until ``page_ctrl`` has seen ``clear_done``, while the
``drain_busy`` register and the status bit stay 0. Line markers pair with
pixel markers as the Interface specification describes in section Histogram
pages.

The drain uses the counts of ``page_ctrl`` and ``drain_ctrl``. With S the swap
edge and L the edge that loads the sweep's last request into the ``dr_*``
registers, the first request is loaded at S + 6, the page's last FIFO entry
is written at L + 6 and takes the closed page's line flag from ``page_ctrl``,
and a held marker swaps at L + 8 at the earliest.

Each page unit has an owner state, and every port operation is a message to
it. A message that the state does not expect is an error.

============  ============================  =========================================
state         expects                       leaves on
============  ============================  =========================================
clearing      clear after reset             last clear write, to open
open          increment read and write,     first drain read, to draining
              drain read
draining      drain read and clear          clear of the last address, to open
============  ============================  =========================================

The model checks the following.

* Ownership. No increment reads or writes a page unit that is clearing or
  draining. A drain read finds no increment of its page that has read but not
  yet written. Increment and drain never want the same port of one page unit
  at one edge.
* Data. The drain reads every bin with exactly the events granted to it while
  its page was filling, and the page is empty when its sweep ends. Bins count
  modulo 2 here, which shows a lost or a repeated event. The count itself is
  checked by the pipeline model.
* Order. Pages leave in the order of the markers that closed them, none
  skipped, and each last entry has the line flag that the pairing rule gives
  its page. The flag is final when the entry takes it.
* Deadlock. From every state the drain can finish with no marker held (a
  liveness property), and no state lacks a successor.

Pixel edges are at least 5 cycles apart, which is the narrowest spacing that
the synchronizer can make of markers 3 cycles high and 3 low. Line edges may
come in any cycle. The clear after reset covers twelve addresses, of which
only the first two hold bins, so that it outlasts the drain wait as the
512-cycle clear does.

The model leaves out the queues and the arbiter (events enter at the grant,
where they take their page), the bank map and the drain's reordering, the
credit stalls of the sweep, the drain FIFO and the readout beyond the write of
the last entry, ``link_rst_n``, the overrun count, and resets after the
first.

Decisions
~~~~~~~~~

* The crossbar register samples the filling-page bit before the swap changes
  it, so an event granted at S counts in the closed page. Its write is at
  S + 5.
* The first sweep request may be loaded at S + 4 at the earliest. It is then
  presented in the cycle ending at S + 5 and read at S + 6, one edge after the
  last write of the closed page. The model passes with S + 4 and fails with
  S + 3, so the design's S + 6 leaves two edges. A register stage added on
  ``bk_*`` and not on ``dr_*`` uses up one of them.
* A held marker must not swap before the page's last entry has taken its line
  flag, because the swap loads the flag of the next page. With the entry at
  L + 6 the model passes with a swap at L + 6 and fails with L + 5, so the
  design's L + 8 leaves two edges. Ownership alone would allow L + 1, which
  passes when the entry takes its flag at L + 1.
* A pixel edge in the cycle in which the held marker swaps is an overrun, and
  a line marker paired with it goes to the page that the held marker closes.
* A line edge pairs with a marker, not with a flag register. When the held
  marker swaps inside the line window, a later line edge in that window goes
  to the page it closed.
* A pixel marker during the clear after reset is held and swaps once
  ``page_ctrl`` has seen ``clear_done``.

Counterexamples
~~~~~~~~~~~~~~~

Each fault below was planted in a copy of the model and found by the checker.
Edges are counted from the release of ``hrst_n``. The clear after reset ends
at 12.

==============================  ===========================================  ============================================
planted fault                   shortest trace                               testbench case
==============================  ===========================================  ============================================
first sweep request at S + 3    event to bank address 0 granted at the       event to bins 0 to 3 of channel 0 granted
                                swap edge (14), written at 19 and read by    in the swap cycle, with one-bank traffic
                                the sweep at 19: drain reads a page before   across the marker. Every event is counted
                                its last increment is written                in one of the two pages.
held marker swaps at L + 5      swap at 14, L at 21, a second marker swaps   line marker with the first of two pixel
                                at 26, and the entry at 27 takes the second  markers, the second held and swapped as
                                page's flag: pages leave out of the order    soon as the drain ends. Only the first
                                in which they were closed                    page ends with ``ro_line``.
line pairing stays with the     pixel marker held at 13, swapped at 14,      pixel marker in the first cycle after
held flag after a swap          line marker at 17: the page leaves without   ``rst_n`` ends, line marker 4 cycles after
                                its line flag                                it. The page ends with ``ro_line``.
no wait for ``clear_done``      pixel marker at 1 swaps at once, and the     pixel marker in the first cycle after
                                sweep reads at 9 while the clear runs to 12  ``rst_n`` ends. Page 0 is sent whole with
                                                                             zero bins.
held marker never swaps         marker held during a drain stays held, and   marker during a drain and none after it.
                                the drain never finishes (liveness)          The held page is sent.
==============================  ===========================================  ============================================

Increment pipeline
------------------

The model holds one page unit cycle by cycle: P1, P2, the SRAM read, P3, the
forwarded saturating increment into P4, the write, and the delayed copies P5
and P6. Forwarding compares P3's address with P4, P5 and P6, newest first, and
the valid bits shift at every edge. A drain request passes D1, the read, P3
and ``dr_data``, and its clear is written one edge after its read. The clear
after reset writes both addresses before ``clear_done`` rises. The SRAM starts
undefined, and a read that meets a write of the same address at the same edge
returns any value.

The top's side presents, each cycle, an increment to one of two addresses, the
next sweep address, or nothing. It follows the spacing rules of the Interface
specification, section Slice boundary: a drain starts no earlier than 4
cycles after the last increment, and increments restart no earlier than 2
cycles after the drain's last address. Sweeps may stall between addresses.
Bins are two bits wide, so the fourth hit saturates.

The model checks the following.

* When the pipeline is empty every bin holds the number of increments to it,
  saturated, so a drained bin holds zero.
* ``dr_data`` returns the count of every increment presented before the
  drain, saturated.
* No bin is read before the clear after reset has written it, and no port is
  wanted twice at one edge.

The model leaves out the other page unit, which has its own pipeline and
shares nothing with this one, the split of the unit into two SRAMs by address
bit 9, and the ``dr_data`` multiplexer of the slice.

Decisions
~~~~~~~~~

* P3 has separate valid bits for an increment and a drain, and only an
  increment loads P4.
* P5 and P6 load from P4 at every edge, an invalid P4 included, and nothing
  clears them at a swap. The spacing rules alone flush them, since at least 6
  cycles pass between a unit's last increment and its next one.
* The read data of a collision are never used. The event in P3 always finds
  the write that its read missed in P4, P5 or P6, even when the SRAM returns
  the old value.
* A drain that starts 4 cycles after the last increment reads after its write,
  and increments that restart 2 cycles after the drain's last address read
  after its clear. Both rules are exact, since 3 and 1 fail.

Counterexamples
~~~~~~~~~~~~~~~

Cycles are counted from the release of ``hrst_n``. The clear after reset ends
at 2.

=============================  ============================================  ==========================================
planted fault                  shortest trace                                testbench case
=============================  ============================================  ==========================================
no forwarding from P6          hits on address 0 presented at 3 and 6,       two hits on one bin granted 3 cycles
                               address 1 at 4 and 5: the second read         apart, other bins of the bank between
                               meets the first write, bin 0 ends at 1
forwarding oldest first        hits on address 0 at 3, 4, 5 and 6            one bin hit in consecutive cycles
drain 3 cycles after an        hit at 3, drain of address 0 at 6: the        slice boundary assertion in the top,
increment                      drain reads 0 instead of 1                    ``dr_valid`` of a page at least 4 cycles
                                                                             after its last ``bk_valid``
increments 1 cycle after the   drain at 3 and 4, hit on address 1 at 5:      slice boundary assertion, ``bk_valid``
drain's last address           the read meets the clear and the bin ends     of a page at least 2 cycles after its
                               at 2                                          last ``dr_valid``. First event after a
                                                                             swap to bank address 1023.
P5 and P6 load only when P4    hit at 3, drain at 7 and 8, hit on the same   one bin hit last before a swap and first
is valid                       address at 10: the stale count forwards and   when its page fills again
                               the bin ends at 2
P3 drain data loaded into P4   drain at 3 writes 1 back into the cleared     page drained with no events and drained
                               bin                                           again, every bin zero
wrap instead of saturation     four hits on address 0: the bin ends at 0     65,536 hits on one bin, read as 65,535
=============================  ============================================  ==========================================
