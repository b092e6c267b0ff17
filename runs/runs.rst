Runs
====

Every run that decided something, newest last. Slack is in ns at the slow
corner with 5% OCV and the specification's uncertainty (setup) and at the
fast corner (hold). Area is standard-cell area without the SRAMs.

======================  ===========  =====  ======  ======  ========  ========  ===  ==========  =========================
run                     level        stage  WNS     TNS     hold WNS  overflow  DRC  area (um2)  record
======================  ===========  =====  ======  ======  ========  ========  ===  ==========  =========================
slice-two-columns       tcspc_slice  place  +0.47   0       -0.075    n/a       n/a  200,827     slice_two_columns.rst
slice-one-column        tcspc_slice  grt    +0.740  0       +0.026    0         n/a  212,223     slice_one_column.rst
top-first-placement     tcspc_top    place  -0.615  n/a     n/a       n/a       n/a  442,800     top_first_placement.rst
slice-routed            tcspc_slice  final  +0.628  0       +0.007    0         0    212,278     slice_routed_signoff.rst
top-global-route        tcspc_top    grt    0       0       +0.056    0         n/a  483,859     top_global_route.rst
slice-second-signoff    tcspc_slice  final  +0.743  0       +0.076    0         0    215,260     slice_second_signoff.rst
slice-record            tcspc_slice  final  +0.743  0       +0.076    0         0    215,260     slice_record_signoff.rst
slice-final-signoff     tcspc_slice  final  +0.743  0       +0.076    0         0    215,260     slice_final_signoff.rst
top-routed              tcspc_top    final  -1.960  -6.79   -0.0005   0         0    485,836     top_routed.rst
top-signoff             tcspc_top    final  -1.960  -6.79   -0.0005   0         1    485,836     top_signoff.rst
top-repair-margins      tcspc_top    final  -0.94   -2.33   n/a       0         n/a  486,622     top_repair_margins.rst
top-base-signoff        tcspc_top    final  -1.960  -6.79   -0.0005   0         0    486,110     top_base_signoff.rst
top-eco                 tcspc_top    final  -1.400  -130.8  +0.038    0         n/a  n/a         top_eco.rst
top-eco-signoff         tcspc_top    final  -0.161  -0.49   met       0         0    n/a         top_eco.rst
slice-east-column       tcspc_slice  final  +0.721  0       +0.089    0         0    215,540     slice_east_column.rst
top-second-outline      tcspc_top    grt    +0.016  0       +0.022    0         n/a  458,760     top_second_outline.rst
top-second-signoff      tcspc_top    final  +0.304  0       +0.044    0         0    458,760     top_second_signoff.rst
slice-transfer-margin   tcspc_slice  final  +0.635  0       +0.093    0         0    220,972     slice_transfer_margin.rst
release-first           tcspc_top    final  +0.283  0       +0.055    0         0    470,170     release_first_run.rst
release-1.0             tcspc_top    final  +0.240  0       +0.050    0         0    468,999     release_1_0.rst
top-clock-trials        tcspc_top    grt    +0.011  0       +0.081    0         n/a  464,185     top_third_outline.rst
top-third-outline       tcspc_top    grt    +0.017  0       +0.023    0         n/a  451,820     top_third_outline.rst
release-1.1-first       tcspc_top    final  +0.136  0       +0.025    0         n/a  452,560     release_1_1.rst
release-1.1-second      tcspc_top    grt    n/a     n/a     n/a       187686    n/a  n/a         release_1_1.rst
top-tdc-band-first      tcspc_top    grt    n/a     n/a     n/a       17        n/a  n/a         top_tdc_band.rst
top-tdc-band            tcspc_top    grt    +0.07   0       +0.083    0         n/a  458,684     top_tdc_band.rst
release-1.1-third       tcspc_top    final  +0.175  0       +0.043    0         0    458,874     release_1_1.rst
top-west-channel-first  tcspc_top    grt    n/a     n/a     n/a       30628     n/a  n/a         top_west_channel.rst
top-west-channel        tcspc_top    grt    +0.032  0       +0.081    0         n/a  455,725     top_west_channel.rst
release-1.1-fourth      tcspc_top    final  +0.201  0       +0.047    0         0    455,932     release_1_1.rst
release-1.1-fifth       tcspc_top    final  +0.196  0       +0.058    0         0    456,064     release_1_1.rst
release-1.1-whole       both         final  +0.196  0       +0.058    0         0    456,064     release_1_1.rst
release-1.1-sixth       tcspc_top    final  +0.201  0       +0.047    0         0    456,271     release_1_1.rst
release-1.1-seventh     both         final  +0.201  0       +0.047    0         0    456,271     release_1_1.rst
release-1.1-eighth      both         final  +0.085  0       +0.047    0         0    456,331     release_1_1.rst
release-1.1-ninth       both         final  +0.221  0       +0.040    0         0    456,801     release_1_1.rst
release-1.1-tenth       both         final  +0.085  0       +0.047    0         0    456,331     release_1_1.rst
release-1.1-eleventh    both         final  +0.085  0       +0.047    0         0    456,331     release_1_1.rst
release-1.1-twelfth     both         final  +0.085  0       +0.047    0         0    456,331     release_1_1.rst
release-1.1-thirteenth  both         final  +0.085  0       +0.047    0         0    456,331     release_1_1.rst
top-depth-six           tcspc_top    grt    -0.062  -0.10   met       0         n/a  581,011     top_depth_six.rst
top-depth-six-taller    tcspc_top    grt    +0.013  0       met       0         n/a  591,727     top_depth_six.rst
release-1.2-first       both         final  -0.032  -0.03   +0.072    0         0    581,202     release_1_2.rst
======================  ===========  =====  ======  ======  ========  ========  ===  ==========  =========================

The bench and mutation runs are recorded in ``bench_mutants.rst``, and the
project's checks that were seen to fail on a bad input in
``checks_seen_to_fail.rst``. The DRC count is the router's and the kit deck's (at the top from top-base-signoff on, its main rules only). Hold at placement is from
ideal clocks and is only indicative.
