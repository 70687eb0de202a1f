Physical design
===============

Calicut-MUD is built in two levels. The detector slice ``mud_slice`` is hardened once and placed eight times
in the top level ``calicut_mud``, in two rows of four. Both levels use OpenROAD-flow-scripts on the ASAP7 kit,
driven by the ``Makefile`` at the root of the repository, with the settings in ``flow/`` and the floorplan,
pin, abstract and check scripts in ``scripts/``.

Running the flow
----------------

Every stage has a target, and ``LEVEL`` (``mud_slice`` or ``calicut_mud``) and ``REV`` (``base`` or
``final``) choose what it builds. The build folder is ``build/LEVEL-REV/``.

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``make synth``
     - netlist ``1_2_yosys.v`` and ``1_synth.odb``
   * - ``make floorplan``
     - outline, macros, pins, scan flops, taps and power grid (``2_floorplan.odb``)
   * - ``make globalplace``
     - global placement with scan chains stitched (``3_3_place_gp.odb``)
   * - ``make place``
     - resized and legalized placement (``3_place.odb``)
   * - ``make cts``
     - clock tree, SRAM clocks on the register tree, timing repair (``4_cts.odb``)
   * - ``make route``
     - global and detailed routing (``5_route.odb``)
   * - ``make final``
     - fill, parasitics, reports and GDS (``6_final.odb``, ``6_final.gds``)
   * - ``make eco``
     - engineering change on the routed, signed-off database: flow variant ``REV_eco`` (see below)
   * - ``make abstract``
     - slice views in ``build/mud_slice-REV/views/``: LEF, GDS and one Liberty file a corner, from the
       engineering change (``VIEW_VARIANT=REV`` for the flow's own route)
   * - ``make planned``
     - planned slice views in ``build/planned-REV/`` (see below)
   * - ``make check-layout``
     - floorplan and scan targets on a placed database
   * - ``make ci``
     - what CI runs
   * - ``make signoff``
     - both levels from a clean checkout, then ``signoff`` on each

Each stage starts from the database that the previous stage saved, and reruns when its own settings or scripts
change. You can therefore edit ``flow/mud_slice/floorplan.mk`` and run ``make place`` without synthesizing again.
The final revision is built from a copy of ``rtl/`` with the patches in ``eco/`` applied, in
``build/rtl-final/``. The top is synthesized and placed against the planned slice views until the slice has been
routed. Set ``SLICE_VIEWS=built`` to use the routed slice's own views.

Flow settings
-------------

``flow/common.mk`` holds the settings that both levels share, grouped by stage. ``flow/LEVEL/config.mk`` names the
design, its sources and views, and ``flow/LEVEL/floorplan.mk`` holds everything from the floorplan on.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setting
     - Reason
   * - synthesis
     - ``ASAP7_USE_VT = LVT SLVT``, with SLVT cells barred from synthesis alone
     - LVT gives the flops and clock buffers; SLVT comes only from timing repair, so its share stays under a quarter
   * - synthesis
     - ``SYNTH_ARGS = -noabc``, empty ``ADDER_MAP_FILE``
     - adders and logic are mapped for delay rather than area, at some cost in area
   * - synthesis
     - ``SYNTH_HIERARCHICAL = 1``, ``SYNTH_MINIMUM_KEEP_SIZE = 0``
     - cells keep their unit's name, which the floorplan scripts use to place units
   * - synthesis
     - ``DFFHQx4`` in ``DONT_USE_CELLS``
     - it has no scan twin; the list is given on make's command line because the platform overwrites it
   * - all
     - ``CORNERS = slow fast``
     - setup is repaired at SS and hold at both corners
   * - all
     - clock wires estimated on M5
     - the platform's default of 51 ohm/um is far above M5's 19 ohm/um
   * - floorplan
     - ``fold_constants.tcl`` before floorplan
     - hierarchical synthesis leaves a parent's constant to the gates inside a module: an inverter on a filter unit's
       ``conj`` tie drove 89 pins at 680 ps, which repair leaves alone because the net is constant (run slice-base-r8);
       each inverter or buffer on a tie becomes a tie cell
   * - floorplan
     - ``scan_swap.tcl`` after floorplan
     - every ``DFFHQN`` becomes the ``SDFH`` of the same drive, under the same name
   * - global placement
     - ``scan_stitch.tcl``, then ``flow_checks.tcl``
     - chains are stitched by location, one clock group after another, with a buffer at each chain port (the ports
       were buffered before the chains existed); the flow stops on an unconstrained endpoint, an illegal macro or
       an unconnected supply
   * - clock tree
     - ``SKIP_CTS_REPAIR_TIMING = 1`` with ``cts_post.tcl``
     - port budgets count from the tree's mean arrival, so the SDC is read again after the tree and repair runs then
   * - clock tree
     - ``cts_pre.tcl`` and ``cts_post.tcl``
     - the SRAM clock pins are taken off the net before the tree and hung on the nearest register leaf after it
   * - clock tree
     - ``cts_post.tcl``: hold uncertainty of 28 ps at the SRAM clock pins
     - with the clock's 8 ps, 16 paths into the SRAMs' write data read +5 ps in the flow and -12.0 ps at FF in
       sign-off's extracted timing (run slice-base-r8)
   * - clock tree
     - ``cts_post.tcl``: hold uncertainty of 27 ps on ``u_corr/samples`` and 13 ps on ``u_qr``'s third gap
       reciprocal and exponent (slice)
     - the flow's global-route estimate read those flops up to 23.1 and 8.4 ps better than sign-off in slice r12
       (runs/slice-base-margins.rst); the figures are the clock's 8 ps with those gaps and 4 to 6 ps over
   * - clock tree
     - ``cts_post.tcl``: every register leaf driven by a buffer whose slew passes 50 ps at SS in the placement
       estimate is split; a copy of the buffer on the same input takes the sinks farther than their median
     - one BUFx8 of slice r12 drove 22 flops over 56 um and sign-off read 60.1 ps at TT against 60 ps; one BUFx12
       of top r16 drove 8 flops over 82 um (u_merge_col1's output stage), read 91 ps at SS after global route
       and 78.2 ps at TT in sign-off
   * - global route (top)
     - ``grt_pre.tcl``: hold repaired on the global route's wires with the top's 15 ps margin, after setup
     - top r16's global route read the reset synchronizer's last hop at +1.6 ps at FF and sign-off at -9.7 ps
   * - clock tree
     - ``HOLD_SLACK_MARGIN``: 5 ps by default, 11 ps in the slice, 15 ps at the top
     - hold inside a slice reads a few ps worse in flat timing than alone; 20 ps made nearly every scan hop at FF
       a repair target, and the repair stalled (run record slice-base-cts). The slice's 11 ps is the gap between
       the global-route estimate and sign-off at the 95th percentile of slice r12's endpoints at FF, plus 4 to
       6 ps (runs/slice-base-margins.rst); the top's 15 ps follows flat timing of top r14, which missed hold by
       15.6 and 30.8 ps at the slice boundary where the top's own repair had met it
   * - every repair
     - ``SETUP_SLACK_MARGIN = 15`` ps, ``SLEW_MARGIN = 15`` (%)
     - slice r11 read +0.1 ps of setup after global route and -8.7 ps in sign-off; the flow repairs slew at the
       slow corner, and sign-off found 23 pins up to 329 ps at FF against the 320 ps limit where the same pins read
       304 ps at SS (run slice-base-r11)
   * - every repair
     - flow constraints: ``scan_in`` hold repaired 50 ps past the target (``set_input_delay -min -50``)
     - sign-off picks the port budgets' reference register again on the final tree, and the first flop of a slice
       chain was clocked 46 ps after it (hold -36.1 ps at SS from ``scan_in[1]``, run slice-base-r11)
   * - global route
     - top: slew, capacitance, setup and then hold repaired on the route's wires (``grt_pre.tcl``)
     - without it the top's sign-off found 86 pins over the slew limit, up to 600 ps on the 190 um scan
       feedthroughs from the south edge to the slices (run top-base-r13); hold there had stalled for 57 minutes
       with the stock tree's detours (run top-base-r12) and is repaired again since the designed tree (r17)
   * - routing
     - the router's own end (64 iterations) at both levels, alone on the machine
     - runs top-base-r13 to r16 were capped after iteration 6 or 7, when the top's first stubborn-tile
       iteration grew to 25 to 29 GB; r16's 52 faults at the cap all lay against the grid's via pads, which are
       now 106 nm (``pdn.tcl``)

Each stage's log is also searched for OpenSTA's warnings about names that match nothing, and the stage fails if
one is found (``scripts/check_flow_log.py``).

Slice floorplan
---------------

The slice outline is fixed by the final revision, because the outline may not change after RTL freeze. The
first outline was sized from the architects' estimate of 26,000 cells (4,070 um2 with taps, 15,970 um2 of core,
122.1 x 132.3 um). The first synthesis gave 2.5 times that cell area, and in that outline detailed placement
failed at 94.7% (run record slice-base-place). The planned size is now about 80,000 cells for the base and 84,000
for the final revision (section "Size and the number of CMAC units"), and the frozen outline is derived from
measured areas. Utilization counts cells, taps and macros over the core after scan insertion and placement
repair, that is in the detailed placement ``3_place.odb`` (section "Layout checks").

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
     - Source
   * - base revision after synthesis, SRAMs included
     - 13,989.5
     - ``synth_stat.txt``, commit b630c25
   * - final revision after synthesis (midamble patch)
     - 14,732.7
     - ``synth_stat.txt`` of ``REV=final``, commit b630c25
   * - growth from synthesis to placement (scan, taps, repair)
     - 6.1%
     - base: 14,839 placed against 13,989.5 (run slice-base-place-r3)
   * - base revision after placement
     - 14,839
     - run slice-base-place-r3
   * - final revision after placement, estimated
     - 15,627
     - 14,839 + 743.2 x 1.061
   * - core for the final revision at 55.5%, leaving half a point for its own placement
     - 28,157
     -
   * - frozen core, 3,004 sites by 643 rows
     - 28,162
     -

The core is 162.216 um wide and 173.61 um high, the same shape as the earlier placement outline. The die adds
four sites and one row on each side, so that the outer rails can take their vias, and is 162.648 x 174.15 um
(28,325 um2). The final revision then sits at about 55.5% and the base at 52.7%. ``make check-layout`` measures
each placed revision, and the base read 52.6% in run slice-base-r12.

The SRAMs stand in two columns flush with the west and east core edges and with the south core edge. Buffer 0 is
the west column and is mirrored (``MY``), buffer 1 is the east column (``R0``), so that the pins on every SRAM's
left edge face the centre. ``scripts/mud_slice_floorplan.tcl`` finds the SRAMs by master and by the ``bufB_sramK``
part of their names. SRAM K of a buffer stands K places up from the south edge, 0.5 um (``SRAM_GAP``) above the
one below it and raised to the first origin that puts its M4 pins on track. Abutting, the upper SRAM's lowest pin
lay 48 nm above the lower one's M4 obstruction, and its wire broke M4 spacing four times (run slice-base-r8).
Rows are cut 1 um around each SRAM. The 86 um between the columns holds the CMAC array and the QR sequencer.

Slice pin plan
--------------

All signal pins are on the north edge, on M5, 0.024 x 0.288 um, on the M5 track grid.
``scripts/slice_pins.py`` writes the plan from the port list of ``rtl/slice/mud_slice.sv``. The same plan places
the pins in the slice floorplan and draws them in the planned LEF, so both always agree.

.. list-table::
   :header-rows: 1

   * - Span (um from the west edge)
     - Pins, west to east
     - Pitch
   * - 1.98 to 80.32
     - ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in``, ``in_valid``, ``in_start``, ``in_abort``,
       ``in_desc``, ``in_data[0]`` to ``in_data[95]``, ``out_ready``
     - 0.74 um
   * - 81.32
     - ``core_clk``
     -
   * - 82.33 to 160.67
     - ``slot_credit``, ``out_valid``, ``out_tag``, ``out_data[0]`` to ``out_data[95]``, ``scan_out``
     - 0.69 um

A port that is missing from the plan, or a planned pin that the RTL lacks, stops the floorplan.

Slice power grid
----------------

The grid has M1 and M2 rails on every row and M5 and M6 straps at a 5.4 um pitch. The M5 pairs are offset so
that each keeps at least 1.7 um from the SRAM columns' pin edges, where the router needs room for the pins'
access vias. The M5 straps also run across
the SRAMs and connect to their M4 supply pins. The M6 straps (0.288 um wide) are the slice's supply pins, which the
top joins from M7. The grid is in ``flow/mud_slice/pdn.tcl``.

Top floorplan
-------------

The top is 722.412 x 369.09 um (1.96:1, 266,635 um2), the smallest that holds the frozen slices with channels
under 10 um. ``scripts/calicut_mud_floorplan.tcl`` places slice S in column S/2: the
even slices in the south row (``R0``) and the odd ones in the north row, mirrored (``MX``), so that every slice's
pin edge faces the horizontal channel between the rows.

.. list-table::
   :header-rows: 1

   * - Item
     - Size
   * - west strip (deskew, dealer, configuration, AHB at its south end)
     - 24.192 um
   * - column pitch (399 x 0.432 um, on both the M5 track and the site grid)
     - 172.368 um
   * - vertical channels
     - 9.72 um
   * - horizontal channel (37 rows)
     - 9.99 um
   * - east strip (``u_merge_out``)
     - 18.468 um
   * - south and north margins (20 rows)
     - 5.4 um

During global placement, each column's bus stage ``u_bus_colN`` is held to the channel under the west half of its
slices, where their input pins are, and its merge node ``u_merge_colN`` to the east half, under their output pins.
``u_merge_out`` is held to the east strip. The regions are released once the chains are stitched, because the
detailed placer stalls on them; legalization then moves cells only locally. The top places at a target density
of 0.35. At 0.60 each merge node packed the 20 to 30 um of channel next to its slices' output pins to 58 to 61% of
the area, and once the tree's and the hold repair's buffers joined them, global routing overflowed there (run
top-base-r12); at 0.35 those stretches hold 34 to 40%, and run top-base-r13 routed globally without overflow. The feeds are on the west edge and the
LLR port on the east, both on M4. AHB-Lite, ``fab_clk`` and ``fab_rst_n`` are on the south edge under the west
strip, and ``core_clk`` at the foot of the middle vertical channel with ``core_rst_n``, ``test_mode`` and ``scan_en``
just west of it, all on M5. Chain 17 and the input of chain 16 sit at the east end of the west strip, next to the
logic where both chains start, and ``scan_out[16]`` below the east strip, where chain 16 ends, so that every
top-level chain port has a short wire under the 400 ps functional budget. The ports of the slice chains lie under their slice's column:
``scan_in`` near its west end and ``scan_out`` near its east end, below the slices' own scan pins.

Channel capacity
~~~~~~~~~~~~~~~~

The horizontal channel is 9.99 um high. It offers 208 M4 tracks (48 nm pitch) and 156 M6 tracks (64 nm pitch),
which is 273 after the router's 0.25 adjustment, and M2 for the local hops. The through traffic is about 232 wires
(slot bus 100, valids and credits 12, merge 114, clock, reset and test 6), 85% of M4 and M6. This is why the slot
bus carries the descriptor on two wires, why the bus stages and merge nodes sit under the pins that they serve, and
why no M5 or M6 strap runs along the channel.

Top power grid
~~~~~~~~~~~~~~

The rails on M1 and M2 are fed from M7 straps (0.544 um wide, 4.32 um pitch), which cross the channels and the
slices and join the slices' M6 straps. Above them is a mesh of M8 and M9 straps that carries nothing but power:
on each layer a VSS and a VDD strap of 1.8 um every 6 um, 1.2 um apart, so that the mesh covers 60% of both
layers. The grid is in ``flow/calicut_mud/pdn.tcl``. Every connection through V6 (the M2-to-M7 stacks and the
slices' M6-to-M7 vias) has a cut pitch of 78 nm, since pdngen's default arrays put V6 cuts 34 nm apart against
the deck's 45 nm (97,359 markers in run top-base-r14's sign-off), and the M8-to-M9 vias have a pitch of 114 nm.
The M2-to-M7 stacks have two cuts a layer (``-max_columns 2``). With the strap's full width (7 cuts), the pads
of their V2 and V3 vias on M3 were 496 nm bars, across 13 of M3's vertical tracks, under every M7 strap at every
rail, and all 52 faults that run top-base-r16's detailed route left lay against them, in the west strip and the
row channel where the pins are gathered. Two cuts make the pads 106 nm wide. The cost is in the stacks'
resistance: five cut layers at 17.2 ohm a cut (the platform's RC table) are 43 ohm with two cuts against 12.3 ohm
with seven. Even if the whole 0.58 A of a rail went through its 14,790 stacks, which it does not, since the
slices take theirs from the M7 straps through their own vias, a stack would carry 39 uA and drop 1.7 mV, 0.24% of
0.7 V, 1.2 mV more than with seven cuts.

The widths follow from the current per bump and a drop budget per layer. The top draws 407.4 mW (run
top-base-r14's sign-off), 0.58 A per rail at 0.7 V, and each rail has 72 bumps, so that a bump carries 8.1 mA and
serves 3,600 um2. Sign-off reads M7 to M9 at 0.40 ohm a square. A mesh of straps of width w at a pitch p per net
acts as a sheet of 0.40 p / w ohm a square, and a bump that feeds a pad of radius r0 into a sheet of R ohm a square
sees a drop of about I R / (2 pi) ln(0.56 P / r0) at the far corner of its cell of pitch P:

.. list-table::
   :header-rows: 1

   * - Mesh (M8 and M9)
     - Sheet (ohm/sq)
     - Feed
     - Drop estimate
   * - 1.6 um every 20 um, 55 VSS bumps (run top-base-r14)
     - 5.0
     - 4 points on one strap, r0 about 2 um
     - 10.6 mA, 24 mV (3.4%)
   * - 1.8 um every 6 um, 72 bumps a rail
     - 1.33
     - 4 points on each of the 2 or 3 straps under the 16 um pad, r0 about 8 um
     - 8.1 mA, 2.5 mV (0.35%)

The first row matches the 5.1% that sign-off measured on r14 once the 5 mV that its best-fed cells already read is
added. The straps are at most 2 um wide on M8 and M9 (the deck's M8.W.5 and M9.W.5), and at 1.8 um they stay
clear of the two-cut rule for wires of 1.805 um and more. M7 carries the current at most 3 um from an M8 strap and
the rails at most 2.2 um from a stack, which adds well under 1 mV. The top's own budget is 2% (14 mV), so that
the mesh leaves most of it to the slices' share and to what the estimate leaves out.

The bump model for ``signoff`` puts each rail's bumps on a 60 um square lattice, VSS half a pitch from VDD in x
and y, and centres the pattern on the die, so that both rails have 12 columns and 6 rows (72 bumps each; r14's
model kept 72 for VDD and 55 for VSS). Each bump feeds every M9 strap of its net under its 16 um pad at four
points 4 um apart. ``scripts/bump_model.py`` writes the ``power.sources`` table of ``signoff/calicut_mud.toml``
from the straps' positions as pdngen lays them (VSS centres at x = 2.216 + 6k um, VDD at 5.216 + 6k um, counted
from the core's corner), and stops if a bump lies past the straps' ends or the rails' counts differ.

The static drop limit of 3% per rail is shared out between the levels: 1% inside the slice and 2% at the top.
The top takes each slice's power from the slice's own sign-off run (49.4 mW in run slice-base-r12, SRAMs at
2 mW each included), given as ``macro_mw.mud_slice`` in ``signoff/calicut_mud.toml``.

Planned slice views
-------------------

``scripts/slice_abstract.py`` writes a planned LEF and planned Liberty files of the slice, so that the top can be
floorplanned, placed and timed before the slice is routed. They are planned views, not extracted ones. The LEF has
the outline, the pins of the pin plan, the M6 supply straps of the slice grid, and obstructions on M1 to M4 whole,
on M5 below the pin band and on M6 between the straps. The Liberty files give every input a setup and hold time and
every output a clock-to-output delay from ``core_clk``, taken from the slice's share of the period rather than from
measurement. They count from the slice's mean register clock, so that they carry an insertion delay of zero
(``mud_slice_CORNER.insertion`` beside each view), and the top's tree gives the slice pins no lead on them. A lead
taken from the slice's own views would have put the planned arcs 270 ps early at the pin, and every slice output
about 146 ps short of hold at FF (design review, row C1).

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup (ps)
     - Hold (ps)
     - Clock to output (ps)
   * - slow
     - 364
     - 10
     - 364
   * - typical
     - 236
     - 10
     - 236
   * - fast
     - 164
     - 10
     - 40

364 ps is the slice's 40% of the period. The fast view's clock-to-output is a minimum rather than a budget, so that
hold on the slice's outputs is not hidden at the fast corner. Figures that rest on these views are estimates. Once
the slice is routed, ``make abstract`` writes its own views, one corner a session, from the SDC without drivers,
and the top is rebuilt with ``SLICE_VIEWS=built``.

Clock tree
----------

In the slice, the tree is built by the flow's tree builder with BUFx4 to BUFx12 buffers, estimated on M5. The SRAM
clock pins are taken off the clock net before the tree is built and connected to the nearest leaf of the register
tree after it, so that the SRAMs are clocked with their flops rather than on an early macro tree.

At the top, ``core_clk`` enters at the south foot of the middle vertical channel. The clock pins of the two
slices of a column face each other across the channel between the rows at the same x, so the eight slice clock
pins stand in four pairs along that channel. The top's tree must deliver the clock to each slice pin earlier than
to the top's own registers by the slice's insertion delay, and the top's registers must see one arrival, because
every top-level port register is judged against their mean.

Up to run top-base-r14 the top's register tree was the stock tree builder's, with the slices on a trunk of
their own. Its arrivals spread from 540 to 903 ps at SS (mean 667 ps), and the deskew's input registers on the
west edge were reached last, through a branch that first ran east along the channel. That spread broke port skew
(90.1 ps against 45.5 ps) and left 341 hold misses at FF. The top's tree is therefore one structure, built by
``flow/top_clock_tree.tcl`` around the floorplan:

* A spine of BUFx16f buffers (``clkspine_*``) runs from the port up the middle vertical channel to the row
  channel (y = 184.5 um), then along an H in the row channel to four column taps, one under each pair of facing
  slice pins. Every tap lies 258 um of channel from the H's centre. At the two outer taps an arm, behind a
  buffer of its own so that the outer taps carry no more load than the inner ones, runs on to the middle of the
  west strip (x = 12.2 um) and of the east strip (x = 713.1 um). The spine's long nets get a rule of double spacing (``clkspine``), which keeps
  their coupling low. A double width as well (run top-base-r15) left 1,254 rect-only faults on M5 and most of
  1,538 M3 shorts after two passes of detailed routing, and the short nets from the column buffers to the slice
  pins, which end in the slices' pin band, go without any rule.
* Each tap drives a root buffer for its group of registers: the column's bus stage and merge node, or, at the
  arms' ends, the west strip's deskew, dealer and configuration and the east strip's merge output. Before the
  tree is built, ``flow/cts_pre.tcl`` takes the slices' clock pins off the clock net, and every register and
  clock gate on it moves to the group whose tap is nearest. The tree builder then grows only the groups' roots,
  every gated net below them and the fabric clock (``-clk_nets``).
* Each column's two slice pins hang on their tap through a buffer of their own. The path that a slice shares with
  the top registers that talk to it therefore runs from the port to the tap, about half of the registers' delay.
* After the tree, ``balance_top_clock`` delays the registers' leaves to one arrival: BUFx4 stages ahead of each
  group's root by its latest leaf, then stages between each leaf net's driver and its registers, in passes that
  round down so that no leaf passes the target. The target is chosen so that the slices lead the registers'
  mean by their insertion delay. Each column's slice buffer then gets whole stages ahead of it and is sized down
  from BUFx16f to BUFx4, a few ps a step, until its lead is within 3 ps of the insertion delay.

The buffer pitch follows from the wire estimate that the flow uses for clocks (M5, 19.3 ohm and 0.172 fF a um).
A 95 um span has 1.83 kohm and 16.3 fF, and an Elmore delay of 15 ps, so that a BUFx16f stage takes 45 to
50 ps at SS, about 0.5 ps a um. Halving the span saves 7.5 ps of wire per 95 um for a buffer's intrinsic delay of
about 20 ps, and doubling it adds 30 ps of wire for 20 ps saved. The optimum lies near 110 um, and 95 um, as on
the earlier trunk, is kept. The spine
is 442 um from the port to a tap, which puts the slice pins about 300 ps after the port at SS in the placement
estimate. The registers must come the slices' insertion delay (270.3 ps at SS, slice r12's views) later, at
about 580 ps. Once routed, the spine's delay differs from the estimate, but the slices and the registers share it, so
that the error moves both and leaves the lead alone.

On run top-base-r14's placement (trial, before the pins were gathered), the spine reached the taps at 296 to
298 ps at SS, the register arrivals spread over 30 ps (606 to 636 ps late), and the tree took about 220 delay
buffers. The fabric clock's 200 registers lie within 20 by 60 um at the west strip's south end, so that the tree
builder's own tree serves it, and its leaves are balanced the same way (132 to 152 ps at SS).

The balance is struck at SS only; the fast-corner lead is measured by ``scripts/check_clock_boundary.tcl`` against
the fast view's insertion delay.

Constraint budgets
------------------

The constraints are in ``constraints/``, one body per level (``mud_slice.sdc``, ``calicut_mud.sdc``) read through
one file per mode (``LEVEL.func.sdc``, ``LEVEL.scan_shift.sdc``). The flow reads the body with the mode ``flow``,
which leaves ``scan_en`` and ``test_mode`` free so that shift paths get hold repair. At the top it bounds the paths
from those two ports at ten core periods (9.09 ns, the nearest multiple to the 10 ns scan clock): at one period some
4,000 paths to scan-enable pins missed by up to 910 ps and took the top's repair effort, while both sign-off modes
hold the ports by case analysis and time none of them. Times are in ps and
capacitances in fF. Port budgets count from the mean clock arrival at the registers (``at_mean_arrival``).

.. list-table::
   :header-rows: 1

   * - Item
     - Functional mode
     - Scan shift
   * - ``core_clk`` period
     - 909 ps
     - 10 ns
   * - ``fab_clk`` period
     - 2,500 ps
     - 10 ns
   * - setup uncertainty
     - 30 ps core, 75 ps fabric
     - same
   * - hold uncertainty
     - 8 ps
     - 8 ps
   * - derates, cells and nets
     - 0.95 early, 1.05 late
     - same
   * - derates on ``fakeram_256x64`` (typical view only)
     - 0.90 early, 1.10 late
     - same
   * - feeds, input delay
     - 400 ps (509 ps left inside)
     - 2 ns
   * - LLR port, output delay and ``llr_ready``
     - 450 ps (459 ps left inside)
     - 2 ns
   * - AHB-Lite, each way
     - 1,100 ps of 2,500 ps
     - 2 ns
   * - test ports
     - 400 ps
     - 2 ns
   * - slice ports, each way
     - 545 ps outside, 364 ps inside (60% and 40%)
     - 6 ns outside
   * - crossings between ``core_clk`` and ``fab_clk``
     - 909 ps, no hold
     - 10 ns, no hold
   * - reset ports
     - one period of their own clock, no hold
     - held released

Every input is driven by ``BUFx4_ASAP7_75t_L`` and every output loads 8 fF. In functional mode ``scan_en`` and
``test_mode`` are held low, in scan shift high, and scan shift also holds both resets released. The two clocks are
not put in clock groups: every path between them keeps a ``set_max_delay -ignore_clock_latency`` of one core period
with ``set_false_path -hold``, because every crossing is a two-flop synchronizer or a handshake whose held data is
loaded before its request toggles. The reset ports have no input delay, because they are asserted asynchronously at
their synchronizers.

Scan
----

The flow swaps every flop for its scan twin after the floorplan and stitches the chains by location after global
placement (``flow/scan_swap.tcl``, ``flow/scan_stitch.tcl``). ``SDFH`` has only ``QN``, so the chains invert at
every flop. The reset synchronizers' asynchronous-reset flops have no scan twin and stay out of the chains.

.. list-table::
   :header-rows: 1

   * - Level
     - Chain
     - Flops
   * - slice
     - 0, 1
     - the northern and the southern half of the slice's flops
   * - top
     - 0 to 15
     - chain C of slice S is top chain 2S + C
   * - top
     - 16
     - the top's ``core_clk`` flops
   * - top
     - 17
     - the top's ``fab_clk`` flops

Within a chain the flops are taken in 10 um vertical strips, alternately down and up, from west to east, and the
chain is turned so that its first flop lies near its ``scan_in`` port and its last near its ``scan_out`` port. A
synchronizer's first stage is never the last flop of a chain, because ``scan_out`` would then be a second load on
it.

Layout checks
-------------

``scripts/check_layout.tcl`` holds a placed or routed database and the flow's settings to the targets that
``signoff`` does not measure, one line a target:

* utilization (cells, taps and macros over the core): the final revision at most 56%, the base from 50% to 54%,
  which is how this guide reads "near 52%"; at the top, cells over the core outside the slices at most 60%,
* SLVT cells at most a quarter of the standard cells,
* no standard cell centred on a macro and no row under one,
* every SRAM or slice in its place and orientation,
* every channel between neighbouring slices wider than 0 and at most 10 um, and the top's aspect ratio from 1.8
  to 2.2 ("about 2:1"),
* every pin on its planned edge and layer,
* every flop a scan flop in exactly one chain, each chain from its ``scan_in`` to its ``scan_out`` in one clock
  domain and not ending on a synchronizer's first stage, and at the top each slice chain's ports on that slice,
* every clock gate's test enable driven from ``scan_en`` (through buffers at most), with the gates counted,
* the routing layers, in the flow's settings and in the routed wires: signals up to M6 in the slice and M7 at the
  top, supplies up to M6 in the slice and M9 at the top.

Utilization is measured in the detailed placement, ``3_place.odb``, because the band and the outline's
derivation budget the cells after scan insertion and placement repair. The scan flops replace the plain flops at
floorplan and the chains are stitched in global placement. ``repair_design`` then adds its buffers in
``3_4_place_resized.odb``, and detailed placement only moves cells, so ``3_5_place_dp.odb`` and its copy
``3_place.odb`` hold the same cells (80,184 instances and 14,814.1 um2 in run slice-base-r12). The flow prints no
area report at placement (``SKIP_REPORT_METRICS``), so the check computes the figure itself. The clock tree and
hold repair that follow add cells that the band does not budget. When you check a routed database, the
placed database in the same folder is read for utilization (set ``PLACED_ODB`` to name another), and the routed
figure is printed beside it as information only.

.. list-table::
   :header-rows: 1

   * - Run
     - Placed (``3_place.odb``), held to the target
     - Routed (``6_final.odb``), information
   * - slice-base-r12
     - 52.6% of 28,162 um2 (50% to 54%)
     - 54.1%, with the clock tree and about 930 hold buffers
   * - top-base-r14
     - 7.3% of 39,095 um2 outside the slices (at most 60%)
     - 8.3%

CI places the slice without the timing-driven mode, which in this flow also skips ``remove_buffers``. Its
placement keeps 4,168 more buffers than the flow's and reads 54.1% (clean-clone CI run of f069d97), which stands
in ``signoff/pending`` as ``ci_slice_utilization``.

``scripts/check_clock_boundary.tcl`` measures the clock at the slice boundary, one corner a session: the
slice's insertion delay (its registers' mean clock arrival from ``core_clk``, without an input driver), and at the
top the arrival at each of the eight slice clock pins, their spread, and each pin's lead over the top's registers'
mean arrival against that insertion delay. The requirements give no figure, so the limits are the sign-off
command's window for port registers on ASAP7: a spread of at most 5% of the period (45.5 ps) and each lead within
45.5 ps of the insertion delay. At the top it also holds the latencies of the top's own registers (midway between
early and late, as the port budgets count them) to a spread of 60 ps, so that the port registers, a subset of
them, keep margin on that window. ``make bad-top-layout-rejected`` hangs one of the merge output's registers on the
clock port's net and must see this check fail (570.7 ps at SS on run top-base-r15's global route).

``make check-layout LEVEL=... REV=... ODB=...`` runs both; ``STAGE=place`` asks for the placement targets
alone, and otherwise a database without a clock tree or routing fails. Each check is seen to fail on a damaged
copy made by ``scripts/damage_layout.py``: ``make bad-layout-rejected`` (in CI) turns an SRAM, overfills the
core, swaps cells to SLVT, moves a pin into the wrong half, draws an M8 wire and ties a clock gate's test enable
to its functional enable in the slice, and checks a slice
without a clock tree; ``make bad-top-layout-rejected`` (in ``make signoff``) widens a channel to 12 um, moves a
feed pin to the east edge and puts a slice clock pin straight on the clock port's net. A miss stands in
``signoff/pending`` under a key without a colon.

``scripts/channel_usage.tcl`` routes a placed top globally and counts, at the middle of each column, the nets that
cross the horizontal channel on each horizontal layer against the channel's tracks less the router's quarter. Run
it on the top placed against the planned views to see the channel's use before the slices are routed::

    ODB=build/calicut_mud-base/results/asap7/calicut_mud/base/3_place.odb OUT=build/calicut_mud-base/channel \
      openroad -exit -no_init scripts/channel_usage.tcl

Engineering change
------------------

``make eco LEVEL=mud_slice REV=base`` repairs on the routed database what the level's sign-off run found, and
leaves that database as it is. It reads ``6_final.odb`` with sign-off's parasitics of it
(``build/signoff/LEVEL-REV/parasitics/``, one file a corner), checks that the run was made on that very database,
and writes the flow variant ``REV_eco``. Its scripts are ``flow/eco.tcl`` (the changes), ``flow/eco_route.tcl``
(the route) and ``flow/eco_timing.tcl`` (timing on the extracted result); the settings are in
``flow/eco.mk``.

* Clock spread, at the top only (``flow/eco_plan.tcl`` and ``flow/eco_spread.tcl``). The tree is balanced on
  placement's wire estimate, and routing moves its leaves apart: release-2's base top read 513.2 to 575.9 ps at SS
  (62.7 ps, against the layout check's 60 ps), its west strip's leaves 15 to 25 ps earlier than the columns', and
  its final top 500.0 to 574.7 ps, one leaf of two registers 18 ps after all others. A session of its own plans
  the edits on the registers' latencies on sign-off's parasitics, as ``scripts/check_clock_boundary.tcl`` counts
  them, in a window of ``ECO_SPREAD_TARGET`` (45 ps) that ends at the latest leaf with more than
  ``ECO_SPREAD_MOVE`` (4) registers. A later leaf with that many or fewer, whose buffer stands more than
  ``ECO_SPREAD_RELOCATE`` (20 um) from the buffer that feeds it, has its buffer moved next to that one: the
  final's late leaf buffer took 70.7 ps at SS for a load of 0.8 fF, at the far end of a 25.5 fF net. Going down
  the tree from the port, a subtree whose registers are all early, or a leaf with early registers, gets ``BUFx12``
  stages after its driver, which take all of the driver's loads, as many as bring its earliest register in
  without taking its latest past the window's end less ``ECO_SPREAD_MARGIN`` (3 ps). The net that the driver
  hangs on keeps its pins and its route. Cells that lead to a slice's clock pin are never delayed, so that the
  slices' clocks stay as routed, and a subtree whose registers launch paths with less setup than the delay plus
  ``ECO_SPREAD_SETUP_FLOOR`` (8 ps) is held back. The stages are first counted at ``ECO_SPREAD_STAGE`` (18 ps);
  then the trial is made, placement's estimate reads every clock sink's change at each corner, and more stages
  go where registers are still early, in up to ``ECO_SPREAD_ROUNDS`` (3) rounds. The timer cannot judge the edits
  on sign-off's parasitics, since it drops those of each net whose pins change: on release-2's base top,
  latencies read after a first round of edits had moved by -18 to +24 ps for one stage. Earlier versions of the
  stage and what their routed results showed are in runs/top-spread-eco.rst.
* Hold. Each data endpoint whose hold slack at any corner, with the clock spread's planned shifts, is under
  ``ECO_HOLD_FLOOR`` (5 ps) gets up to ``ECO_HOLD_CHAIN`` (3) ``BUFx2`` in front of its pin, until the estimate on
  sign-off's parasitics reads ``ECO_HOLD_TARGET`` (15 ps). A path's hold gains its launch's shift and loses its
  capture's, and a port counts the mean shift, since the port budgets follow the registers' mean arrival. A path
  from an input port keeps ``ECO_PORT_HOLD_MARGIN`` (5 ps) more than the floor and the target: flat timing refers
  the port budgets to the mean arrival over every register, the slices' included, and the top's sign-off to the
  top's registers alone, and on release-4's base top the two references were 2.6 ps apart at FF, so that two
  feed ports read hold -0.1 ps flat against +2.4 ps in the top's sign-off. The flow bars the kit's hold buffers,
  so the delay comes from its smallest buffer. A port under the floor, or setup at a repaired endpoint falling
  under ``ECO_SETUP_FLOOR`` (15 ps), stops the stage. The clock spread's edits, made again as planned, and the
  clock slew's splits follow the hold repair. A second round then times the changed design again and repairs
  every endpoint still under the floor: the plan's shifts are placement's estimate, and on release-4's base top
  the estimate after the edits read 0.50 ps at FF, where the first round had predicted 5 ps or more.
* Clock slew. Each clock leaf that drives a register clock pin over ``ECO_CLOCK_SLEW`` (55 ps at TT, against
  sign-off's 60 ps) is split: a copy of its buffer, fed from the same net and placed at the centroid of the sinks
  over 50 ps, takes those sinks over.
* Placement. Only the new cells are legalized; every other cell is locked during ``detailed_placement``.
* Route (``ECO_ROUTE_MODE``, ``full`` for the slice). The change's incremental global route leaves a guide for
  every net, new or changed. In ``full`` mode every signal net loses its wires and the router routes the whole
  layout again from those guides, as the flow's own route stage does (to ``DETAILED_ROUTE_END_ITERATION``, with
  the flow's antenna repair). It costs a full detailed route (1 h 37 min and 27 GB at 8 threads for slice r12's
  flow route) and keeps nothing of the old wires, so the timing step and sign-off judge the whole route again.
  Any violation, antenna fault or unrouted net left stops the stage.
* Partial route (``ECO_ROUTE_MODE=route``), kept for a change too small to pay for a full route. Every net whose
  pins changed or moved loses its wires. The router rips up every regular net in its first iteration, changed or
  not, so the route step holds every other net as special wiring, built from its own shapes and its DEF
  patches, and gives each its wires and guides back after the route. Nets that pass within
  ``ECO_RELEASE_MARGIN`` (1 um) of a new cell are routed again too, so that they cannot block its pins. A route
  that leaves a held net in a violation names it, and the next attempt, in a new session, routes it too, up to
  ``ECO_ROUTE_ATTEMPTS`` (3).
* Cleaning, after a partial route only. The router checks no corner spacing between the nets that it routes and
  the held ones: on slice r12 the partial route reported no violation and sign-off's routing check found 241
  corner-spacing faults, each between one routed and one held net. Each cleaning pass therefore checks the
  routed change with the router's own checker (``drt::check_drc``, in ``ECO_CHECK_STRIPS`` vertical strips,
  since the whole slice at once took more than 32 GB), keeps the faults that touch a net which the change routed
  (a new net, or one whose wires differ from the source database's), and routes the nets of those faults again,
  holding every other net, the change's earlier wires among them. A pass that finds none ends the cleaning;
  after ``ECO_CLEAN_PASSES`` (5) the stage stops. ``make eco-clean`` runs the passes and what follows them again
  on a built change. On slice r12 the first pass did not converge (3,070, 403 and 375 faults after its first
  three iterations), which is why the slice now routes in full.
* Then ORFS's final report and GDS, and the timing step on the final extraction.

The stage judges hold before it splits clock leaves, so an endpoint whose clock the split moves is not listed
again: on slice r12 two endpoints on neighbouring leaves of the split clock lost 3.5 and 4.5 ps (run record
"Engineering change on slice r12, base revision"). The variant is signed off with
``signoff run signoff/mud_slice.toml -D variant=base_eco``, whose results go to
``build/signoff/mud_slice-base_eco/``; the slice's views and the top's sign-off read that run.

