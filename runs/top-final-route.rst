Top of the final revision (top-final-r1)
----------------------------------------

The final revision's top is r17's scripts, outline and pins, built from synthesis on the views of the final
slice (slice-final-r1, insertion delay 265.8 ps at SS and 164.2 ps at FF, against 270.1 and 166.4 ps for the
base's views). The top's RTL differs from the base only in the ``ID`` constant.

A trial on the slice's early views (written from its global route, insertion delay 296.5 ps at SS) ran to global
route first, while the slice was being routed, and read setup +18.1 ps and hold +15.0 ps there without overflow.
Its databases were replaced by the build below.

Global route
~~~~~~~~~~~~

``make .../5_1_grt.odb LEVEL=calicut_mud REV=final SLICE_VIEWS=built NUM_CORES=6`` ran from synthesis to global
route in 27 minutes (08:18 to 08:50 on 26 December, beside the final slice's sign-off). The tree step split four
leaves (61.0 to 71.9 ps at SS in the placement estimate, columns 1 and 2; r17 split four in the same columns), and its repair
added 1,536 hold buffers on 808 endpoints. The global-route stage repaired hold on 204 endpoints with 410 buffers
(r17: 87 and 87). Global routing ended without overflow (6.71% of the tracks). ``make timing
TIMING_STAGE=5_1_grt``:

::

   worst slack max 19.4
   worst slack min 13.2
   timing: setup violators 0 hold violators 0
   timing: slew violators 0 capacitance violators 0

``make check-clock LEVEL=calicut_mud REV=final VIEW_VARIANT=final STAGE=grt`` on the global route's estimate:

::

   check_clock_boundary: FAIL top register clock spread: 3765 registers from 597.4 to 657.6 ps at slow, spread 60.2 ps (at most 60.0 ps), estimated from global routes
   check_clock_boundary: pass slice clock pins: 331.7 to 350.4 ps at slow, spread 18.7 ps (at most 45.5 ps, 5% of the period), estimated from global routes
   check_clock_boundary: pass slice clock lead: pins lead the top's registers (mean 612.1 ps) by 261.7 to 280.3 ps, slice insertion 265.8 ps (6_final.odb), within 45.5 ps
   check_clock_boundary: FAIL top register clock spread: 3765 registers from 387.4 to 448.0 ps at fast, spread 60.6 ps (at most 60.0 ps), estimated from global routes

The registers' spread is 0.2 ps and 0.6 ps over the project's 60 ps target in the estimate, between
``u_deskew``'s first stages (earliest) and ``u_dealer/credit_two[1]`` (latest). r17 read 55.0 ps at SS once routed
and extracted. The detailed route was started on this global route, since the spread is the project's own target,
not a sign-off limit (sign-off's port skew reads the port registers only), and the routed figure decides it.

Detailed route
~~~~~~~~~~~~~~

The first attempt (from 08:53 on 26 December) was stopped with its session in iteration 2. ``make route
LEVEL=calicut_mud REV=final SLICE_VIEWS=built NUM_CORES=12`` then ran again from the saved ``5_1_grt.odb``, alone
among the detailed routes on the machine, in 1 h 41 min (10:38 to 12:20) with a peak of 16.5 GB. Iterations 0
and 1 gave the same counts as in the first attempt, as a run at a fixed thread count must. The counts at the
end of each iteration, against r17's route log:

=========  ========  ========  ========  ========  ========  ========  ========
Iteration  0         1         2         3         4         5         6
=========  ========  ========  ========  ========  ========  ========  ========
final-r1   6,422     841       508       24        8         8         0
r17        6,125     799       463       13        1         1         0
=========  ========  ========  ========  ========  ========  ========  ========

``make final`` wrote fill, extraction, reports and GDS in 10 minutes.

Layout and clock checks
~~~~~~~~~~~~~~~~~~~~~~~

``make check-layout LEVEL=calicut_mud REV=final SLICE_VIEWS=built ODB=.../final/6_final.odb`` met every layout
target (utilization 7.3% placed, SLVT 0.5%, channels 9.99 and 9.72 um, aspect ratio 1.957, 346 pins on their
edges, chains 16 and 17 traced with all 32 slice scan ports, 76 clock gates with their test enable on ``scan_en``,
signal wires up to M7). Its clock check, on the routed and extracted database, now meets the registers' spread
that the global route's estimate had missed by 0.2 and 0.6 ps:

::

   check_clock_boundary: pass top register clock spread: 3765 registers from 519.4 to 575.8 ps at slow, spread 56.3 ps (at most 60.0 ps), extracted (6_final.spef)
   check_clock_boundary: pass slice clock pins: 282.2 to 305.5 ps at slow, spread 23.3 ps (at most 45.5 ps, 5% of the period), extracted (6_final.spef)
   check_clock_boundary: pass slice clock lead: pins lead the top's registers (mean 540.8 ps) by 235.3 to 258.6 ps, slice insertion 265.8 ps (6_final.odb), within 45.5 ps
   check_clock_boundary: pass top register clock spread: 3765 registers from 344.9 to 392.7 ps at fast, spread 47.8 ps (at most 60.0 ps), extracted (6_final.spef)
   check_clock_boundary: pass slice clock pins: 192.1 to 209.5 ps at fast, spread 17.3 ps (at most 45.5 ps, 5% of the period), extracted (6_final.spef)
   check_clock_boundary: pass slice clock lead: pins lead the top's registers (mean 355.8 ps) by 146.3 to 163.7 ps, slice insertion 164.2 ps (6_final.odb), within 45.5 ps

=============================  ====================  ====================
Routed, extracted              final-r1              r17
=============================  ====================  ====================
registers' spread, SS          56.3 ps               55.0 ps
registers' spread, FF          47.8 ps               30.3 ps
slice clock lead, SS           235.3 to 258.6 ps     252.2 to 259.5 ps
=============================  ====================  ====================

A first call without ``SLICE_VIEWS=built`` looked for the planned views' Liberty, which this checkout has not
built, and stopped. The release run (``scripts/release.sh``) now passes the setting to the top's check-layout and
to its damaged copies.

.. figure:: calicut_mud_final_r1_route.png

   top-final-r1 routed, drawn by ``scripts/layout_picture.py`` from 6_final.def with the final slice's abstract.

Scan shift, damaged copies and flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make scan-shift REV=final`` on the routed netlists of top-final-r1 and slice-final-r1 passed all 18 chains
with 0 bits wrong. The slice chains hold 4,930 (even) and 4,929 (odd) flops, against 4,636 in the base; chains 16
and 17 hold 3,763 and 116, as in the base. ``make scan-shift-rejected REV=final`` failed the copy with chain 16
cut, as it must, and ``make bad-top-layout-rejected REV=final SLICE_VIEWS=built`` rejected each damaged copy (a
12 um channel, a feed pin on the east edge, a slice clock pin and a register on the clock port's net).

``make flat-timing REV=final NUM_CORES=4`` (the top's and slice-final-r1's sign-off netlists and parasitics) failed
hold at FF in both modes on one endpoint of the top, the same one as sign-off below, and met the rest:

::

   flat_timing: func slow setup           15.2 ps  ok
   flat_timing: func slow hold            16.3 ps  ok
   flat_timing: func fast hold            -5.9 ps  FAIL
   flat_timing: func fast hold_into       38.4 ps  ok
   flat_timing: func fast hold_out        25.9 ps  ok
   flat_timing: scan_shift fast hold      -5.7 ps  FAIL

Sign-off of r1
~~~~~~~~~~~~~~

``signoff run signoff/calicut_mud_final.toml --record -j 8`` was started at 12:33. Its slack check failed after
128 s, so the run was stopped at 13:35 in drc, since the layout had to change. Before the stop 26 checks had
passed: lock, size, structure, parasitics, electrical, placement, corners, equiv, crossings, design, frozen, rtl,
clocks, constrained, exceptions, sdc, grid, power, bench, macros, gatesim, coverage, routing, ir, mutants and lvs.
drc, levels, goals, faults and record had not run. ``--only parasitics,slack`` on the same database
(``build/signoff/calicut_mud-final-timing``) gives the figures:

::

   fail hold/func/FF: -0.005872 ns (at least 0), u_reset/core_stage_n$_DFF_P_/QN to u_reset/core_reset_n$_DFF_P_/D; 1 of 8670 endpoints miss, by 0.005872 ns in all
   fail hold/scan_shift/FF: -0.00574 ns (at least 0), u_reset/core_stage_n$_DFF_P_/QN to u_reset/core_reset_n$_DFF_P_/D; 1 of 8668 endpoints miss, by 0.00574 ns in all
   figures: period_ns=0.909 setup_slack_ns=0.018132 hold_slack_ns=-0.005872

The miss is inside the core reset synchronizer. Its two flops hang on different register leaves: the first on
column 1's (clock at 328.8 ps at FF), the second on column 0's (418.1 ps), whose branch crosses a 93.5 ps wire
buffer. The 89 ps of skew is more than the 73 ps of the path, and the global route's estimate had read hold
+13.2 ps over all endpoints. The mutant check left four survivors. Three are the base top's equivalent changes at
the same lines (doc/verification.rst). The fourth, 99 (``mud_midamble_corr.sv:90``, slice 4's layer-0 load of the
midamble correlator stuck off), is new to the final revision and is treated in doc/verification.rst.

Engineering change on the routed top (top-final-eco)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make eco LEVEL=calicut_mud REV=final SLICE_VIEWS=built ECO_SIGNOFF_DIR=.../calicut_mud-final-timing`` reads
those parasitics. Its first attempt stopped before any change, because the top has several path groups and the
change's slack helper took one path alone; ``flow/eco_common.tcl`` now takes the worst of them. The change then
delayed the two endpoints under its 5 ps floor with five BUFx2 (``u_reset/core_reset_n``: -5.87 to +8.09 ps with
three, ``u_bus_col0/data_out[65]``: +4.64 to +22.51 ps with two, both in the estimate before routing), and split
no clock leaf (none over 55 ps at TT):

::

   eco: before, fast: worst setup 138.99 ps, worst hold -5.87 ps
   eco: hold u_reset/core_reset_n$_DFF_P_/D: -5.87 ps to 8.09 ps with 3 buffers, setup 648.44 ps
   eco: hold u_bus_col0/data_out[65]$_DFF_P_/D: 4.64 ps to 22.51 ps with 2 buffers, setup 691.79 ps
   eco: after the changes, before routing, fast: worst setup 138.99 ps, worst hold 5.94 ps

A partial route (``ECO_ROUTE_MODE=route``, the changed nets and 98 nets near the new cells, every other net held)
ended with 0 router violations in four iterations. The router's checker then found 7 faults on the routed nets
(corner spacing, minimum width, an end-of-line keep-out on M2 and M3) and 224 in the held wires, and the first
cleaning pass grew to 173 violations at 30% of its first iteration with 20 GB. This is what the slice's change
had shown, so the pass was stopped, and the top's change is routed in full from its guides, as the slice's is.

``make eco LEVEL=calicut_mud REV=final SLICE_VIEWS=built ECO_SIGNOFF_DIR=.../calicut_mud-final-timing`` then ran
again with ``ECO_ROUTE_MODE=full`` (13:56 to 15:44, 12 threads, alone among the detailed routes). The change was
the same five buffers, and every signal net was routed again from the guides in 1 h 33 min with a peak of
11.7 GB, ending with 0 violations and no antenna repair:

=========  ========  ========  ========  ========  ========  ========  ========
Iteration  0         1         2         3         4         5         6
=========  ========  ========  ========  ========  ========  ========  ========
final_eco  6,446     882       484       13        4         4         0
final-r1   6,422     841       508       24        8         8         0
=========  ========  ========  ========  ========  ========  ========  ========

The change's own timing on its extracted wires (``flow/eco_timing.tcl``):

::

   eco: after routing, extracted, slow: worst setup 17.79 ps, worst hold 15.37 ps
   eco: after routing, extracted, typical: worst setup 94.35 ps, worst hold 7.39 ps
   eco: after routing, extracted, fast: worst setup 139.05 ps, worst hold 5.12 ps
   eco: hold u_reset/core_reset_n$_DFF_P_/D after routing: slow 101.29 ps typical 55.81 ps fast 25.38 ps
   eco: hold u_bus_col0/data_out[65]$_DFF_P_/D after routing: slow 53.09 ps typical 34.74 ps fast 23.28 ps

The reset synchronizer's endpoint gained 31 ps at FF, where the estimate before routing gave 14 ps. The full route
also routed the clock nets again, and which wires account for the difference was not examined. ORFS's final report of the change read 576 clock-buffer
pins of its extraction as unknown (STA-1648), the names with slashes that the change had made plain; the views and
sign-off read their own extraction and are not affected.

``make check-layout LEVEL=calicut_mud REV=final TOP_VARIANT=final_eco SLICE_VIEWS=built`` on the change's
``6_final.odb`` met every target. Its clock check reads the registers within 57.5 ps at SS and 47.2 ps at FF, and
the slice pins lead them by 235.8 to 258.3 ps at SS against the slice's 265.8 ps. A first ``signoff run
signoff/calicut_mud_final.toml -D variant=final_eco --record -j 12`` started at 15:45 on 26 December and was
stopped at 16:06 after 23 passed checks, since it could not finish within the session; it wrote no report.

Sign-off of the change (top-final-eco)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/calicut_mud_final.toml -D variant=final_eco --record -j 12`` on commit 9ae3b6b (the same
database, 16:48 to 18:51 on 26 December, beside the release run's first stages) read **SIGNOFF PASS** with 30
checks passed and antenna, rebuilt, faults and record not applicable. drc took 7,404 s of the run. Its figures:

=====================================  ==============================================================
Figure                                 calicut_mud-final_eco
=====================================  ==============================================================
setup, worst (func, SS)                +17.9 ps
hold, worst (func, FF)                 +5.1 ps; the scan-shift mode reads the same hold at each corner
hold at SS and TT                      +15.3 ps and +7.4 ps
clock slew, worst (TT)                 38.4 ps (at most 60 ps)
registers' clock spread (SS)           57.5 ps (sign-off's clock_skew, at most 60 ps)
port skew (func, SS)                   21.7 ps (at most 45.5 ps)
power                                  435.4 mW (estimate: 423.1 mW of it is the slices at 52.9 mW each)
IR drop                                1.24% (8.7 mV)
drc                                    0 violations in 541 of the die's 2,701 windows
routing                                0 violations
coverage, line and branch              99.7% and 99.2%
mutants                                29 of 30 (96.7%), 18 of 20 in control (90%)
=====================================  ==============================================================

Survivor 99 of top-final-r1's run (``mud_midamble_corr.sv:90``) is now caught by the bench case ``final_phases``.
The survivors are 22 (``mud_desc_deserializer.sv:35``), 102 (``mud_qr_store.sv:35``) and 104
(``mud_slot_buffer.sv:27``), which survive in the base top's run too (doc/verification.rst). The run recorded 19
figures in ``runs/signoff.csv`` under ``calicut_mud-final_eco``.

Hold through the slices' Liberty models against flat timing, found as for the base's r17 (runs/top-base-route.rst,
section "Sign-off of r17"): the worst hold in sign-off's ``timing/func/FF/sta.tsv`` with the endpoint or the
startpoint on a slice pin, against ``make flat-timing``'s worst hold through the slices' pins:

=============================  ===================  ===================
Hold at FF, functional mode    top with the models  flat
=============================  ===================  ===================
into the slices                +48.3 ps             +38.7 ps
out of the slices              +41.6 ps             +26.1 ps
=============================  ===================  ===================

The models read 9.6 and 15.5 ps better than flat timing, within the 10 to 16 ps of the base. The worst path into
the slices through the models is ``scan_in[0]`` to ``u_slice0/scan_in[0]``, out of them ``u_slice7/out_data[21]`` to
``u_merge_col3/u_out/spare_data[21]``.

Why the models read hold out of the slices too well
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The worst path out of the slices through the models, ``u_slice7/out_data[21]`` to
``u_merge_col3/u_out/spare_data[21]``, was taken apart at FF on 26 December with scratch ``sta`` scripts that are
not kept in the repository: the top through the slice's fast Liberty model, the top flat with the slice's netlist
and parasitics, and the slice alone on its sign-off netlist with the derate set to 1.0 (once on the flow's
extraction and once on sign-off's, which gave the same figures to 0.1 fs).

=======================================================  =================  ===========================
From the slice's ``core_clk`` pin to ``out_data[21]``     delay              source
=======================================================  =================  ===========================
model's ``cell_fall`` arc at the top's load, 3.51 fF      232.0 ps           ``mud_slice_fast.lib``
the same arc in the top, after the 5% early derate       220.3 ps           top through the model
flat, early path, real load, 5% early derate             205.1 ps           top flat
slice alone, no derate, 8 fF load: early path (fall)     222.3 ps           slice alone
slice alone, no derate, 8 fF load: late path (rise)      230.7 ps           slice alone
model's arcs at its smallest load index, 1.44 fF         229.3 ps (fall),   ``mud_slice_fast.lib``
                                                         229.9 ps (rise)
=======================================================  =================  ===========================

The top applies its 5% early derate to the model's arcs as it does to every cell (232.0 x 0.95 = 220.3 ps), and
flat timing applies it inside the slice, so the derate is common to both and does not cause the 15.2 ps between
them. The model holds one clock-to-output arc for each output pin and edge (116 ``rising_edge`` arcs at FF, no
minimum arcs), and its values lie above the slice's early path at each load read here. At 1.44 fF it reads more
than the slice's late path does with the 8 fF that the slice's constraints set on every output (``set_load 8``) and the
net's own 2 fF. The arcs therefore behave like the late path with that 8 fF load kept inside them: the load
counts twice at the top, as the clock port's driving cell once did (``flow/write_views.tcl``). With the early
path, the real load and no derate, the slice reaches the pin in about 215.9 ps, 16 ps before the arc. This was
read on one path; the 9.6 ps into the slices was not taken apart.

Flat timing, scan shift and hand-off of the change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the change's netlists, ``make scan-shift REV=final TOP_VARIANT=final_eco`` passed all 18 chains with 0 bits
wrong. ``make flat-timing REV=final TOP_VARIANT=final_eco NUM_CORES=2`` (17:18 to 18:12 on 26 December, on the
sign-off run's parasitics) passed both modes at both corners:

::

   flat_timing: func slow setup           15.2 ps  ok
   flat_timing: func slow hold            15.4 ps  ok
   flat_timing: func fast hold             5.1 ps  ok
   flat_timing: func fast hold_into       38.7 ps  ok
   flat_timing: func fast hold_out        26.1 ps  ok
   flat_timing: scan_shift slow hold            15.4 ps  ok
   flat_timing: scan_shift fast hold             5.1 ps  ok
   flat_timing: scan_shift fast hold_into       38.7 ps  ok
   flat_timing: scan_shift fast hold_out        45.5 ps  ok
   FLAT TIMING PASS

``make handoff REV=final TOP_VARIANT=final_eco`` first ran while the sign-off run was still in drc, and failed as it
must, because the top's sign-off folder had no report yet (READBACK FAIL, 1 failed). Run again after the verdict, at
18:52, it delivered slice-final-r1 (variant ``final``) and the change with their sign-off runs, both SIGNOFF PASS,
and read back all 21 files (READBACK PASS, about 2 minutes, two threads); doc/integration.rst, section "Hand-off,
final revision", lists what it read.
