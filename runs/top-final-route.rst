Top of the final revision (top-final-r1)
----------------------------------------

The final revision's top is r17's scripts, outline and pins, built from synthesis on the views of the final
slice (slice-final-r1, insertion delay 265.8 ps at SS and 164.2 ps at FF, against 270.1 and 166.4 ps for the
base's views). The top's RTL differs from the base only in the ``ID`` constant.

A trial on the slice's early views (written from its global route, insertion delay 296.5 ps at SS) ran to global
route first, while the slice was being routed, and read setup +18.1 ps and hold +15.0 ps there without overflow.
Its databases were replaced by the build below.

Global route
~~~~~~~~~~~~

``make .../5_1_grt.odb LEVEL=calicut_mud REV=final SLICE_VIEWS=built NUM_CORES=6`` ran from synthesis to global
route in 27 minutes (08:18 to 08:50 on 26 December, beside the final slice's sign-off). The tree step split four
leaves (61.0 to 71.9 ps at SS in the placement estimate, columns 1 and 2; r17 split four in the same columns), and its repair
added 1,536 hold buffers on 808 endpoints. The global-route stage repaired hold on 204 endpoints with 410 buffers
(r17: 87 and 87). Global routing ended without overflow (6.71% of the tracks). ``make timing
TIMING_STAGE=5_1_grt``:

::

   worst slack max 19.4
   worst slack min 13.2
   timing: setup violators 0 hold violators 0
   timing: slew violators 0 capacitance violators 0

``make check-clock LEVEL=calicut_mud REV=final VIEW_VARIANT=final STAGE=grt`` on the global route's estimate:

::

   check_clock_boundary: FAIL top register clock spread: 3765 registers from 597.4 to 657.6 ps at slow, spread 60.2 ps (at most 60.0 ps), estimated from global routes
   check_clock_boundary: pass slice clock pins: 331.7 to 350.4 ps at slow, spread 18.7 ps (at most 45.5 ps, 5% of the period), estimated from global routes
   check_clock_boundary: pass slice clock lead: pins lead the top's registers (mean 612.1 ps) by 261.7 to 280.3 ps, slice insertion 265.8 ps (6_final.odb), within 45.5 ps
   check_clock_boundary: FAIL top register clock spread: 3765 registers from 387.4 to 448.0 ps at fast, spread 60.6 ps (at most 60.0 ps), estimated from global routes

The registers' spread is 0.2 ps and 0.6 ps over the project's 60 ps target in the estimate, between
``u_deskew``'s first stages (earliest) and ``u_dealer/credit_two[1]`` (latest). r17 read 55.0 ps at SS once routed
and extracted. The detailed route was started on this global route, since the spread is the project's own target,
not a sign-off limit (sign-off's port skew reads the port registers only), and the routed figure decides it.

Detailed route
~~~~~~~~~~~~~~

``make route LEVEL=calicut_mud REV=final SLICE_VIEWS=built NUM_CORES=12`` from 08:53, alone among the detailed
routes on the machine.

At 10:15, when this record was committed, the router was in iteration 2 (80% done, 630 violations), after 6,422
and 841 violations at the end of iterations 0 and 1 (r17: 6,125 and 799), with at most about 12 GB. It ran beside
the CI's clean-clone runs, which slowed it against r17. The run ends with the session, so the next session
routes again from the saved ``5_1_grt.odb``; ``make final``, check-layout, check-clock, the scan shift, flat timing
and the full sign-off of the final top follow from there.
