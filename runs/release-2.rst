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
base slice-route       from 14:50          detailed route, 10 threads, under the route lock
=====================  ==================  ================================================================
