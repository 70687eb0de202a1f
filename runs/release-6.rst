Release run from an empty build (release-6)
-------------------------------------------

``make signoff`` in a new clone under ``/var/cache`` with an empty ``build/``. Times in UTC, 28 December.

First attempt, on 09a17b3 (clean-clone CI status 0 in 929 s), which differs from bb1e071 (release-5) in the
records and in the release script's sign-off flags (``--record --release``), started at 16:20:

=====================  ==================  ================================================================
Step                   Time                Result
=====================  ==================  ================================================================
base slice-grt         16:20 to 16:51      synthesis to global route, from nothing
final slice-grt        16:20 to 16:53      the same
base slice-route       16:51 to 17:34      detailed route, 10 threads, peak 27.9 GB
base slice-final       17:34 to 17:38      GDS
base slice-timing      17:38 to 17:44      pass: setup +3.873 ps at SS, hold +5.520 ps at FF, clock slew
                                           40.021 ps, wire capacitance 70.948 pF at SS, each equal to
                                           release-5's, whose slice was routed in release-2
base slice-signoff     17:44               **SIGNOFF ERROR**: "CI and releases compare figures with the
                                           record; write it in a run of your own"; the release judged the
                                           run as judging nothing and ended the base revision
final slice-route      17:34, stopped      stopped by hand at 17:57 with the run
=====================  ==================  ================================================================

Sign-off refuses ``--record`` together with ``--release``. The release script now passes ``--release`` alone, so
that each full run's record check holds its figures within 2% of the committed ``runs/signoff.csv``, and the
summary reads that check. The first attempt was stopped and its clone removed, and the run started again from an
empty build on the commit that makes that change.

Memory, sampled every 30 s by ``free``: at most 39.0 GB in use (17:40, the base slice's timing run beside the final
slice's route and the base top's sign-off under the release bars on release-5's databases, run by hand in the
release-5 checkout).

Second attempt, on 3e0d46c (clean-clone CI status 0 in 897 s), in a new clone with an empty ``build/``, started at
18:36:

=====================  ==================  ================================================================
Step                   Time                Result
=====================  ==================  ================================================================
base slice-grt         18:36 to 19:02      synthesis to global route, from nothing
final slice-grt        18:36 to 19:04      the same
base slice-route       19:02 to 19:45      detailed route, 10 threads, 43 min, peak 27.9 GB
base slice-final       19:45 to 19:49      GDS
base slice-timing      19:49 to 19:54      pass: setup +3.873 ps at SS, hold +5.520 ps at FF, wire
                                           capacitance 70.948 pF at SS, equal to release-5's
base slice-signoff     19:54 to 20:23      **SIGNOFF PASS** under the release bars, 28 checks passed (the
                                           record check's figures all equal to the committed ones), 6 not
                                           applicable
base slice-abstract,   20:23 to 20:28      built; all targets met
check-layout
base top-grt           20:28 to 20:44      synthesis to global route on the slice's own views
final slice-route      19:46 to 20:33      detailed route, 10 threads, 48 min, peak 28.2 GB
final slice-timing     20:39 to 20:45      pass: setup +8.484 ps at SS, hold +6.618 ps at FF, wire
                                           capacitance 77.426 pF at SS, equal to release-5's
base top-route         from 20:44          running at the last record
final slice-signoff    from 20:45          under the release bars, running at the last record
=====================  ==================  ================================================================

The run is stopped with this session and goes on from its finished stages and checks when ``make signoff`` is
started again in the same clone (``/var/cache/calicut/release6``), which keeps them by their stamps and keys.

Memory, sampled every 30 s by ``free``: 48.1 GB in use at 19:18, when the base slice's route ran beside the final
top's sign-off under the release bars on release-5's databases (started by hand at 19:06 in the release-5
checkout, with its out-of-memory score raised to 1000 so that the kernel would stop it first). The kernel's
out-of-memory killer stopped that sign-off's python process (11.4 GB) at about 19:20, and the release went on.
At 20:01 the release alone reached 46.8 GB: the final slice's route (27 GB) beside the base slice's sign-off
(its routing check's openroad 7.6 GB, sign-off 5.5 GB, Verilator 4.8 GB). The release's locks keep routes apart
and full sign-offs apart, not a route from a sign-off. The base slice's sign-off then had its processes' out-of-memory
score raised to 800 by hand. A run started again can share one lock between the two by its
environment (``SIGNOFF_LOCK`` set to the route lock's path, ``build/release/route.lock``), at the cost of
waiting; the commit is then unchanged.
