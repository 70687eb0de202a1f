Slice hold and clock-slew margins against sign-off, base revision
-----------------------------------------------------------------

Run slice-base-r12 met hold by the flow's own estimate, and the flow holds the clock pins to no slew target of
their own. Sign-off found both short by a few ps::

   hold/func/FF   -0.005244 ns (at least 0), u_input/corr_data[86]$_DFF_P_/QN to u_corr/samples[86]$_DFF_P_/D;
                  6 of 19013 endpoints miss, by 0.01132 ns in all
   slew/func/TT   60.135 ps (at most 60), u_corr/samples[93]$_DFF_P_/CLK; 2 of 9272 pins over

Five of the six hold misses run from ``u_input/corr_data`` to ``u_corr/samples``. The sixth is
``u_qr/gap_recip[3][13]`` (-0.08 ps), from ``u_qr/u_gap_recip/quotient[13]``. This record measures, endpoint by
endpoint, how far the flow's estimates lie from sign-off's extracted timing, and derives the hold margin and the
clock-slew target from that. No flow file was changed. The scratch scripts and their outputs are in
``build/margins/``, and none of them is committed.

Method
~~~~~~

Every figure comes from r12's databases, one OpenROAD session a corner at two threads. Each session wrote the
worst hold path of every endpoint (``find_timing_paths`` with one path an endpoint) and the slew at every
register clock pin, and at FF also the clock arrival there. Four views were timed:

* the global-route estimate, ``5_1_grt.odb`` with ``estimate_parasitics -global_routing``, the flow's
  parasitics file and ``5_1_grt.sdc``
* the placement estimate of the built tree, ``4_cts.odb`` with ``estimate_parasitics -placement``
* the flow's own extraction, ``6_final.odb`` with ``6_final.spef``
* sign-off's timing, with sign-off's Liberty views of the corner, its layout export, its ``CORNER.spef`` and
  ``constraints/mud_slice.func.sdc`` read with ``::clock_tree_built`` set, propagated clocks and on-chip
  variation

The sign-off view reproduced sign-off's own per-endpoint figures exactly at SS, TT and FF (19,129 endpoints, none
apart by 0.01 ps or more). Sign-off's layout export is ``6_final.odb`` flattened, with the escaped slashes taken
out of the tree builder's net names. Its SPEF read straight onto ``6_final.odb`` finds 1,001 of those nets
missing (STA-1650 on ``clknet_*_u_corr/correlation_clk`` and the like) and leaves 1,478 drivers unannotated,
against 809 in every other view. Hold then moves by up to 30 ps, so the export was used.

The flow's views were timed with the flow's own SDC, and the global-route estimate and the flow's extraction
also with the functional one. The flow's SDC gives the SRAM
clock pins 28 ps of hold uncertainty and the ``scan_in`` ports 50 ps of extra hold. With the functional SDC on
both sides, the gap is the estimate's error alone. The flow's Liberty views (LVT and SLVT) and sign-off's (RVT as
well, and sequential views without the clock gate's ``when`` conditions) gave the same slack at every endpoint
on the global-route estimate at FF. Liberty plays no part.

Where the flow repairs
~~~~~~~~~~~~~~~~~~~~~~

Hold is repaired twice, both times by ``repair_timing -setup_margin 15 -hold_margin 5`` with the slow and fast
corners loaded. The last repair works on the global-route estimate. Detailed routing and the final report repair
nothing, and ``6_final.spef`` serves only the report.

.. list-table::
   :header-rows: 1

   * - Stage (script)
     - Parasitics
     - Hold endpoints found
     - Hold buffers
   * - after the tree (``flow/cts_post.tcl``)
     - ``estimate_parasitics -placement``
     - 287
     - 891
   * - global route (ORFS ``global_route.tcl``)
     - ``estimate_parasitics -global_routing``
     - 42
     - 43

Hold
~~~~

The gap is the flow's slack minus sign-off's at the same corner, over every endpoint with hold slack under 40 ps
in either view. A positive gap means that the flow was optimistic.

.. list-table::
   :header-rows: 1

   * - View against sign-off
     - Endpoints
     - Median (ps)
     - 95th percentile (ps)
     - Largest (ps)
   * - FF, global route, flow SDC
     - 14,993
     - +0.7
     - +5.1
     - +23.1
   * - FF, global route, functional SDC
     - 14,948
     - +0.7
     - +5.4
     - +23.1
   * - FF, placement after the tree, flow SDC
     - 15,095
     - +0.1
     - +5.5
     - +33.3
   * - FF, ``6_final.spef``, functional SDC
     - 14,782
     - 0.0
     - 0.0
     - 0.0
   * - TT, global route, flow SDC
     - 11,483
     - +1.1
     - +7.6
     - +27.5
   * - TT, ``6_final.spef``, flow SDC
     - 11,483
     - 0.0
     - 0.0
     - +0.8

The flow's own extraction equals sign-off's to the last digit, so its final report would have shown the misses.
The whole gap lies between the global-route estimate and extracted wires. FF binds at every one of the 14,993
endpoints, since TT's larger gaps come with larger slack. Gaps at FF, global route, flow SDC, by kind of path:

.. list-table::
   :header-rows: 1

   * - Path
     - Endpoints
     - Median (ps)
     - 95th percentile (ps)
     - Largest (ps)
   * - ``u_input/corr_data`` to ``u_corr/samples`` (D)
     - 75
     - +13.5
     - +20.5
     - +23.1
   * - other D pins
     - 5,383
     - +1.3
     - +6.3
     - +12.7
   * - scan hops (SI from a flop)
     - 9,198
     - +0.6
     - +1.9
     - +10.5
   * - SRAM inputs, with the flow's 28 ps
     - 222
     - -12.9
     - -2.3
     - +2.1
   * - SRAM inputs, functional SDC
     - 177
     - +8.5
     - +18.8
     - +22.1
   * - input ports
     - 113
     - -6.6
     - -3.6
     - +2.8
   * - ``scan_in`` ports, with the flow's 50 ps
     - 2
     - -44.0
     -
     - -43.4

By unit, ``u_corr`` holds every gap over 12.7 ps (95th percentile +10.8 ps). Elsewhere the largest are 12.7 ps in
``u_qr``, 11.7 ps in ``u_filter``, 11.1 ps in ``u_sic`` and 9.4 ps in ``u_fifo``. The SRAM inputs carry the same
kind of gap as the ``samples`` flops, because both are loaded from ``u_input/corr_data``. The 20 ps that
``flow/cts_post.tcl`` adds at the SRAM clock pins covers it.

The gap comes from the clock tree. At FF the global-route estimate puts the free register tree's clock pins
22.6 ps late on average (early arrival, 3,101 pins). The 40 gated branches read 12.1 to 20.8 ps late, and the
``u_corr/input_clk`` branch behind ``u_corr/u_input_gate`` 13.5 ps (15.1 ps for the late arrival). A
hold path launched from the free tree and captured on a gated branch therefore reads better in the flow than
after extraction. Such paths have a 95th-percentile gap of +7.1 ps (2,401 endpoints, largest +12.7 ps), against
+2.1 ps within one branch (12,402 endpoints). The worst branch is ``u_corr/input_clk``, whose two levels follow
three of the tree builder's delay buffers. On ``u_corr/samples[93]`` at FF:

.. list-table::
   :header-rows: 1

   * - Part of the path (ps)
     - Global-route estimate
     - Sign-off
     - Difference
   * - launch clock at ``u_input/corr_data[93]``
     - 181.1
     - 157.5
     - +23.6
   * - data, clock pin to D
     - 73.6
     - 71.4
     - +2.2
   * - capture clock at ``u_corr/samples[93]``
     - 226.0
     - 208.9
     - +17.1
   * - library hold time
     - 7.8
     - 7.0
     - +0.7
   * - slack
     - +12.95
     - +5.00
     - +7.95

Sign-off's misses, with what the flow saw at FF:

.. list-table::
   :header-rows: 1

   * - Endpoint (D)
     - Sign-off FF (ps)
     - Flow, global route (ps)
     - Gap (ps)
   * - ``u_corr/samples[86]``
     - -5.24
     - +8.6
     - +13.9
   * - ``u_corr/samples[87]``
     - -2.39
     - +9.4
     - +11.8
   * - ``u_corr/samples[74]``
     - -1.60
     - +8.8
     - +10.4
   * - ``u_corr/samples[89]``
     - -1.46
     - +10.1
     - +11.6
   * - ``u_corr/samples[83]``
     - -0.54
     - +16.2
     - +16.7
   * - ``u_qr/gap_recip[3][13]``
     - -0.08
     - +5.3
     - +5.4

At TT only ``u_corr/samples[86]`` misses (-0.41 ps, +16.7 ps in the flow's TT estimate).

Hold margin
~~~~~~~~~~~

A margin must cover the gap and the 4 to 6 ps that flat timing at the top loses inside a block (``signoff help
closing``). Taken from the 95th percentile, it is 5.1 + 6 = 11 ps. Taken from the largest gap, it is
23.1 + 6 = 29 ps. The table counts the endpoints under each margin in r12's global-route estimate, at the worse of
its SS and FF figures, and predicts sign-off's worst hold if each were repaired to the margin with its gap
unchanged. The 5 ps row gives r12's sign-off figure back.

.. list-table::
   :header-rows: 1

   * - Margin
     - Repair targets
     - Of them scan hops
     - Predicted worst in sign-off (ps)
     - Endpoints predicted under 6 ps
   * - 5 ps (r12)
     - 2
     - 0
     - -5.2
     - 65
   * - 10 ps
     - 275
     - 174
     - -3.9
     - 37
   * - 11 ps
     - 439
     - 300
     - -2.9
     - 34
   * - 12 ps
     - 699
     - 525
     - -1.9
     - 27
   * - 15 ps
     - 2,311
     - 1,969
     - -0.5
     - 14
   * - 20 ps
     - 7,574
     - 6,613
     - +3.3
     - 3
   * - 29 ps
     - 12,276
     - 8,666
     - +10.6
     - 0
   * - 11 ps, +19 ps at the ``samples`` flops, +5 ps at the ``gap_recip[3]`` flops
     - 536
     - 358
     - +6.2
     - 0

The 20 ps row reaches 7,574 targets, close to the 8,476 at which an earlier repair stalled (run record
slice-base-cts). A global margin of 29 ps is therefore not practical. A global 11 ps alone leaves the
``samples`` class failing, because its gap is over twice the 95th percentile.

The recommendation is ``HOLD_SLACK_MARGIN = 11`` with a hold uncertainty on two endpoint classes, set in
``flow/cts_post.tcl`` beside the SRAMs' own:

* 27 ps (the clock's 8 ps and 19 ps more) at the clock pins of the 96 ``u_corr/samples`` flops. Their class gap
  is at most 23.1 ps, and 11 + 19 = 30 ps covers it with 6.9 ps to spare.
* 13 ps (5 ps more) at the clock pins of the 23 ``u_qr/gap_recip[3]`` and ``u_qr/gap_exponent[3]`` flops, which
  are loaded from ``u_qr/u_gap_recip`` on the free tree. Their gaps reach 8.4 ps, so at 11 ps alone they would keep
  only 3.0 to 5.9 ps (17 endpoints, ``gap_recip[3][13]`` among them).

That gives 536 repair targets in r12's estimate, against 2 at 5 ps, with every endpoint predicted at +6.2 ps or
more. The classes follow r12's tree, so they must be measured again after the tree changes.

Clock slew
~~~~~~~~~~

Every register clock pin over 50 ps at TT in sign-off sits on one leaf net, ``clknet_3_7_0_u_corr/input_clk``. The
next worst leaf reads 45.7 ps. At SS sign-off reads 9 register pins over 60 ps, all on the same leaf, and at FF
none, but the 60 ps limit is held at TT only.

.. list-table::
   :header-rows: 1

   * - Clock pin
     - Sign-off TT
     - Sign-off SS
     - Sign-off FF
     - Flow, placement, SS
     - Flow, global route, SS
     - Flow, global route, TT
   * - ``u_corr/samples[93]``
     - 60.14
     - 67.05
     - 58.50
     - 57.7
     - 74.5
     - 67.5
   * - ``u_corr/samples[94]``
     - 60.09
     - 67.01
     - 58.45
     - 57.7
     - 74.5
     - 67.6
   * - ``u_corr/samples[75]``
     - 59.74
     - 66.71
     - 58.06
     - 57.7
     - 74.5
     - 67.6

All figures are in ps. The leaf is driven by ``clkbuf_3_7_0_u_corr/input_clk`` (BUFx8_ASAP7_75t_L) at (56.2,
135.8) um, and it has 22 sinks spread over 49.6 to 67.4 um by 135.0 to 153.1 um. Its route is 56.0 um long (M2
27.3, M3 28.3, M4 0.5), and it carries 19.0 to 21.3 fF at FF, 9.5 fF of it wire. ``samples[93]`` and
``samples[94]`` stand in the far corner, about 28 um from the driver. At TT the driver's output slew is 28.9 ps,
and the wire brings it to 60.1 ps at the pin (18.4 ps of wire delay), so the wire sets the slew, and a larger
driver would not cure it. The tree builder grew ``u_corr/input_clk`` (105 sinks) as an H-tree without leaf
clustering. It stopped at 15 sinks a region on average (``Stop criterion found. Max number of sinks is 15``), but
this region received 22.

The flow has no clock-slew target of its own. Its slew repair works to Liberty's 320 ps less the 15% margin, and
its estimates read this leaf 57.7 ps (placement, SS) to 74.5 ps (global route, SS). Trials of the tree step on
r12's placement show what each lever does. The plain trial gave r12's leaf nets again, with 57.7 ps on this leaf
as in ``4_cts.odb``. The SRAM clock pins stayed off the tree in the trials, since the post-tree hook that hangs
them back on was not run. Slews are the worst over both corners in the placement estimate, and the skew is
``report_clock_skew``'s setup skew at the worse corner:

.. list-table::
   :header-rows: 1

   * - Tree step
     - Worst register clock pin (ps)
     - Pins over 50 ps
     - Worst skew (ps)
   * - as in r12
     - 57.7
     - 11
     - 244.7
   * - ``set_max_transition 45 -clock_path``, then ``repair_design``
     - 57.7, tree and clock buffers unchanged
     - 11
     - 244.7
   * - ``-sink_clustering_size 20 -sink_clustering_max_diameter 30``
     - 57.7
     - 11
     - 247.4
   * - ``-sink_clustering_size 12 -sink_clustering_max_diameter 20``
     - 57.7
     - 11
     - 242.8
   * - ``-sink_buffer_max_cap_derate 0.1``
     - 61.5 (BUFx4 leaves in ``u_qr``)
     - 60
     - 311.0
   * - ``-sink_buffer_max_cap_derate 0.002``
     - 57.7
     - 11
     - 244.7
   * - ``repair_clock_nets -max_wire_length 20`` after the tree
     - 35.4, with 231 buffers on 103 clock nets
     - 0
     - 350.3
   * - the leaf split, after the tree
     - 40.8 (the split leaf 26.0)
     - 0
     - 244.8

The tree builder ignores an SDC limit on the clock, and ``repair_design`` leaves clock nets alone. The clustering
options reach the register tree but not this H-tree. A slew limit in the SDC would also be held by sign-off's
electrical check at every corner, where SS reads 67 ps, so it could stand only in the flow's mode and would still
do nothing. ``repair_clock_nets`` with 20 um wires fixes the slew, but its buffers stretch the latency from
348.4 to 572.7 ps and unbalance the tree.

The split copies the leaf's driver onto the same parent net, places the copy at the centre of the upper half of
the sinks (62.0, 150.9 um) and moves those 11 sinks to it. Both halves keep the same depth, so
the skew is unchanged. The target for that step is 50 ps at SS in the placement estimate, which the tree step
reads. On pins over 50 ps, sign-off at TT ran at most 1.043 times that estimate, so 50 ps there allows at most
52.2 ps in sign-off, 7.8 ps under the limit. In the global-route estimate at SS the factor is at most 0.841, and
the same limit there is 65 ps.

The recommendation is a step in ``flow/cts_post.tcl``, ahead of the repair. Each leaf net with a register clock
pin over 50 ps at SS in the placement estimate is split this way. In r12 that is one net, and after the split the
worst register clock pin reads 40.8 ps.

Not checked
~~~~~~~~~~~

* No flow run was made with the recommended margins or the leaf split. The predicted sign-off figures assume that
  each endpoint's gap stays as measured after the repair and a new route. The split was tried only up to the
  placement estimate, not routed or signed off.
* The repair targets are counted on r12's estimate after its repairs. Before repair the count can be higher by up
  to the 329 endpoints that r12's two repairs lifted.
* The 4 to 6 ps lost in flat timing come from ``signoff help closing``. They were not measured again on r12,
  because the flat timing log of top-base-r14 does not report the slice's inner paths as a class.
* Per-endpoint figures were taken in functional mode only. Sign-off's scan-shift mode reports the same worst
  hold at every corner (-5.244 ps at FF).
* Why the estimate places the free register tree later than the gated branches was not traced (for example the
  M5 clock wire setting against the M2 and M3 routes of the leaves).
* The SRAM clock pins are not held to the register limit. ``u_slot_buffer/u_buf1_sram1`` reads 79.0 ps at TT,
  and it was not compared with the SRAM's own Liberty limit.
