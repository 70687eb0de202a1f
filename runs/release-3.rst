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
both revisions         from 01:15          slice builds kept by their stamps (global route, route, GDS);
                                           base slice-timing started, the final waiting for the base's
                                           slice route record
=====================  ==================  ================================================================
