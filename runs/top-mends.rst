Top RTL mends and their tests (top-mends-place)
-----------------------------------------------

Two faults in the top's RTL, shared by both revisions, were found at the ports of ``calicut_mud`` after
release-1 and mended in the commit that adds this record.

A counter read that met the ERROR of a clear snapshot-valid flag ended with OKAY when the first snapshot
arrived at the edge between the ERROR's two cycles, because ``mud_ahb_slave`` decoded the response in every
cycle from the live flag. The ERROR term now stays true in the second cycle. A full feed FIFO refused the write
in the cycle in which its head popped, so a valid gap of 15 cycles less the skew on the latest feed lost one
sample on every early feed and paired the feeds one index apart from then on. ``mud_feed_fifo`` now takes the
write when its head pops. The slice's output FIFO and the skid buffers hold their writers back by credits or by
ready, so they do not lose a write and were left as they are.

The bench gained the run ``+test=counter_error,feed_gap`` (doc/verification.rst, section "Runs"), on the 27
December work tree, each build with ``tests/run_bench.sh``:

=======================================  ======================================  =================================
Run                                      RTL of 1c8d344 (before the mends)       Mended RTL
=======================================  ======================================  =================================
``counter_error``                        fail: in 8 of 17 trains the ERROR's     pass: 17 of 17 trains from ERROR
                                         second cycle showed ``ahb_hresp`` 0,    to OKAY, none ended with OKAY
                                         ``ahb_hreadyout`` 1 and the count       (seeds 1 to 13)
                                         (6 to 10 of 17 with seeds 1 to 13)
``feed_gap`` at skew 0, 3, 7 and 8       fail at each skew alone: the second     pass: 3,840 beats equal the
                                         slot differs from the model from beat   model's, counters 8, 0, 0, 0
                                         169 (vector 201, tag 0x001F)
the ten other runs                       pass                                    pass
final bench, 12 runs                     not run                                 pass
=======================================  ======================================  =================================

The bench times with the added run, measured side by side on the shared machine, were 19.4 s for the base's 11
runs (17.8 s without it) and 21.0 s for the final's 12 (20.7 s), against the runner's 40 s budget.

The FIFO's write enable now depends on the deskew's pop decision and drives the entries' clock-gate enables. The
top of the mended RTL was placed against the planned slice views (``make place LEVEL=calicut_mud REV=base``,
4 threads), and ``make timing`` on its 3_place.odb read setup +1.4 ps (at a slice's scan output) and hold +0.2 ps
before hold repair, with no setup violator. The worst path into the 64 FIFO clock-gate enables, from
``u_deskew/g_feed[3].u_fifo/count[2]`` through the pop decision to ``g_entry[2].u_gate``, has +69.3 ps at SS with
ideal clocks and placement parasitics, and the worst path in the deskew +46.8 ps (into a FIFO's read select).
The routed top of the release run decides.

The reset bounds that the interface now gives in its Responses and First cycles tables were measured on the
mended RTL with a scratch testbench (not in the repository) that swept the phase of the two clocks in 1 ps steps
over 111,488 resets at fabric periods of 0.5, 1, 2.5 and 10 ns. Counter reads answered OKAY by 6 core cycles plus
7 fabric cycles after the later of the fabric's edge 5 and its seeing ``core_alive`` high, inside the documented
bound, and every ERROR took its two cycles.
