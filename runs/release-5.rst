Release run of bb1e071 (release-5)
----------------------------------

``make signoff`` in the release checkout under ``/var/cache``, moved from 713fa42 to bb1e071 after the clean-clone
CI run of bb1e071 (status 0 in 1,007 s). bb1e071 changes only the engineering change's hold repair: a path from an
input port keeps ``ECO_PORT_HOLD_MARGIN`` (5 ps) more, and a second round repairs what is under the floor after
the clock edits. Release-4's step records are in ``build/release/release-4-state/``. The base top's change was
built just before the run by the same command (``make eco LEVEL=calicut_mud REV=base ... ECO_ROUTE_CORES=10``,
08:45 to 09:51) and kept by its stamp; the run used a fresh route lock (``ROUTE_LOCK``), held until that build
ended. Times in UTC, 28 December; started 09:06.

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
final top checks       13:40 onward        check-layout pass (spread 45.2 ps SS), damaged layouts
                                           rejected, scan shift pass, cut chain rejected; flat timing and
                                           hand-off running when the session ended
=====================  ==================  ================================================================

Development runs beside it, in the release checkout: flat timing of ``final_eco`` on a parasitics-only sign-off
run (FLAT TIMING PASS, hold +3.8 ps func FF and +4.6 ps scan_shift FF, setup +15.2 ps SS) and its scan shift
(SCAN SHIFT PASS, 18 chains, 0 bits wrong).
