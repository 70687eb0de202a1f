Release run of ce07e1a (release-3)
----------------------------------

``make signoff`` in the release checkout under ``/var/cache``, moved from 3c6afca to ce07e1a, which adds the
engineering change's clock spread stage and the release's ``top-clock`` step (runs/top-spread-eco.rst). The
checkout keeps release-2's build: every build stage whose inputs' content is unchanged is kept by its stamp, and
every check runs again, since each is keyed by the commit's tree. release-2's step records were moved aside to
``build/release/release-2-state/`` first. The top changes of both revisions had been built in this checkout on
ce07e1a by ``make eco ... ECO_ROUTE_CORES=7`` (top-base-spread-eco, top-final-spread-eco), where the release
routes a change on 10 threads; the release keeps them if their stamps hold.

Times in UTC, 28 December.

=====================  ==================  ================================================================
Step                   Time                Result
=====================  ==================  ================================================================
both revisions         01:15               slice builds kept by their stamps (global route, route, GDS)
base slice-timing      01:15 to 01:21      pass
final slice-timing     01:16 to 01:23      pass
base slice-signoff     01:21 to 01:50      **SIGNOFF FAIL**, 26 checks passed: the routing check ended in an
                                           error, ``openroad exited with -9`` at tile 17-1, where the kernel's
                                           out-of-memory killer stopped an openroad of 10.3 GB; the two
                                           slices' sign-offs ran side by side, and nothing else ran
base slice-eco         01:50 to 01:56      the release took the change's path for the slice, as for any
                                           failed sign-off; stopped by hand, since the failure was no
                                           routing fault of the slice, and the base revision's run ended
final slice-signoff    01:23 to 01:54      **SIGNOFF PASS**
final slice-abstract   01:54               kept by its stamp
final slice-check-     01:55               pass
layout
final top builds       01:57               global route, route and GDS kept by their stamps
final top-timing       from 01:57          stopped with the session after its slack check had read hold
                                           -1.4 ps at SS on ``scan_in[16]`` (1 of 8,670 endpoints), as in
                                           release-2, which sends the top to its engineering change
=====================  ==================  ================================================================

Release-2's two slice sign-offs had not overlapped (15:38 to 16:03 and 16:48 to 17:16), and its base slice's
routing check passed. The release script of ce07e1a ran each revision's sign-offs as they came, so the two slices'
routing checks could meet, and it answered a sign-off that ended in an error as it answered a failing one. Both
are mended in 713fa42, on which release-4 runs (runs/release-4.rst).
