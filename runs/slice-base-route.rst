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

r7 (19cf349) reached the same placement, tree and global route as r6 and its detailed route ran 59 iterations
without converging: it fell to 283 violations by the fourth and then wandered between 108 and 332, all of them at
the two SRAM pin edges again (M5 shorts and end-of-line faults at x = 145.68 and 16.9 um, and M4 shorts and
spacing). The cause was the SRAMs' height above the core: at y = 0.27 + 42k um the centres of their 24 nm M4
pins lie 18 nm off the M4 tracks (pitch 48 nm, offset 12 nm), so the router could reach a pin only through a via
to the single M5 track beside the edge, which every pin then shared. The run was stopped at the end of the last
session. The floorplan script now raises each SRAM onto the track grid (y = 0.288, 42.288, 84.288 um), and the
layout check gains "SRAM pins on track", which fails on r7's placement (834 of 834 pins off track) and passes on
r8's (a2a2c9b).

r8 was run from the floorplan with the flow as committed in 63545cd (the SRAM placement of a2a2c9b, the clock-tree
hooks of 63545cd); the GDS and views were made as described below. It is the slice of record.

.. list-table::
   :header-rows: 1

   * - Figure (r8)
     - After the tree and repair
     - After global route and repair
     - Detailed route and sign-off
   * - worst setup slack, SS
     - +0.10 ps (flow estimate)
     - +0.10 ps (flow estimate)
     - +5.8 ps (sign-off, func, SS)
   * - worst hold slack
     - +5.03 ps, 787 hold buffers
     - +5.05 ps, 87 more
     - -12.0 ps at FF, 16 endpoints, 74.1 ps in all (sign-off)
   * - routing
     -
     - 0 overflow, 0 antenna violations
     - 4 violations after 64 iterations (1 h 53 min at 8 threads)
   * - utilization (check_layout)
     -
     -
     - 53.8% (cells, taps, SRAMs over the core); SLVT 1.3%

Detailed routing fell from 24,243 violations to 4 by the fourth iteration and kept those four to the end. Each is
an M4 spacing fault where two SRAMs of a column meet: the first pin of the upper SRAM lies 48 nm above the lower
one's top edge, whose M4 obstruction runs to that edge::

   violation type: Metal Spacing
     srcs: net:read_data0\[64\] inst:u_slot_buffer/u_buf0_sram0/u_ram
     bbox = (16.9120, 42.2880) - (16.9360, 42.3360) on Layer M4

The cure is a gap between the SRAMs of a column (their pitch is now exactly their height); it needs a new floorplan
and is not yet made. The fault is sign-off's open routing item.

ORFS's ``do-finish`` wrote no GDS, so r8's GDS was made by ``do-gds`` on the same database; the final stage now
runs both (d52ecaa). Because flow/cts_post.tcl, flow/clock_arrival.tcl and the route stage's inputs changed after
r8 was built (6b4abe2, f1ec0d0), make's content stamps would rebuild r8 from its clock tree; its views were
therefore written by ``flow/write_views.tcl`` run directly with ORFS's ``run`` target, one corner a session, as
``make abstract`` does. Their insertion delays: 282.3 ps at SS, 209.8 ps typical, 168.4 ps at FF.
``make check-clock`` on the routed database (extracted parasitics): mean register arrival 260.9 ps at SS and
160.3 ps at FF, spread 217.6 to 314.0 ps (96.4 ps) and 134.4 to 190.2 ps (55.8 ps). The two figures of the
insertion delay differ by 21 ps at SS, and the cause is not yet found.

``make check-layout`` on 6_final.odb: every target met.

Scan shift (``tests/scan/run_scan_shift.sh --level mud_slice``) on r8's routed netlist, 6_final.v: both chains
pass, 4,636 and 4,635 flops, none of 13,987 and 13,988 shifted bits wrong.

Sign-off, ``signoff run signoff/mud_slice.toml`` on r8 (6 cores, 52 minutes): SIGNOFF FAIL, 23 checks passed,
failed rtl, structure and electrical, open routing and slack. Its figures are in ``runs/signoff.csv``.

* slack: setup met in both modes at SS, TT and FF (worst +5.8 ps). Hold missed at FF by -12.0 ps on 16 paths
  from ``u_input/corr_data`` flops to the SRAMs' ``wd_in`` pins, whose timing view is typical only.
* electrical: 91 pins over the 320 ps slew limit at SS (worst 682 ps, inputs of
  ``u_filter/g_unit[2].g_filter_only.u_cmac``), and ``scan_out[0]``, ``scan_out[1]`` drive the port straight from
  a flop, without a buffer.
* structure: ``test_mode`` is an unread input of the slice.
* rtl: 37 of 9,366 registers' next states differ from the RTL (``u_qr.qr_a_re``, ``u_qr.qr_a_im`` and
  ``u_qr.tag[10]``), and nine more are undecided; equiv (netlist against the synthesized netlist) passed, so the
  difference lies between the RTL and synthesis. Not yet investigated.
* routing: the four M4 faults above.
* passed, among others: drc (on 62 of 306 windows, as the command samples), lvs, ir (static, ideal supplies on
  the M6 pins), power (49.4 mW), equiv, gatesim, bench, coverage, mutants, macros, grid, placement, crossings.


r9 to r11
~~~~~~~~~

The machine that held r8's build folder was replaced, so the slice was built again from synthesis, with the fixes
that r8's sign-off called for:

.. list-table::
   :header-rows: 1

   * - Miss in r8
     - Fix
     - Commit
   * - routing: four M4 faults where stacked SRAMs abut
     - SRAMs of a column 0.5 um apart (``SRAM_GAP``)
     - ce8aba7, e6ca67a
   * - electrical: scan_out driven straight from a flop
     - a buffer at each chain port, placed by the stitch
     - ce8aba7
   * - structure: test_mode unread
     - listed under [[allow]] with its reason: the slice has no reset synchronizer
     - ce8aba7
   * - slack: hold -12.0 ps at FF into the SRAMs' write data
     - 28 ps of hold uncertainty at the SRAM clock pins for the flow's repair
     - ec6c8c9
   * - electrical: 89 pins at 680 ps behind an inverter on a constant
     - inverters and buffers on constants folded into tie cells before the floorplan (131 in the slice)
     - becd69c
   * - rtl: 37 registers differ from the RTL in u_qr
     - the QR sequencer's pair entries get a reset
     - de217f3

r9 (ec6c8c9) was built from synthesis with the first four fixes and stopped after its global route, which wrote the
early views for the top's r13 (insertion delay 328.0 ps at SS, with the driver fault described below). r10 added
the constant folding and was stopped when the RTL fix came. r11 (de217f3, with the flow of e6ca67a) is the
slice of record. Synthesis took 6 minutes, global placement 10, the tree 4 and global routing 14.

.. list-table::
   :header-rows: 1

   * - Figure (r11)
     - After the tree and repair
     - After global route and repair
     - Detailed route and final report
   * - worst setup slack, SS
     - +0.80 ps (flow estimate)
     - +0.08 ps (flow estimate)
     - -8.7 ps (extracted by the withdrawn repair step)
   * - worst hold slack
     - +5.05 ps, 860 hold buffers
     - +5.01 ps, 38 more
     - -42.1 ps at a scan hop in u_corr (same extraction)
   * - routing
     -
     - 0 overflow, 0 antenna violations (560 mm)
     - 0 violations after 8 iterations (1 h 39 min at 8 threads)
   * - utilization and SLVT (check_layout)
     -
     -
     - 54.1% (over the 50 to 54% band); SLVT 0.4%
   * - insertion delay (views and check_clock_boundary agree)
     -
     -
     - 266.2 ps SS, 201.4 ps TT, 164.2 ps FF; registers 216.1 to 309.9 ps at SS, 134.4 to 196.1 ps at FF

The SRAM gap removed the four M4 faults: detailed routing fell from 24,653 violations to 10 by the fourth iteration
and to none in the eighth. The first attempt at this route was killed by the kernel for memory (signal 9) at 27 GB,
beside the top's routing, and was run again alone.

The views' insertion delay now equals ``check_clock_boundary``'s at every corner. Up to r9, ``write_views.tcl``
loaded the stage's SDC, whose driving cells the views' own SDC did not take away, so the clock port's driver was
counted into the insertion delay and into every arc (282.3 ps against 260.9 ps in r8); it now reads the database
and the libraries without that SDC (95ca6d7).

Utilization rose to 54.1% (53.8% in r8), over the band of 50 to 54% that ``check_layout`` holds the base to; the
final revision's 56% cap is not affected by this figure, but the base is now 0.1 point over its band. The route
stage's repair on extracted wires (``flow/eco_repair.tcl``) ran on r11 and was stopped: its detailed route over
the routed database reported 1.5 million violations (see the top's record), so r11's filler cells went in without
it, from the database that detailed routing wrote.

The final report's extraction names the chain port buffers' nets and cells, whose names carry the port's
brackets, differently from the netlist (STA-1648 and STA-1650 on ``scan_out``); the names lose the brackets from
5025605 on.

Scan shift on r11's routed netlist (``tests/scan/run_scan_shift.sh --level mud_slice``): both chains pass, 4,636
flops each, none of 13,987 shifted bits wrong. The chain trace first stopped on a bit-select after an escaped name
(``\u_sic/u_stage_c/decision [2]``), which it now reads.

Sign-off, ``signoff run signoff/mud_slice.toml -j 6 --record`` on r11 (58 minutes): SIGNOFF FAIL, 20 checks
passed. rtl, structure and routing failed only on their pending rows, which r8's misses had left and which are now
removed. power and ir stopped because the parasitics did not fit the layout (``instance scan_in\[1\]_port_buffer:A
not found``), and parasitics failed on the same eight nets: the chain port buffers' names carried the port's
brackets, which 5025605 removes. slack and electrical are open:

.. list-table::
   :header-rows: 1

   * - Check
     - r8
     - r11
   * - rtl
     - fail, 37 registers differ
     - every register proved but 8 points that rest on 20,000 random cycles; fails only on the stale pending row
   * - structure
     - fail, test_mode unread
     - passes but for the stale pending row (test_mode listed)
   * - slack
     - setup +5.8 ps, hold -12.0 ps at FF into the SRAMs
     - setup -8.7 ps at SS (4 endpoints, u_qr/qr_b_re to the filter's held_im); hold -36.1 ps at SS and -21.1 ps
       at FF from ``scan_in[1]`` to its chain's first flop, both modes; the SRAM paths meet
   * - electrical
     - 91 pins over 320 ps (682 ps), scan ports unbuffered
     - 23 pins over at FF, worst 329 ps
   * - routing
     - open, 4 M4 faults
     - passes but for the stale pending row
   * - parasitics
     - pass
     - fail: 8 nets on the chain port buffers without full parasitics (bracketed names, renamed in 5025605)
   * - passed in both
     - lock, placement, size, grid, design, equiv, lvs, macros, crossings, corners, coverage, bench, exceptions,
       constrained, clocks, sdc, gatesim, drc (62 of 306 windows, as the command samples), mutants
     -
   * - power, ir
     - pass (49.4 mW)
     - stopped: parasitics do not fit the layout (bracketed buffer names)

r12
~~~

r12 is r11's RTL (de217f3) through the flow of d9b61b5, which answers r11's sign-off misses with margins: setup
repair aims 15 ps past the target, slew repair 15% under the limit, and the flow's constraints repair the
``scan_in`` ports' hold 50 ps past the target (doc/spec/physical.rst, flow settings). The chain port buffers now
carry names without brackets (5025605). ``make abstract LEVEL=mud_slice NUM_CORES=8`` ran from synthesis.

.. list-table::
   :header-rows: 1

   * - Stage
     - r11
     - r12
   * - after the tree (flow, placement parasitics)
     - setup +0.8 ps, hold +5.0 ps, 860 hold buffers
     - setup +15.0 ps, 62 setup and 891 hold buffers; hold repair stopped at -23.7 ps against its margin on one
       scan hop (``u_corr/c_re[170]`` SI, RSZ-0064)
   * - after global route (flow estimate)
     - setup +0.1 ps, hold +5.0 ps
     - setup +15.1 ps, 82 more buffers, 43 more hold buffers; the same scan hop at -26.3 ps; no overflow
   * - detailed route (8 threads)
     - 0 violations, 1 h 39 min, 27 GB
     - 0 violations after 8 iterations (24,857, 3,408, 2,334, 96, 5, 4, 4, 0), 1 h 46 min, 27.4 GB
   * - ``make check-layout``
     - all met but utilization 54.1%
     - all met but utilization 54.1%; SLVT 1.0% (777 of 80,157 cells)
   * - insertion delay (views and ``check-clock``)
     - 266.2 ps SS, 164.2 ps FF
     - 270.3 ps SS, 204.4 ps TT, 166.6 ps FF; register skew 89.6 ps SS, 61.0 ps FF

The abstract is byte for byte r11's, so the top, built on r11's views, takes r12's GDS unchanged.

Sign-off, ``signoff run signoff/mud_slice.toml -j 5 --record`` (58 minutes, beside the top's sign-off):
SIGNOFF FAIL, 22 checks passed. power, ir, parasitics and electrical failed only on their pending rows, which r11
had left and which are now removed: the renamed port buffers fixed parasitics, power (49.4 mW) and IR drop (0.57%,
4.0 mV), and the slew margin fixed all 23 slew misses. Two small misses remain:

.. list-table::
   :header-rows: 1

   * - Check
     - r11
     - r12
   * - slack
     - setup -8.7 ps at SS; hold -36.1 ps at SS from ``scan_in[1]``
     - setup +7.6 ps at SS; hold -5.2 ps at FF (6 endpoints) and -0.4 ps at TT (1), both modes, from
       ``u_input/corr_data`` to ``u_corr/samples``; ``scan_in`` meets
   * - clocks
     - pass
     - clock slew 60.135 ps at TT against 60 ps on 2 register clock pins (``u_corr/samples[93]``)
   * - electrical
     - 23 pins over, worst 329 ps at FF
     - pass
   * - parasitics, power, ir
     - stopped or failed on the bracketed names
     - pass: 49.4 mW, IR drop 0.57%
   * - drc
     - pass, 62 of 306 windows
     - pass, 62 of 306 windows, 0 violations
   * - passed in both
     - lock, placement, size, structure, grid, design, lvs, equiv, macros, crossings, corners, routing, coverage,
       bench, exceptions, constrained, sdc, gatesim, mutants, rtl, goals
     -

The hold misses are small enough for a hold buffer each, but no repair of the routed database works yet
(``routed_repair`` in signoff/pending).

Scan shift on r12's routed netlist, with the top's r14 (``make scan-shift REV=base``): both slice chains pass
(4,636 flops each, none of 13,987 bits wrong), and so do all sixteen slice chains inside the top.

.. image:: mud_slice_base_route.png
   :width: 350

The picture is r12's routed layout, drawn by ``scripts/layout_picture.py`` from 6_final.def.
