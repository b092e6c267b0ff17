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

Survivors after the register-file split
---------------------------------------

With ``QUEUE_DEPTH`` 2 and the register file in sections, the mutation check
draws other mutants. In CI on commit 30bc32a and in the sign-off run
release-first it caught 28 of 30 over all modules and 18 of 20 in control
logic, with four survivors::

    note: survivor 8 (all): rtl/clock_gate.sv:8: g_bank[0].u_alloc.u_arbiter.clk inverted at pin CLK of u_queue_registers.g_word[5].u_gate.u_gate
    note: survivor 10 (all): rtl/drain_ctrl.sv:89: u_drain_ctrl.dr_addr is never reset
    note: survivor 101 (control): rtl/page_unit.sv:73: u_slice0.u_page_unit0.u_sram_hi.read_enable stuck at 1
    note: survivor 102 (control): rtl/register_file.sv:111: 'decode & access_write' stuck at 1 in 'decode & access_write & (access_address == 10'h023)', in the logic of u_ring_master.u_registers.period_write

Survivors 10 and 101 are the two of the earlier draw under new numbers.
For survivor 102 the bench gained a test in ``test=config``: TIMEBASE is read
with another period in the request's data field, after writes whose data
would also be a period, and CHANNEL writes that are legal under only one of
the two periods must then be refused or accepted by the period written. The
bench sends every other read with a zero data field. The test passes on the
design, and it also passes with the mutant edited into the RTL by hand, and
the survivor stays. A trace of the period copy with the mutant in place shows
why: during a read of TIMEBASE the copy takes the read's data field, and the
read's return, which carries the period, loads it again about four ``hclk``
cycles later, before the response leaves the ring master. The copy is read
only while a CHANNEL write is decoded, and ring accesses are never
overlapped, so no port sees the difference.

Survivor 8 clocks the window fields of channel 5 (the word ``g_word[5]`` of
the queue registers) on the falling edge, so a written window takes effect
half a cycle earlier with the same data. The Interface document, section
Registers, leaves either window in force until the first bit of the
write's response, which comes at least about 12 ``hclk`` cycles after the
load, so no test of the specified behaviour can see it.

All four survivors stay listed as weaknesses of the bench.

Survivors at depth 6
--------------------

With ``QUEUE_DEPTH`` 6 and the random-bin part of ``test=workload``, the
mutation check (``--only lock,design,bench,coverage,mutants``, 2026-12-26)
caught 27 of 30 over all modules and 17 of 20 in control logic. Besides the
four above (now numbered 8, 10, 104 and 105) two survivors sit in queue
entries that depth 2 does not have::

    note: survivor 27 (all): rtl/channel_queue.sv:50: 'accept & occupied[index]' stuck at 1, in the logic of g_channel[14].u_queue.g_entry[4].load_hold
    note: survivor 103 (control): rtl/channel_queue.sv:56: g_channel[1].u_queue.g_entry[2].load_shift stuck at 0 as the condition of 'load_shift ? ev_bin : bin_above[index]', in the logic of g_channel[1].u_queue.shift_bin

Survivor 103 puts an event that arrives while its queue holds exactly three
events and is granted in the same cycle into the wrong bin. No run reached
that state: the bursts of ``test=one_bank`` filled every queue to its depth,
so an arrival met a grant only at five and four entries. The bursts now leave
every queue holding each count from 1 to ``QUEUE_DEPTH`` - 1 as an event
arrives at its grant (three events in consecutive ``tclk`` cycles, then
fills of 3 to ``QUEUE_DEPTH`` followed by a train of one event every 33
``hclk`` cycles), and the run fails with the mutant in place (21,008 events
counted, none in a wrong bin, on the design). That every count is reached on
every channel was not measured.

Survivor 27 loads the arriving bin into entry 4 whenever that entry is empty,
accepted or not. The valid entries always run from entry 0 without a gap, a
valid entry takes its bin only from a valid entry above it or from the
arriving event, and the head's bin is read only with a request, so the bin
of an empty entry never reaches an output. The check's proof, which starts
from zeros, does not find that invariant, and the survivor stays.

After the new bursts the check caught 27 of 30 and 18 of 20, with survivors
8, 10, 27, 104 and 105. Coverage is 99.33% of lines and 99.29% of branches.
The ten runs took 36.6 s together on a loaded machine (28.5 s before the
new bursts, which add 159 us of simulated time to ``test=one_bank``).
