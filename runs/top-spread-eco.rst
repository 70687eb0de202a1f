Top clock spread by engineering change (top-base-spread-eco, top-final-spread-eco)
----------------------------------------------------------------------------------

Release-2's routed tops (runs/release-2.rst) missed the project's own clock target in check-layout: the top
registers' clock latencies at SS, midway between early and late, spread over 62.7 ps in the base (513.2 to
575.9 ps) and 74.7 ps in the final (500.0 to 574.7 ps), against at most 60 ps. A probe that grouped the latencies
by leaf net and by module, on each top's 6_final.odb with its flow extraction, one corner a session, found two
causes:

* The west strip's leaves (the deskew's FIFOs and port registers, status and configuration) come out 15 to 25 ps
  before the columns' bus and merge stages. The tree was balanced to within 27 ps on placement's wire estimate
  (606.7 to 633.9 ps late in the base's 4_1_cts.log), and the routed wires moved the groups apart.
* In the final, one leaf of two ``u_merge_col2`` registers (``clknet_4_2__leaf_clkspine_reg_col2_clk_regs_split``)
  arrives at 574.7 ps, 18 ps after every other leaf; the buffer that feeds it takes 65.7 ps.

The engineering change therefore gained a clock spread stage (doc/spec/physical.rst, section "Engineering
change"), and the release decides a top's change by ``make check-clock`` as well as by its timing. Each version
ran in the release checkout on release-2's routed tops and the parasitics of their timing runs
(``build/signoff/calicut_mud-REV-timing``), with ``make eco LEVEL=calicut_mud REV=REV SLICE_VIEWS=built
ECO_ROUTE_CORES=7``, both revisions side by side; the release's own thread count for this stage is 10.

First version (3b28e94)
~~~~~~~~~~~~~~~~~~~~~~~

It planned on sign-off's parasitics before any edit with BUFx4 stages counted at 23 ps, and moved the late leaf's
buffer up past the buffer that fed it.

=====================  ===================================  ===================================
                       base                                 final
=====================  ===================================  ===================================
window (45 ps)         530.9 to 575.9 ps                    511.7 to 556.7 ps
late leaf moved        none                                 moved up, with one delay buffer
delay buffers          70                                   61
as planned             531.3 to 575.9 ps                    511.7 to 556.7 ps
hold buffers           64 at 30 endpoints                   66 at 29 endpoints
detailed route         0 violations                         0 violations
flow extraction        setup +27.6 ps SS, hold +7.5 ps FF   setup +11.7 ps SS, hold -1.8 ps FF
check-clock, SS        525.2 to 575.6 ps, 50.5 ps, pass     501.4 to 564.5 ps, 63.2 ps, **fail**
sign-off timing        setup +26.8 ps, hold +7.5 ps         setup +11.3 ps, hold **-1.8 ps** at FF
=====================  ===================================  ===================================

The final's hold miss runs from ``u_deskew/slot_in[3]`` to a FIFO entry's data input. Its launching leaf,
``clknet_leaf_25_clkspine_reg_west_clk_regs``, was not delayed, yet arrived 17.4 ps earlier than before (519.2 to
501.8 ps at SS): BUFx4 stages ahead of its siblings took 4.9 fF off their common net, and its own buffer then took
41.0 ps where it had taken 57.6 ps. The moved leaf came out 26.3 ps earlier rather than later, and the columns'
leaves under its old net up to 15.5 ps later. Against the extracted changes, placement's estimate of the same
edits was within 5 ps at all 324 leaves of the base and at 314 of the final. The ten others were the moved leaf
(29.9 ps off) and nine leaves on nets whose other sinks had gained the smaller buffers (6.2 to 13.5 ps off).

Second version (45ba56b)
~~~~~~~~~~~~~~~~~~~~~~~~

It plans in a session of its own (``flow/eco_plan.tcl``): BUFx12 stages, the leaf buffers' own cell, counted at
18 ps, then a trial read with placement's estimate and more stages where registers are still early, in up to
three rounds. A late small leaf hands its registers to the nearest leaf inside the window below the same clock
gates, and its emptied buffer is removed. The hold repair predicts each endpoint's slack at each corner from the
estimated changes.

=====================  ===================================  ===================================
                       base                                 final
=====================  ===================================  ===================================
window (45 ps)         530.9 to 575.9 ps                    511.7 to 556.7 ps
late leaf moved        none                                 to ``clknet_3_3__leaf_clkspine_reg_
                                                            col3_clk``, 63.2 um away
delay buffers          72 (70, then 2 in round 1)           60
as estimated           528.5 to 575.9 ps (47.4 ps)          511.7 to 559.7 ps (48.0 ps)
held back              two leaves whose registers launch    none
                       paths with 5.3 and 7.1 ps of setup
                       in the estimate after one stage
hold buffers           17 at 9 endpoints                    15 at 8 endpoints
detailed route         0 violations                         0 violations
flow extraction        setup +31.4 ps SS, hold +2.1 ps FF   setup +21.1 ps SS, hold +0.4 ps FF
check-clock, SS        532.6 to 576.5 ps, 43.9 ps, pass     504.8 to 568.4 ps, 63.7 ps, **fail**
sign-off timing        setup +31.3 ps, hold +2.1 ps, pass   setup +22.3 ps, hold +0.4 ps, pass
=====================  ===================================  ===================================

The base came out within 4.1 ps of its estimate at both ends (532.6 against 528.5 ps, 576.5 against 575.9 ps).
In the final, ``clknet_leaf_25`` came out at 505.2 ps, 14.0 ps earlier than before, with no stage of its own and
none in the estimate: the stages ahead of its siblings changed the pins of their common net, which was routed
again. The two moved registers came out at 568.4 ps, 8.7 ps after the estimate and 12 to 16 ps after the other
registers of their new leaf, which came out about 4 ps later with the new branch (a mean of 556.0 ps against
551.9 ps).

Third version (ce07e1a)
~~~~~~~~~~~~~~~~~~~~~~~

A stage goes on the delayed cell's output and takes all of its loads, so that the net that the cell hangs on
keeps its pins and its route. The final's late leaf buffer took 70.7 ps at SS for a load of 0.8 fF, at the far
end of the 25.5 fF net of the BUFx8 that feeds it, 95.7 um away: it now moves next to that buffer, and keeps its
registers. Placement's estimate reads only 1.0 ps for that move (574.7 to 573.7 ps), against 10 ps of excess over
its neighbours in the estimate and 20 ps once extracted.

=====================  ===================================  ===================================
                       base                                 final
=====================  ===================================  ===================================
window (45 ps)         530.9 to 575.9 ps                    511.7 to 556.7 ps
late leaf              none                                 its buffer moved 95.7 um, next to
                                                            ``clkbuf_3_1_0_clkspine_reg_col2_
                                                            clk_regs``
delay buffers          72 (70, then 2 in round 1)           60
as estimated           528.5 to 575.9 ps (47.4 ps)          511.7 to 573.7 ps (62.0 ps)
hold buffers           17 at 9 endpoints                    15 at 8 endpoints
nets routed again      168 changed (full route)             145 changed (full route)
detailed route         0 violations                         0 violations
flow extraction        setup +27.5 ps SS, hold +2.6 ps FF   setup +20.6 ps SS, hold +3.4 ps FF
check-layout           all targets met                      all targets met
check-clock, SS        529.9 to 575.6 ps, **45.7 ps**       511.5 to 556.4 ps, **44.9 ps**
check-clock, FF        347.0 to 374.5 ps, 27.5 ps           337.3 to 366.1 ps, 28.8 ps
slice clock lead, SS   259.2 to 269.5 ps against 271.0 ps   248.4 to 256.7 ps against 265.8 ps
sign-off timing        setup +27.5 ps, hold +2.4 ps, pass   setup +20.7 ps, hold +3.4 ps, pass
=====================  ===================================  ===================================

Both tops meet the clock target once extracted, each within 1.0 ps of its window. The final's moved buffer
brought its two registers from 574.7 ps to inside the window, where the estimate had read 573.7 ps. The plan's
estimate missed that move by at least 17 ps, so the stage relies on the routed check for it: ``make check-clock``
decides the result, as it does for every change.

The sign-off timing rows are ``signoff run ... --only parasitics,slack,electrical,clocks`` on each change, with
the slice's sign-off of release-2 (``-D slice_signoff=mud_slice-REV``), 3 threads. The full sign-off of both
changes, their scan shift, flat timing and hand-off are the release's (runs/release-3.rst). Not run on these
changes: the full sign-off and the release bars.
