Release run of 3c6afca (release-2)
----------------------------------

``make signoff`` in a clean checkout under ``/var/cache`` with an empty ``build/``, on the thread counts of
doc/release.rst (routes 10, other flow steps 6, sign-off runs 6). The checkout was made at 14:23 on 27 December on
1c8d344, and the slices' flow was started there by hand with the commands and thread counts that
``scripts/release.sh`` gives, up to the global routes of both revisions and the base slice's detailed route
under the route lock. The slices' RTL, flow and scripts are the same in 1c8d344 and 3c6afca. At 15:20 the
checkout was moved to 3c6afca, the content stamps of every slice stage were read again and found unchanged, and
``make signoff`` was started. Its slice stages therefore keep the builds made before the move, and every check
of this record runs on 3c6afca.

Times in UTC, 27 December.

=====================  ==================  ================================================================
Step                   Time                Result
=====================  ==================  ================================================================
base slice-grt         14:23 to 14:50      global route, flow estimate +1.5 ps setup, as in release-1
                                           (started by hand, kept by ``make signoff``)
final slice-grt        14:23 to 14:51      global route, flow estimate +10.9 ps setup, as in release-1
                                           (started by hand, kept by ``make signoff``)
base slice-route       14:50 to 15:25      detailed route, 10 threads, 35 min, peak 27.6 GB, 0 violations
                                           (started by hand under the route lock, kept by ``make signoff``)
base slice-final       15:25 to 15:30      GDS
base slice-timing      15:30 to 15:38      pass: setup +3.9 ps at SS, hold +5.5 ps at FF, release-1's
                                           figures
base slice-signoff     15:38 to 16:03      **SIGNOFF PASS**, 27 checks passed, 7 not applicable (lock among
                                           them: the release checkout has no locked limits beside it); every
                                           recorded figure equal to release-1's
base slice-abstract    16:03 to 16:05      LEF and a Liberty model for each corner
base slice-check-      16:05 to 16:07      all targets met: utilization 52.6% in 3_place.odb (50 to 54%),
layout                                     SLVT 0.9%
base top-grt           16:07 to 16:20      synthesis to global route on the slice's views; before repair
                                           on the global route's wires the worst setup endpoint was a feed
                                           FIFO's clock-gate enable (``g_feed[3].u_fifo/g_entry[12]``),
                                           at -15.0 ps in the repair's first line, and resizing 3 cells took
                                           the worst to +8.7 ps
final slice-route      15:25 to 15:41      stopped by the out-of-memory killer at 24.8 GB (below)
final slice-route      15:55 to 16:37      detailed route, 10 threads, 41 min, peak 29.0 GB, 0 violations;
                                           violations by iteration 18,906, 3,340, 2,238, 120, 5, 0, where
                                           release-1's were 26,987, 3,771, 2,417, 123, 5, 0
final slice-final      16:37 to 16:42      GDS
final slice-timing     16:42 to 16:48      pass: setup +8.5 ps at SS, hold +6.6 ps at FF, release-1's
                                           figures
final slice-signoff    16:48 to 17:16      **SIGNOFF PASS**, 28 checks passed (frozen among them, against this
                                           run's routed base slice), 6 not applicable (lock among them);
                                           mutants 29 of 30 and 18 of 20 in control, survivors 26, 96, 100
final slice-abstract   17:16 to 17:18      LEF and a Liberty model for each corner
final slice-check-     17:18 to 17:20      all targets met: utilization 54.9% in 3_place.odb (at most 56%)
layout
final top-grt          17:20 to 17:31      synthesis to global route on the final slice's views
final top-route        17:31 to 18:07      detailed route, 10 threads, 36 min, peak 12.2 GB, 0 violations
                                           (6,003, 736, 382, 17, 3, 3, 0 by iteration)
final top-final        18:07 to 18:12      GDS
final top-timing       18:12 to 18:13      **fail**: hold -1.4 ps at SS from ``scan_in[16]`` to the scan input
                                           of ``u_deskew/g_feed[1].u_fifo/g_entry[13].entry_data[15]`` (1 of
                                           8,670 endpoints, in both modes); setup +6.6 ps at SS, from slice 5
                                           to ``scan_out[11]``
final top-eco          18:13 to 18:54      the engineering change from that run's parasitics: 3 hold buffers
                                           on the one endpoint, every signal net routed again from its
                                           guides, 0 violations; its own extracted timing reads setup
                                           +15.7 ps at SS and hold +4.2 ps at FF
final top-eco-signoff  from 18:54          full sign-off run of ``final_eco``, 6 threads: by 20:00, 26 checks
                                           passed and none failed, drc running (395 of 541 windows at 19:55);
                                           ended by the session's stop, it repeats from its start next time
base top-route         16:20 to 17:21      waited for the lock until 16:37, then detailed route, 10 threads,
                                           44 min, peak 12.8 GB, 0 violations (6,022, 820, 493, 13, 2, 2, 0
                                           by iteration)
base top-final         17:21 to 17:25      GDS
base top-timing        17:25 to 17:27      pass: setup +23.8 ps at SS, hold +2.4 ps at FF (through the
                                           slice's Liberty views)
base top-signoff       17:27 to 17:36      full sign-off run, 6 threads, stopped by the out-of-memory killer
                                           after 26 checks had passed (below)
base top-eco           17:36 to 18:07      the run then took the change's path, waited for the lock behind
                                           the final top's route and failed, since the killed sign-off had
                                           written no report; the base revision's run ended
base top-signoff       18:18 to 19:34      **SIGNOFF PASS**, 28 checks passed, 6 not applicable (lock among
                                           them), 6 threads; drc 0 in 541 of 2,701 windows (4,484 s of the
                                           run), bench with the new ``counter_error`` and ``feed_gap`` (17
                                           windows, 0 races), mutants 29 of 30 and 18 of 20
base top-check-        19:34 to 19:36      **fail**: the top registers' clock spread is 62.7 ps at SS (513.2
layout                                     to 575.9 ps over 3,765 registers, at most 60 ps), earliest
                                           ``u_deskew/sample_in[3][14]``, latest ``u_bus_col2/data_out[0]``;
                                           27.7 ps at FF. Every other target met: channels 9.99 and 9.72 um,
                                           aspect 1.957, SLVT 0.6%, chains 16 (3,763 flops) and 17 (116),
                                           slice clock lead 252.1 to 261.7 ps against 271.0 ps at SS
base top-bad-layout-   19:36 to 19:41      each damaged copy rejected
rejected
base scan-shift        19:41 to 19:52      all 18 chains shift with 0 bits wrong
base scan-shift-       19:52 to 20:00      the cut chain is rejected
rejected
base flat-timing       from 20:00          running at the session's stop
=====================  ==================  ================================================================

The final slice's detailed route started at 15:25, as soon as the base's had released the route lock, and ran
beside the base slice's sign-off and a clean-clone CI run of 3c6afca. The kernel's out-of-memory killer stopped it
at 15:41 at 24.8 GB, with CI's simulation builds and the base slice's timing run holding about 10 GB. The stage
failed and ended the final revision's run, as a failed stage must. It was started again at 15:55 by its own
target, ``make -k release-final NUM_CORES=6 ECO_ROUTE_CORES=10 ROUTE_CORES=10 SIGNOFF_CORES=6``, with the
variables that ``make signoff`` passes, while ``make signoff`` went on with the base. Nothing else runs beside the
release since.

At 17:27 a ``signoff run --release`` of the base slice (below) had been started beside the release, on 3 threads.
At 17:34 and 17:35 the kernel's out-of-memory killer stopped two processes: that run's routing check (an openroad
process of 11.2 GB) and the base top's full sign-off run (a python3 process of 10.5 GB, 26 checks passed and none
failed by then), while the final top's detailed route was running. A killed check has no verdict, so the base
top's sign-off status (137) and the failed change stage that followed were moved aside
(``build/release/killed-1735/``), and the base revision was started again at 18:18 by its own target, ``make -k
release-base NUM_CORES=6 ECO_ROUTE_CORES=10 ROUTE_CORES=10 SIGNOFF_CORES=6``. Every build stage and every
finished check was kept. Both of the base's routes were finished, so that run takes its route stages under a
lock file of its own (``ROUTE_LOCK``), rather than waiting an hour behind the final top's change for a lock it
does not need. Nothing else is run beside the release from then on.

.. figure:: calicut_mud_base_release2_route.png
   :width: 100%

   The base top of release-2 as routed, drawn by ``scripts/layout_picture.py`` from its 6_final.def (the slices
   as their abstracts).

The release bars (``signoff run --release``) were tried on the base slice in the release checkout, on the
release's databases: ``signoff run signoff/mud_slice.toml --release -D variant=base -j 3 --out
build/signoff/mud_slice-base-release`` (17:27 to 18:05). It read **SIGNOFF FAIL**: 27 checks passed, among them
record (its 20 figures equal to the release's), and routing ended in an error, because its openroad process was
the one that the out-of-memory killer stopped (``openroad exited with -9``, tile 17-1). That check has no verdict
under the release bars. The release's own sign-off of the base slice passed routing (6 of 6 items).

The base top of release-2 reads SIGNOFF PASS as routed, with setup +23.8 ps at SS, hold +2.4 ps at FF (between two
of the top's own registers, ``u_deskew/vector_data[63]`` to ``u_bus_col0/data_out[63]``), power 407.6 mW and 16,335
cells placed. Against release-1's records, its setup, hold, cell area (2,770.9 um2), wire length (239,433 um),
power and synthesized cells (11,897 against 11,886) differ, and the bench's two new figures are added; the
release checkout's ``runs/signoff.csv`` with these records is committed. The project's own layout check then missed one target: the top registers' clock spread at SS
is 62.7 ps against 60 ps, where release-1's base top read 53.6 ps. The tree is the same script's (flow/
top_clock_tree.tcl), and the mended RTL moved the top's placement. The earliest register is a feed port register
of the deskew at the west edge, and the latest a column-2 bus register, so the spread lies between the two ends
of the row channel. A scratch probe (not in the repository) that groups the clock latencies of
check-layout's own run by module, on the same database and parasitics at SS, gives the cause: the 109 registers of
``u_bus_col2`` arrive from 559.8 to 575.9 ps (mean 571.0 ps), 15 to 25 ps later than the other bus and merge
stages (means 544.6 to 552.3 ps), while the deskew's port registers arrive from 513.2 to 539.9 ps and its FIFOs
from 515.0 to 550.2 ps. Without column 2's bus stage the spread would be about 58 ps. The release therefore cannot
pass on this layout as it stands. It is listed in
``signoff/pending`` (top_clock_spread), and its fix, on the clock tree of the routed top or in a new run, is still
to be made.

Release-2 was not taken up again. After the stop, its checkout was moved to ce07e1a, whose engineering change
mends the clock spread of both tops (runs/top-spread-eco.rst): the final top as routed read 74.7 ps at SS once its
spread was measured, and the base 62.7 ps. Its finished step records are kept in
``build/release/release-2-state/`` of that checkout, and release-3 (runs/release-3.rst) runs on its build.
