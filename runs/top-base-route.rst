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
