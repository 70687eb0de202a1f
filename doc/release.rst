Release 1.0
===========

Release 1.0 of ``calicut_mud`` holds both revisions, ``base`` and ``final``, in the outlines and with the pins
fixed at RTL freeze. The release is one run of ``make signoff`` on a clean checkout of the release commit with an
empty ``build/``. That run builds both revisions at both levels to GDS, signs each level off (with an engineering
change where a level's own sign-off fails), and runs the layout and clock checks, the scan shift, flat timing and
the hand-off. The commit becomes release 1.0 when that run reads SIGNOFF PASS at every level and its own checks
pass. The candidate commit is bb1e071, whose run (release-5, runs/release-5.rst) ran on 28 December in the
checkout and build of the earlier candidates, keeping the builds whose inputs' content was unchanged. It signed
off every level, both slices as routed and both tops on their engineering change, and passed every own check of
both revisions: layout and clock checks, damaged layouts, scan shift and its cut chain, flat timing and the
hand-off. Its base top's engineering change was built just before the run by the release's own command and kept
by its stamp. Since the run did not start from an empty ``build/``, bb1e071 is not release 1.0 yet: that run,
under the release bars, is the open item. The candidates before it were stopped or failed: 713fa42 (release-4,
runs/release-4.rst) when the base revision's flat timing missed hold by 0.1 ps at two feed ports, which bb1e071
mends; ce07e1a (release-3, runs/release-3.rst) when two slice sign-offs side by side ran out of memory, which
713fa42 mends; 3c6afca (release-2, runs/release-2.rst) when the layout check found both tops' register clock
spread over its target, which ce07e1a's engineering change mends (runs/top-spread-eco.rst); and 3688838
(release-1, runs/release-1.rst), whose top RTL holds the two faults mended in b728d73, when its build was lost
with the machine.

Contents
--------

=========================  ==================================================================================
Item                       Where
=========================  ==================================================================================
RTL, both revisions        ``rtl/`` (base), ``eco/0001-midamble.patch`` (final, applied by make to a copy)
Testbench and model        ``tb/``, ``tests/``, ``model/``
Constraints                ``constraints/``, one body a level and a file a mode (functional, scan shift)
Flow                       ``Makefile``, ``flow/``, ``scripts/``: synthesis, scan, floorplan, grid,
                           placement, clock tree, routing, the engineering change, views and hand-off
Sign-off configurations    ``signoff/``, a level and revision each, with the locked limits
Documents                  ``doc/``: the plan (specification), interfaces, integration notes, design review,
                           verification and model guides
Records                    ``runs/``: run table, run records, layout pictures, ``signoff.csv``
Views                      built by ``make handoff REV=base`` and ``REV=final`` under ``build/``, never in git
=========================  ==================================================================================

Release run
-----------

``make signoff`` (``scripts/release.sh`` for each revision, ``scripts/release_summary.py`` for the summary in
``build/release/summary.txt``) runs the two revisions side by side. The detailed routes, which take up to 28 GB,
run one at a time, on 10 threads (``ROUTE_CORES``), since the other revision is then doing lighter work. The
base's slice routes first, so that a run started again finds the base's finished route at once rather than waiting
hours for the lock behind the final slice's route. Full sign-off runs also take turns, under a lock of their own:
in release-3 the two slices' sign-offs started together, reached their routing checks together, and the kernel's
out-of-memory killer stopped one. The timing runs, a few minutes each, do not wait for it. Every other flow step
runs on 6 threads (``RELEASE_CORES``) and each sign-off run on 6 (``SIGNOFF_CORES``), so that the run repeats
exactly. A build stage that fails ends its revision, and a check that fails is reported while the run goes on.
Each level's timing (sign-off's parasitics, slack, electrical and clocks checks, a few minutes) is judged first in
a run of its own. Where it passes, the level as routed gets its full sign-off run; where that run or the timing
fails, the engineering change (``make eco``, from the failed run's parasitics) follows, with the change's own full
sign-off. A sign-off run in which a check could not run (status ``error`` in its ``report.json``), or that left no
report, has judged nothing: the revision ends there without the change, and the step is not kept, so that the
release started again runs it again; the summary notes it as "judged nothing". A level that needs the change thus
does not first wait hours for drc. The final revision's sign-off configurations hold its layout to the base's
routed database of the same level (their ``[frozen]`` start), so each of its full sign-off runs waits until the
base's run has finished that level's layout, or has stopped. The layout checks, scan shift, flat timing and
hand-off then run on the layout that was signed off.

Every full sign-off run of the release applies the release bars (``signoff run --release``): an open item fails,
and sign-off's record check holds the run's main figures within 2% of the committed ``runs/signoff.csv`` (a slack
within 2% of the period, 18 ps). Sign-off refuses ``--record`` under the release bars ("CI and releases compare
figures with the record"), so the release records nothing: a change that moves the figures is recorded by a
development run of its own and committed first. Release-5 ran under the plain bars and recorded
its own figures (``--record``), which are the committed ones. The summary gives, for each full sign-off run, the
record check's status and every figure that differs from the committed one. It counts a level as signed off only
where the full run that decides it reads SIGNOFF PASS, since sign-off also exits 0 on SIGNOFF OPEN. The final top
as routed has no committed figures, since it has always needed its engineering change; should its timing pass as
routed, its full run fails the record check and the change follows.

The run takes longer than a working session. In release-1 the base revision finished about 11 hours after the
start, not counting the stop between sessions, and about 1 hour of that was its top's wait for the route lock. The
slices' detailed routes took 1.5 to 2 hours each, the tops' 1 h 45 min to 1 h 55 min, the final top's engineering
change another 1 h 50 min, and the base top's full sign-off 2 h 38 min on 6 threads, most of it drc. Start it
again the same way after a stop. Stages whose inputs are unchanged are kept by their content stamps (a SPEF file
is summed without its ``*DATE`` line, so that the engineering change is kept when sign-off extracts the same wires
again), and so is each check whose key (the commit's tree and the checksums of the databases that it reads) equals
that of an earlier, finished attempt. The summary marks the checks kept from an earlier attempt.

Before its first real run, the recipe was tried with stand-in commands for make, signoff and flock that print
their arguments and exit. That trial followed both paths, with and without each engineering change, its restart
kept the finished checks, and the final revision's top sign-off waited for a base top made to finish later. A
second trial took the timing-first path (the base slice's timing failing, the base top's full run failing), and
its summary failed, as it must, where the stand-in sign-off had written no report.

Changes since RTL freeze
------------------------

RTL freeze is commit 2441524 (Calicut-MUD plan, section "RTL freeze"), and the outlines have not changed since.
Four RTL changes followed, each called for by a failing run or check:

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Reason
   * - 9558171
     - the deskew registers each feed at its port before the FIFOs
     - run top-base-r8: 84 feed ports missed setup into the FIFO entries' clock-gate enables
   * - de217f3
     - the QR sequencer's pair entries are reset
     - sign-off's rtl check on run slice-base-r8: synthesis replaced an unreset flop that is always written as 1 by
       a constant, and 37 registers differed from the RTL
   * - 2d146d1
     - ``llr_ready`` reaches only flop D pins: the LLR output stage's main register holds by a multiplexer, and
       its spare register loads on every push (``make prove-skid`` proves the stage equal to the gated one, cycle
       for cycle)
     - run top-base-r14's sign-off: setup -62 ps from ``llr_ready`` through the output stage's clock-gate enables
   * - b728d73
     - the AHB slave holds a counter read's ERROR through its second cycle, and a full feed FIFO takes the write
       when its head pops (both revisions)
     - at the ports: a snapshot arriving between the two ERROR cycles turned the second into OKAY, and a valid gap
       of 15 cycles less the skew lost a sample on every early feed (runs/top-mends.rst, the bench's
       ``counter_error`` and ``feed_gap`` fail on the earlier RTL)

The physical design changed in these steps, each for the run named:

.. list-table::
   :header-rows: 1

   * - Commits
     - Change
     - Reason
   * - 19cf349, a2a2c9b, ce8aba7
     - the slice grid's M5 strap pairs moved off the SRAMs' pin edges, the SRAMs put on the M4 track grid and
       0.5 um apart in a column, buffers on the scan chain ports
     - slices r5 to r8: SRAM pins off track or blocked, and stalled detailed routes
   * - 63545cd, 176098f, 040eab0
     - the top's clock structure: a BUFx16f spine up the middle channel and along the row channel, register groups
       grown below it and balanced leaf by leaf, the slice clock pins on the same taps, double spacing on the spine
     - tops r9 to r14: the stock tree put the registers' clock arrivals between 540 and 903 ps at SS, and port
       skew at 90.1 ps
   * - c8d31bc, f1ec0d0, b760d66
     - the top's placement density at 0.35, a smaller routing reserve above M3, and slew, capacitance and setup
       repair on the global route's wires
     - tops r12 and r13: overflow at a density of 0.60, and 86 slew misses up to 600 ps in r13's sign-off
   * - d9b61b5, ec6c8c9, 286c5c2
     - flow margins: setup repair 15 ps past its target, slew repair 15% under the limit, 20 ps more hold margin
       into the SRAMs, clock leaves over 50 ps split after the tree, and measured hold margins on two slice flop
       groups
     - the sign-off runs of slices r11 and r12: hold -5.2 ps at FF and clock slew 60.1 ps
   * - e69be7b, 286c5c2
     - an engineering change on the routed slice (``make eco``): hold buffers from sign-off's parasitics, the slow
       clock leaf split, and the slice routed again in full from its guides
     - slice r12's sign-off: hold -5.2 ps at FF and clock slew 0.1 ps over its limit; a partial route of the
       change had left 241 corner-spacing faults
   * - 50308ed, 9c99a8d
     - the bump model placed on the routed M9 straps, and each slice taken at its own sign-off power
     - top r14's ir check: every source point had missed its strap
   * - 286c5c2
     - the top's M2-to-M7 via stacks with two cuts and M3 pads of 106 nm in place of 496 nm, hold repair on the
       global route, and a 30% slew margin
     - top r16: 52 M3 routing faults against the pads, hold -9.7 ps at FF and clock slew 78.2 ps in its sign-off
   * - 7e72834, 5d2cdc7, 7a61a85, 293e5ad, 3688838
     - the release run signs off each level as routed first and makes the engineering change only where that
       fails, runs both revisions side by side, and goes on after a stop from the stages and checks already done;
       its detailed routes run one at a time on 10 threads, and its sign-off runs record their own figures
     - the final slice passes as routed, the final top needs a change, the run takes longer than a working
       session, and its routes differ from the development runs' (other thread counts)
   * - 16c79ea, 9ae3b6b
     - an engineering change on the routed final top (five hold buffers, routed again in full); the change's
       slack helper takes the worst of the top's path groups
     - top-final-r1's sign-off: hold -5.9 ps at FF on ``u_reset/core_reset_n``; top-final-eco then read SIGNOFF
       PASS
   * - 3b28e94, 45ba56b, ce07e1a
     - the engineering change also mends the top registers' clock spread: delay stages planned on placement's
       estimate in a session of their own, put after the delayed cell, and a late leaf's far buffer moved next to
       its feeder
     - release-2: check-layout read the routed tops' clock spread at 62.7 and 74.7 ps at SS against 60 ps
   * - 713fa42
     - full sign-off runs of the release take turns under a lock, a sign-off that judged nothing ends the
       revision, and a SPEF is summed without its date
     - release-3: two slice sign-offs side by side reached their routing checks together and the out-of-memory
       killer stopped one
   * - bb1e071
     - the engineering change's hold repair keeps 5 ps more on paths from input ports, and repairs in a second
       round what is under the floor after the clock edits
     - release-4: the base's flat timing read hold -0.1 ps at FF in scan shift on two feed port paths
   * - the commit that records release-5, and the next
     - every full sign-off of the release runs under the release bars (``signoff run --release``), and records
       nothing, since sign-off refuses ``--record`` with them; the summary reads the record check
     - release-5's runs used the plain bars; release-6's first attempt ended at its first full sign-off on
       "SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own"

Open items
----------

``signoff/pending`` lists each open item with its figure. The main ones:

=============================  ==========================================================  ======================
Item                           Best figure                                                 Run
=============================  ==========================================================  ======================
release run                    release-5 of bb1e071: every level SIGNOFF PASS and every    release-5,
                               own check passed, on builds kept from earlier runs;         release-6
                               release-6 of 3e0d46c, from an empty ``build/`` under the
                               release bars, rebuilt both slices to release-5's timing
                               and signed off the base slice, and was stopped at the
                               base top's route
release bars                   release-5's sign-off runs used the plain bars; the script   release-5,
                               now runs every full sign-off under ``signoff run            release-1
                               --release``; by hand on release-5's databases both
                               slices and the base top read SIGNOFF PASS under them (28,
                               29 and 29 checks); the final top not yet
slice models at the boundary   hold at FF 9.6 ps (into) and 15.5 ps (out) better than      top-base-r17,
                               flat timing in both revisions; out of the slices the arcs   top-final-eco
                               follow the late path and keep the views' 8 fF output load
CI's slice placement           54.1% utilization against 50 to 54% (the flow's placement   CI run of f069d97
                               reads 52.6%)
=============================  ==========================================================  ======================

The base slice's hold margin, an open item after the development run slice-base-eco-full (+0.98 ps at FF), is
+5.5 ps at FF in release-1's sign-off of the slice as routed and +5.8 ps inside the slices in its flat timing.
