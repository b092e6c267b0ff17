Bench and mutants at the top
============================

``signoff run signoff/tcspc_top.toml --only lock,design,bench,mutants`` in a
fresh clone (the CI command), on the bench of commit 30323c1.

The first mutation run on the original bench caught 26 of 30 mutants over all
modules and 16 of 20 in control logic, above the bars of 26 and 14 but with six
survivors. Four of them had a port-level test that the bench lacked, and each
got one:

==========================================================  ===============================================
survivor                                                    test added
==========================================================  ===============================================
bit 10 of the two-period correction sum inverted            conversions at r = 2P - 1, 2P and above, with
                                                            P of 1,500, 2,100 and 150 (run ``config``)
``product[27]`` stuck at 0 in the clamp                     scale 0xFFFF at P = 4000, products of 2^27 and
                                                            more (run ``config``)
``window_high`` of channel 30 never reset                   every register read after reset, and again
                                                            after a mid-traffic reset that follows writes
                                                            of every CHANNEL word (runs ``ring``,
                                                            ``resets``)
queue entry 2 ``load_shift`` stuck at 0                     bursts that fill each queue to three and four
                                                            entries, and a grant meeting an arrival while
                                                            a queue holds three (run ``one_bank``)
==========================================================  ===============================================

The CI run then caught 29 of 30 and 19 of 20::

    PASS  mutants      2 of 2 items passed, 1943 s
            note: survivor 8 (all): rtl/drain_ctrl.sv:89: u_drain_ctrl.dr_addr is never reset
            note: survivor 108 (control): rtl/page_unit.sv:73: u_slice0.u_page_unit0.u_sram_hi.read_enable stuck at 1

Both survivors are listed as weaknesses of the bench, since no port shows
them. The drain address is loaded before every use and the slice ignores it
while ``dr_valid`` is low. A read enable held at 1 adds reads of an idle port
whose data no valid bit takes. The mutation check's analysis that sets such
mutants aside did not finish on a design of this size.

The ten bench runs take 24 s together in the sign-off runner. The bench and
mutation checks took 1,602 s and 1,943 s on a loaded machine, most of it
Verilator's compile of the bench.
