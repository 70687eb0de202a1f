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

A slice is planned at about 80,000 cells in the base revision and 84,000 in the final revision, whose midamble
adds about 5%. With the top's 9,000 cells of its own logic the block is planned at about 649,000 cells in the
base and 681,000 in the final revision. The slice's sign-off limits set ``cells`` to twice the corrected 84,000
(168,000).

This plan corrects the architects' estimate of about 26,000 cells a slice, 217,000 in all. The first synthesis of
the full design came out at about three times the slice estimate (run record slice-base-place), with
``NUM_CMAC`` already at its smallest workable value (below), so the planned size was corrected rather than the
design changed. In run slice-base-r12 (RTL of commit de217f3) the slice synthesizes to 79,706 standard cells
beside the six SRAMs. The table lists them by unit, each with its submodules, from the design hierarchy in that
run's synthesis report (``synth_stat.txt``).

.. list-table::
   :header-rows: 1

   * - Unit
     - Instance
     - Cells
     - Area (um2)
   * - filter, with its three CMAC units (8,517, 7,986 and 5,067 cells)
     - ``u_filter``
     - 25,744
     - 3,235.5
   * - QR sequencer, with its matrix store, results, noise estimate and two reciprocal units
     - ``u_qr``
     - 19,960
     - 2,610.3
   * - pilot correlator
     - ``u_corr``
     - 15,154
     - 1,767.8
   * - successive cancellation
     - ``u_sic``
     - 6,872
     - 833.9
   * - LLR
     - ``u_llr``
     - 6,515
     - 785.9
   * - output FIFO
     - ``u_fifo``
     - 2,765
     - 454.3
   * - slot reader
     - ``u_reader``
     - 1,009
     - 103.7
   * - output port
     - ``u_out``
     - 636
     - 75.2
   * - input
     - ``u_input``
     - 483
     - 65.5
   * - descriptor deserializer
     - ``u_desc``
     - 262
     - 32.9
   * - slice control
     - ``u_ctrl``
     - 178
     - 23.2
   * - buffer control
     - ``u_buffer_ctrl``
     - 79
     - 10.0
   * - slot buffers, SRAMs aside
     - ``u_slot_buffer``
     - 43
     - 4.5
   * - slice top level
     - ``mud_slice``
     - 6
     - 0.7
   * - total
     -
     - 79,706
     - 10,003.3

The architecture's size estimate went wrong mainly in the QR sequencer and the pilot correlator, which it takes
as a user of the CMAC array with one reciprocal square-root unit and as sign flips and adds, but which synthesize
to 35,114 cells together, more than its 26,000 for the whole slice.

``NUM_CMAC`` sets the number of complex multiply-accumulate units in each slice's filter, 2 to 4. Fewer units
would make a smaller slice, but two units take 4,337 cycles per slot (shell simulation on the workload case,
port always ready) against the limit of 4,096, so the dealer would drop slots at full input rate. ``NUM_CMAC``
is therefore 3, the smallest count that sustains one vector a cycle: the workload measures 3,081 cycles for the
longest slot at the port. The QR sequencer uses units 0 and 1 alone, so units 2 and 3 are filter-only units
with narrower operands.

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
