Top level
---------

The top level (``calicut_mud``) holds the logic shared by the eight slices. In the core clock domain
it deskews the four beam feeds, forms one 96-bit vector a cycle, deals whole slots to the slices over
the slot bus and merges the slices' LLR beats onto the ``llr_`` port. In the fabric clock domain it
holds the AHB-Lite slave and the configuration registers. Two handshakes with held data carry the
configuration to the core and snapshots of the status counters back. The ports and the register map
are given in the interface section. This section describes the behaviour behind them.

Every figure in cycles below is exact for the RTL unless it is called a bound. Times in ns are for the
nominal clocks (``core_clk`` 909 ps, ``fab_clk`` 2.5 ns).

Data path
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Unit
     - Instance
     - Function
   * - Deskew
     - ``u_deskew``
     - one 16-entry FIFO per feed (``g_feed[N].u_fifo``), alignment on the slot strobes
   * - Dealer
     - ``u_dealer``
     - slot framing, round-robin dealing against credits, descriptor, sequence number
   * - Slot bus stage
     - ``u_bus_col0`` to ``u_bus_col3``
     - one register stage per column for the slot bus, the per-slice valids, the credits and the
       column's reset
   * - Merge node
     - ``u_merge_col0`` to ``u_merge_col3``
     - joins the stream from the west with the column's two slices
   * - Output stage
     - ``u_merge_out``
     - two-entry skid buffer that drives the ``llr_`` port
   * - Configuration
     - ``u_ahb``, ``u_config_regs``, ``u_config_handshake``, ``u_core_config``
     - AHB-Lite slave, fabric registers, crossing, core copy
   * - Status
     - ``u_status``, ``u_status_handshake``
     - counters in the core, snapshots to the fabric
   * - Resets
     - ``u_reset``
     - reset synchronizers and distribution

Slice s sits in column s >> 1, row s & 1 (row 0 is the south row). The west strip holds the deskew,
the dealer and the configuration logic, with the AHB slave at its south end. The east strip holds
``u_merge_out``.

Deskew
~~~~~~

Each feed writes its sample and strobe (``feedN_slot``) into its own 16-entry FIFO in every cycle in
which ``feedN_valid`` is high. A written sample can leave its FIFO in the next cycle. A FIFO that is
full takes a sample in a cycle in which its head pops, and a sample that arrives while it is full and
its head holds is lost. Feed input is legal while no feed runs more than 15 samples ahead of the
latest feed, and valid and the strobes may otherwise follow any pattern. Legal input fills a FIFO only
in a wait at a skew of 8 or more, as below, and the samples lost there belong to a slot that is discarded.

The deskew pops the four FIFO heads by the following rules, which it evaluates in every cycle. A head
"shows a strobe" when its FIFO is not empty and the head sample has ``feedN_slot`` set.

1. When all four heads show a strobe, all four FIFOs pop together. The four samples form a vector
   that starts a slot, and the deskew is aligned from then on.
2. When at least one head shows a strobe and not all four do, each head that shows a strobe holds,
   and each other FIFO pops its head and discards it, if it is not empty. The wait counter counts
   these cycles.
3. When no head shows a strobe and the deskew is aligned, all four FIFOs pop together when none is
   empty. The four samples form a vector. While any FIFO is empty, nothing pops.
4. When no head shows a strobe and the deskew is not aligned, each FIFO that is not empty pops its
   head and discards it.

A head that shows a strobe waits at most 8 cycles. If the first cycle of a wait (rule 2) is cycle t,
the four heads may pop together by rule 1 in any cycle up to t + 8. If they have not done so by cycle
t + 8, cycle t + 8 is a time-out: every head that shows a strobe pops and discards its sample, every
other FIFO pops its head if it is not empty, the deskew is no longer aligned, and a deskew error is
counted. Each FIFO then discards samples by rules 2 and 4 until its head shows the next strobe. The
wait counter restarts with the next cycle of rule 2.

Time-outs before the first alignment after a core reset are not counted. Every later time-out is
counted, aligned or not.

Feed strobes that arrive 0 to 8 cycles apart (with continuous valid) therefore align in the slot of
those strobes, without an error. Strobes 9 to 16 cycles apart lose the slot and give two time-outs:
one while the early feeds wait, and one while the late feed waits at its strobe after the others
have started to discard towards their next strobes. A strobe missing on one feed gives one
time-out, and the feeds align at the next strobe if they are at most 8 cycles apart.

While the deskew is not aligned, a FIFO that holds no strobe writes only a sample with a strobe (both
as they stand before the write's edge), because rules 2 and 4 would discard any other. Every FIFO therefore drains after a time-out and
after a reset, and holds at most its skew plus the wait when the next strobes meet.

A written sample leaves its FIFO one cycle after the latest feed's matching sample is written, so
while aligned at skew S an early feed's FIFO holds S + 1 samples between edges. A gap in one feed's
valid stalls the popping until that feed's FIFO has a sample again while the other FIFOs fill, so a
gap is absorbed if it is no longer than 15 cycles less the skew. The gap leaves that feed later at
the ports by its length. Feeds more than 8 cycles apart stay aligned until the next time-out or core
reset, and from then on each of their slots is lost with two time-outs until they are within 8 cycles
again. When a strobe is missing while the feeds are aligned at a skew S of 8 or more, each early FIFO
whose head holds reaches 16 entries in the wait and drops S - 7 samples. They belong to the slot that
the time-out then discards, so nothing that reaches a slice is lost. The vector is registered at the
deskew's output.

Vectors and beams
^^^^^^^^^^^^^^^^^

A vector holds beam b (feed b) at bits [24b+23:24b] in the feed's own layout (I at the upper 12 bits).

Dealer
~~~~~~

The dealer takes the deskew's vectors. A vector formed by rule 1 is a slot start. The dealer counts
the vectors of the current slot from 0 at the start, and the slot is complete after vector 511.

At every slot start the dealer does the following, in this order:

1. If the previous slot has started and is not complete, the start is early. The dealer raises
   ``in_abort`` with this vector and counts a framing error. This happens whether the previous slot
   was dealt or dropped, and whatever the configuration.
2. If the core copy of the configuration is not loaded, or its ``CTRL.enable`` is clear, the start
   is ignored. The slot's vectors are not sent to any slice, no counter moves apart from a framing
   error of step 1, and neither the sequence number nor the round-robin pointer advances. The dealer
   still counts the slot's vectors, so that a later early strobe is seen.
3. Otherwise the slot is seen. It takes the current sequence number, which then advances (12 bits,
   wrapping). The slice named by the round-robin pointer gets the slot if the dealer holds a credit
   for it. The credit is used and the slot is counted as dealt. If there is no credit, the slot is
   dropped and counted as dropped. The pointer then advances by one slice (7 wraps to 0), whether
   the slot was dealt or dropped.
4. The descriptor is formed from the sequence number and the core copy's ``SLOT_CFG`` as it stands in
   this cycle. A configuration that the core copy takes in the same cycle applies from the next slot.

Vectors 0 to 511 of a dealt slot go to its slice with that slice's valid. Vectors of a dropped or
ignored slot, and vectors after a complete slot and before the next start, go to no slice. After
a core reset the sequence number is 0, the pointer names slice 0, and the dealer holds no credit.

Descriptor
^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [11:0]
     - sequence number
   * - [15:12]
     - active-user mask (``SLOT_CFG.active``)
   * - [19:16]
     - 16QAM mask (``SLOT_CFG.qam``)
   * - [20]
     - burst format (``SLOT_CFG.burst``)
   * - [25:21]
     - LLR scale (``SLOT_CFG.scale``)

The descriptor travels on ``in_desc`` two bits a vector: vector i (i = 0 to 12) carries bits
[2i+1:2i]. ``in_desc`` is 0 with vectors 13 to 511.

Credits
^^^^^^^

The dealer keeps a 2-bit credit count for each slice, 0 after a core reset. A ``slot_credit`` pulse
from a slice adds one, a dealt slot takes one, and a pulse that finds the count at 2 is ignored. A
slice returns two credits when it leaves reset and one for each buffer that it frees (slice section).
A credit pulse reaches the dealer through one register per column: from slice s it takes
(s >> 1) + 1 cycles. A pulse and a dealt slot in the same cycle leave the count unchanged. A pulse counts from the next cycle,
so a slot start that finds the count at 0 in the pulse's cycle is dropped, and the count becomes 1. The
count is
held as two flags (at least one credit, two credits) and the round-robin pointer also as a one-hot word, so
the test for a credit at the pointer is one AND-OR level.

Slot bus
~~~~~~~~

The dealer drives the slot bus from the deskew's output register and its own state, and every column
has one register stage (``u_bus_colN``) for the bus. Slice s therefore sees a vector (s >> 1) + 1
cycles after it leaves the deskew. The stage of column c passes everything east to column c + 1 and
takes the credits of its own slices and of the columns to its east back west.

.. list-table::
   :header-rows: 1
   :widths: 18 10 72

   * - Signal
     - Width
     - Meaning, at the slice's port
   * - ``in_valid``
     - 1 per slice
     - this slice takes the vector
   * - ``in_start``
     - 1, shared
     - the vector is a slot start; a slice acts on it only with its own ``in_valid``
   * - ``in_abort``
     - 1, shared
     - early strobe; high with the vector of the early strobe, whatever the valids, and discards only a
       reception in progress. It acts before ``in_start`` in the same cycle.
   * - ``in_desc``
     - 2, shared
     - descriptor bits, as above
   * - ``in_data``
     - 96, shared
     - the vector
   * - ``slot_credit``
     - 1 per slice
     - back to the dealer, one register per column

Because the pointer advances at every seen slot, the slot that follows an early strobe goes to the
next slice, and the abort reaches the slice whose reception it ends in the same cycle as the new
start reaches its own slice, one column later or earlier. Only one slice receives from the dealer at
a time, so a shared abort cannot hit a reception that it is not meant for.

Merge
~~~~~

Each column has one merge node. Node c joins three inputs: the stream from node c - 1 (the upstream
input, absent in column 0) and slices 2c and 2c + 1 (inputs A and B). Node 3 feeds ``u_merge_out``,
which drives the ``llr_`` port. A beat carries the slice's ``out_data`` and ``out_tag`` (112 bits).

Every link is a valid/ready handshake in which a beat moves in a cycle with both high, and a sender
holds its beat until it moves. Every ``ready`` that the top drives comes straight from a flop, and
every beat that a node sends east comes from a register, so no combinational path crosses a column.

- Each node decides in cycle t which input it takes in cycle t + 1, and registers that decision as
  the input's ready. It takes only a beat that it knows will be there: a slice's beat that is valid
  in cycle t and not taken in cycle t, or an upstream beat that node c - 1 will still or newly hold
  in its output buffer in cycle t + 1. Node c - 1 tells it which, from flops (its output buffer's two
  valid flags and whether it takes a beat in cycle t).
- A slice's ``out_ready`` is therefore high only while its ``out_valid`` is high, and only in the
  cycle in which the beat moves. A slice can move a beat at most every second cycle, which is above
  the slice's own rate (``NUM_CMAC`` beats every 16 cycles, at most 0.25 a cycle) and equal to its
  share in column 0 under full load. The upstream link can carry a beat in every cycle.
- Each node has a two-entry skid buffer at its output. The node grants an input for cycle t + 1 only
  if the buffer will have room then, so it never depends on the ready of the next column in the same
  cycle. The next node's take signal (or ``u_merge_out``'s ready) moves the buffer's head.
- ``u_merge_out`` is a two-entry skid buffer. Its ready to node 3 comes from a flop, ``llr_valid``,
  ``llr_data`` and ``llr_tag`` come from its main register, and ``llr_ready`` moves its beat on in the
  same cycle. ``llr_ready`` reaches only flop D pins: the main register holds its data through a mux
  rather than a clock gate, and the spare register loads on every accepted beat. With the main register
  behind a gate, the port drove the gate's enable, whose clock arrives well before the registers' and
  left the port's input path 62 ps short at SS (run top-base-r14's sign-off). The behaviour at the port
  is the same cycle for cycle, which ``make prove-skid`` proves against the gated version.

Weighted round robin
^^^^^^^^^^^^^^^^^^^^

Node c (c = 1 to 3) has 2c + 2 turns in a round: turns 0 to 2c - 1 belong to the upstream input,
turn 2c to input A and turn 2c + 1 to input B. Node 0 has two turns, A and B. In a cycle in which the
output buffer will have room in the next cycle, the node grants the input of the current turn if
that input will hold a beat. Otherwise it grants the first such input in the cyclic order upstream,
A, B that follows the current turn's input. The turn then moves as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Granted input
     - Next turn
   * - upstream, from turn t < 2c
     - t + 1
   * - upstream, from turn 2c or 2c + 1
     - 1
   * - A
     - 2c + 1
   * - B
     - 0

Without a grant the turn stays. Under full load each input gets as many grants as it has turns, so
every slice gets one beat in eight of the port's beats. Each node keeps the order of every input, and
each slice sends its beats in order, so the beats of one slot reach the port in vector order. Beats
of different slots interleave, and the tag names the slot.

Latency and throughput
^^^^^^^^^^^^^^^^^^^^^^

A beat that a slice in column c raises in cycle t to an idle merge moves in cycle t + 1, moves on
once per column, and is on ``llr_valid`` in cycle t + 6 - c. With eight slices offering beats and
``llr_ready`` high, the port carries one beat a cycle and each slice gets one beat in eight.

Configuration crossing
~~~~~~~~~~~~~~~~~~~~~~

The fabric registers ``CTRL`` and ``SLOT_CFG`` are written by the AHB slave. The fabric side keeps a
pending flag, which is set by every write to either register, by the fabric reset (so that the
reset values are sent), and in every cycle in which the fabric sees the core in reset (see below).

When the flag is set, the handshake is idle and the fabric sees the core out of reset, the fabric
side loads both registers into its held-data register and raises the request. The flag clears in that
cycle unless it is set again in the same cycle, for example by a write, which the next transfer then
carries. The request is a level. The core side samples it through a two-flop synchronizer, takes the
held data into the core copy and raises the acknowledge. The fabric side samples the acknowledge
through a two-flop synchronizer and drops the request, and the core side drops the acknowledge when
it sees the request low. The fabric side starts a new transfer only when it sees the acknowledge low.
The held data changes only when the request is low and the acknowledge is seen low, so it is stable
whenever the core side may take it.

The core copy holds ``CTRL.enable`` and every field of ``SLOT_CFG``, and a loaded flag. A core reset
clears the loaded flag and sets the copy to the registers' reset values. The core side takes a
transfer into the copy and sets the loaded flag only if it has seen the request low at least once
since its reset ended. A request that was already high when the core left reset is acknowledged and
discarded, because the fabric sends the configuration again after every core reset.

The core's ``core_alive`` flag is 0 during a core reset and 1 from the first cycle after it. Together
with the loaded flag it crosses to the fabric through a two-flop synchronizer. The fabric side starts
transfers only while it sees ``core_alive`` high and sets the pending flag in every cycle in which it
sees it low. ``STATUS.core_ready`` is the loaded flag as the fabric sees it, and
``STATUS.config_busy`` is high while the pending flag is set, the request is high or the acknowledge
is seen high.

Consequences that you can check:

- When a read returns ``STATUS`` with ``core_ready`` = 1 and ``config_busy`` = 0, the core copy
  equals ``CTRL`` and ``SLOT_CFG`` as last written, and every slot that the feeds start after that
  read uses them. The copy changes only by a transfer.
- Writes to ``CTRL`` and ``SLOT_CFG`` while a transfer is in flight are taken by the registers at
  once and sent by the next transfer. Of several writes in that time only the values as they stand
  when the next transfer starts reach the core.
- A write reaches the core copy at most 12 core cycles plus 8 fabric cycles (31 ns) after its data
  phase ends, if the core is out of reset and has the copy loaded. It applies from the next slot start
  at the dealer.
- After a core reset, ``core_ready`` returns to 1 only once the configuration has been sent again.
- After a fabric reset alone, the reset values of ``CTRL`` and ``SLOT_CFG`` are sent to the core,
  which stops dealing at the next slot start because ``CTRL.enable`` is 0.

Status crossing
~~~~~~~~~~~~~~~

Four 16-bit counters in the core count dealt slots, dropped slots, framing errors and deskew errors.
They saturate at 0xFFFF, and a core reset clears them. The core side of the status handshake takes a
snapshot of all four into its held-data register and raises its request as soon as the handshake is
idle, and repeats this for as long as the core is out of reset. The fabric side takes the snapshot
when it sees the request, acknowledges it, and the rest of the handshake is as for the configuration,
with the roles exchanged. The snapshot of a counter is its value before any increment in the same
cycle.

The fabric holds a snapshot-valid flag. It is cleared by a fabric reset and in every cycle in which
the fabric sees ``core_alive`` low, and set by a snapshot taken while it sees ``core_alive`` high,
if the fabric side has seen the request low at least once since its own reset ended. A read of a
counter register while the flag is clear gets an ERROR response. Otherwise it returns the last
snapshot.

Staleness bound: a read returns, for each counter, a value that the counter held at some time in the
12 fabric cycles plus 10 core cycles (40 ns, 16 fabric cycles) before the read's data phase. An
event that happens earlier than that is therefore included in the value read. After either reset,
counter reads get OKAY from the bound that the interface gives in Responses, counted from edge 5 of
the release.

Resets
~~~~~~

Each reset port is asserted asynchronously into a reset synchronizer of its own domain
(``mud_reset_sync``), whose output releases on the second rising edge after the port rises. The
synchronizer's output then passes two plain flops before any logic uses it, so logic sees both the
assertion and the release synchronously. In scan test mode (``test_mode`` = 1) the synchronizer is
bypassed.

Counted in rising edges of the domain's clock, with edge 1 the first edge after the port falls or
rises:

- The domain's logic in the west strip (deskew, dealer, counters, core copy and core side of the
  handshakes, or the whole fabric domain) is in reset from edge 3 after the port falls up to edge 4
  after the port rises. Edge 5 after the release is its first edge out of reset. An AHB transfer or a
  feed sample is therefore acted on first at edge 5 after the port rises.
- The core reset then passes one more flop per column in ``u_bus_colN``, which resets the column's
  bus stage, merge node and slices. Column c is in reset c + 1 edges later than the west strip, for the
  same number of edges, and ``u_merge_out`` takes column 3's reset.

A core reset alone
^^^^^^^^^^^^^^^^^^

The FIFOs empty, the deskew is no longer aligned and forgets its first alignment, the dealer forgets
the slot in progress, its credits, pointer and sequence number, the counters clear, the core copy
loses its loaded flag, and every slice discards its buffers and its output. Beats in the merge and
the slot bus are lost. ``llr_valid`` is low from edge 7 after ``core_rst_n`` falls, and stays low after
the release until a new slot has been processed. Feed samples are ignored from edge 3 after the fall
up to edge 4 after the rise. The fabric domain goes on: the configuration registers take writes, reads of ``ID``,
``CTRL``, ``SLOT_CFG`` and ``STATUS`` work, reads of the counters get ERROR from the moment the
fabric sees ``core_alive`` low (at most 3 fabric cycles after the core's logic enters reset) until the
first snapshot after the core leaves reset. A status transfer in flight is abandoned by the core,
and a configuration transfer in flight is acknowledged and discarded when the core leaves reset.
When the core is out of reset the configuration is sent again, and dealing resumes at the first slot
start after the copy is loaded, if ``CTRL.enable`` is set.

A fabric reset alone
^^^^^^^^^^^^^^^^^^^^

``CTRL`` and ``SLOT_CFG`` return to their reset values, the AHB slave holds ``ahb_hreadyout`` low,
and the pending flag is set, so the reset values go to the core once the fabric leaves reset. The core
goes on with the slot in progress and with its copy until that transfer arrives. A configuration
transfer in flight is abandoned: the fabric drops its request, and the core drops its acknowledge
when it sees that. A status transfer in flight is acknowledged when the fabric leaves reset, and its
snapshot is discarded. Held data is never disturbed by a reset. The fabric's snapshot-valid flag
clears, so counter reads get ERROR until the next snapshot.

Minimum reset lengths
^^^^^^^^^^^^^^^^^^^^^

The reset of each domain must clear that domain's side of both handshakes before it can start a new
transfer, and the other domain must see it. These are the conditions, with Tc the ``core_clk`` period
and Tf the ``fab_clk`` period, and the length L of the reset at its port:

- Every flop of the domain needs one edge in reset, and so does each slice (slice section). A reset
  of L cycles at the port gives L + 2 edges of reset at the logic, so one cycle would do.
- Core: the fabric must see ``core_alive`` low, so that it sends the configuration again, and a
  request that the fabric raised before it saw the core in reset must reach the core while the core is
  still in reset, so that the core discards it. That takes at most 3 Tf to see ``core_alive`` low,
  one Tf to raise a request and 3 Tc to synchronize it.
- Core: after the reset, the core side loads new snapshot data as soon as it sees the fabric's
  acknowledge low. A snapshot request that the reset cut short may still be in the fabric's
  synchronizer and be taken there up to 4 Tf after it rose, so the core must stay in reset for 4 Tf
  plus one Tc.
- Fabric: in the same way the core may take a configuration request that the fabric reset cut short up
  to 4 Tc after it rose, so the fabric must stay in reset for 4 Tc plus one Tf.

The core's logic is in reset for (L + 2) Tc, which must cover 4 Tf + Tc. The fabric's is in reset for
(L + 2) Tf, which must cover 4 Tc + Tf.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Reset
     - Minimum length at the port
     - At the nominal clocks
   * - ``core_rst_n``
     - 16 ``core_clk`` cycles and 5 ``fab_clk`` cycles, whichever is longer
     - 16 core cycles (14.5 ns)
   * - ``fab_rst_n``
     - 4 ``fab_clk`` cycles and 8 ``core_clk`` cycles, whichever is longer
     - 4 fabric cycles (10 ns)

Both clocks must run during either reset. The resets may overlap in any way and be released in either
order.

AHB slave
~~~~~~~~~

The slave takes a transfer in a cycle with ``ahb_hsel``, ``ahb_htrans[1]`` and ``ahb_hready`` high.
Its data phase follows. Only word transfers (``ahb_hsize`` = 2) to the offsets of the register map
are legal. BUSY and IDLE transfers get a zero-wait OKAY and do nothing.

- A legal write or read gets OKAY with no wait state. A write takes effect at the end of its data
  phase, so a read of the same register in the next transfer returns the new value.
- ``ahb_hrdata`` is valid in the data phase of a read, and 0 in both cycles of an ERROR and in every
  other cycle. It shows the
  register as it stands in the last cycle of the data phase.
- ERROR takes two cycles: ``ahb_hresp`` high with ``ahb_hreadyout`` low, then both high. The slave
  gives ERROR for an offset outside the map, a size other than a word, a write to a read-only
  register, and a read of a counter register while the snapshot-valid flag is clear. An erroneous
  write changes nothing.
- While the fabric's logic is in reset, ``ahb_hreadyout``, ``ahb_hresp`` and ``ahb_hrdata`` are low
  and the slave takes no transfer. A master that drives ``ahb_hready`` from ``ahb_hreadyout`` therefore
  has its address phase extended by wait states, and the transfer is taken at the first edge out of
  reset and completes normally. This covers a transfer that starts while the fabric's reset
  synchronizer still holds the slave in reset. Note that AHB-Lite asks for ``ahb_hreadyout`` to be
  high during reset. The slave keeps it low so that no transfer completes while it cannot act on it.
- A transfer whose data phase is in progress when the reset reaches the slave, or whose address phase
  the bus takes during the reset with ``ahb_hready`` high from another source, completes with OKAY in
  the first cycle out of reset and has no effect. A read in it returns 0.

When requests meet on one register:

- A write to ``CTRL`` or ``SLOT_CFG`` in the same cycle as the fabric loads the held data: the held
  data takes the old values, and the write sets the pending flag again, so the new values follow in
  the next transfer.
- A configuration transfer reaching the core copy in the same cycle as a slot start: the slot uses
  the old copy.
- A counter increment in the cycle in which the snapshot is loaded: the snapshot has the value before
  the increment, and the next snapshot has it.
- A counter read in the cycle in which a snapshot is taken on the fabric side: the read returns the
  new snapshot if the capture edge precedes the read's last data-phase cycle, else the old one. Either
  meets the staleness bound, so the order is free.
- Reads of ``STATUS`` see the pending flag, the request and the acknowledge as they stand, so a
  write to ``CTRL`` or ``SLOT_CFG`` is visible as ``config_busy`` = 1 in the next transfer.

Scan and clock gating
~~~~~~~~~~~~~~~~~~~~~

Chains 0 to 15 run through the slices: slice s takes ``scan_in[2s+1:2s]`` and drives
``scan_out[2s+1:2s]``. Chain 16 holds the top's core-domain flops and chain 17 its fabric-domain flops.
Both are inserted by the flow, so the RTL ties ``scan_out[16]`` and ``scan_out[17]`` low and leaves
``scan_in[16]`` and ``scan_in[17]`` unconnected. The flops of the reset synchronizers are not in any
chain, and ``test_mode`` bypasses them.

Register banks that load on a condition sit behind clock gates (``mud_clock_gate``): each FIFO entry
of the deskew, ``SLOT_CFG``, the core copy, the fabric's snapshot registers, the two data registers of
every merge node's skid buffer, and the spare register of ``u_merge_out``. Each gate's enable is the bank's load enable or the
domain's reset, so every gate is open during reset, and ``scan_en`` opens every gate in scan shift.
The held-data registers of the two handshakes use a plain enable instead of a gate, because a gate
open during reset would change held data that the other domain may be taking.
