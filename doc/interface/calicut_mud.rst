Top-level ports
---------------

``calicut_mud`` has no parameters. Feeds and the LLR port are synchronous to ``core_clk``, the AHB-Lite
port to ``fab_clk``. The two clocks are asynchronous, at any ratio of their periods. Every output comes from a flop, except
``ahb_hreadyout``, ``ahb_hresp`` and ``ahb_hrdata``, which are decoded from flops of the slave.

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 12 53

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 909 ps; 10 ns in scan shift
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low, asserted asynchronously, released through a synchronizer
   * - ``fab_clk``
     - in
     - 1
     -
     - fabric clock, 2.5 ns; 10 ns in scan shift
   * - ``fab_rst_n``
     - in
     - 1
     - async
     - fabric reset, active low, asserted asynchronously, released through a synchronizer
   * - ``feedN_sample`` (N = 0 to 3)
     - in
     - 24
     - core
     - beam N sample, I at [23:12] and Q at [11:0], two's complement
   * - ``feedN_valid``
     - in
     - 1
     - core
     - the sample is taken in this cycle
   * - ``feedN_slot``
     - in
     - 1
     - core
     - with ``feedN_valid``: the sample is the first of a slot on beam N
   * - ``llr_valid``
     - out
     - 1
     - core
     - a beat is on ``llr_data`` and ``llr_tag``
   * - ``llr_ready``
     - in
     - 1
     - core
     - the beat moves in a cycle with ``llr_valid`` and ``llr_ready`` high
   * - ``llr_data``
     - out
     - 96
     - core
     - user u at [24u+23:24u], LLR i of user u at [24u+6i+5:24u+6i], 6-bit two's complement
   * - ``llr_tag``
     - out
     - 16
     - core
     - slot sequence number [15:4], active-user mask [3:0]
   * - ``ahb_hsel``
     - in
     - 1
     - fabric
     - slave select
   * - ``ahb_haddr``
     - in
     - 12
     - fabric
     - byte address; the map uses [4:0]
   * - ``ahb_htrans``
     - in
     - 2
     - fabric
     - transfer type; NONSEQ and SEQ are transfers, IDLE and BUSY are not
   * - ``ahb_hwrite``
     - in
     - 1
     - fabric
     - write
   * - ``ahb_hsize``
     - in
     - 3
     - fabric
     - transfer size; only 2 (word) is legal
   * - ``ahb_hwdata``
     - in
     - 32
     - fabric
     - write data, in the data phase
   * - ``ahb_hready``
     - in
     - 1
     - fabric
     - the bus's ready; an address phase is taken in a cycle with it high
   * - ``ahb_hreadyout``
     - out
     - 1
     - fabric
     - the slave's ready; low during reset and in the first cycle of an ERROR
   * - ``ahb_hrdata``
     - out
     - 32
     - fabric
     - read data in the data phase of a read, 0 in both cycles of an ERROR and in every other cycle
   * - ``ahb_hresp``
     - out
     - 1
     - fabric
     - 1 for ERROR, in both of its cycles
   * - ``test_mode``
     - in
     - 1
     - static
     - scan test mode; bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - 1
     - static
     - scan shift enable; opens every clock gate
   * - ``scan_in``
     - in
     - 18
     - scan
     - chain inputs; 0 to 15 through the slices, 16 core and 17 fabric flops of the top
   * - ``scan_out``
     - out
     - 18
     - scan
     - chain outputs; [17:16] are 0 in the RTL, the chains are inserted by the flow

Register map
~~~~~~~~~~~~

The registers sit in the fabric domain. Only word transfers are legal. Reserved bits read 0 and
ignore writes. The reset values are those after a fabric reset. RW registers take writes during a
core reset.

.. list-table::
   :header-rows: 1
   :widths: 10 18 10 16 46

   * - Offset
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - ``ID``
     - RO
     - 0x4D55_4401
     - constant: ``base`` revision (the ``final`` revision reads 0x4D55_4402)
   * - 0x004
     - ``CTRL``
     - RW
     - 0x0000_0000
     - [0] ``enable``
   * - 0x008
     - ``SLOT_CFG``
     - RW
     - 0x0000_200F
     - [3:0] ``active``, [7:4] ``qam``, [8] ``burst``, [13:9] ``scale``
   * - 0x00C
     - ``STATUS``
     - RO
     - see fields
     - [0] ``core_ready``, [1] ``config_busy``
   * - 0x010
     - ``SLOTS_DEALT``
     - RO, core
     - 0 after a core reset
     - [15:0] slots dealt to a slice
   * - 0x014
     - ``SLOTS_DROPPED``
     - RO, core
     - 0 after a core reset
     - [15:0] slots dropped because the slice had no credit
   * - 0x018
     - ``FRAMING_ERRORS``
     - RO, core
     - 0 after a core reset
     - [15:0] slot strobes before the 512th vector of the slot in progress
   * - 0x01C
     - ``DESKEW_ERRORS``
     - RO, core
     - 0 after a core reset
     - [15:0] deskew time-outs after the first alignment

.. list-table:: Fields
   :header-rows: 1
   :widths: 22 8 10 60

   * - Field
     - Bits
     - Reset
     - Meaning
   * - ``CTRL.enable``
     - 0
     - 0
     - the dealer takes slots; checked at each slot start, so a slot in progress is finished
   * - ``SLOT_CFG.active``
     - 3:0
     - 0xF
     - active-user mask; bit u for user u
   * - ``SLOT_CFG.qam``
     - 7:4
     - 0x0
     - 16QAM mask; 1 for 16QAM, 0 for QPSK
   * - ``SLOT_CFG.burst``
     - 8
     - 0
     - burst format: 0 base, 1 midamble; the ``base`` slice ignores it
   * - ``SLOT_CFG.scale``
     - 13:9
     - 16
     - LLR scale, unsigned, 16 is 1.0
   * - ``STATUS.core_ready``
     - 0
     - as the core
     - the core is out of reset and its configuration copy is loaded
   * - ``STATUS.config_busy``
     - 1
     - 1
     - a configuration transfer is pending or in flight
   * - counters
     - 15:0
     - 0
     - saturate at 0xFFFF; bits [31:16] read 0

``CTRL`` and ``SLOT_CFG`` reach the core by a handshake and apply from the next slot start after it.
When ``STATUS`` reads ``core_ready`` = 1 and ``config_busy`` = 0, every slot that starts at the feeds
after that read uses the registers as they read. A counter read returns a snapshot no older than 16
``fab_clk`` cycles (40 ns) at its data phase, and in general 12 fabric plus 10 core cycles.

Responses
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Transfer
     - Response
   * - read or write of a legal register with ``ahb_hsize`` = 2
     - OKAY, no wait state
   * - offset above 0x01C, offset not a multiple of 4, or ``ahb_hsize`` other than 2
     - ERROR
   * - write to ``ID``, ``STATUS`` or a counter
     - ERROR, nothing changes
   * - read of a counter while no valid snapshot is held: while the fabric sees the core in reset, and
       after a reset until 12 fabric cycles plus 10 core cycles, or 16 fabric cycles if that is longer,
       after the later of edge 5 of the fabric's release and the fabric seeing ``core_alive`` high, which
       is at most 3 fabric cycles after edge 5 of the core's release (edges as in First cycles after a
       reset); from then on counter reads get OKAY
     - ERROR
   * - IDLE or BUSY
     - OKAY, no wait state, no action
   * - transfer presented while the fabric is in reset, with ``ahb_hready`` driven from
       ``ahb_hreadyout``
     - address phase extended to the end of the reset, then as above
   * - transfer in its data phase when the reset reaches the slave, or taken by the bus during the
       reset with ``ahb_hready`` high from another source
     - OKAY in the first cycle out of reset, no effect, read data 0

An ERROR takes two cycles: ``ahb_hresp`` = 1 with ``ahb_hreadyout`` = 0, then both 1. A write's data
is taken in the last cycle of its data phase, and a read returns the register as it stands in that
cycle.

First cycles after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~

Edges are counted in the domain's own clock, edge 1 being the first rising edge after the port rises.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - After ``fab_rst_n`` rises
     - What you see
   * - cycles before edge 4
     - ``ahb_hreadyout`` = 0, ``ahb_hresp`` = 0, ``ahb_hrdata`` = 0
   * - from the cycle after edge 4
     - ``ahb_hreadyout`` = 1 unless a transfer is held or in error; a held transfer completes in this
       cycle with OKAY and no effect
   * - edge 5
     - the first edge at which an address phase is taken with ``ahb_hready`` driven from
       ``ahb_hreadyout``; a write in it takes effect at edge 6
   * - by 3 core cycles after edge 5
     - the reset values of ``CTRL`` and ``SLOT_CFG`` are in the core copy, if the core is out of reset
   * - by 6 core cycles plus 5 fabric cycles after edge 5
     - ``STATUS`` reads ``config_busy`` = 0, if the core is out of reset
   * - from the counter bound in Responses
     - counter reads return OKAY, if the core is out of reset

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - After ``core_rst_n`` rises
     - What you see
   * - up to edge 4
     - feed samples are ignored, ``llr_valid`` = 0
   * - edge 5
     - the first feed sample is taken into the deskew
   * - by 6 core cycles plus 6 fabric cycles after edge 5
     - the configuration has been sent again and the core copy is loaded
   * - by 9 core cycles plus 11 fabric cycles after edge 5
     - ``STATUS`` reads ``core_ready`` = 1 and ``config_busy`` = 0
   * - from the counter bound in Responses
     - counter reads return OKAY
   * - the first slot start at the dealer with the core copy loaded and ``CTRL.enable`` set
     - the first slot that is dealt or dropped; its sequence number is 0, because ignored starts
       are not counted

``llr_valid`` falls at edge 7 after ``core_rst_n`` falls, and feed samples are ignored from edge 3
after the fall (samples taken at edges 1 and 2 are discarded with the FIFOs). ``ahb_hreadyout`` is
low from edge 2 after ``fab_rst_n`` falls, and the slave is in reset from edge 3.

Access during the other domain's reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

During a core reset, every register takes its transfers normally except the counters, whose reads get
ERROR from at most 3 fabric cycles after the core's logic enters reset (edge 3 after ``core_rst_n``
falls) until the first snapshot after it leaves reset. ``STATUS.core_ready`` reads 0 and
``STATUS.config_busy`` reads 1 over the same time. Writes to ``CTRL`` and ``SLOT_CFG`` are kept and
sent when the core leaves reset.

During a fabric reset, the feeds, the dealer and the LLR port go on. The core keeps its configuration
copy until the fabric's reset values arrive after the fabric leaves reset, so ``CTRL.enable`` becomes
0 in the core at that point and dealing stops at the next slot start.

Collisions
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Requests that meet
     - Outcome
   * - write to ``CTRL`` or ``SLOT_CFG`` while a configuration transfer is in flight
     - the register takes it at once; the next transfer carries it
   * - several writes during one transfer
     - only the values at the start of the next transfer reach the core
   * - write in the cycle in which the fabric starts a transfer
     - the transfer carries the old value, the next one the new value
   * - configuration reaching the core copy in the cycle of a slot start
     - the slot uses the old copy
   * - counter increment in the cycle of a snapshot
     - the snapshot has the old count, the next snapshot the new one
   * - counter read in the cycle in which a snapshot arrives
     - the order is free; either value meets the staleness bound
   * - read after write of the same register, back to back
     - the read returns the written value
   * - credit returned by a slice in the cycle in which the dealer deals that slice a slot
     - the credit count is unchanged
   * - credit pulse at the dealer in the cycle of a slot start that finds that slice's count at 0
     - the slot is dropped, and the count becomes 1
   * - slot strobe at the dealer while the previous slot is incomplete
     - the previous slot is aborted and counted as a framing error, and the new slot is dealt by the
       usual rules in the same cycle

LLR port
~~~~~~~~

One beat per data vector of every dealt and completed slot, 480 per slot in the ``base`` revision.
Within a slot the beats are in vector order. Beats of different slots interleave in any order, and
``llr_tag`` names the slot. Nothing is sent for an aborted, dropped or ignored slot. While
``llr_valid`` is high and ``llr_ready`` is low, ``llr_valid``, ``llr_data`` and ``llr_tag`` hold.
``llr_ready`` may be low for any number of cycles without loss. The sequence number counts every
slot that the dealer sees, dealt or dropped, from 0 after a core reset, and wraps at 4096, so a
dropped slot leaves a gap in the numbers.
