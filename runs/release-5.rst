Release run of bb1e071 (release-5)
----------------------------------

``make signoff`` in the release checkout under ``/var/cache``, moved from 713fa42 to bb1e071 after the clean-clone
CI run of bb1e071 (status 0 in 1,007 s). bb1e071 changes only the engineering change's hold repair: a path from an
input port keeps ``ECO_PORT_HOLD_MARGIN`` (5 ps) more, and a second round repairs what is under the floor after
the clock edits. Release-4's step records are in ``build/release/release-4-state/``. The base top's change was
built just before the run by the same command (``make eco LEVEL=calicut_mud REV=base ... ECO_ROUTE_CORES=10``,
08:45 to 09:51) and kept by its stamp; the run used a fresh route lock (``ROUTE_LOCK``), held until that build
ended. Times in UTC, 28 December; started 09:06, stopped with the session during the final top's flat timing, and
started again at 15:31.

=====================  ==================  ================================================================
Step                   Time                Result
=====================  ==================  ================================================================
base slice-signoff     09:13 to 09:46      **SIGNOFF PASS**, 27 checks; figures equal to the committed ones
final slice-signoff    09:15 to 10:20      **SIGNOFF PASS**, 28 checks; figures equal to the committed ones
base top-clock         09:53 to 09:56      fail (clock spread 62.7 ps at SS, as routed): engineering change
final top-timing       10:22 to 10:24      fail (hold -1.4 ps at SS, as routed): engineering change
base top-eco-signoff   09:56 to 11:59      **SIGNOFF PASS**, 28 checks; setup +28.4 ps (SS), hold +5.9 ps
                                           (FF), 408.0 mW; drc 5,934 s
final top-eco          10:24 to 11:19      built: 20 hold buffers, 60 spread stages
final top-eco-signoff  11:19 to 13:40      **SIGNOFF PASS**, 29 checks; setup +22.2 ps, hold +3.8 ps,
                                           435.2 mW
base top checks        11:59 onward        check-layout pass (spread 48.5 ps SS), damaged layouts
                                           rejected, scan shift pass, cut chain rejected, **FLAT TIMING
                                           PASS** (setup +3.9 ps SS, hold +5.8 ps FF), hand-off READBACK
                                           PASS
final top checks       13:40 to 14:06      check-layout pass (spread 45.2 ps SS), damaged layouts
                                           rejected, scan shift pass, cut chain rejected
final flat-timing      14:06, stopped      stopped with the session before its end
restart                15:31               ``make signoff`` started again: every finished check kept by
                                           its key, every build stage kept by its stamp
final flat-timing      15:31 to 16:01      **FLAT TIMING PASS** (setup +15.2 ps SS, hold +3.8 ps FF in
                                           function, +4.6 ps in scan shift)
final handoff          16:01 to 16:02      READBACK PASS, 21 files
=====================  ==================  ================================================================

Development runs beside it, in the release checkout: flat timing of ``final_eco`` on a parasitics-only sign-off
run (FLAT TIMING PASS, hold +3.8 ps func FF and +4.6 ps scan_shift FF, setup +15.2 ps SS) and its scan shift
(SCAN SHIFT PASS, 18 chains, 0 bits wrong).

The run's summary (``build/release/summary.txt``, written by ``scripts/release_summary.py``), its last lines::

  calicut_mud-base_eco: SIGNOFF PASS, 34 checks, not under the release bars; setup +28.4 ps, hold +5.9 ps,
    clock slew 50.3 ps, port skew 19.2 ps, IR drop 1.16%, 408.0 mW, routing 0, drc 0
  calicut_mud-final_eco: SIGNOFF PASS, 34 checks, not under the release bars; setup +22.2 ps, hold +3.8 ps,
    clock slew 47.6 ps, port skew 20.4 ps, IR drop 1.24%, 435.2 mW, routing 0, drc 0
  mud_slice-base: all 18 recorded figures equal the committed ones
  mud_slice-final: all 18 recorded figures equal the committed ones
  revision base: PASS
  revision final: PASS
  release summary: PASS (base PASS, final PASS)

The summary's "34 checks" counts the not-applicable ones too: the base top passed 28 checks (6 not applicable)
and the final top 29 (5). The tops' recorded figures moved from release-4's with the new engineering change
(base: setup +27.5 to +28.4 ps, hold +2.4 to +5.9 ps; final: +20.7 to +22.2 ps and +3.4 to +3.8 ps), and
``runs/signoff.csv`` is the release checkout's file after the run.

Figures of the tops' engineering changes, from their logs (``6_0_eco.log``, ``6_2_eco_timing.log``): the base
top's change put 47 hold buffers on 24 endpoints under its 5 ps floor and, after 72 clock spread stages, 27 more
on 14 endpoints (74 in all); the final top's put 17 on 9 endpoints and then 3 on 1, with 60 spread stages and one
clock buffer moved. Extracted after routing, the final change read setup +20.47 ps at SS and hold +3.77 ps at FF.

Clock checks of the tops (``make check-clock`` in check-layout, extracted): the registers' clock spread is
48.5 ps at SS and 29.1 ps at FF on the base, 45.2 and 26.6 ps on the final (at most 60); the slice clock pins lead
the top's registers by 258.0 to 268.7 ps at SS against the slice insertion of 271.0 ps on the base, and by 248.0
to 257.2 ps against 265.8 ps on the final.

Release bars on the same databases, after the run, by hand in the release checkout
(``signoff run signoff/mud_slice.toml -D variant=base --release -j 6 --out
build/signoff/mud_slice-base-release``, 15:34 to 16:01): SIGNOFF PASS, 28 checks passed (the recorded figures
compared equal under ``record``), 6 not applicable. The final slice the same way
(``signoff/mud_slice_final.toml -D variant=final``, ``-j 4``, 16:03 to 16:45): SIGNOFF PASS, 29 checks passed,
frozen among them, 5 not applicable. The base top the same way (``signoff/calicut_mud.toml -D variant=base_eco -D
slice_signoff=mud_slice-base``, ``-j 4``, 16:23 to 18:27): SIGNOFF PASS, 29 checks passed, 5 not applicable; every
figure of its record check equal to the committed one. The final top's run the same way, started at 19:06 with its
out-of-memory score raised to 1000, was stopped by the kernel's out-of-memory killer at about 19:20, beside
release-6's slice route (runs/release-6.rst); it has no verdict.

Memory, sampled every 30 s by ``free`` from 09:04 to 14:29: at most 38.9 GB in use (10:35, the base top's
sign-off beside the final top's engineering change).

.. figure:: calicut_mud_base_release5_route.png
   :width: 100%

   The base top's engineering change ``base_eco`` as signed off in release-5, drawn by ``scripts/layout_picture.py``
   from its 6_final.def (the slices as their abstracts).

.. figure:: calicut_mud_final_release5_route.png
   :width: 100%

   The final top's engineering change ``final_eco`` as signed off in release-5, drawn the same way.
