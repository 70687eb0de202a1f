Top on early slice views, base revision
---------------------------------------

The slice's detailed routing takes over an hour at 8 threads, so the top was taken on from views written from
the slice's global route (``make early-views``, run slice-base-r6): the abstract, whose pins and supply straps
are those of the routed slice, and Liberty at three corners with estimated wires. Their clock insertion delay is
301 ps (minimum) to 387 ps (maximum) at SS. Figures that rest on these views are estimates.

r8 (19cf349) placed, built its clock tree and routed globally. Its tree delivers the clock to the top's registers
about 1,020 ps after the port, because each slice clock pin must lead the top's registers by the slice's own
insertion delay and the slices lie up to 700 um from the clock port. Hold repair after the tree used 3,157
buffers, most on the feed and deskew paths, and left one endpoint at -3.0 ps. In functional mode after the tree
(``make timing TIMING_STAGE=4_cts``) 84 endpoints missed setup, all of them feed ports into the deskew FIFO
entries' clock-gate enables::

   Startpoint: feed0_slot (input port clocked by core_clk)
   Endpoint: u_deskew/g_feed[0].u_fifo/g_entry[11].u_gate/u_icg (clock gating-check end-point)
                     1021.2 1021.2   clock network delay (propagated)
                      400.0 1421.2 ^ input external delay
   ... eight hold buffers on the input stem, 180 ps ...
                            1909.5   data arrival time
                      868.5 1777.5   clock network delay (propagated)
                            -217.2   slack (VIOLATED)

The gates' clock pins lie about 150 ps ahead of the registers they feed, and the stem that also feeds the entry
flops carried the hold buffers. The deskew now registers valid, strobe and sample at the ports (9558171), so every
gate enable starts from a flop.

The flow's own setting leaves ``scan_en`` and ``test_mode`` free, and its repair spent most of its setup effort on
paths from ``scan_en`` to some 4,000 scan-enable pins (-1,363 ps in that setting, none in either sign-off mode,
where both are held by case analysis). This wastes repair time at the top and is still open.

r9 (9558171), in a separate build folder, placed with -68.0 ps (48 endpoints, the feed 0 FIFO's count and select
flops before any repair). The feed ports left the worst list after its clock tree, but the tree itself is now the
top's main fault. At FF the top's registers receive the clock between about 520 and 860 ps after the port, and
neighbours on one chain can be 260 ps apart, so hold repair stopped at -127.1 ps on scan hops and setup missed by
-139.0 ps on the deskew's pop paths (152 endpoints in functional mode)::

   Startpoint: u_status_handshake/dst_data[26]$_DFFE_PP_   596.7 clock network delay (propagated)
   ... seven hold buffers ...
   Endpoint: u_status_handshake/dst_data[2]$_DFFE_PP_/SI   855.6 clock network delay (propagated)
                                                           -127.1 slack (VIOLATED)

The tree builder puts the eight slice clock pins and the clock gates on one macro tree and delays the register
tree behind it to honour the slices' insertion delay, with coarse balancing across branches. The next run builds
the top's tree in two parts: the register tree alone, with the slice clock pins taken off the net as the slice's
flow does with its SRAMs, and then each slice pin driven from a tap of that tree chosen so that it leads the
registers' mean arrival by the slice's insertion delay. r8's global route had no overflow; its detailed route was
still running when this record was written.

Two-part tree (r10 to r12)
~~~~~~~~~~~~~~~~~~~~~~~~~~

The clock plan was first tried on r9's placement (trials in a scratch folder, slice clock pins held back, timing
before repair, placement parasitics). The register tree alone, with the stock settings, put the top's registers
between 644 and 1,032 ps at SS (346 to 620 ps at FF), hold at -317.5 ps: its late tail is a few leaf clusters in
the corners of the west strip, reached through long buffered detours around the slices. Without the
obstruction-aware mode the spread was 679 to 869 ps (365 to 501 ps at FF) and hold -123.1 ps. Sink-clustering
settings (diameter 25 and 40 um, 12 and 20 sinks) and a 60 um buffer distance did no better. The trunk
(``flow/slice_clock_trunk.tcl``) then balanced the slice pins in one delay stage: pins at 409.8 ps against a
register mean of 741.2 ps, a lead of 331.4 ps for an insertion delay of 344 ps.

The same trial showed the flow's repair spending itself on scan-enable paths: at one core period, 3,957 paths
from ``scan_en`` to scan-enable pins missed by up to 909.9 ps. The flow's constraints now bound paths from
``scan_en`` and ``test_mode`` at ten core periods (63545cd); the placement's worst slack then read -68.0 ps, as
r9's did without those paths.

r10 (63545cd) was built from synthesis on early views written from the slice's r7 global route, without the
obstruction-aware mode. After its tree and repair: setup -39.0 ps (``u_merge_out`` clock-gate enable), hold +5.0 ps
in the flow's estimate, 2,708 hold buffers; register arrivals 669 to 936 ps at SS (364 to 558 ps at FF), pins at
409.8 and 225.8 ps, leads of 334 ps at SS and 197 ps at FF. The first global route needed 19 extra iterations to
reach no overflow; the incremental route after repair then stopped (GRT-0232). The tree had driven the west
strip's copy gate (``u_core_config/u_copy_gate``, at x = 11.6 um) from a buffer legalized into the first vertical
channel at x = 188 um, a wire straight across slice 0, where no horizontal layer is free. The spread it showed was
not the routed one, so the obstruction-aware mode is back (5b1ab08).

r11 (5b1ab08) reran the tree on r10's placement and was stopped in global routing: ``cts_post`` had read the
constraints before estimating parasitics, so each port's reference register was picked without wires, a deskew
input flop 245.6 ps later than the mean at SS, and that choice stood in every later stage's SDC. The trunk also
balanced against a mean of its own making (741 ps) rather than sign-off's (697.8 ps), from which the port budgets
count. Both are fixed in 6b4abe2.

r12 (6b4abe2) is built from synthesis on early views written again from the slice's r8 global route (insertion
delay 325.4 ps at SS, 192.3 ps at FF).
Its trunk balanced the slice pins in one register stage and two trunk stages: a lead of 328.3 ps against the
views' 325.4 ps. After the tree's repair the flow's estimate read setup -26.2 ps (the merge output's clock-gate
enable) and hold +5.0 ps, with 3,375 hold buffers. Global routing with the platform's reserve above M3 overflowed
at the merge output stages in the channel between the slice rows (x about 328 to 350 um, where cells fill 65 to
75% of the area); with an adjustment of 0.15 on M4 to M7, 21 tracks of overflow were left and allowed through to
detailed routing (f1ec0d0). The repair after that route (r12d) ran 57 minutes, stalled on hold at -226.5 ps, and
after antenna repair the routes were gone (EST-0005), so the stage wrote nothing. r12e skipped both repairs and
reached detailed routing (about 3,880 violations at 30% of the first iteration); it was cut off there when its
machine was shut down, and its build folder was lost with the machine. The top has no routed database yet.

r13 (becd69c to 42a4660)
~~~~~~~~~~~~~~~~~~~~~~~~

r13 is built from synthesis on early views written from the global route of the slice's r9 (insertion delay
328.0 ps at SS, 242.5 ps typical, 194.1 ps at FF), with the top placed at a density of 0.35 instead of 0.60 and
inverters and buffers on constants folded into tie cells (19 at the top). A trial on the planned views had shown
the channel's peaks fall from 58 to 61% of the area to 34 to 40%, in 10 um bins, and the global route of the
placement need a quarter less wire (262 mm against 344 mm). From synthesis to the start of detailed routing took 35
minutes at 7 threads.

.. list-table::
   :header-rows: 1

   * - Figure
     - After the tree and repair
     - After global route (no repair)
   * - trunk
     - registers 671.9 ps, slice pins 343.9 ps: lead 328.0 ps for 328.0 ps, after one register stage and two trunk
       stages
     -
   * - worst setup slack, SS
     - -34.6 ps (``u_merge_out/u_main_gate`` enable)
     - -44.0 ps, 29 endpoints
   * - worst hold slack
     - +5.0 ps, 3,523 hold buffers
     - -106.0 ps at FF, 235 endpoints
   * - slew
     -
     - 44 pins over 320 ps (worst 480 ps)
   * - global routing
     -
     - no overflow; M2 12.2%, M4 10.7%, M6 4.3% of their tracks

The setup misses are clock-gate enables: ``llr_ready`` to the merge output's main gate, and the core reset
register to the deskew FIFO entries' gates. Both gates are clocked about 216 ps before the registers that they
feed, which leaves the enable about 150 ps of the period. The hold misses follow the tree's spread at FF once its
wires are globally routed: the deskew's input registers receive the clock at 644 ps against the registers' mean of
430 ps, so the feed inputs, already behind eleven hold buffers, miss by 105.7 ps::

   Startpoint: feed0_sample[1] (input port clocked by core_clk)
   Endpoint: u_deskew/sample_in[0][1]$_DFF_P_
    430.5  430.5   clock network delay (propagated)
    ... eleven buffers, 120.6 ps ...
    644.1  644.1   clock network delay (propagated)
                   -105.7   slack (VIOLATED)

A repair of slew and hold on the extracted routed wires, before the filler cells, was added to the route stage
(42a4660, 921687b). A trial on r13's global route, with the global route's estimate in place of the extraction and
detailed routing left out, inserted 24 buffers for slew and 628 for hold, and left hold at -27.8 ps on 10
endpoints (the deskew's feed inputs, RSZ-0064) and one slew miss. On the slice's routed r11, whose extracted hold
read -42.1 ps, it inserted 5 hold buffers (one scan-input hop left at -42.1 ps, RSZ-0064), but its detailed route
over the routed database reported 944,366 violations at 30% of its first iteration and 1,504,906 at 60%, so it was
stopped and the step withdrawn. A metal-only repair that keeps the other nets' wires is still to be written.

r13's detailed routing reached 32 violations after iteration 6 (95 minutes at 7 threads); its first stubborn-tile
iteration then grew from 10 to 29 GB and pushed the slice's routing beside it out of memory (signal 9). Rerun with
the router's end iteration at 7, which the router counts inclusively, it reached iteration 7 again and was itself
killed for memory (the top ran with the higher OOM score, so that the slice survived). The top now stops after
iteration 6 (DETAILED_ROUTE_END_ITERATION = 6). The third detailed route, from r13's global route, ran 1 h 55 min
at 7 threads (peak 11.7 GB) and ended with 32 violations, as the first had at iteration 6 (9,302, 1,361, 886, 73,
33, 33 and 32 after iterations 0 to 6). Filler cells went in without the withdrawn repair, and the finish stage
wrote 6_final.odb, its netlist and its extracted parasitics at 22:01. ``do-gds`` then merged the slice's r11 GDS into
6_final.gds (22:07). ``make check-layout`` on 6_final.odb met every target but two: the scan chain trace found
chain 16 ending on ``u_deskew/g_feed[2].u_fifo/g_entry[2].entry_data[23]`` rather than ``scan_out[16]``, with
2,148 scan flops on no chain (cause not yet found), and the slice clock lead was 327.7 to 354.6 ps against the
slice's 266.2 ps (slice pins 299.5 to 326.4 ps at SS, registers' mean 654.1 ps), because r13's trunk was balanced
to the early views' 328.0 ps, which counted the clock port's driver. The scan shift through the 18 chains and flat
timing were not finished when the session ended.

Sign-off of r13
~~~~~~~~~~~~~~~

The next session ran ``signoff run signoff/calicut_mud.toml -j 6`` on r13 (out ``build/signoff/top-r13``, with the
slice's r11 views, whose insertion delay is the corrected 266.2 ps). It was stopped after 73 minutes, during
``drc`` (127 windows read), because both levels' detailed routes beside it had left 6 GB of memory; ``drc``,
``levels``, ``goals`` and ``faults`` did not report. What did report:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Cause and what was done
   * - lock, size, design, equiv, placement, corners, constrained, exceptions, sdc, grid, rtl, bench, coverage,
       gatesim, mutants
     - pass
     -
   * - structure
     - fail
     - 8 constant ``ahb_hrdata`` bits and 19 unread AHB inputs not listed under ``[[allow]]``
   * - crossings
     - fail
     - the core's ``config_loaded`` and ``core_alive`` flags were listed without their register names, and an entry
       for scan_shift mode, which sign-off does not search, matched nothing; fixed in ad40503
       (``signoff --only crossings`` passes)
   * - parasitics, power, ir
     - fail, error
     - 8 nets without parasitics, on the chain port buffers whose names carried brackets (fixed in 5025605 after
       r13 was built); power and ir stopped on the same names
   * - electrical
     - fail
     - 86 pins over the 320 ps slew limit at SS, worst 600 ps on the input buffers of the slice scan feedthroughs
       (``scan_in[14]``: port on the south edge at x = 545 um, buffer 188 um north beside the slice pin); the
       top's global route had skipped repair since r12, and now repairs slew, capacitance and setup (b760d66)
   * - slack
     - open
     - setup -66.5 ps at SS on the same feedthrough (``scan_in[14]`` to ``u_slice7/scan_in[0]``); hold -22.2 ps at
       SS and -73.7 ps at FF from the slices' ``out_data`` into the merge stages' registers, 944 endpoints at FF:
       the slice clock pins led by 328 to 355 ps against the views' 266.2 ps, so the slices launch early
   * - clocks
     - fail
     - port skew 109.5 ps at SS against 45.5 ps: the deskew's input registers (``sample_in``, on the west edge)
       receive the clock at up to 763.6 ps against the mean of 654.1 ps; 57 of 219 port registers over
   * - macros
     - fail
     - the slice LEF differs from the one the top was built with (r9's early LEF, whose obstructions start at
       y = 0.247 um instead of 0.139 um)
   * - routing, lvs
     - open, fail
     - the 32 violations that detailed routing left (3 shorts of signal wires to VDD and VSS on M3), and one top net
       that touches the inside of ``u_slice0``, where the early LEF left 0.108 um of the slice's bottom edge
       unobstructed

The register tree's arrivals at SS, from sign-off's sink report (``timing/func/SS/sta.tsv``), by block:

.. list-table::
   :header-rows: 1

   * - Registers
     - Count
     - Earliest (ps)
     - Mean (ps)
     - Latest (ps)
   * - slot bus stages (``u_bus_col0`` to ``u_bus_col3``)
     - 444
     - 539.7
     - 564.9 to 626.0
     - 633.0
   * - merge stages
     - 1,152
     - 539.9
     - 644.2 to 674.8
     - 678.9
   * - deskew FIFO entries (behind their clock gates)
     - 1,600
     - 631.4
     - 653.2
     - 671.8
   * - deskew input registers (``sample_in``)
     - 96
     - 652.4
     - 709.9
     - 763.6
   * - status counters and handshakes
     - 131
     - 700.1
     - 716.3 to 725.8
     - 771.8
   * - all of the top's core-domain registers
     - 3,765
     - 539.7
     - 654.1
     - 773.0

The tree reaches the west edge through the register tree's branch that first runs east along the channel to
x = 451 um and back (``clkbuf_1_1_*_core_clk_regs`` to ``wire1210``), so the input registers on the west edge
come last; the clock-gate branches are balanced among themselves within 40 ps. A tree that follows the channels
from the clock port is still to be built.

r14
~~~

r14 is r13's RTL and outline with the fixes that r13's sign-off called for: the chain trace of ``check_layout``
follows up to 64 repair buffers a hop (4893bcc; hold repair had strung nine on one hop of chain 16, which the old
limit of 6 took for a broken chain), the global route repairs slew, capacitance and setup again (b760d66), and the
flow margins of d9b61b5 (setup 15 ps, slew 15%). It was built on the slice's r11 final views, whose insertion delay
(266.2 ps at SS) no longer counts the clock port's driver, copied into ``views-early`` (``make final
LEVEL=calicut_mud SLICE_VIEWS=early NUM_CORES=7``, 22:50 to 00:51). The GDS was merged again with the slice's r12
GDS once that existed (``do-gds`` with the slice's ``views``); r12's abstract is byte for byte r11's.

.. list-table::
   :header-rows: 1

   * - Stage
     - r13
     - r14
   * - after the tree (flow)
     - setup -34.6 ps, 3,523 hold buffers
     - 35 setup violators left (RSZ-0062), 3,243 hold buffers
   * - after global route (flow estimate, repair of slew and setup)
     - no repair; setup -44.0 ps
     - 39 buffers on 21 slew violators; setup -37.2 ps on ``u_merge_out/u_main_gate`` (llr_ready), 2 endpoints
       left; no overflow
   * - detailed route (7 threads, end at iteration 6)
     - 32 violations
     - 21 violations (9,286, 1,357, 970, 125, 39, 30, 21), 1 h 52 min, peak 12.1 GB
   * - ``make check-layout`` (on the routed database)
     - chain 16 and the slice clock lead missed
     - all targets met: chains 16 (3,763 flops) and 17 (116), 32 of 32 slice scan ports on their chains, 77 clock
       gates, SLVT 0.8%
   * - ``check-clock``, slice clock lead at SS (global-route estimate)
     - 327.7 to 354.6 ps against 266.2 ps
     - 276.5 to 299.8 ps against 266.2 ps (r12: 270.3 ps), within 45.5 ps; slice pins spread 23.3 ps
   * - top registers' clock arrivals (same)
     - 539.7 to 773.0 ps at SS in sign-off
     - 540.3 to 903.1 ps at SS (mean 666.9 ps), 337.9 to 634.7 ps at FF

A repair of the routed database (flow/eco_route.tcl, withdrawn in d0d1097) was tried on r14 before its sign-off:
it read the routed and filled database, took the 19 signal nets of the router's report, dropped the guides of the
18,058 nets that keep their wires and removed the 19 nets' wires. Its detailed route then reported 150,604
violations at 10% and 235,240 at 20% of its first iteration, and was stopped: the router does not take a routed
net without a guide as routed. With the guides kept (a trial on the slice's r11), it routes every net again.

Sign-off, ``signoff run signoff/calicut_mud.toml -j 9 --record`` on r14 with the slice's r12 views, beside the
slice's own run:

.. list-table::
   :header-rows: 1

   * - Check
     - r13 (stopped during drc)
     - r14
   * - structure, crossings, parasitics, macros
     - fail
     - pass (``[[allow]]`` entries for the ID register's zeros and the unused AHB inputs; crossings named by their
       registers; bracket-free buffer names; LEF as built)
   * - electrical
     - 86 pins over at SS, worst 600 ps
     - 5 pins over at SS, worst 438 ps on ``llr_ready``'s input buffer (the pin is at the east edge, y = 9 um,
       and the buffer 170 um north beside the merge output)
   * - slack
     - setup -66.5 ps; hold -73.7 ps at FF, 944 endpoints
     - setup -62.0 ps at SS (4 endpoints, ``llr_ready`` into the merge output's clock gates); hold -44.9 ps at FF
       (341 endpoints) and -21.0 ps at TT, ``u_core_config/slot_config`` to ``u_dealer/desc_shift`` and others
   * - clocks
     - port skew 109.5 ps
     - port skew 90.1 ps at SS against 45.5 ps (deskew input registers up to 697 ps, mean 607 ps)
   * - routing, lvs
     - 32 violations, 3 shorts and a short into ``u_slice0``
     - 21 violations; lvs finds the 2 shorts among them (``u_merge_col1`` on M2, one net to VSS on M3), none into
       a slice
   * - power, ir
     - stopped on the bracketed names
     - stopped: the slice's report did not exist yet, because the slice's run beside it had emptied its folder.
       Run again once it existed (``signoff run signoff/calicut_mud.toml --only power,ir --out
       build/signoff/top-power``): ir first stopped because no bump point lay on an M9 strap (the bump model
       counted the straps from the die's corner with VDD first; pdngen counts from the core's corner with VSS
       first, fixed in 50308ed); then power passed at 407.4 mW and ir read a static drop of 5.1% on VSS (35.8 mV
       at ``u_slice0``) and 4.2% on VDD (29.7 mV at ``u_slice6``) against 2%
   * - drc
     - not reached
     - 97,359 V6 spacing markers (V6.S.1-2-3) in the 541 windows that the command samples of 2,701 (done 2 h 16 min into the run):
       the top grid's M2-to-M7 via stacks are cut at pdngen's default pitch, where the slices' M6-to-M7 connection
       has a -cut_pitch; 807,597 markers in 19 rules that stock blocks break too are not judged
   * - levels
     - not reached
     - stopped in the full run on the slice's then missing report; ``--only levels`` afterwards: open, because
       the slice's r12 reads SIGNOFF FAIL
   * - passed
     - 
     - lock, size, placement, structure, design, equiv, parasitics, corners, crossings, grid, constrained,
       exceptions, sdc, rtl, macros, coverage, bench, gatesim, mutants, goals (20)

The run read SIGNOFF FAIL: failed power, ir, drc, lvs, clocks and electrical; open routing, slack and levels.

Flat timing of r14 with the slice's r12 (``make flat-timing REV=base NUM_CORES=2``: each mode and corner in an sta
session of its own, both levels' sign-off netlists and parasitics, the slice's read once for each of the eight
instances). Worst slack in ps:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - All setup
     - All hold
     - Registers, setup
     - Registers, hold
     - Into slices, setup / hold
     - Out of slices, setup / hold
   * - func, SS
     - -80.7
     - +3.3
     - +7.6
     - +3.3
     - +71.5 / +12.5
     - +44.4 / +50.1
   * - func, FF
     - +101.2
     - -44.9
     - +350.5
     - -44.9
     - +202.8 / -15.6
     - +162.1 / -30.8
   * - scan_shift, SS
     - +7,469.0
     - +9.6
     - +9,098.6
     - +9.6
     - +9,276.9 / +12.5
     - +9,460.9 / +61.1
   * - scan_shift, FF
     - +7,648.5
     - -35.4
     - +9,441.5
     - -35.4
     - +9,530.3 / -15.6
     - +9,684.7 / -4.7

The worst paths across the slice boundary (functional mode):

- setup into a slice, SS, +71.5 ps: ``scan_in[15]`` to ``u_slice7/u_corr/samples[42]`` (the chain feedthrough);
- hold into a slice, FF, -15.6 ps: ``u_bus_col0/data_out[29]`` to ``u_slice0/u_input/corr_data[29]``, through the
  slice's five input hold buffers, where the slice's register tree clocks the capture 438.5 ps after the port;
- setup out of a slice, SS, +44.4 ps: ``u_slice5/u_input/upper_q[13]`` to ``scan_out[10]``;
- hold out of a slice, FF, -30.8 ps: ``u_slice6/u_out/out_data[80]`` to ``u_merge_col3/u_out/spare_data[80]``.

The worst setup path between registers, +7.6 ps at SS, lies inside slice 2 (``u_qr/qr_b_re[26]`` to the filter's
``held_im[50]``), as in the slice's own sign-off; the worst overall setup is the ``llr_ready`` port into the merge
output's gates (-80.7 ps flat, where port budgets count from the mean arrival over every register, the slices'
included; -62.0 ps in the top's sign-off). Each session reported 6,713 drivers without parasitics; on the slice
alone, 808 of its 809 are the clock tree's dummy loads (``clkload*``), whose outputs drive nothing, and the last is
the unread ``test_mode`` input, so the eight slices account for 6,472 of them. The top's remaining 241 were not
listed.

Scan shift on the routed netlists of r14 and r12 (``make scan-shift REV=base``): all 18 chains pass, none of the
shifted bits wrong (chains 0 to 15 through the slices, 4,636 flops each; chain 16, 3,763 flops, inverting; chain
17, 116 flops on the fabric clock). The same run on r13 with r11 had passed too.

r15
~~~

r15 is the first build with the top's own clock structure (``flow/top_clock_tree.tcl``, physical design guide
"Clock tree"), on the RTL of 2d146d1, in which ``llr_ready`` reaches only flop D pins, and with the pins of the
feeds and the LLR port gathered at the row channel's height, the new M8/M9 mesh with its V6 cut pitch, a hold
margin of 15 ps at the top and no cap on detailed routing (inputs of a667c65). It was built on the slice's r12
views (``make cts LEVEL=calicut_mud SLICE_VIEWS=built NUM_CORES=4``, 05:11 to 05:31, then the global route at 8
threads, 13 minutes and 2.9 GB).

The spine starts at (364.09, 0.14) um and reaches the row channel at y = 184.54 um. Before the tree, 637 sinks
went to the west strip's group, 119 to the east strip's, and 105, 125, 119 and 111 to the four columns. The balance
added 168 delay buffers and put the registers at 604.4 to 634.1 ps at SS (late arrivals, placement estimate),
with the four columns' slice leads within 2.9 ps of the slices' 270.3 ps. Hold repair after the tree found 703
endpoints, the worst -77.0 ps at ``u_deskew/sample_in`` (the feeds' minimum input delay of 0 counts from the
reference register's early latency, while the capture register takes its late latency, so 5% OCV on about
580 ps costs every input port about 60 ps), and inserted 1,436 buffers, against 3,243 in r14.

Global routing needed its extra iterations, and it cleared its overflow once it had dropped the spine's
double-width rule on the four short nets from the column buffers to the slice pins, which end in the slices' pin
band (GRT-0273). It then ended with no overflow.

.. list-table::
   :header-rows: 1

   * - After global route (flow estimate)
     - r14
     - r15
   * - setup (``make timing``, both corners)
     - -37.2 ps on ``u_merge_out/u_main_gate`` (llr_ready)
     - +30.8 ps, worst ``llr_ready`` to ``u_merge_out/out_data[94]`` (a D pin); no violator
   * - hold
     - repaired after the tree only
     - +2.4 ps; no violator
   * - slew and capacitance
     - 39 buffers on 21 nets
     - 44 buffers on 25 nets, then no violator
   * - top registers' clock latencies at SS (``make check-clock``)
     - 540.3 to 903.1 ps (mean 666.9 ps)
     - 523.3 to 574.2 ps, spread 50.9 ps (mean 539.7 ps)
   * - the same at FF
     - 337.9 to 634.7 ps
     - 322.8 to 362.9 ps, spread 40.1 ps (mean 335.4 ps)
   * - slice clock pins and their lead at SS
     - lead 276.5 to 299.8 ps against 266.2 ps, pins spread 23.3 ps
     - lead 266.7 to 273.7 ps against 270.3 ps, pins spread 7.0 ps
   * - the same at FF
     - not recorded
     - lead 163.7 to 168.8 ps against 166.6 ps, pins spread 5.1 ps

``make check-clock`` now also holds the top's registers to a spread of 60 ps at each corner, so that the port
registers keep margin on sign-off's 45.5 ps of port skew; on r14's routed database it reads 221.3 ps at SS.

Detailed routing of r15 (8 threads, no cap, 06:05 to 07:36) was stopped after its second pass, because it was
not converging as r14's had:

.. list-table::
   :header-rows: 1

   * - Pass
     - r14
     - r15
   * - 0
     - 9,286
     - 13,059 (36 minutes)
   * - 1
     - 1,357
     - 4,928 (50 minutes): 1,538 M3 shorts, 643 M3 spacing, 1,254 M5 rect-only, 198 M6 spacing

The rect-only faults come from wires of two widths meeting on M5, which only the spine's double-width rule made,
and the M3 shorts lie where those wide wires cross the narrow tracks. r16 reruns the tree on r15's placement
with the rule at double spacing alone (the tree builder's own rule on ASAP7) and with the four short nets at the
slice pins left without it.

r16
~~~

r16 reran the tree on r15's placement with the spine at double spacing alone (040eab0), which gives the same
placement estimate, so that the balance came out as in r15 (168 delay buffers, 1,436 hold buffers). Global routing
now took 38 seconds with no overflow and no net losing its rule. At global route (flow estimate): setup +19.5 ps,
hold +1.6 ps, no slew or capacitance violator.

.. list-table::
   :header-rows: 1

   * - ``make check-clock`` at global route
     - r15 (double width)
     - r16 (double spacing)
   * - top registers at SS
     - 523.3 to 574.2 ps, spread 50.9 ps, mean 539.7 ps
     - 596.1 to 639.8 ps, spread 43.7 ps, mean 614.5 ps
   * - slice pins and lead at SS
     - pins 266.0 to 273.0 ps, lead 266.7 to 273.7 ps
     - pins 330.1 to 335.2 ps, lead 279.3 to 284.4 ps (against 270.3 ps)
   * - top registers at FF
     - 322.8 to 362.9 ps, spread 40.1 ps
     - 389.2 to 430.1 ps, spread 40.9 ps
   * - slice pins and lead at FF
     - pins 166.6 to 171.7 ps, lead 163.7 to 168.8 ps
     - pins 226.7 to 230.4 ps, lead 175.3 to 179.0 ps (against 166.6 ps)

The spine at single width reads about 60 ps slower to the slice pins at SS than at double width in the
global-route estimate, and the slices' lead came out 9 to 14 ps long, since the balance was struck on the
placement estimate, which knows no rule; the registers' spread stays under 45 ps at both corners.

.. figure:: calicut_mud_base_r16_clock.png

   r16 at global route, drawn by ``scripts/clock_picture.tcl``: the slices' outlines, the spine's buffers
   (green, ``clkspine_*``) at the port, up the middle channel and along the row channel, and the balance's delay
   stages (yellow, ``clkdelay_*``), most of them beside the west strip's deskew, whose leaves the tree reaches
   first.

Detailed routing of r16 (8 threads, no cap) converged more slowly than r14's. The first attempt, from 07:46,
ended with the session after pass 3. The second, from the same global route at the same thread count, gave the
same counts pass for pass, and was stopped during iteration 8, the router's first on stubborn tiles, which took
25 GB where the others had taken 11.5 GB:

.. list-table::
   :header-rows: 1

   * - Pass
     - r14
     - r16
   * - 0
     - 9,286 (M3 shorts 416, M3 spacing 737)
     - 11,888 (M3 shorts 1,969, M3 spacing 1,160), 35 minutes
   * - 1
     - 1,357 (135, 304)
     - 3,148 (1,502, 624), 45 minutes
   * - 2
     - 970 (97, 266)
     - 2,748 (1,367, 483), 36 minutes
   * - 3
     - 125
     - 280 (94, 111), 21 minutes
   * - 4
     - 39
     - 73 (M3 shorts 10, M3 spacing 54, end-of-line 4, M2 short 1, rechecks 4), 13 minutes
   * - 5
     - 30
     - 54 (11, 42, 1), 4 minutes
   * - 6
     - 21
     - 52 (11, 40, 1), 3 minutes
   * - 7
     - not run
     - 52 (11, 40, 1), 3 minutes

Every other class falls as it did in r14, but about 1,400 more M3 shorts stayed through passes 0 to 2, and pass 3,
which changes the router's ripup mode, cleared most of them. From pass 6 on, 52 faults stay, all on M3. The route
therefore now ends after pass 7 (the Makefile's ``ROUTE_END_ITERATION`` for the top), which writes the
database and the router's report with their places; the engineering change is to route them. That third
attempt, from the same global route at 8 threads, gave the same counts again and ended after iteration 7 with
52 faults (2 h 46 min, 12.4 GB peak): 40 metal spacing, 11 shorts and 1 end-of-line keep-out, all between a
signal net and the grid (47 with VSS, 5 with VDD), 33 in the west strip and 19 in the row channel. The router's report after pass 5 (``-drc_report_iter_step 5``) gives the places of the 54 faults then left.
Every one lies between a signal net and the grid on M3, that is, a landing pad of the M2-to-M7 via stacks (49
with VSS, 5 with VDD): 34 in the west strip (x under 20 um), beside the deskew and the gathered feed pins, and 20
in the row channel (y from 180 to 188 um), beside the gathered LLR pins, the merge and the spine. Both are the
places that the pin gathering of 176098f made denser. The stacks' M3 pads (read from the global route's database) are bars of 496 x 34 nm across the vertical M3
tracks, one at every crossing of a rail with an M7 strap of its net: under each strap, a column about 0.5 um wide
in which no M3 track runs through, at 4.32 um pitch for each supply. The 34 west-strip faults sit at the VSS
columns (x near 5.5, 9.9, 14.2 and 18.5 um). Why VSS's columns take nine faults in ten is not yet known. The
cut arrays, 1 x 7 cuts at 78 nm, are what make the pads wide; a rail crossing carries little current, so fewer
cuts (pdngen's -max_columns on the M2-to-M7 connection) would free most of those tracks. That changes the grid,
and with it the top's floorplan and every later stage. The spine's rule is ruled out, since r15 and r16
show the same M3 counts. The grid's shapes on M3 to M6 neither overlap nor come within 36 nm of each other
between VDD and VSS (checked on the floorplan's database). Compared with r14, the stacks' M2-to-M3 and M3-to-M4
arrays now have 7 cuts at 78 nm where they had 15 at 36 nm and 10 at 58 nm, and the cell area within 5 um of the
west edge, where the feed pins are now gathered, is twice r14's (112.6 against 53.3 um2 between y = 130 and
240 um).

r16 routed: clock and sign-off timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make final`` wrote r16's fill, extraction and GDS from the route with its 52 faults (10 minutes). The picture
r16's layout picture (since replaced by r17's) was drawn from its DEF by ``scripts/layout_picture.py`` with every layer; the
M8/M9 mesh covers most of the top's own area.
``make check-clock`` on ``6_final.odb`` with ``6_final.spef`` met every target:

::

   check_clock_boundary: pass top register clock spread: 3765 registers from 508.1 to 563.2 ps at slow, spread 55.1 ps (at most 60.0 ps), extracted (6_final.spef)
   check_clock_boundary: pass slice clock lead: pins lead the top's registers (mean 534.6 ps) by 254.7 to 260.8 ps, slice insertion 270.3 ps (6_final.odb), within 45.5 ps
   check_clock_boundary: pass top register clock spread: 3765 registers from 338.1 to 373.9 ps at fast, spread 35.8 ps (at most 60.0 ps), extracted (6_final.spef)
   check_clock_boundary: pass slice clock lead: pins lead the top's registers (mean 350.8 ps) by 159.5 to 164.5 ps, slice insertion 166.6 ps (6_final.odb), within 45.5 ps

Sign-off's timing checks ran on their own, ``signoff run signoff/calicut_mud.toml --only
parasitics,slack,clocks,electrical,corners,grid -j 4 --out build/signoff/top-r16-timing`` (6 minutes), with the
slices timed by slice r12's views as the top was built:

.. list-table::
   :header-rows: 1

   * - Figure
     - r14
     - r16
   * - setup, SS
     - -62.0 ps (llr_ready into the merge output's gates)
     - +50.2 ps
   * - hold, FF
     - -44.9 ps on 341 endpoints
     - -9.7 ps on 1 of 8,670 (``u_reset/u_core_sync/stage2`` to ``u_reset/core_stage_n``), functional mode;
       +2.1 ps in scan shift
   * - port skew, SS
     - 90.1 ps (68 of 219 port registers over 45.5 ps)
     - 26.5 ps, none over
   * - clock slew, TT
     - 46.3 ps
     - 78.2 ps on 7 of 3,883 register clock pins, worst ``u_merge_col1/u_out/spare_valid``
   * - data slew, SS
     - 5 pins, worst 438 ps
     - 4 pins, worst 344.6 ps (``u_merge_col3/_109_/B1``)
   * - grid
     - pass
     - pass

``--only power,ir -j 3 --out build/signoff/top-r16-power`` (19 minutes) passed power at 407.4 mW, and ir met its
limit on the new mesh with 72 bumps a rail: 1.16% on VDD (8.1 mV, at u_slice3) and 1.09% on VSS (7.64 mV, at
u_slice6) against 2%, where r14 read 5.1% and 4.2%. The physical design guide's estimate for the mesh alone was
0.35%; the rest is the slices' own drop and the M7-to-M2 path. ir failed only on its pending row, which is now
removed. ``make scan-shift REV=base`` passed every chain of r16's and slice r12's routed netlists (18 of 18).
``scripts/flat_timing.sh`` with the top's and slice r12's sign-off netlists and parasitics, in the functional
mode:

::

   flat_timing: func slow setup            7.6 ps  ok
   flat_timing: func slow hold             5.1 ps  ok
   flat_timing: func fast setup          176.9 ps  ok
   flat_timing: func fast hold            -9.7 ps  FAIL
   flat_timing: func fast hold_into       39.5 ps  ok
   flat_timing: func fast hold_out        16.9 ps  ok
   flat_timing: func fast setup TNS 0.0 ps, hold TNS -89.1 ps

The hold misses are the top's reset endpoint that sign-off also reports, and slice r12's own corr_data-to-samples
paths (-5.0 ps in every slice), which the slice's engineering change mends. The paths into and out of the slices,
-15.6 and -30.8 ps in r14, now meet hold. The scan-shift mode had not finished when this record was committed.
Not run on r16: routing (its 52 faults are known from the router), lvs (11 of them are shorts to the supplies)
and drc.


r17
~~~

r17 is built from synthesis on the views of the slice's engineering change (variant ``base_eco``, insertion delay
270.1 ps at SS and 166.4 ps at FF), with a fix for each miss that r16's sign-off and route left (commits 286c5c2
and 4f74e83):

.. list-table::
   :header-rows: 1

   * - r16 miss
     - Cause
     - Fix in r17
   * - 52 routing faults, all against the grid's M3 via pads
     - the M2-to-M7 stacks had 7 cuts across the M7 strap, so their V2 and V3 pads on M3 were 496 nm bars across
       13 vertical tracks under every strap at every rail
     - ``-max_columns 2`` on the M2-to-M7 connection: pads of 106 nm
   * - hold -9.7 ps at FF, ``u_reset/core_stage_n``
     - launched from column 1's register group and captured on column 0's, 77 ps later at FF; the tree's repair had
       met it on the placement estimate, the global route read +1.6 ps and the top's global-route stage repaired
       setup only
     - hold repaired on the global route's wires too, with the top's 15 ps margin
   * - clock slew 78.2 ps at TT on 7 pins
     - one BUFx12 leaf (``clknet_4_14__leaf_clkspine_reg_col1_clk_regs``) drove 8 flops over 82 um; the global
       route read 91.3 ps at SS
     - every register leaf over 50 ps at SS in the placement estimate is split after the tree
       (``flow/cts_post.tcl``)
   * - data slew up to 344.6 ps at SS on 4 pins
     - INVx1 drivers of 77 and 97 um channel nets and a port wire, which the global route read at 261 to 268 ps,
       22 to 29% below sign-off, within the 15% slew margin
     - slew margin of 30% at the top

A trial of the same scripts on slice r12's views (``build/top-r17-trial``, to global route) gave the same figures
as the build below to the tenth of a ps, and it found the clock step's first fault: the sequential filter that
the slice's hold uncertainties used does not exist in this OpenSTA, which stopped the final slice's tree too.

``make .../5_1_grt.odb LEVEL=calicut_mud REV=base SLICE_VIEWS=built NUM_CORES=8`` ran from synthesis to global
route in 25 minutes. The tree step split four leaves (60.3 to 70.3 ps at SS in the placement estimate, columns 1
and 2), and its repair added 1,568 hold buffers on 853 endpoints. The global-route stage buffered 32 nets for slew
(65 buffers) and repaired hold on 87 endpoints (87 buffers) to the 15 ps margin. Global routing ended without
overflow (6.70% of the tracks). ``make timing TIMING_STAGE=5_1_grt``:

::

   worst slack max 17.1
   worst slack min 15.0
   timing: setup violators 0 hold violators 0
   timing: slew violators 0 capacitance violators 0

The reset endpoint reads +16.8 ps at FF (r16: +1.6 ps). The slowest register clock pins in the same estimate are
the five of ``u_merge_col0``'s output stage at 61.0 to 62.9 ps at SS, a leaf that the placement estimate had kept
under 50 ps, so it was not split. r16's worst leaf read 91.3 ps at SS after global route and 78.2 ps at TT in
sign-off, which puts this one near 54 ps at TT against 60 ps.

Detailed routing ran alone among the routes on the machine, to the router's own end, at 10 threads (``make route
... NUM_CORES=10``), beside the slice's sign-off run: 8,138, 1,154, 616, 13, 1, 1 and 0 violations after
iterations 0 to 6, in 1 h 45 min, with a peak of 12.1 GB (r16: 52 faults held from iteration 6 on). ``make
final`` then wrote the fill, extraction and GDS. ``make check-layout`` on ``6_final.odb`` met every target
(utilization 7.3% placed, 8.1% routed; 17,164 routed nets up to M7, supplies up to M9).
``calicut_mud_base_r17_route.png`` is drawn from r17's DEF by ``scripts/layout_picture.py`` with every layer.
``make check-clock`` (run by check-layout, extracted wires) met every target:

::

   pass top register clock spread: 3765 registers from 511.5 to 566.5 ps at slow, spread 55.0 ps (at most 60.0 ps)
   pass slice clock lead: pins lead the top's registers (mean 535.5 ps) by 252.2 to 259.5 ps, slice insertion 270.1 ps
   pass top register clock spread: 3765 registers from 338.4 to 368.7 ps at fast, spread 30.3 ps (at most 60.0 ps)
   pass slice clock lead: pins lead the top's registers (mean 352.0 ps) by 158.1 to 162.9 ps, slice insertion 166.4 ps

Sign-off of r17
~~~~~~~~~~~~~~~

The first full run (started at 01:07 on 26 December) had passed 27 checks when the session stopped it in drc. The
run was repeated from the start on the same database (``6_final.odb`` with SHA-256 7d7dae21...), with the pending
rows of the checks that it judges taken out of the work tree:

::

   signoff run signoff/calicut_mud.toml -D slice_signoff=mud_slice-base_eco --record -j 6

It read **SIGNOFF PASS** after 3 h 15 min (04:35 to 07:50, beside the final slice's detailed route), from its log:

::

   PASS  slack        33 of 33 items passed, 1161 s
   PASS  clocks       16 of 16 items passed, 1331 s
   PASS  routing      6 of 6 items passed, 1810 s
   PASS  ir           2 of 2 items passed, 2205 s
   PASS  lvs          7 of 7 items passed, 2279 s
   PASS  mutants      2 of 2 items passed, 2488 s
   PASS  drc          3 of 3 items passed, 11453 s
           note: the deck ran on 541 of the die's 2701 windows; --seed draws others
           note: 943161 markers lie in 18 rules that stock blocks break too, and are not judged
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS calicut_mud-base: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The other 20 checks (lock, size, placement, structure, design, equiv, grid, bench, parasitics, electrical,
corners, crossings, macros, power, rtl, constrained, exceptions, gatesim, sdc, coverage) passed too. levels reads
the slice's report (``build/signoff/mud_slice-base_eco/report.json``: PASS). Figures from its ``report.json``:

=====================================  ==============================================================
Figure                                 r17
=====================================  ==============================================================
setup, worst (SS)                      +54.7 ps
hold, worst (FF; TT; SS)               +5.2 ps; +9.0 ps; +16.7 ps
clock slew, worst (TT)                 41.4 ps, ``u_merge_col0/u_out/spare_valid`` (at most 60 ps)
port skew (func, SS)                   25.1 ps, ``u_merge_out/out_data[97]`` (at most 45.5 ps)
data slew, worst (SS)                  291.2 ps, ``u_merge_col1/_224_/B1`` (at most 320 ps)
power                                  407.6 mW
IR drop                                1.16% (8.1 mV)
drc                                    0 violations in 541 sampled windows
routing                                0 violations
=====================================  ==============================================================

The worst hold at FF runs from ``u_deskew/vector_data[63]`` to ``u_bus_col0/data_out[63]``. drc samples 541 of
the die's 2,701 windows, so a fault in a window that it did not draw would not be seen. r14's run read 97,359 V6
markers in its windows; r17's read none in any judged rule.

The slice's Liberty models against flat timing, on the same databases: the worst hold in sign-off's
``timing/func/FF/sta.tsv`` with the endpoint (into) or the startpoint (out) on a slice pin, against the worst hold
through the slices' input and output pins in ``make flat-timing``. A second flat run at FF (26 December, 22 minutes on 3 threads) read ``constraints/calicut_mud.func.sdc`` and then
set the derate to 1.0 on every slice cell but the SRAMs and on every slice net, in a constraints file written for
the trial and not kept in the repository:

=============================  ===================  ===================  =====================
Hold at FF, functional mode    top with the models  flat                 flat, the slices
                                                                         without the derate
=============================  ===================  ===================  =====================
into the slices                +53.3 ps             +43.7 ps             +54.9 ps
out of the slices              +35.0 ps             +19.5 ps             +30.0 ps
=============================  ===================  ===================  =====================

The models read hold 10 to 16 ps better than flat timing, and the 5% on-chip-variation derate (early 0.95, late
1.05) is the main cause. The sign-off SDC puts it on every cell and net delay, and flat timing applies it inside the
slices too, where a model's arcs carry the slice's delays without it. Taking it off the slices moves flat timing
by 11.2 ps into the slices, past the models' figure, and by 10.5 ps out of them, which leaves 5.0 ps of the
outbound difference unexplained. The loads and slopes at which the model's output arcs were written are the
remaining candidate, and they were not examined here. The final revision's analysis (runs/top-final-route.rst,
section "Why the models read hold out of the slices too well") later found that the top derates the model's arcs
too, so the derate is common to both, and that the arcs follow the late path and keep the 8 fF output load. The top's sign-off through the models is therefore not enough on
its own at the boundary, and flat timing, which passes, is the check that decides it.

.. figure:: calicut_mud_base_r17_clock.png

   r17 routed, drawn by ``scripts/clock_picture.tcl`` (which now shows the clock nets' wires on every layer): the
   spine from the ``core_clk`` pin on the south edge up the middle channel and along the row channel, its ends in
   the west strip (deskew, dealer, configuration) and the east strip (merge output), and the taps to each
   column's bus stage, merge node and slices.

``make scan-shift REV=base`` on r17's and the slice variant ``base_eco``'s routed netlists (the script now takes
the slice from the variant that its views came from) passed all 18 chains with 0 bits wrong.

``make flat-timing REV=base`` (``scripts/flat_timing.sh``, the top's and the slice variant ``base_eco``'s sign-off
netlists and parasitics, each mode and corner in an sta session of its own) reads FLAT TIMING PASS:

::

   flat_timing: func slow setup            8.5 ps  ok
   flat_timing: func slow hold            11.1 ps  ok
   flat_timing: func fast hold             1.0 ps  ok
   flat_timing: func fast hold_into       43.7 ps  ok
   flat_timing: func fast hold_out        19.5 ps  ok
   flat_timing: scan_shift slow hold      16.7 ps  ok
   flat_timing: scan_shift fast hold       4.6 ps  ok
   FLAT TIMING PASS

The worst hold at FF, +1.0 ps, is the slice's own ``u_corr/samples`` endpoint, which reads +0.98 ps in the
slice's sign-off. The 4 to 6 ps that a block can lose in flat timing did not show here, but the margin is thin,
and the flow's hold uncertainty on those flops (flow/cts_post.tcl) serves only rebuilt slices.
