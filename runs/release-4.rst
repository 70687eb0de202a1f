Release run of 713fa42 (release-4)
----------------------------------

``make signoff`` in the release checkout under ``/var/cache``, moved from ce07e1a to 713fa42. That commit runs the
release's full sign-offs one at a time under a lock of their own, ends a revision on a sign-off run that judged
nothing (a check in status ``error``, or no report) instead of taking the engineering change, and sums a SPEF file
in the content stamps without its ``*DATE`` line. 8ac93f3 before it changes only the top specification's words on
the deskew FIFOs (section "Deskew"). The checkout keeps release-3's build: release-3's step records were moved to
``build/release/release-3-state/``, every build stage whose inputs' content is unchanged is kept by its stamp, and
every check runs again, since each is keyed by the commit's tree. Nothing else ran beside it apart from the light
work listed below.

The tops' engineering changes (``base_eco`` and ``final_eco``, runs top-base-spread-eco and
top-final-spread-eco) were built on ce07e1a from release-2's top timing runs. Their stamps listed each SPEF by its
whole checksum, and the release's timing runs write the same files with a new date. Before the start, both stamps
were rewritten in the new form by ``make build/calicut_mud-REV/stamps/eco.sum`` (only the three SPEF lines
changed), and the stamps ``eco`` and ``eco-timing`` were touched after them, so that the changes are kept. That
the content is the same was checked first, without the date line:

- base: the SPEF that the change's stamp lists is still the file in ``build/signoff/calicut_mud-base-timing``
  (27 December, 17:25). A new extraction of the same routed top (``signoff run signoff/calicut_mud.toml -D
  variant=base -D slice_signoff=mud_slice-base --only parasitics``, 70 s, under ``/var/cache``) has the same
  checksum apart from its date line.
- final: the file of release-3's timing run (28 December, 01:57), with its date line set back to ``18:12:07
  Sunday December 27, 2026`` (the time of release-2's final top timing), has the checksum that the change's stamp
  lists.

The old stamps are kept in ``build/release/release-3-state/stamps/``.

Times in UTC, 28 December. Started at 03:17, after the clean-clone CI run of 713fa42 (status 0 in 976 s).

=====================  ==================  ================================================================
Step                   Time                Result
=====================  ==================  ================================================================
both revisions         03:17               slice builds kept by their stamps (global route, route, GDS)
base slice-timing      03:17 to 03:24      pass
final slice-timing     03:18 to 03:26      pass
base slice-signoff     03:24 to 03:57      **SIGNOFF PASS**, 27 checks; setup +3.9 ps (SS), hold +5.5 ps
                                           (FF); every recorded figure equal to the committed ones
final slice-signoff    03:26 to 04:25      waited for the sign-off lock until 03:57; **SIGNOFF PASS**, 28
                                           checks; setup +8.5 ps, hold +6.6 ps; figures as committed
base slice-check-      03:57 to 03:59      all targets met: utilization 52.6%, insertion delay 271.0 ps
layout                                     (SS) and 167.3 ps (FF)
final slice-check-     04:25 to 04:28      all targets met: utilization 54.9%, insertion delay 265.8 ps
layout                                     and 164.2 ps
base top builds        03:59               global route, route and GDS kept by their stamps
base top-timing        03:59 to 04:01      pass (the top as routed)
base top-clock         04:01 to 04:04      **fail**: the registers' clock spread, as in release-2, which
                                           sends the top to its engineering change
base top-eco           04:04               ``base_eco`` kept by its stamp
base top-eco-signoff   04:04 to 06:00      waited for the sign-off lock until 04:25; **SIGNOFF PASS**, 28
                                           checks; setup +27.5 ps (SS), hold +2.4 ps (FF), 0 routing
                                           violations, drc 0 in 541 of 2,701 windows, IR drop 1.16%,
                                           408.0 mW; drc took 5,462 s of it
final top builds       04:28               kept by their stamps
final top-timing       04:28 to 04:30      **fail**: hold -1.4 ps at SS on ``scan_in[16]``, as in release-2
                                           and release-3
final top-eco          04:30               ``final_eco`` kept by its stamp
final top-eco-signoff  04:30 to 07:38      waited for the sign-off lock until 06:00; **SIGNOFF PASS**, 29
                                           checks, frozen outline and pins held; setup +20.7 ps (SS), hold
                                           +3.4 ps (FF), 0 routing violations, drc 0 in 541 of 2,701
                                           windows, IR drop 1.24%, 435.2 mW; drc took 6,043 s of it
base top-check-layout  06:00 to 06:00      all targets met: clock spread 45.7 ps at SS and 27.5 ps at
                                           FF, slice clock lead 259.2 to 269.5 ps against 271.0 ps,
                                           channels 9.99 and 9.72 um, SLVT 0.6%
base top-bad-layout-   06:00 to 06:06      each damaged copy rejected
rejected
base scan-shift        06:06 to 06:23      all 18 chains shift with 0 bits wrong
base scan-shift-       06:23 to 06:34      the cut chain 16 is rejected
rejected
base flat-timing       06:34 to 07:06      **FLAT TIMING FAIL**: scan_shift at FF, hold -0.1 ps on two
                                           feed port paths (below); func at SS and FF and scan_shift at
                                           SS pass, setup +3.9 ps (SS), reg-to-reg hold +3.3 ps (FF)
base handoff           07:06 to 07:07      READBACK PASS, 21 files
final top-check-       07:38 to 07:41      all targets met: clock spread 44.9 ps at SS and 28.8 ps at
layout                                     FF, slice clock lead 248.4 to 256.7 ps against 265.8 ps,
                                           channels 9.99 and 9.72 um, SLVT 0.7%
final top-bad-layout-  07:41 to 07:48      each damaged copy rejected
rejected
final scan-shift       07:48 to 08:05      all 18 chains shift with 0 bits wrong
final scan-shift-      08:05 to 08:16      the cut chain 16 is rejected
rejected
final flat-timing      from 08:16          running when the session ended, and the hand-off after it
=====================  ==================  ================================================================

The final revision's flat timing and hand-off of release-4 were not run again: release-5 of bb1e071, which mends
the port hold below, superseded the run.

The base revision's run ended with status 1, for its flat timing alone. Both failing endpoints are the deskew's
input registers of feed 3 (``feed3_sample[4]`` to ``u_deskew/sample_in[3][4]`` and ``feed3_sample[1]`` to
``u_deskew/sample_in[3][1]``, TNS -0.2 ps). The top's own sign-off reads the same path as its worst hold, +2.4 ps
at FF (timing/scan_shift/FF/hold.rpt). The two analyses differ in the register to which the port budget is
referred: the sign-off of the top, where the slices are macros, takes the top's register nearest the registers'
mean arrival (``u_merge_col2/u_out/out_data[95]``, 335.1 ps at FF), and flat timing takes it over every register,
the slices' included (a register of ``u_slice1`` at 332.5 ps). The engineering change's hold repair put 17 buffers
on the 9 endpoints that it counted under its 5 ps floor with its clock edits (6_0_eco.log), and these two were not
among them. Listed in pending as ``flat_timing_port_hold`` until bb1e071 mended it (release-5).

Memory, sampled every 30 s by ``free``: at most 28.3 GB in use (04:04, the final slice's sign-off beside the
base top's timing and clock checks).

.. figure:: calicut_mud_base_release4_route.png
   :width: 100%

   The base top's engineering change ``base_eco`` as signed off in release-4, drawn by ``scripts/layout_picture.py``
   from its 6_final.def (the slices as their abstracts).

.. figure:: calicut_mud_final_release4_route.png
   :width: 100%

   The final top's engineering change ``final_eco`` as signed off in release-4, drawn the same way.
