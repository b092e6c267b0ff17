Wire model calibrated against sign-off extraction
=================================================

The flow repairs slew, capacitance and setup on its own wire estimates, from the
placement (Steiner trees with ``set_wire_rc``) and from global routes (per layer,
with ``set_layer_rc``). Both came from the platform's wire model. The routed top
of run ``top-routed`` and the signed-off slice were measured against the sign-off
extraction of the same layouts, and ``flow/common/wire_rc.tcl`` replaces the
platform's model. ``scripts/wire_rc_fit.py`` does the fit and the per-net
comparison, and ``scripts/wire_rc_compare.tcl`` times a database at the slow
corner on either parasitics. Four threads, work folder ``build/rc_calibration``.

Cause
-----

Two separate gaps stood between the flow and sign-off. The flow's final report
reads its own OpenRCX extraction at nominal capacitance. The same routed top and
the same extraction, read once with the slow corner's 1.12 capacitance factor and
once without, give exactly the two readings that were taken for a wire-model gap:

.. code-block:: text

   parasitics: extracted typ_1p20V_25C.spef      parasitics: extracted slow_1p08V_125C.spef
   worst setup slack: -1.144                     worst setup slack: -1.960
   max slew violations: 27                       max slew violations: 64
   max capacitance violations: 35                max capacitance violations: 71

The repair itself worked on the global-route estimate, which read the top at
+0.558 ns with 11 slew and no capacitance misses. On nets longer than 200 um the
estimate was below the slow extraction on 89% of the nets, and at the 5th
percentile it was 0.37 of it. The fit per layer shows why. Metal5 extracts at
2.5 times the platform's 8.57e-5 pF/um and carries 45% of the top's long wire,
because the routes between the slices and the strip run on it side by side at
minimum pitch. The platform's resistance is four to six times the kit's on
Metal2 and Metal3 and 1.5 times on Metal4 and Metal5, while its vias are 2 ohm
against the 20 ohm that sign-off gives every cut.

Fit
---

Capacitance is a least-squares fit of each net's total extracted capacitance
(nominal, coupling included) on its routed length per layer, over signal nets
longer than 200 um. The top has 3,179 such nets and the slice 542. Resistance
is fitted on the sum of the net's resistors less 20 ohm per cut. Metal5's figures
come from the nets that reach no slice pin and lie within 2% of the fit over all
long nets. With the via
resistance left free, the fit returns 20.08 ohm, which confirms the cut value.

=========  ==========  ==========  ==========  ===========  ==================
layer      top fF/um   slice       platform    model        resistance ohm/um
                       fF/um       fF/um       fF/um        (fit, platform)
=========  ==========  ==========  ==========  ===========  ==================
Metal2     0.129       0.141       0.169       0.148        0.445, 2.535
Metal3     0.206       0.150       0.183       0.216        0.443, 1.543
Metal4     0.143       0.166       0.166       0.174        0.437, 0.631
Metal5     0.223       0.173       0.086       0.235        0.442, 0.684
=========  ==========  ==========  ==========  ===========  ==================

The capacitance fit has R² of 0.971 on the top and 0.896 on the slice, and
extraction stays within 0.80 to 1.20 of the fit on 90% of the top's nets (0.73
to 1.27 on the slice). Resistance fits to R² 1.000 and within 2%. The model
takes the larger of the two levels' fits on each layer, 5% above it, and 0.445
ohm/um on every layer. A single value for every layer fits 0.203 fF/um on signal
nets and 0.186 fF/um on clock nets, and these set the placement model, 10% and
5% higher. The file scales capacitance by 1.12 at the slow corner and 0.88 at the
fast one, as sign-off does. A session without named corners takes 1.12.

Before and after
----------------

The top at the slow corner, estimates on the global-route database and
extraction on the routed one (same netlist, 28,884 nets):

=====================================  ==========  ==========  ==========  ==========  ==========
top, slow corner                       sign-off    global      global      placement   placement
                                       extraction  route,      route,      platform    calibrated
                                                   platform    calibrated
=====================================  ==========  ==========  ==========  ==========  ==========
worst setup slack (ns)                 -1.960      +0.558      -1.988      +0.057      -2.227
total negative slack (ns)              -6.822      0           -18.916     0           -17.255
pins over the slew limit               64          11          110         29          65
pins over the capacitance limit        71          0           90          1           49
long signal nets, estimate/extraction  1           0.37 0.80   0.93 1.07   0.60 0.76   0.87 1.09
(5th percentile, median, 95th)                     1.11        1.41        1.03        1.49
long signal nets under extraction                  89%         24%         93%         25%
long clock nets, median                            0.90        1.12        0.76        1.11
=====================================  ==========  ==========  ==========  ==========  ==========

On the 50 worst endpoints of the sign-off reading, the calibrated global-route
slack is from 0.99 ns below to 0.01 ns above sign-off's (median 0.23 below). The
platform's was 0.63 to 3.17 ns above it. The worst path, the clock-gate enable
``u_ring_master.u_registers.g_channel[10].u_gate``, reads -1.988 ns against
-1.960 ns.

The slice, with its sign-off extraction at +0.726 ns and no slew or capacitance
miss, reads +0.504 ns on the calibrated global routes (+0.606 ns on the
platform's) and +0.491 ns on the calibrated placement estimate. Its long nets
read a median 1.18 of extraction from global routes, 0.96 with the platform's
model, because its Metal3 and Metal5 are less crowded than the top's.

Use and open points
-------------------

The model is given to the top's flow by ``LAYER_PARASITICS_FILE``, which the
flow's design loading sources in every stage instead of the platform's file. The
detailed placement stage sources the platform's file again after loading, but
only its closing report uses those estimates. ``scripts/clock_report.tcl`` and
``scripts/hold_buffers.tcl`` still source the platform's file.

Not checked:

- The flow has not been run with the model, so its effect on the routed top,
  on repair area and on run time is not measured.
- Hold at the fast corner was not compared with the fast extraction. The 0.88
  factor follows sign-off's corner definition only.
- Global routes read nets of 20 to 200 um at a median 1.22 of extraction, and
  the slice's long nets 18% high, so the model will over-repair short nets and
  the slice. Neither comes from the layer values, and both would need a
  per-level file or smaller repair margins.
- The fit rests on one routed top and one slice. The density of Metal3 and
  Metal5 changes with the outline, so the fit should be repeated on the next
  routed top with ``scripts/wire_rc_fit.py``.
- The flow's final report still reads nominal extraction, 0.8 ns and 37 slew
  misses better than sign-off on this top.
