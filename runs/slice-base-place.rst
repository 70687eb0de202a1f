Slice placement, base revision
------------------------------

The first placement of the real slice RTL (r0) used the plan's outline of 122.1 x 132.3 um. Synthesis
gave 10,167 um2 of logic beside the SRAMs, 2.5 times the plan's 4,070 um2, and detailed placement failed
at 94.7% utilization::

   [ERROR DPL-0036] Detailed placement failed.   (292 cells could not be placed)

The units' own counts put the excess in the CMAC array (three units, about 2,760 um2), the QR sequencer
(2,280 um2 with a 1,152-flop working matrix), the on-the-fly correlator (1,760 um2, 32 accumulators and
eight squarers) and the output FIFO (970 flops). Each engineer cut flops where bit-exactness allowed, which
took off about 5%. The outline was therefore grown to 171.6 x 183.6 um (core 31,336 um2) for placement, and
the plan's 26,000-cell estimate is listed as missed. The outline is fixed only at RTL freeze.

In r1 the worst paths started at the slice's ``rst_n`` port, which had 545 ps of input delay and fanned out
unregistered to every control flop::

   Startpoint: rst_n (input port clocked by core_clk)
   Endpoint: u_qr/pivot[1]$_SDFFE_PN0P_
   -87.9   slack (VIOLATED)

The slice now registers ``rst_n`` once at the port (2039630), as it registers every other port. r2 then
met the placement goal:

.. list-table::
   :header-rows: 1

   * - Figure
     - r1
     - r2
   * - worst setup slack, SS
     - -87.9 ps
     - -16.1 ps
   * - total negative slack
     - -33.4 ns
     - -0.22 ns
   * - setup violators
     - 775
     - 28
   * - worst endpoints
     - ``u_qr`` from ``rst_n``
     - ``u_corr/squares``, ``u_corr/c_im``

The remaining 28 endpoints are the correlator's squarers and accumulators, 15 ps short. Hold shows -17.8 ps
before any hold repair, as expected at placement. Clock tree, routing and the SRAM hold buffers have not been
run.
