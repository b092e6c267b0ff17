Slice with hold margin on its hclk and tclk transfers
=====================================================

The slice of the east-column outline, built again with 0.40 ns of hold
uncertainty on every transfer between ``hclk`` and ``tclk`` in both modes
(commit 6e1ccec; flow at 8 threads, sign-off at 6 cores, run of 2026-12-21
from 22:50). Outline, floorplan and RTL are those of run slice-east-column.

.. image:: tcspc_slice_transfer_margin.png

Cause. Timed flat on the second outline (run top-second-signoff), the hold of
``g_channel[3].u_front_end.f2_bin[3]`` to ``u_event_xfer.ev_bin[24]`` inside
every slice read -0.024 ns at the fast corner, where the slice's own sign-off
read +0.099 ns. A trace of the path in both readings at the slow corner
(``sta`` on the sign-off netlists and parasitics) showed the two clocks at the
slice's root buffers 0.27 ns apart in the flat reading, ``tclk`` at 2.619 ns
and ``hclk`` at 2.888 ns, while the top's own clock report, reading means
midway between early and late, had them within 0.04 ns. The difference is the
derates: the two clocks reach the slice through separate trees of about
2.75 ns, with no common path, so hold takes the launching tree 5% early and
the capturing one 5% late. The slice alone sees only its own 1.1 ns of tree.

==================================  ===================  =====================
figure                              slice-east-column    transfer margin
==================================  ===================  =====================
hold cells at CTS / global route    321 / 22             639 / 26
hold cells, share of cell area      2.60% (343)          4.92% (665)
of them on hclk/tclk transfers      not split            335
standard-cell area (um2)            215,540              220,972
setup, sign-off, slow (ns)          +0.721               +0.635
hold, sign-off, fast (ns)           +0.089               +0.093
sign-off                            SIGNOFF PASS         29 passed, record
                                                         failed until
                                                         runs/signoff.csv
                                                         took the new figures
==================================  ===================  =====================

The sign-off run (``signoff run signoff/tcspc_slice.toml -j 6``) passed every
check but ``record``, which compares with ``runs/signoff.csv``::

    fail cell_area_um2: 2.2097e+05, recorded as 2.1554e+05 (within 4.31e+03)
    fail wire_length_um: 6.2951e+05, recorded as 6.1007e+05 (within 1.22e+04)
    SIGNOFF FAIL tcspc_slice (not signed off): 29 passed; failed: record

The record was then brought to this run's figures (commit 263e7aa). Whether
flat timing now holds the transfers is read on the top built on these views.
