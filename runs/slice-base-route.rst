Slice in the frozen outline, base revision
------------------------------------------

The slice was rebuilt in the frozen outline (162.648 x 174.15 um). Placement of r5 (2441524) reached 52.7%
utilization, as derived, and met the placement goal apart from chain 1's scan output: with 20% of the period
kept inside, the last flop of the southern chain lay about 90 um from its pin, and repair after the tree could
not close it (-78.7 ps). The scan ports now keep 30% (eaf40f2), and r6 was run from synthesis.

.. list-table::
   :header-rows: 1

   * - Figure (r6, eaf40f2)
     - Placement
     - After the tree and repair
     - After global route and repair
   * - worst setup slack, SS
     - -44.9 ps (112 endpoints, ``u_corr`` squarers)
     - +0.19 ps
     - +0.03 ps
   * - hold, worst after repair
     - -19.2 ps before repair
     - +5.0 ps (425 endpoints, 918 buffers)
     - +5.0 ps (11 endpoints, 11 buffers)
   * - global-route overflow
     -
     -
     - 0
   * - antenna violations
     -
     -
     - 0

The clock tree with level balancing and the chains stitched one clock group at a time needed 918 hold buffers,
against a repair that had stalled at 6,685 buffers in r3. Global routing ran without overflow.

Detailed routing did not converge. After nine iterations it stood at 1,932 violations, falling by only a few
each iteration::

   [INFO DRT-0199]   Number of violations = 26890.
   [INFO DRT-0199]   Number of violations = 5649.
   [INFO DRT-0199]   Number of violations = 4847.
   [INFO DRT-0199]   Number of violations = 2092.
   [INFO DRT-0199]   Number of violations = 1987.
   ...
   [INFO DRT-0199]   Number of violations = 1932.

Every violation of the iteration-5 report lay on an SRAM column's pin edge: 1,878 at the west column (MY), whose
M4 pins end at x = 16.936 um, and 76 at the east column (x = 145.712 um). They were shorts, off-grid shapes and
spacing faults between the pins' access vias and an M5 strap pair::

   violation type: Short
     srcs: net:read_data0\[2\] net:VDD
     bbox = (16.9440, 0.8530) - (16.9680, 0.9370) on Layer M5

The pair at 16.716 to 17.028 um straddled the west column's pin edge. The run was stopped, the M5 strap offset
moved from 0.3 to 3.064 um so that every pair keeps at least 1.7 um from both pin edges (19cf349), and r7 was
started from the floorplan. The M6 straps, which are the slice's supply pins, did not move, so the abstract that
the top was placed with is unchanged.

The picture shows r6 after the clock tree: the two SRAM columns on the west and east edges, the logic between
them, pins along the north edge.

.. image:: mud_slice_base_cts.png
   :width: 350
