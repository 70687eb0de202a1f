Runs
====

Every run that decided something is in the table, with its record below. Figures at placement come from
``make timing`` (OpenROAD, SS and FF libraries, placement parasitics, ideal clocks, functional-mode case
analysis on ``scan_en`` and ``test_mode``). Hold at placement is before any hold repair.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - slice-base-place-r0
     - RTL of 17:41, not committed
     - global placement; detailed placement failed (DPL-0036)
     - -104
     - -11.6
     - -16
     - not run
     - not run
     - 11,377 in 122.1 x 132.3 um (94.7%)
   * - slice-base-place-r1
     - 54d3ef4 with the stream units of 19:31
     - detailed placement
     - -87.9
     - -33.4
     - -17.8
     - not run
     - not run
     - 11,015 in 171.6 x 183.6 um
   * - slice-base-place-r2
     - 2039630
     - detailed placement
     - -16.1
     - -0.22
     - -17.8
     - not run
     - not run
     - 11,048 (48.7% with SRAMs)
   * - top-base-place-r1, r2
     - 2039630
     - global placement failed (GPL-0307)
     -
     -
     -
     -
     -
     -
   * - top-base-place-r3
     - 36a8239
     - detailed placement, planned slice views
     - -150.3
     - -4.32
     - 9.3
     - not run
     - not run
     - 1,274 of top cells
   * - slice-base-cts-r3
     - 52cc6a7 and the dealer change
     - clock tree; hold repair stopped, not converging
     - +0.1 after setup repair
     - -0.35
     - -31.1 after 6,685 buffers
     - not run
     - not run
     - 14,839 placed in 171.6 x 183.6 um
   * - top-base-place-r4
     - 657955f's parent
     - global placement failed (GPL-0305)
     -
     -
     -
     -
     -
     -
   * - top-base-place-r5
     - 657955f's parent, planned views
     - detailed placement, channel global route
     - -132.6
     - -4.01
     - -6.5
     - 0
     - not run
     - 2,202 of top cells
   * - top-base-place-r6
     - 657955f, planned views
     - detailed placement
     - -83.5
     - -2.10
     - -3.9
     - not run
     - not run
     -
   * - slice-base-place-r5
     - 2441524 (frozen outline)
     - clock tree; stopped for the scan port budget
     - -58.0 at placement, -78.7 after the tree
     - -0.65 at placement
     - -19.5 before repair
     - not run
     - not run
     - 14,834 placed (52.7%)
   * - slice-base-r6
     - eaf40f2
     - detailed routing stopped at 1,932 violations
     - -44.9 at placement, +0.03 after global route
     - -1.68 at placement, 0 after repair
     - +5.0 after repair
     - 0
     - 1,932 (iteration 9)
     - 14,834 placed (52.7%)
   * - top-base-place-r7
     - 2441524 (frozen outline), planned views
     - detailed placement, channel global route
     - +55.8
     - 0
     - -4.9
     - 0
     - not run
     -
   * - slice-base-r7
     - 19cf349
     - detailed routing stopped after 59 iterations (SRAM pins off the M4 tracks)
     - +0.03 after global route
     - 0
     - +5.0 after repair
     - 0
     - 108 to 332 routing violations
     - 14,834 placed (52.7%)
   * - top-base-r8
     - 19cf349, early slice views
     - global route; detailed routing not finished
     - -217.2 after the tree (functional)
     - -7.16 after the tree
     - -3.0 after repair (one endpoint)
     - 0
     - not finished
     -
   * - top-base-r9
     - 9558171, early slice views
     - clock tree
     - -139.0 after the tree (functional)
     - -9.31 after the tree
     - -127.1 after repair
     - not run
     - not run
     -
   * - slice-base-r8
     - 63545cd
     - GDS, full sign-off (SIGNOFF FAIL)
     - +5.8 (sign-off)
     - 0
     - -12.0 at FF (sign-off, 16 endpoints)
     - 0
     - 4 routing violations; sign-off drc passes
     - 10,863 (53.8% with SRAMs and taps)
   * - top-base-r10
     - 63545cd, early views (slice r7)
     - global route failed after repair (GRT-0232)
     - -39.0 after the tree
     - -0.06 after the tree
     - +5.0 after repair
     - 0, then a route across slice 0
     - not run
     -
   * - top-base-r11
     - 5b1ab08, early views (slice r7)
     - stopped in global route (port references picked without parasitics)
     - -17.0 after the tree
     - -0.02 after the tree
     - -168.1 after repair
     - not finished
     - not run
     -
   * - top-base-r12
     - 6b4abe2 to f1ec0d0, early views (slice r8)
     - cut off in detailed routing (machine shut down)
     - -26.2 after the tree
     - -0.03 after the tree
     - +5.0 after repair
     - 21 tracks (allowed to detailed routing)
     - see runs/top-base-route.rst
     -
   * - slice-base-r11
     - de217f3, flow of e6ca67a
     - GDS, views, full sign-off (SIGNOFF FAIL)
     - -8.7 (sign-off, SS)
     - 0
     - -36.1 at SS, -21.1 at FF (sign-off, scan_in[1])
     - 0
     - 0 violations
     - 54.1% with SRAMs and taps (over its band)
   * - top-base-r13
     - becd69c to 54937de, early views (slice r9)
     - routed (third detailed route, bounded at iteration 6), GDS; sign-off stopped during drc (see its record)
     - -44.0 after global route
     - 0
     - -106.0 at FF after global route (no repair)
     - 0
     - 32 routing violations
     -
   * - slice-base-r12
     - d9b61b5 (flow margins), RTL of de217f3
     - GDS, views, full sign-off (SIGNOFF FAIL: slack and clocks by a few ps; four stale pending rows)
     - +7.6 (sign-off, SS)
     - 0
     - -5.2 at FF, -0.4 at TT (sign-off, u_input to u_corr)
     - 0
     - 0 violations
     - 54.1% with SRAMs and taps (over its band)
   * - top-base-r14
     - 4893bcc with b760d66's route repair, slice r11's final views; GDS with slice r12
     - GDS, full sign-off
     - -62.0 (sign-off, SS, llr_ready)
     - -0.15
     - -44.9 at FF (sign-off, 341 endpoints)
     - 0
     - 21 routing violations
     - 8.3% of the top's own core outside the slices
   * - top-base-r15
     - a667c65 (spine, gathered pins, M8/M9 mesh), RTL of 2d146d1, slice r12's views
     - global route judged; detailed route stopped after pass 1 (4,928 violations, the spine's double width)
     - +30.8 after global route
     - 0
     - +2.4 after global route
     - 0
     - not routed
     - 7.3% placed
   * - top-base-r16
     - 040eab0 (spine at double spacing), r15's placement; detailed route again with 00389a8's end at iteration 7
     - GDS; sign-off's timing, clock, grid, power and ir checks alone (--only); detailed route with 52 M3 faults
       against the grid from iteration 6 on (see its record)
     - +50.2 (sign-off, SS)
     - 0
     - -9.7 at FF on 1 endpoint (sign-off)
     - 0
     - 52 routing violations
     - 7.3% placed
   * - slice-base-eco
     - e69be7b, on slice-base-r12's routed database
     - engineering change, GDS, full sign-off (SIGNOFF FAIL: routing and drc, 241 corner-spacing faults)
     - +6.8 (sign-off, SS)
     - 0
     - +0.87 at FF (sign-off)
     - 0
     - 241 corner-spacing faults (sign-off's routing check)
     - 54.1% with SRAMs and taps
   * - top-base-r17
     - 286c5c2 and 4f74e83 (two-cut grid stacks, leaf split, hold repair on the global route, 30% slew margin),
       views of slice-base-eco-full
     - routed, GDS, check-layout, check-clock, scan shift, flat timing (PASS); full sign-off: SIGNOFF PASS (29 checks,
       run top-base-r17 of 26 December)
     - +54.7 (sign-off, SS)
     - 0
     - +5.2 at FF (sign-off)
     - 0
     - 0 violations (router and sign-off)
     - 7.3% placed
   * - slice-base-eco-full
     - 286c5c2 (full route of the change), on slice-base-r12's routed database
     - engineering change routed in full, GDS, views, full sign-off: SIGNOFF PASS (28 checks)
     - +8.5 (sign-off, SS)
     - 0
     - +0.98 at FF (sign-off)
     - 0
     - 0 violations (router and sign-off)
     - 54.1% with SRAMs and taps
   * - slice-final-r1
     - clock tree on 4f74e83's scripts, routed and signed off on 5af65b8
     - routed, GDS, check-layout, views, full sign-off: SIGNOFF PASS (29 checks)
     - +8.5 (sign-off, SS)
     - 0
     - +6.6 at FF (sign-off)
     - 0
     - 0 violations (router and sign-off)
     - 54.9% placed, 56.7% routed
   * - top-final-r1
     - 83004e9, views of slice-final-r1; routed and checked on 5d2cdc7
     - routed, GDS, check-layout, check-clock, scan shift, flat timing; sign-off stopped in drc with slack
       failed (26 checks passed)
     - +18.1 (sign-off, SS)
     - 0
     - -5.9 at FF on 1 endpoint (sign-off)
     - 0
     - 0 violations (router and sign-off)
     - 7.3% placed
   * - top-final-eco
     - engineering change ``final_eco`` of top-final-r1 on 16c79ea; signed off on 9ae3b6b
     - five hold buffers, routed in full, GDS, check-layout, check-clock, scan shift, flat timing, hand-off;
       full sign-off: SIGNOFF PASS (30 checks)
     - +17.9 (sign-off, SS)
     - 0
     - +5.1 at FF (sign-off)
     - 0
     - 0 violations (router and sign-off)
     - 2,794.6 (sign-off, top cells)
   * - release-1
     - 3688838, ``make signoff`` from a clean checkout (first attempt on 7a61a85)
     - not finished, and lost with the machine's build folder: base revision finished (summary "revision base:
       PASS": slice SIGNOFF PASS, 27 checks, top SIGNOFF PASS, 28 checks, both as routed; check-layout, damaged
       layouts, scan shift, flat timing and hand-off passed); final slice SIGNOFF PASS (28 checks); final top as
       routed failed hold (-5.9 ps at FF), its engineering change routed (0 violations), the change's sign-off not
       finished; the top RTL of 3688838 has two faults mended since (top-mends)
     - +3.9 (base slice), +47.6 (base top), +8.5 (final slice), sign-off at SS
     - 0
     - +5.5, +8.7, +6.6 at FF (same order), sign-off
     - 0
     - 0 violations at every routed level (router), and sign-off's routing check at the three signed off
     - 52.6% (base slice), 54.9% (final slice), placed
   * - top-mends-place
     - the top RTL mends (commit of runs/top-mends.rst), against the planned slice views
     - detailed placement
     - +1.4 (at a slice's scan output); +69.3 into the FIFO clock-gate enables
     - 0
     - +0.2, before hold repair
     - not run
     - not run
     - 229,177 with the slices, about 2,575 without them
   * - release-2
     - 3c6afca, ``make signoff`` from a clean checkout (slice stages started on 1c8d344, same inputs)
     - stopped and superseded by release-3: both slices SIGNOFF PASS (27 and 28 checks), base top SIGNOFF PASS (28 checks) as routed
       with its clock spread at SS 62.7 ps against 60 ps in check-layout; final top as routed failed hold
       (-1.4 ps at SS), its engineering change routed (0 violations), its sign-off not finished at the stop;
       the final top's spread as routed, measured afterwards, 74.7 ps
     - +3.9 (base slice), +8.5 (final slice), +23.8 (base top), sign-off at SS
     - 0
     - +5.5, +6.6, +2.4 at FF (same order), sign-off
     - 0
     - 0 violations at every routed level (router), and sign-off's routing check at the three signed off
     - 52.6% (base slice), 54.9% (final slice), placed
   * - top-base-spread-eco
     - change ``base_eco`` of release-2's routed base top, built on ce07e1a in the release checkout
     - clock spread plan (72 BUFx12 stages) and 17 hold buffers, routed in full, check-layout, check-clock,
       sign-off timing; clock spread at SS 45.7 ps (at most 60)
     - +27.5 (sign-off, SS)
     - 0
     - +2.4 at FF (sign-off)
     - 0
     - 0 violations (router)
     - not read
   * - top-final-spread-eco
     - change ``final_eco`` of release-2's routed final top, built on ce07e1a in the release checkout
     - clock spread plan (60 BUFx12 stages, one leaf buffer moved) and 15 hold buffers, routed in full,
       check-layout, check-clock, sign-off timing; clock spread at SS 44.9 ps (at most 60)
     - +20.7 (sign-off, SS)
     - 0
     - +3.4 at FF (sign-off)
     - 0
     - 0 violations (router)
     - not read
   * - release-3
     - ce07e1a, ``make signoff`` in release-2's checkout and build
     - stopped and superseded by release-4: final slice SIGNOFF PASS (28 checks); base slice SIGNOFF FAIL,
       its routing check ended in an error (out-of-memory killer, two slice sign-offs side by side)
     - +8.5 (final slice, sign-off, SS)
     - 0
     - +6.6 at FF (final slice)
     - 0
     - 0 violations (router); sign-off's routing check passed on the final slice
     - as release-2 (builds kept)
   * - release-4
     - 713fa42, ``make signoff`` in release-3's checkout and build (builds kept by their stamps)
     - superseded by release-5: all four levels SIGNOFF PASS: slices 27 and 28 checks as routed, tops 28 and 29 on their engineering
       changes; every base check passed but flat timing (hold -0.1 ps at FF in scan shift on two feed port
       paths); final top: check-layout, damaged layouts and scan shift passed, flat timing and hand-off not
       finished at the stop
     - +3.9, +8.5 (slices), +27.5, +20.7 (tops), sign-off at SS
     - 0
     - +5.5, +6.6, +2.4, +3.4 at FF (same order), sign-off
     - 0
     - 0 violations at every level (router and sign-off's routing check)
     - 52.6% (base slice), 54.9% (final slice), placed
   * - release-5
     - bb1e071, ``make signoff`` in release-4's checkout and build (builds kept by their stamps), stopped with a
       session and started again
     - all four levels SIGNOFF PASS: slices 27 and 28 checks as routed, tops 28 and 29 on their engineering
       changes; in both revisions check-layout, damaged layouts, scan shift, cut chain, flat timing and hand-off
       passed; release summary PASS
     - +3.9, +8.5 (slices), +28.4, +22.2 (tops), sign-off at SS
     - 0
     - +5.5, +6.6, +5.9, +3.8 at FF (same order), sign-off
     - 0
     - 0 violations at every level (router and sign-off's routing check)
     - 52.6% (base slice), 54.9% (final slice), placed
   * - release-6
     - 3e0d46c (first attempt 09a17b3), ``make signoff`` in a new clone with an empty build, release bars
     - stopped with the session at the base top's route: both slices rebuilt from nothing to release-5's
       timing, base slice SIGNOFF PASS under the release bars (28 checks); the first attempt ended on
       SIGNOFF ERROR (``--record`` with ``--release``)
     - +3.9, +8.5 (slices), sign-off timing at SS
     - 0
     - +5.5, +6.6 at FF (same order)
     - 0
     - 0 violations (router) on both slices; sign-off's routing check passed on the base slice
     - not read

.. include:: slice-base-place.rst

.. include:: top-base-place.rst

.. include:: slice-base-cts.rst

.. include:: slice-base-route.rst

.. include:: top-base-route.rst

.. include:: slice-base-margins.rst

.. include:: final-config.rst

.. include:: slice-final-place.rst

.. include:: slice-final-route.rst

.. include:: top-final-route.rst

.. include:: release-1.rst

.. include:: top-mends.rst

.. include:: release-2.rst

.. include:: top-spread-eco.rst

.. include:: release-3.rst

.. include:: release-4.rst

.. include:: release-5.rst

.. include:: release-6.rst

.. include:: slice-base-eco.rst

CI on a clean clone
-------------------

``.ci/run`` on a clean clone of a22ed2f with an empty HOME passed in 971 s: lock, design, bench and
mutants on both levels (the top's mutants 28 of 30 and 18 of 20 in control), the slice through global
placement with the layout check (which also rejected the deliberately misplaced SRAM) and early sign-off,
and the top's synthesis with early sign-off. The first such run (36a8239) failed twice: the ORFS stages ran
out of order under ``make -j3``, and the top's mutant check failed with no mutant on because the bench took
a beat offered before the first reset acted. Both were fixed in 08cae2e.

``.ci/run`` on a clean clone of 2441524 with an empty HOME passed in 1,700 s, and on a clean clone of d07df40 in
1,622 s: benches, coverage and mutants on both levels, the slice through global placement in the frozen outline
(52.2% utilization for the base) with the layout checks, all seven damaged copies rejected, early sign-off on both
levels. Both runs shared the machine with an 8-thread and a 4-thread flow run, so their times overstate CI's
own; the run of a22ed2f, alone, took 971 s, and CI has since gained coverage (about 2.5 minutes a level, side by
side) and the damaged copies, which now run side by side. CI's time on a quiet machine has not been measured
since, so the 20-minute aim is not yet shown to hold.

CI now builds under ``build/ci/`` and places the slice without the timing- and routability-driven modes
(d33cbe9). Its clean-clone run of d33cbe9 failed the keep-out check on the global placement, where a cell's centre
lay on an SRAM, and that of 5f0d4d4, on the detailed placement, failed the clock-gate check, whose trace from
``scan_en`` stopped at 12 buffers; both were fixed (5f0d4d4, f1ec0d0). The clean-clone run of f1ec0d0 with an
empty HOME passed (status 0) in 1,562 s, run at low priority (nice 15) beside the slice's detailed route and the
top's flow; the top's mutants alone took about 1,360 s of such a run. The 20-minute aim is still not shown.

The clean-clone run of becd69c failed the layout check's macro-place test, which still assumed abutting SRAMs
after the slice's SRAM gap; the gap is now one setting that both read (e6ca67a). The clean-clone run of e6ca67a
with an empty HOME passed (status 0) in 1,367 s at nice 15, beside the slice's and the top's flows, and that of
5025605 passed in 1,732 s in the same conditions. The 20-minute aim is still not shown on a quiet machine.

The clean-clone run of 763da15 with an empty HOME failed (status 2, 1,657 s) in the layout check of CI's placed
slice: the base's utilization, 54.1% against its band since r11, now shows at placement too. CI now passes a
missed target only where signoff/pending lists it (``scripts/listed_misses.py``, which CI also sees reject the
same log with nothing listed). The clean-clone run of a596f89 passed (status 0) in 1,432 s at nice 5, beside the
top's sign-off run. The clean-clone run of f069d97 with an empty HOME, alone on the machine, passed (status 0) in
1,077 s, within the 20-minute aim.

The clean-clone run of 595c5a4 with an empty HOME passed (status 0) in 3,553 s at nice 15, beside the top's
8-thread detailed route and an 8-thread repair trial on the slice, with the new bench checks, the eleven
survivors' tests and the skid buffer's RTL; its time says nothing of CI's on a quiet machine.

On 26 December the clean-clone runs of 6a495e8, 037ec41 and 7e72834 with an empty HOME passed in 1,129, 1,339
and 1,329 s beside the flow's runs. That of 5d2cdc7 passed in 1,090 s beside the final top's last flow stage, and
that of 3b6909d in 1,389 s at nice 10 beside a 12-thread detailed route, and that of 7e9b514 in 1,213 s beside
flat timing and the scan shift.

``runs/signoff.csv`` is written by ``signoff run --record`` (the slice's full run of r8); it is not edited by hand.
