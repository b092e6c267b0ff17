Top, first placement on a stand-in slice view
=============================================

``tcspc_top`` at full size with the four slices as hardened blocks. The
slice's views did not exist yet, so the slice was represented by an abstract
of its floorplan (740.16 x 1,024.38 um) and a Liberty file written from its
partition budget (40% of the period inside each pin). All figures are
therefore estimates. Four threads.

======================================  =========================================
figure                                  value
======================================  =========================================
synthesis, flat, ABC area script        22,519 cells and 2,191 ABC buffers, 0.368 mm2
placed standard cells                   26,978 (3,986 scan flip-flops, 36 clock gates)
utilization (core less slices, keep-out)  51.5% of 0.859 mm2
die                                     3041.28 x 1315.44 um, 2.31:1
channels between slices                 20.16 um
strip                                   268.38 um
======================================  =========================================

Worst slack at the slow corner, ideal clocks, placement parasitics, before any
setup repair:

=============================================  ===========
path                                           slack (ns)
=============================================  ===========
register-file read, word select to response    -0.615
``hrst_n`` recovery                            -0.519
allocation loop (queue, arbiter, queue)        +0.958
slice to queue (``u_slice3`` to queue 24)      +0.235
oclk                                           +1.348
tclk to hclk / hclk to tclk                    +3.22 / +3.08
=============================================  ===========

Placement alone first split the queues and allocators west and east, and the
allocation loop was at -5.3 ns. A guide region under slices 1 and 2 for global
placement only brought their medians to 1,402 and 1,499 um and the loop to
+0.96 ns. The register-file read was the worst path, because the registers it
selects from feed the slices and lie along the whole strip. The read is now
gathered into three words one cycle before the access (commit 6d569fe), which
costs one hclk cycle of a ring response that has 8 rclk cycles.

The top's own logic turned out larger than the plan's 15,000 cells, and the
plan's expected utilization miss of the top (about 34%) did not occur.

Not run: clock tree, routing, IR drop. The early sign-off run on this database
(after the port budgets of both modes were added to the configuration) gave
PARTIAL with lock, sdc, constrained and exceptions passing.
