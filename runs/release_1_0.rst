Release 1.0 run
===============

``make signoff`` in a fresh clone of commit da103a3 with an empty build folder,
started at 02:13 on 2026-12-22 (run ``release-1.0``). Commit da103a3 added the
antenna stage on the routed top and judged the lock-up latches by the reach of
their clock nets (``release_first_run.rst``). The commits that followed,
up to the release commit, change the bench, the documents and the record. They
were pulled into the same clone before its sign-off step, and ``make views``
there afterwards ran its content stamps and rebuilt no stage, so the layout
and the views are those that the release commit builds.

===========================  ===========  ==========================================
step                         ended        notes
===========================  ===========  ==========================================
slice flow and views         02:24        same figures as run release-first
top through global route     02:37        0 overflow, setup and hold met
top detailed route           03:40        63 minutes, 0 violations, 11 antenna nets
top antenna stage            03:48        19 diodes, routed again in 455 s:
                                          0 violations, 0 antenna nets
top GDS and views            04:04
sign-off and own checks      04:38        32 minutes
===========================  ===========  ==========================================

.. image:: tcspc_top_release.png

The routed top, coloured by module. The congestion of its global route is in
``tcspc_top_release_congestion.png`` (Metal3 is the busiest layer, with its
demand highest over the allocators in the middle of the strip). The global
router reported no overflow after its own reserve::

    Total           847224        293553           34.65%             0 /  0 /  0

Sign-off
--------

::

    SIGNOFF PASS tcspc_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF FAIL tcspc_top (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, faults
            fail cell_area_um2: 4.69e+05, recorded as 4.5876e+05 (within 9.18e+03)
            fail excepted_endpoints: 8215, recorded as 8211 (within 0.02)

The top failed only its record, which still held the figures of the second
outline. ``signoff run signoff/tcspc_top.toml --record`` on the same databases
wrote the new figures (``SIGNOFF PASS tcspc_top: 30 passed; not applicable:
frozen, rebuilt, faults, record``). Both levels were then run with the
release bars on the same databases, the lock compared::

    SIGNOFF PASS tcspc_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS tcspc_top: 31 passed; not applicable: frozen, rebuilt, faults

========================================  ===========  ===========
figure                                    slice        top
========================================  ===========  ===========
setup slack, slow corner, func (ns)       +0.635       +0.240
setup slack, slow corner, shift (ns)      +12.130      +13.162
hold slack, slow / typical / fast (ns)    +0.342 /     +0.176 /
                                          +0.188 /     +0.118 /
                                          +0.093       +0.050
cell area (um2)                           220,972      468,999
wire length (m)                           0.630        2.154
power, workload (mW)                      12.85        80.00
static IR drop                            0.10%        0.10%
clock slew at the typical corner (ps)     106          117
die (um)                                  775.20 x     3,181.44 x
                                          979.02       1,277.64
========================================  ===========  ===========

The worst setup path of the top starts at ``scan_in[6]`` and ends in
``u_slice3`` on ``hclk`` (functional mode, where the scan ports get the
partition budget). The worst hold path runs from
``u_slice_registers0.cfg_enable[3]`` into ``u_slice0`` at the fast corner.

The project's checks
--------------------

::

    failed steps: signoff-top floorplan-top clocks-top flat-timing
    10 passed, 4 failed

``signoff-top`` is the record above. The other three stand in
``signoff/pending`` with their figures. The floorplan check read a top
utilization of 46.3% against 52%. The clock report failed on skew at the slow
corner only::

    skew         hclk         domain       0.654        1.585        -1.599       0.600        FAIL
    skew         tclk         registers    0.666        1.614        -2.154       0.600        FAIL
    skew         tclk         domain       0.679        1.614        -2.154       0.600        FAIL

Five of the top's nine ``tclk`` sinks are lock-up latches, spread 0.8 to
2.2 mm along the strip on one net of the tree, each with a clock buffer of its
own. Their arrivals (3.78 to 4.88 ns) set the ``tclk`` spread. On ``hclk``
the flow balanced the top's registers (mean 3.95 ns after the tree) against
the slice registers at 3.98 ns, taking the midpoint of the slice model's
clock-tree arcs, 1.05 ns behind the pin. On sign-off's extraction the slice
pins arrive 0.13 ns later and the slice's registers average 1.18 ns behind
them, so the slice registers (mean 4.24 ns) end 0.33 ns after the top's
(3.91 ns).
The balance of every slice clock pin against its neighbours and the crossing
pairs pass.

Flat timing met setup (+0.132 ns) and hold (+0.061 ns) at every corner in both
modes, and 42 of 168 slice port groups differ between the two readings by
more than 0.040 ns, up to 0.95 ns on ``trst_n`` in shift.

The hold buffers came to 506 at the top (1.76% of its cell area, 437 of them
on paths into or out of a slice, most on the ``tdc_dither`` outputs) and 665
in the slice (4.91%), as ``doc/hold_fix.rst`` gives by corner and mode. Both
scan flushes (2 slice chains, 8 top chains) and the four-state reset check
passed.

Not checked
-----------

The kit's extra DRC rules were not run at the top (``[decks] extra_rules =
false``).

After the run, the kit's antenna deck with diode protection left out of its
count (the stricter reading for nets across a hardened block) was run once on
the top's GDS in 10 minutes with KLayout. It reported one net, at the two gate
fingers of the hold cell ``hold4235`` that slice 3 has at its ``scan_en`` pin::

    'Ant.b_Metal3' ['polygon: (2402.54,306.985;2402.54,307.405;2402.67,307.405;2402.67,306.985)', '[#m1_ratio] float: 3.86538461538', '[#m3_ratio] float: 632.983516484']

The top's net to that pin (``net11484``) carries two ``sg13g2_antennanp``
diodes, and why they did not protect it in this reading was not traced. The
other three slices' ``scan_en`` nets were not reported. The finding is listed in ``signoff/pending`` and is not
yet repaired.
