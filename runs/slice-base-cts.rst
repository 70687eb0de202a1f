Slice clock tree, base revision
-------------------------------

The first clock tree of the slice (r3, 52cc6a7 with the shallow dealer) was stopped during its hold repair,
which had stopped converging. Setup repair after the tree had ended at +0.07 ps with 45 buffers, but hold
repair started from 8,476 endpoints and, after about 2,500 buffers, kept adding a buffer an iteration while
the worst endpoint and the total stayed where they were::

   Iteration | Resized | Buffers | ... |   WNS   |   TNS     | Endpoint
           0 |       0 |       0 | ... | -57.845 | -19997.887 | u_slot_buffer/u_buf1_sram2/u_ram/wd_in[15]
        2400 |         |    2702 | ... | -31.137 |  -5500.717 | u_qr/u_store/old_im[4]$_DFF_P_/SI
        6400 |         |    6685 | ... | -31.137 |  -5341.041 | u_qr/u_store/old_im[4]$_DFF_P_/SI

A separate tree without repair (same placement) showed two causes. The clock gates' branches reach their flops
50 to 80 ps before the free register tree (the worst pair: 294 ps through ``u_qr/u_store/u_ring_gate`` against
375 ps, at SS), and the chains, stitched by location alone, crossed between such branches about 1,700 times, each
crossing a hold path across that skew. Second, the 20 ps hold margin made nearly every scan hop at FF a repair
target, since a hop between neighbouring flops has only a few ps of hold slack there.

.. list-table::
   :header-rows: 1

   * - Hold violators after the tree, before repair
     - ``SI``
     - ``D``
     - SRAM inputs
   * - stock tree
     - 1,731
     - 124
     - 39
   * - with ``-balance_levels``
     - 1,464
     - 102
     - 64

The next run (r4, 657955f) stitches each chain one clock group at a time, so that it crosses between branches
once a group (53 crossings in the two chains on the placement of r3), builds the tree with ``-balance_levels``,
and repairs hold to a 5 ps margin. The SRAM inputs still need about 50 ps of hold each, as expected for this
memory model.
