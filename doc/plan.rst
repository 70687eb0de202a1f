Calicut-MUD plan
================

Calicut-MUD is a multi-user MIMO detector for the return link of a multibeam gateway. It separates up
to four co-channel users that share one carrier across four adjacent beams. Four beam feeds arrive
from the channelizer at the 1.1 GHz core clock, one 24-bit complex sample per feed per cycle. The top
level aligns the feeds, forms one 96-bit vector a cycle and deals whole 512-vector slots round-robin
to eight identical detector slices (``mud_slice``). Each slice estimates the 4x4 channel and the noise
from the slot's 32-vector pilot preamble, computes a sorted MMSE-QR detector, and runs filtering and
successive cancellation on every data vector. The top merges the eight slices' LLRs onto one
valid/ready port towards the decoder pool. Configuration and status use a 32-bit AHB-Lite slave on
the 400 MHz fabric clock.

The design is built in ASAP7. Each slice is hardened once, with six 256x64 SRAMs, and placed eight
times under the top level, 48 SRAMs in all. Two revisions share outlines and pins: ``base`` for
today's burst format, and ``final``, which adds a 16-vector pilot midamble and per-user phase
tracking for the second half of the slot.

Targets
-------

Every target holds for both revisions, at SS 0.63 V 100 C with 5% OCV for setup and at SS and FF for
hold.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Target
   * - Core clock ``core_clk``
     - 909 ps (1.1 GHz), setup uncertainty 30 ps, hold 8 ps
   * - Fabric clock ``fab_clk``
     - 2.5 ns (400 MHz), asynchronous to ``core_clk``, setup uncertainty 75 ps, hold 8 ps
   * - Scan shift
     - 10 ns on both clocks, full scan, 18 chains at the top
   * - Port budgets
     - feeds 400 ps input delay; LLR port 450 ps output delay and 450 ps on ``llr_ready``;
       AHB-Lite 1.1 ns each way
   * - Throughput
     - one vector a cycle accepted; every slice finishes a slot within 4,096 cycles
   * - Threshold voltage
     - SLVT at most 25% of cells at each level, LVT unrestricted
   * - Slice outline
     - rectangle fixed at RTL freeze, final revision at 56% utilization, base near 52%
   * - Top outline
     - rectangle of about 2:1, channels between slices at most 10 um
   * - Routing layers
     - slice M1 to M6, top M1 to M7, M8 and M9 for power
   * - Static IR drop
     - 3% per rail in all: 1% inside the slice and 2% at the top, 2 mW per active SRAM

Size and the number of CMAC units
---------------------------------

``NUM_CMAC`` sets the number of complex multiply-accumulate units in each slice's filter, 2 to 4. The first
synthesis and placement of the full design (run slice-base-place-r2) gave 76,549 placed instances per slice
(cells, taps and SRAMs, 11,048 um2 of cells) and 34,195 at the top, about 647,000 in all against the plan's
217,000. The excess lies in every datapath unit and is recorded in runs/slice-base-place.rst.

Fewer units would come nearest the planned count, but two units take 4,337 cycles per slot (shell
simulation on the workload case, port always ready) against the limit of 4,096, so the dealer would drop
slots at full input rate. ``NUM_CMAC`` is therefore 3, the smallest count that sustains one vector a cycle:
the workload measures 3,081 cycles for the longest slot at the port. The QR sequencer uses units 0 and 1
alone, so units 2 and 3 are filter-only units with narrower operands.

RTL freeze
----------

The RTL and both outlines are frozen from the commit that carries this section. The ``final`` revision is the
frozen RTL with the patch in ``eco/``, built in the same outlines with the same pins. From here on an RTL change
names, in its commit, the report, review finding or failing test that calls for it.

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Core (um)
     - Die area (um2)
   * - ``mud_slice``
     - 0 0 162.648 174.15
     - 0.216 0.27 162.432 173.88
     - 28,325
   * - ``calicut_mud``
     - 0 0 722.412 369.09
     - 0.216 0.54 722.196 368.55
     - 266,635

The slice outline comes from the final revision's measured area at 55.5% utilization, and the top's from the
slice array with channels under 10 um; both derivations are in the physical design guide below.

RTL changes since the freeze:

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Called for by
   * - 9558171
     - the deskew registers each feed at its port before the FIFOs
     - run top-base-r8: 84 feed ports missed setup into the FIFO entries' clock-gate enables
   * - de217f3
     - the QR sequencer's pair entries are reset
     - sign-off's rtl check on run slice-base-r8: synthesis replaced an unreset flop that is always written as 1
       by a constant, and 37 registers differed from the RTL

.. include:: spec/top.rst

.. include:: spec/slice.rst

.. include:: spec/midamble.rst

.. include:: spec/arithmetic.rst

.. include:: spec/physical.rst
