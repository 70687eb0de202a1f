Slice clock tree, route and sign-off, final revision (slice-final-r1)
---------------------------------------------------------------------

The final revision's slice was taken from its placement (slice-final-place) through the clock tree, global and
detailed routing and ``make final`` with the flow that closed the base, unchanged: the clock step's hold
uncertainties by name prefix and leaf split (``flow/cts_post.tcl``), hold repair at global route, and the
router running to its own end.

Clock tree and global route
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make cts`` and the global route ran on 25 December (inputs of 4f74e83), beside the base slice's engineering
change, which is not a detailed route. From the clock step's log:

::

   cts_post: hold uncertainty 27 ps on 96 flops of u_corr/samples
   cts_post: hold uncertainty 13 ps on 17 flops of u_qr/gap_recip[3]
   cts_post: hold uncertainty 13 ps on 6 flops of u_qr/gap_exponent[3]
   cts_post: split clknet_leaf_338_core_clk_regs, 4 of 8 sinks moved, worst slew 89.6 ps at SS
   cts_post: split clknet_leaf_184_core_clk_regs, 4 of 8 sinks moved, worst slew 51.9 ps at SS
   cts_post: split clknet_leaf_245_core_clk_regs, 6 of 12 sinks moved, worst slew 50.0 ps at SS
   cts_post: 3 clock leaves split

Hold repair added 1,754 buffers after the tree and 163 at global route. The global route had no overflow (M2 45%,
M3 41%, M4 22%, against 42%, 39% and 21% for the base) and 606,406 um of wire (base: 560,850 um). ``make timing
TIMING_STAGE=5_1_grt`` gave setup +10.9 ps and two hold misses, -31.0 ps and -20.7 ps, both from ``scan_in[0]``
and ``scan_in[1]``, which the flow's SDC constrains 50 ps harder than sign-off does (``constraints/mud_slice.sdc``),
so both have about 19 ps and 29 ps against sign-off's constraint.

Detailed route
~~~~~~~~~~~~~~

Two earlier starts of the detailed route were stopped: once when memory ran low beside the top's sign-off, once at
the end of a session. The third, ``make route LEVEL=mud_slice REV=final NUM_CORES=8`` from ``5_1_grt.odb`` (the
stamps' sums matched, so nothing before it was rebuilt), ran from 04:50 to 07:07 on 26 December beside the top's
sign-off run (drc at ``-j 6``), with no other detailed route:

==========  ==========  ===========
Iteration   Violations  Elapsed
==========  ==========  ===========
0           18,906      37 min
1           3,340       45 min
2           2,238       30 min
3           120         13 min
4           5           1.5 min
5           0           0.2 min
==========  ==========  ===========

2 h 17 min in all, 27.8 GB at most, 0 antenna violations. The base's r12 took iteration 0 in 36 min. ``make
final`` then wrote the GDS (6 min).

Checks on the routed database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make check-layout LEVEL=mud_slice REV=final ODB=.../final/6_final.odb``:

::

   check_layout: pass utilization: 54.9% of 28162 um2 for final in 3_place.odb (at most 56%); 56.7% in 6_final.odb, not held
   check_layout: pass SLVT share: 1.0% (901 of 86001 cells, at most 25%)
   check_layout: pass scan chains: chain 0 4930 of core_clk, chain 1 4929 of core_clk
   check_layout: pass routed layers: 85653 routed nets, signal wires up to M6 (at most M6), supply up to M6 (at most M6)
   check_layout: all targets met
   check_clock_boundary: registers' clock arrivals at slow from 219.4 to 326.3 ps, mean 265.8 ps, skew 106.9 ps
   check_clock_boundary: registers' clock arrivals at fast from 136.4 to 200.4 ps, mean 164.2 ps, skew 64.0 ps

The insertion delay, 265.8 ps at SS and 164.2 ps at FF, is 4.3 ps and 2.2 ps below the base variant's. The
registers' spread at SS, 106.9 ps, is wider than the base r12's 89.6 ps; the slice has no limit on it, and the
sign-off checks of slack and clocks judge what it costs. ``make abstract LEVEL=mud_slice REV=final
VIEW_VARIANT=final`` wrote the views from this database, one corner a session (insertion delay 265.8, 201.3 and
164.2 ps at SS, TT and FF).

.. figure:: mud_slice_final_route.png

   slice-final-r1 routed, drawn by ``scripts/layout_picture.py`` from 6_final.def.

Sign-off
~~~~~~~~

``signoff run signoff/mud_slice_final.toml --record -j 5`` (variant ``final``, started at 07:33 beside the top's
drc and the top's final build):

It read **SIGNOFF PASS** after about 1 h 2 min, with 29 checks passed and no engineering change. The base's r12
missed hold at FF and clock slew, and both are met here by the flow's own margins:

::

   PASS  frozen       4 of 4 items passed, 448 s
   PASS  lvs          7 of 7 items passed, 600 s
   PASS  slack        36 of 36 items passed, 1828 s
   PASS  clocks       10 of 10 items passed, 2243 s
   PASS  bench        14 of 14 items passed, 2524 s
   PASS  routing      6 of 6 items passed, 2690 s
   PASS  ir           2 of 2 items passed, 3047 s
   PASS  drc          3 of 3 items passed, 3481 s
           note: the deck ran on 62 of the die's 306 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 3689 s
   SIGNOFF PASS mud_slice-final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

==============================  ====================================  ======================================
Figure                          slice-final-r1                        base, slice-base-eco-full
==============================  ====================================  ======================================
setup, worst (SS)               +8.48 ps, ``out_ready`` to            +8.46 ps
                                ``u_out/out_data[37]``
hold, worst (FF; TT; SS)        +6.62 ps; +14.4 ps; +20.4 ps          +0.98 ps; +6.0 ps; +10.1 ps
worst hold endpoint (FF)        ``u_fifo/g_entry[3].entry_q[93]``     ``u_corr/samples[81]``
clock slew (TT)                 55.6 ps, ``u_qr/qr_b_re[34]``         42.7 ps
port skew (SS)                  19.6 ps                               18.5 ps
IR drop                         0.48% (3.35 mV)                       0.57% (4.0 mV)
power                           52.9 mW                               49.4 mW
drc, routing                    0, 0                                  0, 0
utilization (routed)            56.7%                                 54.1%
mutants caught                  28 of 30, 18 of 20 in control         29 of 30, 17 of 20 in control
longest slot (bench)            3,549 cycles                          3,081 cycles
==============================  ====================================  ======================================

``frozen`` compares the layout with the base's routed slice: the ports, the pins, their order along the edge and
the outline are unchanged. The worst clock slew, 55.6 ps at TT, is 4.4 ps under the limit.

The mutant check left four survivors. Three are the base's equivalent changes at the final revision's line
numbers (``mud_pilot_corr.sv:87``, ``mud_qr_store.sv:35`` and ``mud_qr_seq.sv:166``, doc/verification.rst). The
fourth, ``mud_qr_seq.sv:1146`` (``difference_re[15]`` stuck at 1, in the midamble's phase turn), is new to the
final revision and is listed in doc/verification.rst. A third slot of ``final_rotation`` (commit 037ec41) catches
it: the mutant check alone, ``signoff run signoff/mud_slice_final.toml --only mutants -j 2``, caught 29 of 30 and
18 of 20 in control on the RTL and bench of f91784c.

What is open
~~~~~~~~~~~~

* The top of the final revision is not yet built on these views, so flat timing, the scan shift and the top's
  sign-off of the final revision have not run.
* The clock slew margin (4.4 ps) is thinner than the base's.
