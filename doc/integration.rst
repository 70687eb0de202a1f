Integration notes
=================

``calicut_mud`` is a multi-user MIMO detector for four adjacent beams of one return-link carrier, built in ASAP7
for a 1.1 GHz core clock. It aligns four beam feeds of one 24-bit complex sample a cycle, deals whole 512-vector
slots to eight hardened detector slices (``mud_slice``, six 256x64 SRAMs each, 48 in all) and returns four users'
6-bit LLRs with a slot and user tag on one valid/ready port. You configure it through a 32-bit AHB-Lite slave on
the 400 MHz fabric clock.

The release run signs the design off from a clean checkout. Its latest run, release-5 of commit bb1e071, holds the
top's RTL mends of b728d73 (a counter read's ERROR held through its second cycle, and a full feed FIFO that takes
the write when its head pops) and the engineering change that mends the tops' register clock spread and their hold
at the ports. It signed off every level of both revisions and passed every own check, flat timing and the hand-off
included. It kept builds of earlier runs whose inputs' content was unchanged, so release 1.0 waits for the same run
from an empty build. The earlier run release-1 of 3688838, on the top RTL before the mends, signed off the base
revision at both levels as routed and the final slice, and its build was lost before the final top's engineering
change had finished its sign-off. Its views of the base (section "Hand-off of release-1, base revision") are
therefore of the top RTL before the mends; release-5's views are in its build (``make handoff``, READBACK PASS in
both revisions) and are not kept in git. The slices' RTL is the same in both runs. The open items are listed at the
end. The ports, the register map and the behaviour at the ports are specified in the Interfaces document, and the
design behind them in the Calicut-MUD plan.

Outline and layers
------------------

The outline was frozen at RTL freeze (Calicut-MUD plan, section "RTL freeze") and is the same in both revisions.
It stands in the locked sign-off limits as a die-area goal of at most 266,636 um2.

==============  ==================================================================================================
Item            Value
==============  ==================================================================================================
Die             0 0 722.412 369.09 um (266,635 um2, 1.96:1)
Core            0.216 0.54 722.196 368.55 um
Slices          eight of 162.648 x 174.15 um in two rows of four, column c at x = 24.192 + 172.368 c um, the south
                row (``R0``) at y = 5.4 um and the north row (``MX``) at y = 189.54 um
Channels        9.72 um between columns, 9.99 um between the rows (y = 179.55 to 189.54 um)
West strip      24.192 um wide, with the deskew, the dealer and the configuration (AHB slave at its south end)
East strip      18.468 um wide, with the LLR port's output stage
Signal routing  M1 to M7
Power           M8 and M9 mesh over the whole die, M7 straps down to the rails and to the slices' M6 straps
==============  ==================================================================================================

Pins
----

The feeds are on the west edge and the LLR port on the east edge, both on M4 (pins of 0.288 x 0.024 um). The
other ports are on the south edge on M5 (pins of 0.024 x 0.288 um). The positions below are computed from the
placement rules in ``scripts/calicut_mud_floorplan.tcl``. They are pin centres in um, y from the south die edge on
the west and east edges and x from the west die edge on the south edge. They were not read from a placed
database, and the placer can move a pin onto its nearest track, so take exact coordinates from the delivered
layout. The feeds and the LLR port are gathered around the row channel's height (y = 184.545 um), where the
deskew's output and the merge output meet the channel.

=====  =====  =======================  ==================================================================
Edge   Pitch  Position (um)            Ports, in order along the edge
=====  =====  =======================  ==================================================================
west   0.864  y = 140.049 to 161.649   ``feed0_sample[0]`` to ``[23]``, ``feed0_valid``, ``feed0_slot``
west   0.864  y = 162.513 to 184.113   ``feed1_`` in the same order
west   0.864  y = 184.977 to 206.577   ``feed2_`` in the same order
west   0.864  y = 207.441 to 229.041   ``feed3_`` in the same order
east   0.432  y = 160.137 to 166.617   ``llr_tag[0]`` to ``[15]``
east   0.432  y = 167.049 to 183.897   ``llr_data[0]`` to ``[39]``
east   0.432  y = 184.329, 184.761     ``llr_valid``, ``llr_ready``
east   0.432  y = 185.193 to 208.953   ``llr_data[40]`` to ``[95]``
south  0.221  x = 1.0, 1.221           ``fab_clk``, ``fab_rst_n``
south  0.221  x = 1.441 to 3.868       ``ahb_haddr[0]`` to ``[11]``
south  0.221  x = 4.088 to 10.927      ``ahb_hrdata[0]`` to ``[31]``
south  0.221  x = 11.147 to 11.809     ``ahb_hready``, ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hsel``
south  0.221  x = 12.030 to 12.912     ``ahb_hsize[0]`` to ``[2]``, ``ahb_htrans[0]`` and ``[1]``
south  0.221  x = 13.133 to 20.192     ``ahb_hwdata[0]`` to ``[31]``, ``ahb_hwrite``
south  1.0    x = 21.192 to 23.192     ``scan_in[16]``, ``scan_in[17]``, ``scan_out[17]``, at the east
                                       end of the west strip
south         under each slice column  ``scan_in[15:0]``, ``scan_out[15:0]``, see Scan
south  2.0    x = 358.068 to 364.068   ``core_rst_n``, ``test_mode``, ``scan_en``, ``core_clk``, the last
                                       at the foot of the middle vertical channel
south         x = 705.944              ``scan_out[16]``, below the east strip
=====  =====  =======================  ==================================================================

The floorplan stops if a pin is left unplaced, and ``make check-layout`` holds each pin to its planned edge and
layer.

Clocks
------

============  ================  ==========  ======================  =========================================
Clock         Function          Scan shift  Uncertainty             Logic
============  ================  ==========  ======================  =========================================
``core_clk``  909 ps (1.1 GHz)  10 ns       setup 30 ps, hold 8 ps  feeds, LLR port, slot bus, merge, slices,
                                                                    chains 0 to 16
``fab_clk``   2.5 ns (400 MHz)  10 ns       setup 75 ps, hold 8 ps  AHB-Lite slave and registers, chain 17
============  ================  ==========  ======================  =========================================

The two clocks are asynchronous, and both must run during either reset. Sign-off checks setup and hold at SS, TT
and FF with 5% OCV on cells and nets. The targets are set at SS 0.63 V 100 C for setup and at SS and FF for hold.

``core_clk`` enters at x = 364.068 um on the south edge. A spine of BUFx16f buffers runs from the port up the
middle vertical channel to the row channel and along an H to four column taps. Each tap drives the top's register
group for its column and, through a separate buffer, the column's two slice clock pins. Arms from the outer taps
reach the west and east strips. The register leaves are then delayed to one arrival, chosen so that the slice pins
lead the top's registers by the slice's insertion delay (270.3 ps at SS in the slice-base-r12 views). The physical
design guide describes the structure in its section "Clock tree". The balance is struck at SS only.

The input and output delays count from the clock as it reaches the block's registers, not from the port. Each
budget is referred to the register nearest the mean clock arrival (``at_mean_arrival`` in the constraints), and
sign-off holds the port registers to a skew of 45.5 ps (5% of the period). Your registers that drive or capture
the block's ports see the budgets as written only when they are clocked at that arrival. Your tree must therefore
deliver ``core_clk`` to the block's pin earlier than to them by the block's insertion delay.

====================================  ================================  ================================
Run top-base-r15, global route        SS                                FF
====================================  ================================  ================================
top's registers, after the port       523.3 to 574.2 ps, mean 539.7 ps  322.8 to 362.9 ps, mean 335.4 ps
slice clock pins, lead over the mean  266.7 to 273.7 ps                 163.7 to 168.8 ps
====================================  ================================  ================================

The figures are the flow's estimate at global routing. The routed and signed-off insertion delay of this tree is
not yet measured. Run top-base-r14, the last one with a sign-off run, had the stock tree, with register arrivals
from 540 to 903 ps at SS and a port skew of 90.1 ps.

``fab_clk`` enters at x = 1.0 um on the south edge. Its 200 registers lie within 20 by 60 um at the west strip's
south end and are served by the stock tree builder's tree, whose leaves were balanced to 132 to 152 ps at SS in a
trial on run top-base-r14's placement.

Resets
------

Both resets are active low. Each is asserted asynchronously into a synchronizer in its domain and released
through it, so the release need not be synchronous to either clock. The domain's logic in the west strip is in
reset from edge 3 after the port falls up to edge 4 after it rises, counted in its clock, and the slice
columns follow one edge per column later. The resets may overlap in any way and be released in either order. The
minimum lengths are those of the specification (Calicut-MUD plan, section "Minimum reset lengths").

==============  ========================================  =======  =================================
Reset           Minimum length at the port                Nominal  First action after the release
==============  ========================================  =======  =================================
``core_rst_n``  16 ``core_clk`` or 5 ``fab_clk`` cycles,  14.5 ns  feed sample taken at edge 5
                whichever is longer
``fab_rst_n``   4 ``fab_clk`` or 8 ``core_clk`` cycles,   10 ns    AHB address phase taken at edge 5
                whichever is longer
==============  ========================================  =======  =================================

A core reset alone stops the LLR port (``llr_valid`` is low from edge 7 after the fall) and loses the slots and
beats in flight. The fabric registers keep their values and are sent to the core again when it leaves reset. A
fabric reset alone returns ``CTRL`` and ``SLOT_CFG`` to their reset values, which then reach the core, so dealing
stops at the next slot start. Note that ``ahb_hreadyout`` is low while the fabric is in reset, where AHB-Lite asks
for it high. A master that drives ``ahb_hready`` from ``ahb_hreadyout`` gets wait states, and its transfer
completes at the first edge out of reset. ``test_mode`` high bypasses both synchronizers.

Port budgets
------------

The constraints are ``constraints/calicut_mud.func.sdc`` and ``constraints/calicut_mud.scan_shift.sdc``, which
read one body, ``constraints/calicut_mud.sdc``. Sign-off holds them to ``signoff/calicut_mud.limits.toml``. The
inputs, the clock ports included, are driven by ``BUFx4_ASAP7_75t_L``, and each output loads 8 fF. The minimum
input and output delays are 0 ps on all ports.

===================================================  ======  =============  =====  ===========
Ports                                                Clock   Delay outside  Share  Left inside
===================================================  ======  =============  =====  ===========
``feedN_sample``, ``feedN_valid``, ``feedN_slot``    core    400 ps         44%    509 ps
``llr_ready``                                        core    450 ps         49.5%  459 ps
``llr_valid``, ``llr_data``, ``llr_tag``             core    450 ps         49.5%  459 ps
AHB-Lite inputs and outputs                          fabric  1,100 ps       44%    1,400 ps
``scan_in``, ``scan_out`` (chain 17 on ``fab_clk``)  core    400 ps         44%    509 ps
all ports in scan shift mode                         both    2 ns           20%    8 ns
===================================================  ======  =============  =====  ===========

Every output comes from a flop except ``ahb_hreadyout``, ``ahb_hresp`` and ``ahb_hrdata``, which are decoded from
flops of the slave. ``llr_ready`` reaches only flop D pins. The constraints contain no multicycle path. These are
the exceptions, each with its reason:

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Paths
     - Exception
     - Reason
   * - ``core_clk`` to ``fab_clk`` and back
     - maximum delay of one core period (909 ps, 10 ns in scan shift) without clock latency, no hold check
     - each crossing is a two-flop synchronizer or a handshake whose held data is loaded before its request
       toggles
   * - from ``core_rst_n`` and ``fab_rst_n``
     - no input delay, maximum delay of one period of the reset's clock without clock latency, no hold check
     - both are asserted asynchronously at their synchronizers
   * - ``scan_en``, ``test_mode``
     - held at 0 in functional mode and at 1 in scan shift, so sign-off times neither
     - Both are constant in each mode. The flow alone bounds them at ten core periods (9.09 ns).
   * - ``core_rst_n``, ``fab_rst_n`` in scan shift
     - held at 1
     - the tester holds both resets released while it shifts

Power
-----

The block is supplied from above, through bumps on the M9 straps of its M8 and M9 mesh
(``flow/calicut_mud/pdn.tcl``). On each layer a VSS and a VDD strap of 1.8 um run every 6 um, 1.2 um apart, VSS
first, so the mesh covers 60% of both layers. The M9 straps are vertical. ``scripts/bump_model.py`` states their
positions as pdngen lays them on the top's floorplan, with the offset counted from the core's corner:

====  =============================================  =====================
Rail  M9 strap centres (x from the die's west edge)  Span
====  =============================================  =====================
VSS   2.216 + 6k um                                  y = 1.64 to 363.44 um
VDD   5.216 + 6k um                                  y = 4.64 to 366.44 um
====  =============================================  =====================

M8 carries the same pattern across the die, and the repository does not list its positions. Below the mesh, M7
straps of 0.544 um at a 4.32 um pitch join the M1 and M2 rails and the slices' M6 supply straps. The V6
connections have a cut pitch of 78 nm and the M8-to-M9 vias one of 114 nm.

The sign-off configuration (``power.sources`` in ``signoff/calicut_mud.toml``, written by
``scripts/bump_model.py``) models 72 bumps a rail with 16 um pads on a 60 um square lattice of 12 columns and 6
rows. VDD bumps stand at x = 16.2 + 60i um and y = 19.5 + 60j um, and VSS bumps half a pitch away at
x = 46.2 + 60i um and y = 49.5 + 60j um (i = 0 to 11, j = 0 to 5), so the pattern is centred on the die. Each bump
feeds the M9 straps of its net under its pad at four points 4 um apart, 864 points a rail. The IR-drop budget is
judged on this bump plan, so a different plan needs the check run again. At 407.4 mW a bump carries about 8.1 mA
(physical design guide, section "Top power grid").

The static IR-drop limit is 3% per rail from the bump feed points down, shared between the levels. Any drop in
your package and bumps is outside it.

========================  ======  =======================================================  ==============
Level                     Budget  Latest figure                                            Run
========================  ======  =======================================================  ==============
slice, from its M6 pins   1%      0.58% (4.1 mV) on VDD, an estimate, since the SRAM       release-1
                                  power is assumed
top, bumps to the slices  2%      1.16% (8.1 mV) on VDD and 1.09% (7.6 mV) on VSS, worst   release-1
                                  at points inside ``u_slice3`` and ``u_slice6``; an
                                  estimate, since the SRAM power is assumed. The earlier
                                  mesh (1.6 um every 20 um, 55 VSS bumps) read 5.1% on
                                  VSS and 4.2% on VDD (top-base-r14)
total per rail            3%      1.74% on VDD as the sum of the two levels' worst drops,
                                  which do not lie at one point, so the sum bounds the
                                  drop from above; 1.26% of the budget is unused
========================  ======  =======================================================  ==============

The block draws 407.6 mW in run top-base-r17's sign-off, about 0.58 A a rail at 0.7 V. That figure takes each
slice at 49.4 mW from its sign-off under the workload (395.2 mW for the eight), which includes 2 mW for each of
its six SRAMs, so the power figures are estimates.

Scan
----

The block has 18 chains of ``SDFH`` flops, which have only ``QN``, so the data inverts at each flop. The reset
synchronizers' flops are the only ones outside the chains. Each chain holds one clock domain and needs no lockup
latch. Shift runs on ``core_clk`` and ``fab_clk`` at 10 ns (100 MHz) with ``scan_en`` and ``test_mode`` high and
both resets released. ``scan_en`` opens the clock gates, and ``test_mode`` bypasses the reset synchronizers. Hold
both low in functional mode. The block is constrained in these two modes only, functional and scan shift, and has
no capture mode of its own.

=======  ============  ========================================================  =============  =============
Chains   Clock         Flops                                                     ``base``       ``final``
=======  ============  ========================================================  =============  =============
0 to 15  ``core_clk``  chain 2s + c is chain c of slice s (chain 0 the northern  4,636 each     4,930 (even),
                       and chain 1 the southern half of the slice's flops)                      4,929 (odd)
16       ``core_clk``  the top's core-domain flops, west strip to east strip     3,763          3,763
17       ``fab_clk``   the top's fabric-domain flops, in the west strip          116            116
=======  ============  ========================================================  =============  =============

The longest chain sets a load of 4,636 shift cycles in ``base`` and 4,930 in ``final``, 46.4 and 49.3 us at
10 ns. The scan shift simulation, which checks each chain's length and polarity against its flops, passed on all
18 chains of the routed netlists of both revisions (top-base-r17 with the slice variant ``base_eco``, top-final-r1
and top-final-eco with slice-final-r1), 0 bits wrong, and reports chain 16 as inverting. The chains' port budgets
are in the table of port budgets above. Inside a slice, the slice keeps 30% of the period at its scan ports and
leaves 70% to the top.

Each slice chain's ports lie on the south edge under its column, 1 um apart with the lowest chain outermost,
computed from ``scripts/calicut_mud_floorplan.tcl``:

======  ========  ============================  =============================
Column  Chains    ``scan_in`` x (um), in order  ``scan_out`` x (um), in order
======  ========  ============================  =============================
0       0 to 3    26.192 to 29.192              184.84 to 181.84
1       4 to 7    198.56 to 201.56              357.208 to 354.208
2       8 to 11   370.928 to 373.928            529.576 to 526.576
3       12 to 15  543.296 to 546.296            701.944 to 698.944
======  ========  ============================  =============================

SRAM model
----------

Each slice holds six ``fakeram_256x64`` macros (256 words of 64 bits) in two columns of three, flush with the
slice's west and east core edges, the west column mirrored so that the pins of each SRAM face the centre. The
model has a typical timing view only. Its arcs therefore carry a 10% derate instead of 5%, and its setup and hold
times grow by 10% both ways. Sign-off takes 2 mW for each active SRAM.

A real memory compiler would change these:

* timing views at each corner, which replace the 10% derate,
* the pin positions, which set each SRAM's place in the slice floorplan (raised so that its M4 pins lie on track),
* the power, and with it the slice's 49.4 mW, the top's 407.4 mW and both IR-drop figures,
* the hold at its pins. With this model the SRAM inputs need about 50 ps of hold each (run record "Slice clock
  tree, base revision"), and the flow gives the SRAM clock pins 28 ps of hold uncertainty.

Every figure that rests on the model (slice timing on the SRAM paths, power and IR drop) is an estimate.

Revisions
---------

Two revisions are delivered in the same outline with the same pins at both levels. ``base`` serves today's burst
format, and ``final`` adds a 16-vector pilot midamble with per-user phase tracking. The final revision is the
frozen RTL with ``eco/0001-midamble.patch`` applied to a copy. The patch changes the slice (its shell, filter, QR
sequencer, slot reader and control, and a new midamble correlator and square-root unit), and at the top only the
``ID`` constant. The midamble is specified in the Calicut-MUD plan, section "Midamble phase tracking".

=======================  ===============================  ==================================================
Item                     ``base``                         ``final``
=======================  ===============================  ==================================================
``ID`` (offset 0x000)    0x4D55_4401                      0x4D55_4402
Other registers          as in the Interfaces document    the same
``SLOT_CFG.burst`` = 0   480 beats, vectors 32 to 511     the same beats as ``base``
``SLOT_CFG.burst`` = 1   ignored, processed as format 0   midamble at vectors 264 to 279, 464 beats
                                                          (vectors 32 to 263 and 280 to 511)
Longest slot (workload)  3,081 cycles against 4,096       3,549 cycles against 4,096 (final bench, b630c25)
                         (signoff bench, top, 36a8239)
State                    release-5: both levels SIGNOFF   release-5: both levels SIGNOFF PASS in the frozen
                         PASS, the top on its             outlines and pins, the top on its engineering
                         engineering change; layout       change; layout check, scan shift, flat timing and
                         check, scan shift, flat timing   hand-off passed
                         and hand-off passed
=======================  ===============================  ==================================================

Views
-----

``make handoff REV=base`` (or ``REV=final``) gathers the views of one revision into ``build/handoff-<rev>/``, one
folder for each level, reads every view back and writes ``readback.txt`` and ``MANIFEST.txt`` beside them. The
target builds nothing and copies only what earlier runs made. The tool logs of the read-back go to
``build/handoff-<rev>-logs/``. Nothing under ``build/`` is kept in git.

The slice's layout views come from the flow variant named in ``build/mud_slice-<rev>/views/variant``, the one from
which ``make abstract`` wrote its LEF and Liberty. In the development checkout the base's variant is the engineering change ``base_eco``;
in release-1 the base slice signed off as routed, so its variant there is ``base``. The engineering change works on the routed database and does not synthesize again, so the
synthesized netlist is the revision's own. The top comes from its own layout, or from its engineering change
with ``TOP_VARIANT=<rev>_eco``. Parasitics and constraints come from each level's sign-off run, by default
``build/signoff/mud_slice-<variant>/`` and ``build/signoff/calicut_mud-<top variant>/``.

=====================================  ========================================  ============================================
File                                   Source                                    Read back with
=====================================  ========================================  ============================================
``<level>.gds``                        ``6_final.gds`` of the variant            KLayout: cell count, one top cell named after
                                                                                 the level, its size, and at the top the eight
                                                                                 slice instances
``<level>.synth.v``                    ``1_2_yosys.v`` of the revision           Yosys ``read_verilog`` and ``hierarchy -check``
                                                                                 over the kit's cells: modules, cells, port bits
``<level>.v``                          ``6_final.v`` of the variant              as above
``<level>_SS.spef``, ``_TT``, ``_FF``  ``parasitics/{SS,TT,FF}.spef`` of the     line count, ``*D_NET`` count, which must equal
                                       sign-off run                              the ``*END`` count, and the design name
``<level>.func.sdc``,                  ``timing/<mode>/SS/effective.sdc`` of     OpenSTA ``read_sdc`` on ``<level>.v`` at SS,
``<level>.scan_shift.sdc``             the sign-off run                          with no warning allowed
``mud_slice.lef``                      ``views/mud_slice.lef``                   OpenROAD, over the kit's
                                                                                 ``asap7_tech_1x_201209.lef``: macro, size,
                                                                                 pins, obstruction layers
``mud_slice_slow.lib``,                ``views/``                                OpenSTA ``read_liberty``: cells, pins, buses,
``_typical.lib``, ``_fast.lib``                                                  arc sets and arcs, nominal voltage and
                                                                                 temperature
=====================================  ========================================  ============================================

The Yosys reads take the SRAMs (``fakeram_256x64``) and, at the top, the slices as black boxes from their Liberty,
so a pin name that differs between the top netlist and ``mud_slice_slow.lib`` stops the read. Each slice netlist
must contain exactly six SRAMs and each top netlist exactly eight slices.

Every delivered SDC is the sign-off run's own ``effective.sdc``, which is self-contained and needs no project
library. It is taken from the SS corner. The copies of the other corners differ only in the register to which the
port delays are referred, the one nearest the mean clock arrival at that corner, and ``readback.txt`` names those
registers. If you time at TT or FF with the corner's own reference, take that corner's copy from the sign-off run.

The slice's Liberty models were written without a driving cell on the slice's inputs, so the input slews come
from your own drivers. All three libraries are named ``mud_slice``. Read them under separate corners
(``define_corners``), because OpenSTA warns when one session reads a second library of the same name.

Besides each view, the read-back checks that the views belong together, and the step fails on any miss:

* the signal pins of the LEF and of each Liberty model are the same 224 names,
* each Liberty model states its kit corner (0.63 V and 100 C slow, 0.70 V and 25 C typical, 0.77 V and 0 C fast),
* the slice inside the top GDS has the same number of shapes and child cells as the delivered slice GDS (counts
  only, not a layout comparison),
* ``views/mud_slice.gds`` equals the delivered slice GDS, so the LEF and Liberty come from that layout,
* each sign-off run's ``report.json`` lists the level's ``6_final.odb`` with its present checksum, and every
  delivered file that the run read (the synthesized netlist, the GDS, and at the top the slice's views) has the
  checksum that the run recorded.

The last check stops a hand-off whose parasitics or constraints belong to another database. You can point the
step at a partial sign-off run with ``HANDOFF_TOP_SIGNOFF`` or ``HANDOFF_SLICE_SIGNOFF``, and at another slice
variant with ``HANDOFF_SLICE_VARIANT``, which must agree with ``views/variant`` where that file exists.

``MANIFEST.txt`` lists every file with its size in bytes, its SHA-256 and its source, and the commit of the
checkout that ran the step, marked dirty where the work tree had changes. The databases themselves were built by
earlier runs, which each sign-off run's report identifies by checksum. The manifest's header gives each level's
sign-off verdict and its worst setup and hold slack, power and IR drop, and marks as estimates every figure that
rests on the SRAM's typical-only model or on the slice abstract: the slice Liberty models, every top timing figure
read through them, and the slice's timing, power and IR drop.

Hand-off of release-1, base revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The release run's ``make handoff REV=base TOP_VARIANT=base`` (04:04 to 04:06 on 27 December, in the release
checkout of 3688838) delivered the slice as routed (variant ``base``) and the top as routed, with their sign-off
runs ``mud_slice-base`` and ``calicut_mud-base`` of the same run, both SIGNOFF PASS. Its manifest names commit
3688838 and marks the work tree dirty: the release's sign-off runs had written their figures into
``runs/signoff.csv``, the one file that the release changes. It read back all 21 files and passed (READBACK
PASS):

==========================  ==================================================================================
View                        Read back
==========================  ==================================================================================
``mud_slice.lef``           1 macro, class BLOCK, 162.648 x 174.15 um, 226 pins (224 signal, VDD, VSS)
``mud_slice_*.lib``         1 cell, 226 pins and 6 buses, 330 arc sets, 660 arcs at each corner
``mud_slice.synth.v``       71 modules, 79,712 cells, 6 SRAMs, 224 port bits
``mud_slice.v``             1 module, 80,796 cells, 6 SRAMs, 224 port bits
``calicut_mud.synth.v``     110 modules, 11,894 cells, 8 slices, 346 port bits
``calicut_mud.v``           1 module, 16,356 cells, 8 slices, 346 port bits
``mud_slice.gds``           167 cells, top cell ``mud_slice``, 162.648 x 174.15 um
``calicut_mud.gds``         185 cells, 722.412 x 369.09 um, 8 slice instances, the slice cell with the same
                            793,095 shapes and 166 child cells as ``mud_slice.gds``
``mud_slice_*.spef``        4,504,983 lines, 80,473 nets, the three corners identical
``calicut_mud_*.spef``      1,173,933 lines, 17,209 nets, the three corners identical
SDC, both levels and modes  read on the final netlists at SS without a warning
sign-off runs               both SIGNOFF PASS; every delivered file that they read has their recorded checksum
==========================  ==================================================================================

The figures in the manifest's header: slice setup +3.87 ps, hold +5.52 ps, 49.47 mW, IR drop 0.58%; top setup
+47.61 ps, hold +8.70 ps (through the slice's Liberty models), 407.64 mW, IR drop 1.16%, each marked as an
estimate. The release's flat timing of these databases reads hold at FF of +47.4 ps into the slices and +16.6 ps
out of them; the model-based boundary figures were not read in that run. The development hand-offs below used
other databases.

Hand-off, base revision
~~~~~~~~~~~~~~~~~~~~~~~

``make handoff REV=base`` with the default folders delivered the signed-off slice variant ``base_eco`` and the top
r17 with their sign-off runs (both SIGNOFF PASS) on 26 December, from a work tree of 5af65b8 whose records were
being edited (the manifest marks it dirty). It read back all 21 files and passed (READBACK PASS, 1 min 52 s, one
thread):

==========================  ==================================================================================
View                        Read back
==========================  ==================================================================================
``mud_slice.lef``           1 macro, 162.648 x 174.15 um, 226 pins (224 signal, VDD, VSS)
``mud_slice_*.lib``         1 cell, 226 pins and 6 buses, 330 arc sets, 660 arcs at each corner
``mud_slice.synth.v``       71 modules, 79,712 cells, 6 SRAMs
``mud_slice.v``             1 module, 80,243 cells, 6 SRAMs, 224 port bits
``calicut_mud.synth.v``     110 modules, 11,894 cells, 8 slices
``calicut_mud.v``           1 module, 16,311 cells, 8 slices, 346 port bits
``mud_slice.gds``           172 cells, top cell ``mud_slice``, 162.648 x 174.15 um
``calicut_mud.gds``         190 cells, 722.412 x 369.09 um, 8 slice instances, the slice cell with the same
                            790,038 shapes and 171 child cells as ``mud_slice.gds``
``mud_slice_*.spef``        4,485,586 lines, 79,920 nets, the three corners identical
``calicut_mud_*.spef``      1,163,838 lines, 17,164 nets, the three corners identical
SDC, both levels and modes  read on the final netlists at SS without a warning
sign-off runs               both SIGNOFF PASS; every delivered file that they read has their recorded checksum
==========================  ==================================================================================

Timing through the slice's Liberty models is optimistic at the boundary. On these databases the top's sign-off,
which reads the models, gives hold at FF of +53.3 ps into the slices and +35.0 ps out of them, where flat timing
(``make flat-timing``, both netlists and their parasitics) gives +43.7 ps and +19.5 ps. Allow 10 to 16 ps at FF
for it, or time the boundary flat. The cause out of the slices was found in the final revision (below): each
output's clock-to-output arc follows the slice's late path and keeps the 8 fF output load of the slice's
constraints, so that the top reads it about 16 ps slower than the slice's early path at the real load. The 5%
derate, which an earlier reading of the base took for the main cause, applies to the model's arcs in the top as
it does inside the slice in flat timing, and is common to both (runs/top-base-route.rst, section "Sign-off of r17",
and runs/top-final-route.rst, section "Why the models read hold out of the slices too well").

Hand-off, final revision
~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff REV=final TOP_VARIANT=final_eco`` delivered the slice slice-final-r1 (variant ``final``) and the
top's engineering change ``final_eco`` with their sign-off runs (both SIGNOFF PASS) on 26 December, from a work
tree of 7a61a85 whose sign-off records were being written (the manifest marks it dirty). It read back all 21 files
and passed (READBACK PASS, about 2 minutes, two threads). An earlier attempt that day, made while the top's
sign-off run was still in drc, failed as it must: that run's folder had no report yet.

==========================  ==================================================================================
View                        Read back
==========================  ==================================================================================
``mud_slice.lef``           1 macro, 162.648 x 174.15 um, 226 pins (224 signal, VDD, VSS), the same 224 signal
                            pins as each Liberty model
``mud_slice_*.lib``         1 cell, 226 pins and 6 buses, 330 arc sets, 660 arcs at each corner
``mud_slice.synth.v``       83 modules, 84,568 cells, 6 SRAMs
``mud_slice.v``             1 module, 86,007 cells, 6 SRAMs, 224 port bits
``calicut_mud.synth.v``     110 modules, 11,876 cells, 8 slices
``calicut_mud.v``           1 module, 16,599 cells, 8 slices, 346 port bits
``mud_slice.gds``           175 cells, top cell ``mud_slice``, 162.648 x 174.15 um
``calicut_mud.gds``         192 cells, 722.412 x 369.09 um, 8 slice instances, the slice cell with the same
                            848,966 shapes and 174 child cells as ``mud_slice.gds``
``mud_slice_*.spef``        4,827,871 lines, 85,653 nets, the three corners identical
``calicut_mud_*.spef``      1,192,211 lines, 17,458 nets, the three corners identical
SDC, both levels and modes  read on the final netlists at SS without a warning
sign-off runs               both SIGNOFF PASS; every delivered file that they read has their recorded checksum
==========================  ==================================================================================

On these databases the top's sign-off, through the slice models, gives hold at FF of +48.3 ps into the slices
and +41.6 ps out of them, where flat timing gives +38.7 ps and +26.1 ps: 9.6 and 15.5 ps, the same differences as
in the base revision to 0.1 ps (runs/top-final-route.rst, section "Sign-off of the change (top-final-eco)").

On the worst path out of the slices, ``u_slice7/out_data[21]``, the fast model's clock-to-output arc reads
232.0 ps at the top's load of 3.51 fF. The slice alone, without derate, reaches that pin by its early path in
222.3 ps and by its late path in 230.7 ps, both with the 8 fF that ``constraints/mud_slice.sdc`` sets on every
output; with the real load its early path takes about 215.9 ps. The model holds one arc for each output pin and
edge and no minimum arcs, and its values behave like the late path with that 8 fF kept inside them, so the load
counts twice at the top. Views written from constraints without the output load, and minimum arcs for hold, would
remove most of the difference; neither is in this release, so read hold out of the slices from flat timing.

Hand-off trial, base revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The engineering change ``base_eco`` was being rebuilt at the time, and ``views/variant`` did not yet exist, so the
trial delivered slice r12 (variant ``base``), whose views were then in ``views/``, with the top r16 and its partial
sign-off run:

.. code-block:: none

   make handoff REV=base HANDOFF_SLICE_VARIANT=base HANDOFF_TOP_SIGNOFF=build/signoff/top-r16-timing \
     HANDOFF_DIR=build/handoff-trial

It read back every view and passed (READBACK PASS, 1.9 minutes, 0.76 GB at most, one thread).

==========================  ==================================================================================
View                        Read back
==========================  ==================================================================================
``mud_slice.lef``           1 macro, 162.648 x 174.15 um, 226 pins (224 signal, VDD, VSS), obstructions on M1
                            to M6 and the threshold-voltage layers
``mud_slice_*.lib``         1 cell, 226 pins and 6 buses, 330 arc sets, 660 arcs at each corner
``mud_slice.synth.v``       71 modules, 79,712 cells, 6 SRAMs
``mud_slice.v``             1 module, 80,163 cells, 6 SRAMs, 224 port bits
``calicut_mud.synth.v``     110 modules, 11,894 cells, 8 slices
``calicut_mud.v``           1 module, 15,798 cells, 8 slices, 346 port bits
``mud_slice.gds``           172 cells, top cell ``mud_slice``, 162.648 x 174.15 um
``calicut_mud.gds``         189 cells, top cell ``calicut_mud``, 722.412 x 369.09 um, 8 slice instances, the
                            slice cell with the same 790,001 shapes as ``mud_slice.gds``
``mud_slice_*.spef``        4,484,874 lines, 79,840 nets, the three corners identical
``calicut_mud_*.spef``      1,152,805 lines, 16,651 nets, the three corners identical
SDC, both levels and modes  read on the final netlists at SS without a warning
==========================  ==================================================================================

The sign-off runs in this trial are slice-base (SIGNOFF FAIL, hold -5.2 ps at FF) and top-r16-timing (SIGNOFF
PARTIAL), so the trial shows the step working, not a signed-off hand-off. With the default top sign-off folder,
``build/signoff/calicut_mud-base``, the step fails as it must, because that run signed off r14's database.

Damaged copies were read back to show that the step fails on them: a LEF and a top GDS cut short, a Liberty model
and a synthesized netlist cut short, a SPEF cut in the middle of a net (38,903 ``*D_NET`` against 38,902 ``*END``),
an SDC whose reference register does not exist and one whose load names a port that does not exist. Each was
reported as FAIL, and the damaged Liberty and netlist also failed the comparison with the sign-off run's checksums.

The read-back does not compare layouts (no XOR of the slice in the top), does not read the SPEF with a parasitic
reader, and does not check the netlists against each other.

Open items
----------

``signoff/pending`` lists each open item with its figure, summarized here.

======================  ================================================================  ===================
Item                    Figure                                                            Run
======================  ================================================================  ===================
release run             release-5 of bb1e071: every level SIGNOFF PASS and every own      release-5,
                        check passed, on builds kept from earlier runs; the run from an   release-1
                        empty build has not been made; release-1 of 3688838 (top RTL
                        before the mends) had finished the base revision (PASS)
top hold margin         +5.9 ps (base) and +3.8 ps (final) at FF in release-5's top       release-5
                        sign-off; flat timing reads +5.8 and +3.8 ps
slice models            read boundary hold at FF 9.6 ps (into) and 15.5 ps (out) better   top-base-r17,
                        than flat timing in both revisions; out of the slices each        top-final-eco
                        clock-to-output arc follows the slice's late path and keeps the
                        views' 8 fF output load
CI's slice placement    54.1% utilization against 50 to 54%, from CI's placement          CI run of f069d97
                        settings (the flow's placement reads 52.6%)
======================  ================================================================  ===================
