Release run of 09a17b3 from an empty build (release-6)
------------------------------------------------------

``make signoff`` of 09a17b3 in a new clone under ``/var/cache`` with an empty ``build/``, started at 16:20 UTC on
28 December, after the clean-clone CI run of 09a17b3 (status 0 in 929 s). 09a17b3 differs from bb1e071 (release-5)
in the records and in one flag of ``scripts/release.sh``: every full sign-off runs under the release bars
(``--release``). Memory is sampled every 30 s by ``free``.

=====================  ==================  ================================================================
Step                   Time                Result
=====================  ==================  ================================================================
both slices            16:20 onward        synthesis to global route by 16:48
=====================  ==================  ================================================================
