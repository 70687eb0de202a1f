Release run of 3688838 (release-1)
-----------------------------------

``make signoff`` in a clean checkout under ``/var/cache`` with an empty ``build/``, on the thread counts of
doc/release.rst (routes 10, other flow steps 6, sign-off runs 6). It started at 16:50 on 26 December on
7a61a85. Before its first check, the release scripts gained the timing-first sign-off, the wait for the base's
routed databases and the base's first route (25b06f3, 293e5ad, 3688838), none of which changes a build input.
The checkout was moved forward to 3688838 at 19:00, the first attempt's make and release processes were ended
with the base slice's detailed route left running, and ``make signoff`` was started again. The stages already
built were kept by their content stamps, and no check had yet finished, so every check of this record ran on
3688838.

The base slice routed first, as the run's order now wants. The final slice's first detailed route ran beside the
base slice's sign-off and was stopped by the kernel's out-of-memory killer at 19:35, after 29 minutes at a peak of
25.3 GB, when scratch analysis sessions (the boundary study in runs/top-final-route.rst) had been started beside
it. That build stage failed and ended the final revision's run, as a failed stage must. The final revision was
started again at 19:55 by its own target, ``make -k release-final`` with the same variables as ``make signoff``
passes, while the first ``make signoff`` went on with the base; no analysis runs beside the release since.

Each level's figures below come from its sign-off run in the release checkout, with the times that the run's
status files give (UTC, 26 December).

=====================  ==================  ================================================================
Step                   Time                Result
=====================  ==================  ================================================================
base slice-grt         16:50 to 17:36      global route, 0 overflow, flow estimate +1.5 ps setup
base slice-route       17:37 to 19:05      detailed route, 10 threads, 1 h 28 min
base slice-final       19:05 to 19:13      GDS
base slice-timing      19:13 to 19:23      parasitics, slack, electrical and clocks pass: setup +3.9 ps at SS,
                                           hold +5.5 ps at FF, clock slew 40.0 ps, port skew 18.4 ps
base slice-signoff     19:23 to 20:08      **SIGNOFF PASS**, 27 checks passed, 7 not applicable (lock among
                                           them: the release checkout has no locked limits beside it)
base slice-abstract    20:08 to 20:13      LEF and a Liberty model for each corner
base slice-check-      20:13 to 20:17      all targets met: utilization 52.6% in 3_place.odb (50 to 54%),
layout                                     SLVT 0.9%, two chains of 4,636 flops
base top-grt           20:17 to 20:46      global route, 0 overflow
base top-route         20:46 to 23:21      waited for the lock until 21:38, then detailed route, 10 threads,
                                           1 h 43 min, peak 12.6 GB, 0 violations
base top-final         23:21 to 23:30      GDS
base top-timing        23:30 to 23:34      pass: setup +47.6 ps at SS, hold +8.7 ps at FF (through the
                                           slice's Liberty views, as the top's sign-off times)
base top-signoff       from 23:30          full sign-off run, ended by the session's stop at about 23:35;
                                           started again at 23:53 on 26 December (below)
final slice-grt        16:50 to 17:40      global route, 0 overflow, flow estimate +10.9 ps setup, as in
                                           the development run slice-final-r1
final slice-route      19:06 to 19:35      stopped by the out-of-memory killer (above)
final slice-route      19:55 to 21:38      detailed route, 10 threads, 1 h 43 min, peak 28.4 GB, 0
                                           violations; the violations by iteration (26,987, 3,771, 2,417,
                                           123, 5, 0) repeat slice-final-r1's, which ran on 8 threads
final slice-final      21:38 to 21:45      GDS
final slice-timing     21:45 to 21:54      pass: setup +8.5 ps at SS, hold +6.6 ps at FF, slice-final-r1's
                                           figures
final slice-signoff    21:54 to 22:46      **SIGNOFF PASS**, 28 checks passed (frozen among them, against the
                                           release's routed base slice), 6 not applicable (lock among them)
final slice-abstract   22:46 to 22:52      LEF and a Liberty model for each corner
final slice-check-     22:52 to 22:56      all targets met: utilization 54.9% in 3_place.odb (at most 56%)
layout
final top-grt          22:56 to 23:23      global route, 0 overflow
final top-route        from 23:35          detailed route, ended by the session's stop; started again at
                                           23:55 on 26 December (below)
=====================  ==================  ================================================================

The base slice as routed needs no engineering change in this run, where the development run slice-base-r12
needed one (hold -5.2 ps at FF): the release's route differs from r12's, which ran on 8 threads and older scripts.
Its sign-off figures: setup +3.9 ps at SS, hold +5.5 ps at FF, clock slew 40.0 ps at TT, registers' clock spread
47.5 ps, port skew 18.4 ps, power 49.5 mW and IR drop 0.58% (estimates, on the SRAM's typical-only model), drc 0,
routing 0, 80,790 cells placed, line and branch coverage 99.8% and 99.1%, mutants 29 of 30 and 17 of 20 in
control logic.

The lock check had nothing to compare in the release checkout. ``signoff lock`` in the development checkout,
whose ``signoff/`` folder is the same as 3688838's, read LOCK PASS (0 of 2 locked files missing or changed) on
26 December.

The final slice's sign-off figures are slice-final-r1's: setup +8.5 ps at SS, hold +6.6 ps at FF, power
52.9 mW (estimate), 11,672 um2 of cells, 469,220 um of wire, mutants 29 of 30 and 18 of 20 in control logic
(survivors 26, 96 and 100).

The session stopped at about 23:35, which ended the base top's full sign-off run and the final top's detailed
route. ``make signoff`` was started again at 23:53 in the same checkout: every finished build stage and every
check whose inputs were unchanged was kept (the summary marks them "kept"), and the base top's full sign-off and
the final top's detailed route ran again from their start. At 23:55 the final revision's part of that run was
ended by its process ids, two minutes into its detailed route, and started on its own as ``make release-final
NUM_CORES=6 ECO_ROUTE_CORES=10 ROUTE_CORES=10 SIGNOFF_CORES=9``, so that the final top's sign-off runs take
9 threads beside the base's 6 rather than 6 with three cores idle. The thread count of a sign-off run does not
enter its checks' keys or its verdict. ``make signoff`` is run once more at the end, keeping every check, to
write the summary of both revisions.

Times of the second attempt (UTC, 26 and 27 December), from ``build/release/summary.txt`` and the status files:

=========================  ============  ============================================================
Step                       Time          Result
=========================  ============  ============================================================
base top-signoff           23:53 to      **SIGNOFF PASS**, 28 checks passed, 6 not applicable (lock
                           02:31         among them), 2 h 38 min on 6 threads; drc 9,501 s of it
base top-check-layout      02:31 to      all targets met: outline 722.412 x 369.090 um (1.957), channels
                           02:37         9.99 and 9.72 um, SLVT 0.5%, chains 16 (3,763 flops) and 17
                                         (116), registers' clock spread 53.6 ps at SS and 24.7 ps at FF,
                                         slice clock lead 255.8 to 260.0 ps against 271.0 ps at SS
base top-bad-layout-       02:37 to      each damaged copy rejected: a channel of 12.0 um, a pin on the
rejected                   02:47         wrong edge, a slice clock pin and a register on the clock port
base scan-shift            02:47 to      all 18 chains shift with 0 bits wrong
                           03:09
base scan-shift-rejected   03:09 to      the cut chain 16 is rejected
                           03:24
base flat-timing           03:24 to      **FLAT TIMING PASS**, both modes at SS and FF: setup +3.9 ps
                           04:04         (SS), hold +5.8 ps (FF); at FF hold +47.4 ps into and +16.6 ps
                                         out of the slices
base handoff               04:04 to      READBACK PASS, 21 files in build/handoff-base
                           04:06
final top-route            23:55 to      detailed route, 10 threads, 1 h 54 min, peak 16.1 GB, 0
                           01:50         violations
final top-final            01:50 to      GDS
                           01:59
final top-timing           01:59 to      **fail**: hold -5.9 ps at FF on ``u_reset/core_reset_n`` (1 of
                           02:03         8,670 endpoints), setup +18.1 ps; the same figures as the
                                         development run top-final-r1
final top-eco              02:03 to      the engineering change from that run's parasitics: 5 hold
                           03:53         buffers, every signal net routed again from its guides, 0
                                         violations; its own extracted timing reads hold +5.12 ps at FF
                                         and setup +17.79 ps at SS, the figures of top-final-eco
final top-eco-signoff      from 03:53    full sign-off run of ``final_eco``, 9 threads: at 05:21, 26
                                         checks passed and none failed, drc running; the run is ended
                                         by the session's stop and repeats from its start next time
=========================  ============  ============================================================

The base revision has finished: ``make signoff``'s summary reads "revision base: PASS", with both levels at
SIGNOFF PASS as routed and every top check passed. Its figures that differ from the development runs' records
(from the summary):

::

   mud_slice-base: against the committed records, cell_area_um2 10932.5 -> 10978.3; hold_slack_ns -0.005244 -> 0.00552; power_mw 49.4017 -> 49.4685; setup_slack_ns 0.007585 -> 0.003873; wire_length_um 432623 -> 433535
   calicut_mud-base: against the committed records, cell_area_um2 2766.96 -> 2773.03; hold_slack_ns 0.005205 -> 0.008698; power_mw 407.553 -> 407.639; setup_slack_ns 0.054655 -> 0.047609; wire_length_um 236124 -> 236336

The release checkout's ``runs/signoff.csv``, where the release's sign-off runs wrote their figures, is committed
as the record of the release: its rows ``mud_slice-base`` and ``calicut_mud-base`` now hold the release's figures
in place of those of the development runs slice-base-r12 and top-base-r17 (the figures above; the earlier values
stay in the repository's history), and its rows for the final revision's slice and change are unchanged.

The base top's sign-off figures: setup +47.6 ps at SS, hold +8.7 ps at FF (through the slice's Liberty views),
clock slew 42.3 ps at TT, port skew 24.4 ps, IR drop 1.16% (VDD) and 1.09% (VSS), power 407.6 mW (estimates),
drc 0 in 541 of 2,701 windows, routing 0, 16,348 cells placed, line and branch coverage 99.8% and 99.3%, mutants
29 of 30 and 18 of 20 in control logic. The sign-off's worst hold, +8.7 ps at FF, lies between two of the top's
own registers (``u_deskew/vector_data[77]`` to ``u_bus_col0/data_out[77]``). Flat timing, which reads the slices'
netlists and parasitics in place of their Liberty views, gives hold at FF of +5.8 ps in all (inside a slice, near
the slice's own +5.5 ps), +47.4 ps into the slices and +16.6 ps out of them. The model-based figures at the
boundary were not read in this run; the comparison of runs/top-final-route.rst (the models read 10 to 16 ps better
than flat timing there) is why flat timing decides the boundary. ``make signoff`` wrote the summary at 04:09 with "revision
final: FAIL", since the final revision was then running on its own; that line is replaced when ``make signoff``
runs again at the end.

The final revision's top took the path that the development runs took: the layout as routed repeats
top-final-r1's hold miss, and the engineering change repeats top-final-eco's buffers, route and timing.

The release's sign-off runs use the plain bars. ``signoff run --release`` applies "the release bars; nothing
may be open", and runs only as a full run. To see whether they read the same, it was run on the release's final
slice, in the release checkout and on the same databases: ``signoff run signoff/mud_slice_final.toml --release
-j 6 --out build/signoff/mud_slice-final-release`` (04:26 to about 05:13 on 27 December, beside the final top's
sign-off) read **SIGNOFF PASS** under the release bars (``"release": true`` in its report). 29 checks passed,
among them record, which held each of its 18 figures to the committed ``runs/signoff.csv`` (all equal), and
lock, antenna, rebuilt, levels and faults were not applicable. The other three levels have not been run under the
release bars. A first attempt on 2 threads was ended after 17 minutes, by its process group, when CI had left
cores free, and started again on 6.

The README's table takes its base figures and the final slice's from this run; the final top's still come from
the development run top-final-eco.

The final top's change sign-off was ended by the stop on 27 December. Before the next session the machine was
replaced, and the release checkout with its ``build/`` folder was lost, so release-1 did not finish. Its commit
3688838 also holds two faults in the top's RTL, found after that stop and mended since (the ERROR response of a
counter read that its second cycle turned into OKAY, and a full feed FIFO that refused the write in the cycle in
which its head popped). Release-1 therefore cannot make 3688838 release 1.0. Its figures stay here as the record
of the layout before the mends, and the release run of the mended RTL is release-2 (runs/release-2.rst).
