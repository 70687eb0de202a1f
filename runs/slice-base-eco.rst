Engineering change on slice r12, base revision
----------------------------------------------

Slice r12 routed with no violations, and its sign-off failed on two items only. Hold missed by 5.2 ps at FF and
0.4 ps at TT, in both modes, on six endpoints: five from ``u_input/corr_data`` to ``u_corr/samples`` and one at
``u_qr/gap_recip[3][13]`` (-0.08 ps). Clock slew reached 60.135 ps at TT against 60 ps on ``u_corr/samples[93]``
and ``[94]``. This run repairs both on the routed database with ``make eco LEVEL=mud_slice REV=base`` and leaves
the database of r12 as it is. The result is the flow variant ``base_eco``.

Cause
~~~~~

The ``u_corr/samples`` flops are clocked through the correlator's input gate (``u_corr/u_input_gate``) and its
own tree. At FF they are clocked 40 ps after the ``corr_data`` flops that feed them (197.3 against 157.2 ps for
``samples[86]``), so each path needs a few buffers of delay. The flow repaired these paths on its global-route
estimate to its 5 ps margin, and sign-off's extraction read them worse.

The two slow clock pins hang on the leaf ``clknet_3_7_0_u_corr/input_clk``. Its BUFx8 stands at (56.2, 135.8) um
in one corner of its 22 sinks, which reach to (67.4, 153.1) um. The nine far sinks are 20 to 28 um away and
read 54.8 to 60.1 ps at TT, where the 13 near ones read 31 to 47 ps. The wire sets the slew: in the global
route's estimate a BUFx12 in the same place took only 4 ps off the far sinks.

Fix
~~~

The stage (flow/eco.tcl, flow/eco_route.tcl, flow/eco_timing.tcl, settings in flow/eco.mk) works on r12's
6_final.odb with sign-off's parasitics of it, read one file a corner. In that session the six endpoints read
exactly sign-off's slacks (-5.24 ps at FF for ``samples[86]``), so every edit is judged as sign-off judges it.

* Hold. Each endpoint under 5 ps at any corner (35 endpoints, the six included) gets up to three BUFx2 in front
  of its pin, until the estimate reads 15 ps: 79 buffers in all. The new nets have no parasitics in that
  estimate.
* Clock. The leaf is split. A copy of its BUFx8, fed from the same net and placed at the centroid of the nine
  sinks over 50 ps, takes those sinks over.
* Placement. Only the 80 new cells are legalized. Every other cell is locked.
* Route. The router rips up every regular net in its first iteration, whether or not the net changed. The first
  trial of this stage, with all nets regular and their guides kept, grew past 27 GB at a quarter of that
  iteration and was stopped. The route step therefore holds every net that keeps its wires as special wiring,
  built from its own shapes and its DEF patches, and gives the wires and guides back after the route. The 117
  changed nets are routed, together with the nets whose wires pass within 1 um of a new cell. A route that
  leaves a held net in a violation names it, and the next attempt, in a new session, routes it too.

::

   eco: 35 endpoints under 5 ps, 79 hold buffers
   eco: leaf clknet_3_7_0_u_corr/input_clk split: eco_clkbuf_0 takes 9 of its 22 sinks at (63.82, 151.63) um
   eco: 117 nets to route again
   eco: 78486 nets held as special wiring; 1317 more, near the new cells or left in a violation before, are routed again
   eco: left in violation: Short, net:u_corr/g_beam\[0\].g_user\[2\].next_im\[0\] net:u_corr/net12448, (37.5430, 85.1940) - (38.0030, 85.2120) on Layer M2
   Error: eco_route.tcl, 163 eco: 3 held nets in a violation or without pin access (u_corr/_04988_,
     u_corr/g_beam\[0\].g_user\[2\].next_im\[0\], u_filter/g_unit\[1\].g_shared.u_cmac/_00612_); the next attempt
     routes them again
   eco: 78483 nets held as special wiring; 1320 more, near the new cells or left in a violation before, are routed again
   [INFO DRT-0199]   Number of violations = 2219.
   [INFO DRT-0199]   Number of violations = 273.
   [INFO DRT-0199]   Number of violations = 153.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.
   eco: 0 routing violations, 0 antenna violations

The first route ended at 6 violations on M2 (a short, a spacing fault and end-of-line faults) between rerouted
nets and three held ones, which the second route cleared. Of r12's 79,840 nets, 78,719 keep the same wiring in
the DEF, 1,121 were routed again and 80 are new.

Results
~~~~~~~

Hold slack in ps. The figures after the change come from the timing step (flow/eco_timing.tcl) on the final
report's extraction, read one copy a corner, and equal those of sign-off's slack check to the last digit.

.. list-table::
   :header-rows: 1

   * - Endpoint
     - r12 sign-off, SS / TT / FF
     - stage's estimate, worst corner
     - after the change, SS / TT / FF
   * - ``u_corr/samples[86]``
     - 4.06 / -0.41 / -5.24
     - 17.92 (3 buffers)
     - 61.07 / 37.95 / 23.77
   * - ``u_corr/samples[87]``
     - 13.83 / 6.24 / -2.39
     - 12.90 (3)
     - 95.45 / 63.05 / 42.88
   * - ``u_corr/samples[74]``
     - 8.68 / 3.39 / -1.60
     - 19.98 (3)
     - 57.70 / 34.78 / 20.93
   * - ``u_corr/samples[89]``
     - 25.35 / 11.10 / -1.46
     - 18.68 (2)
     - 93.72 / 59.67 / 37.41
   * - ``u_corr/samples[83]``
     - 15.49 / 8.25 / -0.54
     - 14.13 (3)
     - 103.02 / 69.06 / 47.65
   * - ``u_qr/gap_recip[3][13]``
     - 16.03 / 8.90 / -0.08
     - 18.68 (2)
     - 55.47 / 32.98 / 19.84

``samples[87]``, ``[83]`` and ``[89]`` are among the nine sinks of the leaf's copy, whose clock now arrives
earlier, so they gained more than their buffers give.

.. list-table::
   :header-rows: 1

   * - Figure
     - r12
     - after the change
   * - worst setup, SS
     - +7.59 ps (``u_filter/g_unit[1].g_shared.u_cmac/held_im[50]``)
     - +6.77 ps, same endpoint
   * - worst hold, SS / TT / FF
     - +4.06 / -0.41 / -5.24 ps
     - +10.83 / +6.50 / +0.87 ps (``u_corr/samples[33]`` at SS and TT, ``samples[81]`` at FF)
   * - clock slew at TT, worst register clock pin
     - 60.135 ps (``u_corr/samples[93]``)
     - 45.7 ps (``u_filter/g_unit[0].g_shared.u_cmac/held_im[20]``)
   * - clock slew at TT on the split leaf
     - 60.135 ps, 22 sinks
     - 24.2 ps on the 13 sinks that stay, 14.8 ps on the copy's 9
   * - detailed-routing violations
     - 0
     - 0 after the second route
   * - cells
     - 
     - 80 added (79 BUFx2, 1 BUFx8), no other cell moved, fill cells placed again
   * - run time, ``make eco``
     - 
     - 1 h 34 min at 7 threads beside the top's 8-thread detailed route (changes 3 min, routes 44 and 38 min,
       final report and GDS 6 min, timing step 3 min); the proving run at 8 threads took 1 h 35 min and
       4.5 min
   * - peak memory
     - 27.4 GB (full route of r12)
     - 21.7 GB in the route step, 7 GB in the change step

The stage was built twice. The proving run, at 8 threads, was followed by changes to the scripts (below), so
the stage as committed was built again from r12 at 7 threads (``ECO_ROUTE_CORES``), beside the top's detailed
route. The second build made the same 80 cells, left the same 6 violations after its first route and none after
its second, and its timing step reads the same slacks to the last digit: every figure above holds for both.

Sign-off of the variant, ``signoff run signoff/mud_slice.toml -D variant=base_eco --only
slack,clocks,routing,lvs,drc,electrical,parasitics -j 4 --out build/eco-slice/signoff-check``: lvs,
electrical and parasitics passed. slack passed every item and failed only on its pending row, under which nothing
fails now. The run was then killed by the kernel for memory, beside the top's detailed route, with the machine's 47 GB taken, so routing
stopped with an error in one of its tiles and clocks and drc did not finish. The clock slews in the table are
read from the slack check's timing at TT, over the 9,272 register clock pins that the clocks check counts, and
not from the clocks check itself.

Full sign-off and the corner-spacing faults
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The committed build was signed off in full, ``signoff run signoff/mud_slice.toml -D variant=base_eco --record -j
5`` (60 minutes, 11.3 GB, results under ``build/signoff/mud_slice-base_eco/``): SIGNOFF FAIL, with 24 checks
passed. slack and clocks met every limit and failed only on their pending rows, which are now removed. routing
and drc failed on one fault:

::

   FAIL  routing      5 of 8 items passed, 2789 s
           fail rules/Corner_Spacing/M2: 65 in .../routing/violations.txt: c_im[54] and u_corr/net12448 at 37.536 85.113 um, ...
           fail rules/Corner_Spacing/M3: 175 in .../routing/violations.txt: ...
           fail rules/Corner_Spacing/M4: 1 in .../routing/violations.txt: u_corr/_09383_ and u_corr/net12404 at 41.099 121.620 um
   FAIL  drc          3 of 5 items passed, 3370 s
           fail rule/M2.S.6: 18 of 'Min. corner-to-corner spacing between two M2 : 20nm' ...
           fail rule/M3.S.6: 39 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...

Each of the 241 faults lies between one net that the change routed and one that it held (checked against the
1,121 nets whose wiring differs from r12's in the DEF): the router reads the held nets as special wiring and does
not check corner spacing against it, so its report read none. Two trials on the flow's small ``gcd`` design
showed that the router cannot be told to keep a regular net's wires instead: with the held nets marked dont-touch,
or their wiring FIXED, it routed all 411 of them again, and a single-step run in the ripup mode for faults alone
still routed all 431.

The route step therefore gained cleaning passes (``ECO_ROUTE_MODE=clean``, ``make eco-clean``). Each checks the
routed change with the router's checker, ``drt::check_drc``, in eight vertical strips (the whole slice at once grew
past 32 GB and was killed for memory), keeps the faults that touch a net which the change routed (a new net, or
one whose wires differ from r12's), and routes the nets of those faults again, holding every other net. On this
build the first pass found 278 such faults (245 corner spacing, 24 end-of-line keep-out, 5 metal spacing, 3
end-of-line spacing, 1 minimum width) among the 1,191 nets that the change routed; 762 more lay on wires that
the change kept, in r12's routing, which sign-off's routing check of r12 had passed. It routed the 403 nets of
the 278 faults again, and did not converge: after iterations 0 to 2 the router still had 3,070, 403 and 375
faults (iterations of 29, 26 and 7 minutes at 7 threads, 29.8 GB), 310 of them metal spacing on M1 and M2, where
the routed nets reach cell pins among the held wiring. The pass was stopped there, beside the top's detailed route,
with 6 GB of memory left, so the variant's database is still the one that sign-off judged. The first route
released every net within 1 um of a new cell, so that the new cells' pins stay reachable, where a cleaning pass
releases the faults' nets alone. Releasing the nets around each fault's box as well would give those pins room,
but the route of the first build suggests that it cannot converge: it made 241 corner-spacing faults across the
boundary of 1,437 routed nets, about one for every six, and each pass would route more nets than the last. The
alternative is a full detailed route of the changed database from its guides, which the router checks whole, at
the cost of every net's wires (about 1.5 h and 27 GB on the slice, from r12's route) and a few ps of slack.

Full route (run slice-base-eco-full)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The stage now routes the changed database in full (``ECO_ROUTE_MODE=full``, commit 286c5c2). It reads
``6_0_eco.odb``, removes the wires of all 79,803 signal nets and keeps their guides, which the change's
incremental global route had left on every net, new ones included. The router then runs as the flow's own route
stage does, to its own end and with its antenna check. ``make eco LEVEL=mud_slice REV=base`` ran the whole stage
again from r12's ``6_final.odb``, alone among the detailed routes on the machine, at 12 threads:

========================  ==========================================================================
Step                      Result
========================  ==========================================================================
change (``6_0_eco``)      the same 79 hold buffers and the same clock split as before, 80 new cells, 6 min
route                     24,562, 3,128, 2,244, 91, 4, 4 and 0 violations after iterations 0 to 6;
                          0 antenna faults; 1 h 11 min, 27.6 GB at its peak (r12's flow route: 1 h 37 min
                          at 8 threads, 26.7 GB)
timing on the extraction  setup +8.46 ps at SS, hold +10.10 ps at SS, +6.00 ps at TT, +0.98 ps at FF
========================  ==========================================================================

The full sign-off run, ``signoff run signoff/mud_slice.toml -D variant=base_eco --record -j 5`` (57 minutes),
reads SIGNOFF PASS with 28 checks passed (frozen, antenna, rebuilt, levels, faults and record do not apply to the
slice's base)::

    PASS  slack        36 of 36 items passed, 653 s
    PASS  lvs          7 of 7 items passed, 368 s
    PASS  routing      6 of 6 items passed, 2338 s
    PASS  drc          3 of 3 items passed, 3204 s
    SIGNOFF PASS mud_slice-base_eco: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==================================  ====================  ======================
Figure                              partial route         full route
==================================  ====================  ======================
setup, SS                           +6.77 ps              +8.46 ps
hold, FF (``u_corr/samples[81]``)   +0.87 ps              +0.98 ps
hold, TT                            not listed            +6.01 ps
clock slew, TT                      45.7 ps               42.65 ps
port skew, SS                       not listed            18.5 ps (limit 45.5)
routing faults (sign-off)           241 corner spacing    0
drc                                 57 markers            0 violations
IR drop                             0.57%                 0.57% (4.0 mV)
power                               49.41 mW              49.41 mW
wire length                         432,871 um            432,552 um
==================================  ====================  ======================

The views were then written from this variant (``make abstract``). Their first build read the final extraction
with its '/' divider, which split the change's plain clock names, and missed more than 1,000 clock-buffer pins;
``flow/write_views.tcl`` now reads a copy that declares '|', as the timing step does. The insertion delay reads
270.1 ps at SS, 204.1 ps at TT and 166.4 ps at FF (r12's views: 270.3 and 166.6 ps).

``make check-layout LEVEL=mud_slice REV=base ODB=.../base_eco/6_final.odb`` (26 December) met every target:

::

   check_layout: pass utilization: 52.6% of 28162 um2 for base in 3_place.odb (50% to 54%); 54.1% in 6_final.odb, not held
   check_layout: pass SLVT share: 1.0% (777 of 80237 cells, at most 25%)
   check_layout: pass scan chains: chain 0 4636 of core_clk, chain 1 4636 of core_clk
   check_layout: pass routed layers: 79920 routed nets, signal wires up to M6 (at most M6), supply up to M6 (at most M6)
   check_layout: all targets met
   check_clock_boundary: registers' clock arrivals at slow from 231.0 to 320.1 ps, mean 270.1 ps, skew 89.1 ps
   check_clock_boundary: registers' clock arrivals at fast from 138.8 to 196.7 ps, mean 166.4 ps, skew 57.9 ps

.. figure:: mud_slice_base_eco_route.png

   The variant ``base_eco`` as signed off, drawn by ``scripts/layout_picture.py`` from its 6_final.def.

What is open
~~~~~~~~~~~~

* Hold at FF is met by 0.98 ps at ``u_corr/samples[81]``, within the 4 to 6 ps that a block loses in flat timing
  (runs/slice-base-margins.rst), so flat timing of the top with this slice may read it negative. The flow's
  hold uncertainty on those flops (flow/cts_post.tcl) comes too late for this database and serves rebuilt ones.
* The partial route and its cleaning passes (``ECO_ROUTE_MODE=route`` and ``clean``) stay in the stage for
  changes too small to pay for a full route; on this slice they left corner-spacing faults (see above).
* The scan shift through the variant's chains and flat timing with the top built on its views are recorded with the
  top's r17 (runs/top-base-route.rst): 18 of 18 chains, FLAT TIMING PASS with hold +1.0 ps at FF on this slice's
  ``u_corr/samples`` endpoint.
