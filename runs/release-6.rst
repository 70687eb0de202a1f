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
both revisions         18:36 onward        running
=====================  ==================  ================================================================
